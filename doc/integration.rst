Integrating the Baudette-PEA slice
==================================

The slice is a hard block of 182.14 x 397.17 um that the chip places 64 times
by translation (R0) in an array, with the instruction sequencer to the west of
every row of slices and router stage 3 and chip memory to the east. This guide
states what the chip must provide. The ports and their timing are in the
interface guide (doc/interface.rst).

Clocks
------

core_clk and axi_clk arrive as clock inputs on the west edge. The chip must
deliver axi_clk as core_clk divided by two, rising with a core_clk edge. The
phase error between the two at the slice pins must stay within 20 ps, which
the slice's constraints carry as inter-clock uncertainty. scan_clk is used in
scan shift only and has no phase relation to the others.

All slices of the array run in lockstep. The skew of core_clk between two
abutting slices must stay within 30 ps, the skew that the project's flat
timing of two abutted copies assumes.

Resets
------

``core_rst_n`` and ``axi_rst_n`` may be asserted asynchronously. They must
stay low at the pins of every slice, ``core_rst_n`` for at least 8 core_clk
cycles and ``axi_rst_n`` for at least 4 axi_clk cycles, so that each reset
acts in every slice of the array, through its synchronizer, before its pin
rises, whatever the skew of its reset input (interface guide, "Core reset
alone" and "AXI reset alone"). A shorter pulse can end before a slice is
in reset. Every slice synchronizes the release on its
own, so the sequencer must send no instruction at the first 15 core_clk edges
after ``core_rst_n`` rises. The 16th edge may accept an instruction, and every
slice then executes it.

X-net
-----

Each X-net output meets the abutting slice's input of the opposite edge pin to
pin. Each slice budgets 676 ps outside its X-net inputs and 736 ps outside its
outputs (616 and 796 ps on the row words next to the spine, slice rows 2 and
3), so the two ends of every link keep 870 ps inside together. An abutment
path has 1,141 - 870 = 271 ps for the
abutment wire, the skew between the two slices' clock trees and their OCV.

A corner element's diagonal neighbour lies in a slice that touches this one
only at a point. The four corner ports lie at the very ends of the edges, one
corner to an edge, so that no corner port of an abutted copy touches another:

==========================  ======================
ports                       edge
==========================  ======================
``xnet_nw_out``, ``_in``    north, at its west end
``xnet_ne_out``, ``_in``    east, at its north end
``xnet_se_out``, ``_in``    south, at its east end
``xnet_sw_out``, ``_in``    west, at its south end
==========================  ======================

The chip joins each corner output to the diagonal slice's opposite corner input
with a short jumper over the corner. The chip
drives the X-net inputs of slices on the array's edge with a value of its
choice (for example 0).

Router
------

The four chip router ports are valid/ready links with 20-bit flits. Router
stage 3 in the chip spine must deliver every packet to the slice given by the
sender's offset (dx, dy) and the slice's position. The destination slice
delivers any packet that arrives on a chip port to its element number whatever
the offset, so stage 3 need not rewrite the offset, and a packet can never
circulate between slices. A packet that is not received blocks the links
behind it; programs must receive every packet sent to them.

Staging
-------

Chip memory reaches the slice over ``stg_in`` and ``stg_out``, 64-bit
valid/ready links in the beat order of the interface guide. A full reload of
the slice's 24 KB takes 3,072 beats with the input never held off, provided
that every cycle in which the program makes no memory access is followed by
another such cycle 6 to 12 cycles later (CE to 2·CE, with CE = 6 elements per
cluster), for example when every 12th instruction makes none.

Power
-----

The slice has one supply pair, VDD and VSS, with straps up to M7. The chip
feeds it from its M8 straps, at the crossings with the slice's M7 straps. The
static drop inside the slice, from those feed points to the cluster pins, is
held to 2% of the supply, and the drop inside each cluster to 1%.

The slice's M7 straps run south to north, 0.544 um wide: a VSS strap every
10.8 um from 2.7 um and a VDD strap every 10.8 um from 8.1 um (centers,
counted from the west edge). Each cluster column also has a strap pair along
its center line, where the cluster memories stand back to back. On the west
column these are VSS at 44.180 um and VDD at 44.884 um. On the east column
the regular VDD strap at 137.7 um lies on the center line and serves as one
of the pair, with VSS at 136.996 um beside it. The drop figures assume chip
M8 straps running west to east, one VDD strap every 43.2 um from 10.8 um and
one VSS strap every 43.2 um from 32.4 um (counted from the south edge), each
feeding every slice strap of its net that it crosses.

Pin order and abutment
----------------------

The X-net pins are on M4 (west and east edges) and M5 (north and south
edges). The pins of one edge stand at the same offsets as their partners on
the opposite edge, an output facing the abutting slice's input of the same
bit, so that slices placed by translation meet pin to pin without routing.
The word and bit order of every X-net port is given in the interface guide
(X-net ports). The corner ports take the ends of the edges as listed above.

The spine's pins are on M7, in two columns one track in from the west and
east edges, across the height of the spine. Clocks, resets, instructions,
OR-tree, AXI4-Lite and scan are on the west end; the chip router ports and
the staging links are on the east end. In an abutted row these pins face the
neighbour's, so the chip reaches them from its M8 tracks, and each pin is
long enough along the edge to hold a V7 cut wherever an M8 track falls.

Revisions
---------

The slice ships in two revisions with the same outline, pins, supply grid and
clock trees. The ECO revision adds the starvation guard of router stage 2
and the sticky STARVED bit of RTR_STATUS (interface guide, Starvation guard),
with at most 250 cells added or moved in the spine. Clusters, clock tree and
the timing budgets at every port are unchanged, so the chip can swap one
revision for the other without new constraints.

Deliverables
------------

``make views`` writes, for the cluster and for each revision of the slice,
the GDS, the LEF abstract, a Liberty timing view at the slow, typical and fast
corners (each written in a session of its own), the netlist, a SPEF per
corner and the SDC of the functional and the shift mode, under
``build/views``.

Each slice view carries the OCV of the slice's inside paths in its setup and
hold checks, which are tables over the input's transition from 0 to 40 ps;
an edge slower than 40 ps at a slice input reads the table's last slope. Its clock-to-output arcs carry no derate, so apply your own cell
derate to them. The slow view gives every output the latest path, for setup,
and the typical and fast views the earliest, for hold (specification, "Slice
timing views"). Those arcs count the slice's 4 fF output load on top of the
load that you present, so a hold check through a slice output at FF reads up
to 7.2 ps optimistic. Give such paths that much hold margin of your own.

Scan
----

The slice has 46 scan chains of at most 500 flip-flops each, from
``scan_in[i]`` to ``scan_out[i]``, clocked by scan_clk with ``scan_mode`` and
``scan_en`` high in shift. Hold both low in functional mode.
