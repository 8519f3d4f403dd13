The cluster's SRAM clocks on the global route's parasitics
==========================================================

The cluster signed off in the earlier records (cluster-make-12, signed off as
cluster-signoff-18 and -19) was built at b157439, before the X-net output
constraints of 164af94, and its database was kept when the constraints
changed. A clean build of bf531ee misses hold at FF inside the cluster::

    cluster:slack:hold/func/FF: -0.010822 ns (at least 0), xnet_s_in[22] to element[5].u_element/u_sram/u_macro/wd_in[6]; 20 of 6218 endpoints miss, by 0.1001 ns in all
    cluster:slack:hold/shift/FF: -0.010822 ns (at least 0), xnet_s_in[22] to element[5].u_element/u_sram/u_macro/wd_in[6]; 20 of 6228 endpoints miss, by 0.1001 ns in all

This record finds the cause in the clock of element 5's memory, mends it with
a new cluster stage, and gives the rebuilt cluster's sign-off and the slice
built on its views.

=====================  ========================================================
run                    what ran
=====================  ========================================================
cluster-make-13        ``make cluster-final`` in a fresh clone of bf531ee with
                       an empty build folder, then its slow view (for the
                       abstract)
grt-sram-1             the new stage and the global-route stage, by hand on
                       cluster-make-13's repaired database, every memory free
                       to move (as committed in d631fca)
grt-sram-2             the same, with only the memories more than 20 ps off
                       the mean free to move
cluster-make-14        ``make -j3 cluster-gds cluster-views`` at d631fca; the
                       stages to the repair were copied from cluster-make-13
                       (same inputs), the new stage and global routing from
                       grt-sram-1
cluster-signoff-20     ``make cluster-signoff SIGNOFF_ARGS=--record``
slice-route-14         ``make slice-gds`` at d631fca on cluster-make-14's views,
                       from an empty slice folder; floorplan, grid and scan
                       insertion ran on cluster-make-13's abstract, which is
                       byte-identical to cluster-make-14's
slice-signoff-27       ``make slice-signoff SIGNOFF_ARGS=--record``
eco-18                 ``make eco-gds views`` beside slice-signoff-27
checks-5               ``make -k checks`` once slice-signoff-27 had written
flat-timing-19         its parasitics (its flat timing and clock skew)
clock-skew-18
eco-signoff-18         ``make eco-signoff SIGNOFF_ARGS=--record``
=====================  ========================================================

All ran on one machine (15 cores, 47 GB). Later commits change comments,
documents and records only.

The cause
---------

cluster-make-13 reproduces the miss. Its global-route stage read hold
-20.4 ps at FF after its repair (``RSZ-0064``, 12 buffers), on the X-net
inputs into element 5's ``wd_in``, and the final stage -11.3 ps after 77
threshold-voltage swaps that left 32 endpoints under 5 ps in every round.
The path at global routing (FF)::

    173.4  173.4   clock network delay (propagated)
      0.0  173.4 ^ input external delay
     ...
      1.1  260.4 ^ element[5].u_element/u_sram/u_macro/wd_in[12] (fakeram7_256x32)
    222.8  222.8   clock network delay (propagated)
      8.0  230.8   clock uncertainty
     50.0  280.8   library hold time
    -20.4   slack (VIOLATED)

The input budget counts from the flops' mean arrival (173.4 ps with the
derate), and the memory's clock stood 49 ps after it. The tree stage hangs
each memory on the register tree net that brings it nearest the mean, with
a BUFx4 of its own; it judges on placement parasitics with every clock wire
taken on M5, and there element 5's memory stood at the mean at both corners.
After global routing the leaf buffer above it, 42 um (x plus y) from its
driver on a 15-load net, arrived 50 ps later at SS and 46 ps later at FF, and the
memory moved with it (ps, midway between early and late, as the mean is
counted)::

                                  tree stage (SS / FF)   global routing (SS / FF)
    flops' mean                   290.6 / 164.0          311.1 / 181.4
    clkbuf_leaf_19_clk output     220.1 / 121.5          270.3 / 166.8
    element 5's memory clock pin  290.8 / 159.7          345.0 / 208.2

The other five memories stood 15.9 to 17.7 ps before the mean at the worse
corner.
On cluster-make-13's routed database (flow extraction) element 5's memory
stands 27.2 ps after the mean at SS and 21.7 ps at FF.

The mend
--------

d631fca adds a stage between the repair and global routing
(flow/cluster/sramclk.tcl, procedures in flow/cluster/sram_clock.tcl). It
routes the cluster globally, measures every memory's clock pin and every
net of the ungated register tree at SS and at FF, and moves each memory's
buffer to the tree net, driven within 30 um, that brings the pin nearest
the flops' mean at the worse corner, taking the buffer's stage to add what
it adds now. It then routes the moved nets again and measures, up to four
passes, and keeps a buffer where a move would gain less than 1 ps. The
global-route stage after it routes the block afresh and reports the memories.

Judged at global routing on the same repaired database:

=====================  ==============  ==============  =========================
run                    setup (SS)      hold (FF)       memories off the mean
=====================  ==============  ==============  =========================
cluster-make-13        +1.5 ps         -20.4 ps        15.9 to 33.9 ps
grt-sram-1             +4.3 ps         +5.8 ps         3.9 to 15.7 ps
grt-sram-2             +2.4 ps         +2.0 ps         9.7 to 17.6 ps
=====================  ==============  ==============  =========================

grt-sram-1 is better on both checks, so every memory is free to move. Its
three passes::

    sram_clock: element\[5\].u_element/u_sram/u_macro at slow 345.0, fast 208.2, 33.9 ps off the mean; moved from clknet_leaf_19_clk to element\[5\].u_element/delaynet_5_core_clk, expected slow 320.0, fast 178.7, 9.0 ps off
    ...
    sram_clock: element\[5\].u_element/u_sram/u_macro at slow 315.2, fast 178.6, 4.2 ps off the mean

Element 1's memory has no tree net within reach that brings it nearer than
15.7 ps; it stays 15.6 ps before the mean at SS, which costs setup and not
hold.

The rebuilt cluster
-------------------

cluster-make-14 routed to 0 violations. The post-route swaps left 21
endpoints under 5 ps of hold at FF, and the hold stage swapped 25 cells and
left none (``holdswap: round 3, 0 endpoints under 5.0 ps of hold``). The
final stage read setup +12.1 ps and hold +5.3 ps. The memories on the
routed database (flow extraction)::

    element 0 to 5, SS:  276.8  262.6  276.2  282.3  271.7  277.7   (mean 271.4)
    element 0 to 5, FF:  155.8  149.6  153.9  157.4  152.1  159.5   (mean 160.2)

Element 5's memory now stands 6.3 ps after the mean at SS and 0.7 ps before
it at FF, against 27.2 and 21.7 ps after it in cluster-make-13.

.. image:: pictures/cluster_route_sram_taps.png
   :width: 40%

The routed cluster of cluster-make-14 (the final stage's picture).

cluster-signoff-20::

    PASS  slack        36 of 36 items passed, 120 s
    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack setup/func/SS 0.011574 ns (at least 0), xnet_e_in[20] to element[5].u_element/u_sram/u_macro/wd_in[4]
    slack hold/func/FF 0.005323 ns (at least 0), xnet_s_in[22] to element[5].u_element/u_sram/u_macro/wd_in[6]
    slack hold/shift/FF 0.005323 ns (at least 0), xnet_s_in[22] to element[5].u_element/u_sram/u_macro/wd_in[6]

setup +11.6 ps at SS, hold +5.3 ps at FF in func and shift on the endpoint
that failed, cell area 3,945.2 um2, power 34.9 mW at TT, IR drop 0.38%,
mutants 100% (control 90%). runs/signoff.csv holds its figures.

The slice
---------

slice-route-14 built the slice on cluster-make-14's views from placement
on. Its global-route stage read setup +12.8 ps and hold -4.4 ps (func) and
-5.7 ps (shift) on its wire figures. Routing took 37 minutes to 0
violations. The hold list found 229 endpoints short of their target (119 in
slice-route-13), worst -7.35 ps at FF, and the hold stage put 292 delay
buffers in front of 279 endpoints, none left for lack of setup slack. The
post-route stage placed the clusters::

    postroute: after the setup repair: g_cluster[0].u_cluster/clk registers +5.6 ps (SS) and +12.4 ps (FF) against the top's mean, +12.7 and +14.5 ps before 1 swaps, worst setup 8.5 and hold 11.7 ps at its pins
    postroute: after the setup repair: g_cluster[1].u_cluster/clk registers +2.7 ps (SS) and +12.3 ps (FF) against the top's mean, +5.1 and +12.9 ps before 3 swaps, worst setup 10.0 and hold 10.2 ps at its pins
    postroute: after the setup repair: g_cluster[2].u_cluster/clk registers +7.6 ps (SS) and +20.9 ps (FF) against the top's mean, +19.7 and +24.8 ps before 1 swaps, worst setup 3.7 and hold 9.3 ps at its pins
    postroute: after the setup repair: g_cluster[3].u_cluster/clk registers +10.3 ps (SS) and +22.6 ps (FF) against the top's mean, +17.5 and +24.8 ps before 1 swaps, worst setup 8.5 and hold 4.7 ps at its pins

The final stage sized nothing and split no wire; the flow's extraction read
setup +4.1 ps and hold +4.7 ps.

.. image:: pictures/slice_route_sram_taps.png
   :width: 40%

The routed slice of slice-route-14 (the final stage's picture).

slice-signoff-27::

    PASS  slack        36 of 36 items passed, 152 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack setup/func/SS 0.002357 ns (at least 0), xnet_w_in[90] to g_cluster[2].u_cluster/xnet_w_in[10]
    slack hold/func/FF 0.005598 ns (at least 0), xnet_s_in[42] to g_cluster[3].u_cluster/xnet_n_in[26]
    slack hold/shift/FF 0.003967 ns (at least 0), xnet_s_in[42] to g_cluster[3].u_cluster/xnet_n_in[26]

setup +2.4 ps at SS, hold +5.6 ps func and +4.0 ps shift at FF, the
core_clk port registers within 38.1 ps of the mean (limit 58.8), the worst
cluster pin's slew 33.5 ps (limit 40), IR drop 1.32%, cell area 1,922.6
um2, power 152.2 mW at TT, mutants 28 of 30 (survivors 5 and 18; control
20 of 20).

The project's checks
--------------------

checks-5 ran every target of ``make checks`` on the sign-off layouts.
flat-timing-19 passes: setup +4.2 ps at SS, hold +6.1 ps func and +4.4 ps
shift at FF, every abutted link passing. clock-skew-18 passes: the clusters'
registers stand +2.7 to +10.3 ps (SS) and +10.3 to +20.9 ps (FF) from the
top's mean, the spine registers -13.1 to +17.2 ps (SS) and -10.1 to
+20.7 ps (FF). Vt share (cluster 2.0%, slice 0.0%), scan shift (46
chains), idle power (2.84%), gate idling (every root gate shut within 8 edges in all 10 runs) and the reset check of both
revisions pass.

The outline check fails on one item::

    FAIL  cluster utilisation 52.0% (6129 of 11782 um2) within 43% to 52% at the final stage

52.02% against the check's 52% after placement. The core is sized for 46%
at placement, and the check allows about 6 points for the tree, the hold
buffers and the repairs. cluster-make-13, the clean build of bf531ee,
reports 6,130 um2 at its final stage (``report_design_area``; the check was
not run on it), so the clean build stood over the band before this change;
cluster-make-12 had read 51.5%. The check stands as written and the miss is
listed in the README.

The ECO revision
----------------

eco-18 added 199 cells and moved 66 pins (limit 250). The allocator's 116
grant endpoints read +96.0 ps of setup at SS on the base (the flow's
extraction; 84.5 ps in eco-17) and +63.5 ps after the ECO; setup +2.1 ps
and hold +6.7 ps after it.

eco-signoff-18::

    SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    slack setup/func/SS 0.001982 ns (at least 0), xnet_w_in[90] to g_cluster[2].u_cluster/xnet_w_in[10]
    slack hold/func/FF 0.00674 ns (at least 0), u_staging.in_data_q[6]$_DFFE_PP_/QN to u_instr_pipe.g_cluster[1].data_q[52]$_DFFE_PP_/SI
    slack hold/shift/FF 0.004733 ns (at least 0), xnet_s_in[42] to g_cluster[3].u_cluster/xnet_n_in[26]

setup +2.0 ps at SS, hold +6.7 ps func and +4.7 ps shift at FF, frozen:
0 changes to placement, clock tree, ports, pins and outline, IR drop 1.32%,
cell area 1,945.0 um2, mutants 27 of 30 (survivors 5, 18 and 29; control
20 of 20). runs/signoff.csv now holds the three sign-offs of this build.
