The cluster views' checks as tables over the input transition
==============================================================

After the clusters' new trim (runs/2026-12-25-cluster-trim.rst) every target
was met but flat timing, which missed hold at FF by 1.1 ps in shift at
element 4's memory write data in cluster 1, from the X-net input
``xnet_e_in[30]``, where the slice's sign-off read that cluster pin +2.0 ps
on the cluster's view. This record finds the cause in the way the cluster's
timing views write their checks, mends it in the view script, and gives the
rebuild of the slice and the ECO revision on the mended views.

=====================  ========================================================
run                    what ran
=====================  ========================================================
cluster-views-1        ``make cluster-views`` at 1d392c2 on cluster-make-12's
                       final database: the views of the three corners, each
                       in a session of its own
slack-tables-1         ``signoff run signoff/slice.toml --only slack`` on
                       slice-route-12's layout with cluster-views-1's views
slice-route-13         ``make slice-gds`` at 1d392c2 on those views, from
                       placement on; floorplan, grid and scan insertion
                       were copied from slice-route-12's folder, whose
                       inputs are the same (the new abstract equals the
                       old one from its MACRO line on)
slice-signoff-26       ``make slice-signoff SIGNOFF_ARGS=--record``
eco-17                 ``make eco-gds views`` beside slice-signoff-26
eco-signoff-17         ``make eco-signoff SIGNOFF_ARGS=--record``
checks-early-3         ``make clock-skew flat-timing`` on slice-route-13 with
                       the flow's own extraction (``CHECKS_SLICE_SPEF_*``,
                       ``CHECKS_SLICE_NETLIST``), before sign-off
checks-4               ``make -k checks`` once the sign-offs had run
flat-timing-18         (its flat timing and clock skew)
clock-skew-17
cluster-signoff-19     ``make cluster-signoff SIGNOFF_ARGS=--record`` on the
                       same cluster, last, so that runs/signoff.csv holds
                       every level of this build
=====================  ========================================================

All ran on one machine (15 cores, 47 GB). The cluster is cluster-make-12's,
signed off as cluster-signoff-18; its layout, flow and constraints are
unchanged, and only its views were written again.

The cause
---------

``write_timing_model`` writes each setup and hold check of an input as one
value, taken at the transition that is set on the input when it runs. The
cluster's view script set 40 ps, the inputs' slew limit. A check grows with
the data slew for setup and shrinks with it for hold, because the input's
first cell is slower on a slower edge, so one value at 40 ps holds for setup
and is optimistic for hold at any sharper edge. In flat-timing-17 the
failing path reached cluster 1's pin at 6.2 ps of slew at FF, and the
cluster's input buffer then drove 20.3 fF::

    1    1.0    6.2   11.9  362.5 ^ hold_19026/Y (BUFx2_ASAP7_75t_R)
    3   20.3   40.5   14.6  377.1 ^ g_cluster[1].u_cluster/input2679/Y (BUFx3_ASAP7_75t_SL)

cluster-views-1 measures every check at 0, 5, 10, 20 and 40 ps. Between an
ideal edge and 40 ps the hold checks differ by 4.5 to 11.7 ps at FF, the
setup checks by 7.2 to 14.5 ps at SS; on cluster 1's ``xnet_w_in[30]`` at FF
(ps, after the inside OCV)::

    hold_rising  rise_constraint  115.81  114.98  114.14  112.85  111.14
    setup_rising rise_constraint   39.97   40.79   41.63   42.92   44.64

so at 6.2 ps the view read hold about 3.6 ps better than the cluster does,
which is the 3.1 ps by which flat timing read that pin worse than the slice's
sign-off.

The mend
--------

1d392c2 measures each input's setup and hold without derates at the five
slews and at the view's reference slew, and writes every check as a table
over ``constrained_pin_transition``, with the inside OCV on each entry
(flow/cluster/view_ocv.tcl). The cluster's views keep 40 ps as reference and
as slew limit; the slice's hand-off views are written with an ideal edge,
their reference, on the same five slews. The view log of cluster-views-1::

    View .../pea_cluster_fast.lib: inside OCV added to 1436 checks, at most 19.8 ps; slew limit of 40 ps on 377 inputs
    View .../pea_cluster_fast.lib: 1436 checks written as tables over the input transition (0.00000, 5.00000, 10.00000, 20.00000, 40.00000 ps), each spanning at most 11.7 ps

Timed on slice-route-12's layout, the routed slice with the old views, the
new views make sign-off's slack item fail where flat timing did
(slack-tables-1)::

    hold/shift/FF fail -0.00161 ns (at least 0), xnet_e_in[30] to g_cluster[1].u_cluster/xnet_w_in[30]; 2 of 5769 endpoints miss, by 0.002382 ns in all
    hold/func/FF pass 9.5e-05 ns (at least 0), xnet_e_in[30] to g_cluster[1].u_cluster/xnet_w_in[30]
    setup/func/SS pass 0.010565 ns (at least 0), xnet_e_in[49] to g_cluster[1].u_cluster/xnet_sw_in[1]

-1.6 ps in shift and +0.1 ps in func, against flat timing's -1.1 and +0.6
ps; the same layout had read +2.0 and +3.7 ps on the old views
(slice-signoff-25). Setup at SS read +10.6 ps where it had read +1.9 ps, as
the X-net inputs' setup checks now follow their sharper edges.

The rebuild
-----------

slice-route-13 ran every stage from placement on the new views. The tree
stage trimmed clusters 1 to 3 with two LVT and one RVT buffer and cluster 0
with three RVT::

    cts: slow   ... +3.0, +4.9, +4.1, +6.5 ps against the top's mean 617.5 ps
    cts: fast   ... +5.6, +12.2, +14.3, +16.6 ps against the top's mean 368.3 ps

The global-route stage read setup +5.3 ps and hold -2.8 ps (func) and
-11.7 ps (shift) on its wire figures, where slice-route-12 read -4.1, -3.1
and -6.0 ps. Routing took 39 minutes to 0 violations. The hold list found
119 endpoints short of their target (213 in slice-route-12), worst -8.0 ps
at FF, and the hold stage put 175 delay buffers in front of 161 endpoints,
none left for lack of setup slack (244 before, 2 left), and routed them to 0
violations. The post-route stage placed the clusters::

    postroute: after the setup repair: g_cluster[0].u_cluster/clk registers -0.4 ps (SS) and +7.0 ps (FF) against the top's mean, -0.4 and +7.0 ps before 0 swaps, worst setup 9.0 and hold 13.6 ps at its pins
    postroute: after the setup repair: g_cluster[1].u_cluster/clk registers +7.7 ps (SS) and +16.9 ps (FF) against the top's mean, +14.9 and +19.1 ps before 1 swaps, worst setup 8.3 and hold 11.2 ps at its pins
    postroute: after the setup repair: g_cluster[2].u_cluster/clk registers -2.8 ps (SS) and +10.5 ps (FF) against the top's mean, -2.8 and +10.5 ps before 0 swaps, worst setup 7.8 and hold 9.4 ps at its pins
    postroute: after the setup repair: g_cluster[3].u_cluster/clk registers -1.4 ps (SS) and +13.8 ps (FF) against the top's mean, +3.4 and +15.4 ps before 2 swaps, worst setup 5.8 and hold 7.9 ps at its pins

Each cluster's window at its pins is now 14 to 23 ps wide, against 6.1 ps
for cluster 1 before. The final stage sized nothing, split no wire, and its
slew and setup checks found nothing; the flow's extraction read setup
+5.8 ps and hold +5.2 ps.

.. image:: pictures/slice_route_tables.png
   :width: 40%

The routed slice of slice-route-13 (the final stage's picture).

Sign-off
--------

slice-signoff-26::

    PASS  slack        36 of 36 items passed, 138 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +5.5 ps at SS (``xnet_e_in[43]`` to cluster 3's ``xnet_sw_in[11]``),
hold +6.8 ps func and +6.0 ps shift at FF (shift: ``xnet_e_in[78]`` to
cluster 3's ``xnet_w_in[30]``), the core_clk port registers within 38.6 ps
of the mean (limit 58.8), the worst cluster pin's slew 36.7 ps (limit 40),
IR drop 1.32%, 0 DRC faults, cell area 1,895.3 um2, power 152.1 mW, mutants
90% (control 100%) with survivors 5, 18 and 29, as before.

=====================  =====================  =====================
slice                  setup (SS)             hold (FF, func / shift)
=====================  =====================  =====================
slice-signoff-25       +1.9 ps                +3.7 / +2.0 ps (old views)
slack-tables-1         +10.6 ps               +0.1 / -1.6 ps (same layout)
slice-signoff-26       +5.5 ps                +6.8 / +6.0 ps
=====================  =====================  =====================

eco-17 added 200 cells (the ECO script's count) on slice-route-13's base and
moved 67 pins. The allocator's 116 grant endpoints read +84.5 ps of setup at
SS on the base, the most of any build without the provision's tightening,
and +68.9 ps after the ECO::

    eco: base: 116 grant endpoints, worst setup slack 84.5 ps at SS
    eco: 116 grant endpoints, worst setup 68.9 ps at SS, worst hold 30.7 ps
    Startpoint: u_router_stage2.refusal_count_q[2]$_SDFF_PP0_

After the ECO the worst grant path starts at the guard's own refusal counter
and passes its two or three gate levels, for which the specification keeps
the provision; in eco-16 a path of the base bound the figure before and
after (+59.1 / +59.6 ps). The README's target that the grant endpoints
lose no slack to the ECO is therefore missed by 15.6 ps, and stands in
signoff/pending (``eco-grant-slack``); the base's provision (120 ps) stays
open as before (``eco-provision``). The finish stage's extraction read setup
+5.0 ps and hold +4.8 ps. eco-signoff-17::

    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

setup +5.0 ps at SS, hold +4.8 ps func and shift at FF, the core_clk port
registers within 38.5 ps of the mean, cell area 1,917.9 um2, IR drop 1.32%,
0 DRC faults, mutants 90% (control 100%); equivalence with the patched RTL
and the frozen check (0 changes to placement, clock tree, ports, pins and
outline) pass. The hand-off views of both revisions were written with the
tables (``make views``); the slice's fast view reads::

    View .../pea_slice_fast.lib: 2468 checks written as tables over the input transition (0.00000, 5.00000, 10.00000, 20.00000, 40.00000 ps), each spanning at most 11.8 ps

The project's checks
--------------------

checks-early-3, on the flow's own extraction, read flat timing at setup
+7.1 ps (SS) and hold +5.3 ps at FF in func and shift, every abutted link
passing, and the clusters' registers within -2.8 to +7.7 ps (SS) and +5.1 to
+14.6 ps (FF) of the top's mean.

checks-4, on sign-off's extraction, read the same. flat-timing-18::

    func slow setup                                         7.1          0.0
    func fast hold                                          5.3          0.0
    shift fast hold                                         5.3          0.0
    PASS flat-timing: no negative slack (sign-off layouts with extracted parasitics)

Element 4's memory write data ``wd_in[30]`` in cluster 1, which
flat-timing-17 read at -1.1 ps, reads +10.5 ps in shift; the worst hold
endpoints are element 4's memory ``wd_in[21]``, at +5.35 ps in all four
clusters alike. clock-skew-17::

    clock-skew: slow   cluster registers                     -2.8 to    +7.7 ps of the mean, spread  10.5 ps, pass
    clock-skew: slow   spine registers (780)                -13.4 to   +15.9 ps of the mean, spread  29.3 ps, pass
    clock-skew: fast   cluster registers                     +5.1 to   +14.6 ps of the mean, spread   9.5 ps, pass
    clock-skew: fast   spine registers (780)                -13.6 to   +15.7 ps of the mean, spread  29.3 ps, pass
    PASS clock-skew: within 30 ps of the mean at both corners

The other checks of checks-4 pass::

    PASS vt-share: SLVT at most 28.0% of the cells at each level
    PASS check-outline: outline, floorplan and pin order meet their targets
    scan-shift: RESULT: PASS (46 chains returned their pattern, log build/scan_shift/shift.log)
    idle-power: RESULT: PASS (idle 2.90% of full load on the final netlists)
    gate-idle: RESULT: PASS (every root gate shut within 8 edges of idle in all 10 runs)

and the reset check passes on both revisions (``reset-xcheck`` and
``reset-xcheck-eco``).

Before and after
----------------

=====================  ==========================  ==========================
check                  before (slice-route-12)     present (slice-route-13)
=====================  ==========================  ==========================
slice sign-off         PASS on the old views;      PASS (slice-signoff-26)
                       FAIL, hold -1.6 ps in
                       shift on the new ones
                       (slack-tables-1)
ECO sign-off           PASS (eco-signoff-16)       PASS (eco-signoff-17)
clock skew             PASS, +25.0 ps at most      PASS, +14.6 ps at most
flat timing            FAIL, hold +0.6 / -1.1 ps   PASS, hold +5.3 / +5.3 ps
=====================  ==========================  ==========================

The hold figures are func / shift at FF.

cluster-signoff-19 read the same figures as cluster-signoff-18 (setup +3.4
ps, hold +3.8 ps, cell area 3,915.6 um2) and gave SIGNOFF PASS. With it,
slice-signoff-26 and eco-signoff-17 recorded their figures in
runs/signoff.csv, which had held release 1.2's.

What this build is not
----------------------

It is not one ``make signoff`` from an empty folder: the cluster's layout is
cluster-make-12's, and the slice's floorplan, grid and scan insertion came
from slice-route-12's folder, as its table says. The slice's hold targets at
the cluster's pins (10 ps at an input, 12 ps from an output) and the
post-route stage's 5 ps margin on hold were kept as they were set for the
one-value views; they now stand for the clock edge at the cluster's pin,
which the views still take as ideal.
