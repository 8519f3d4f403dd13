Element count from the first synthesis
======================================

The cluster was synthesised at 8 elements per cluster with the project's ORFS
settings (CORNER = WC, LVT and RVT, no adder map, hierarchy kept, leaf clock
gates, DFFHQx4 barred), before the scan swap and placement.

==========================  ===========
item                        8 elements
==========================  ===========
cells                       35,299
flip-flops                  3,745
leaf clock gates            142
buffers                     about 5,780
standard-cell area          4,147 um2
memories (8 x 256x32)       2,752 um2
==========================  ===========

Four such clusters and a top of about 10,000 cells would hold about 151,000
cells. At 6 elements the cluster came to 26,750 cells and the top to 7,804
(the top does not scale with the element count), 114,800 in all. A Yosys estimate of the cluster at 10 elements (42,800
cells) puts that size near 179,000. Six elements per cluster is the nearest of 6, 8 and 10
to the planned 110,000, so ``pea_pkg::CLUSTER_ELEMENTS`` is 6.

Throughput and reload time scale with the element count: 24 element
operations per cycle and 3,072 beats for a full reload. The locked goals still
name the figures for 8 elements (at least 32 operations per cycle, at most
4,096 reload cycles). The reload goal is met. The throughput goal misstates
the requirement at 6 elements and stands in signoff/pending.
