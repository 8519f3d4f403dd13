The clusters' clock trim and their place between setup and hold
================================================================

On the present cluster budgets the rebuild of runs/2026-12-25-output-budgets.rst
missed hold at FF at cluster 3's X-net inputs in the slice and the ECO
revision, hold at element 4's memory write data in flat timing, and the 30 ps
skew limit with cluster 1. This record finds the cause in the tree stage's
trim of the cluster branches, mends it in the tree stage and the stage after
routing, and gives the rebuild of the slice and the ECO revision on the mend.

=====================  ========================================================
run                    what ran
=====================  ========================================================
trim-estimate-1        scripts/trim_estimate.tcl (fb45bc8) on slice-route-11's
                       final database: each cluster's offset from the top's
                       mean on extraction, on the placement estimate and on
                       a global route with the slice's calibrated figures,
                       and the effect of one RVT delay buffer
trim-trial-1           the slice's tree and global-route stages at fb45bc8
                       (trim to 8 ps at SS and FF) in a clone whose cluster
                       and slice stages up to stitching were copied from the
                       rebuild's folder (same inputs); stopped at global
                       routing
slice-route-12         ``make slice-gds`` in the same folder at 6f67e38 from
                       the tree stage on; its post-route stage ran three
                       times (below), the last at 6f67e38
slice-signoff-24       ``make slice-signoff SIGNOFF_ARGS=--record`` on
                       slice-route-12, with the pending rows of the rebuild
slice-signoff-25       the same with the rows of slice and ECO slack removed
eco-16                 ``make eco-gds views`` in the same folder, beside
                       slice-signoff-24
eco-signoff-16         ``make eco-signoff SIGNOFF_ARGS=--record``
checks-early-2         ``make clock-skew flat-timing`` on slice-route-12 with
                       the flow's own extraction (``CHECKS_SLICE_SPEF_*``,
                       ``CHECKS_SLICE_NETLIST``), before sign-off
checks-3               ``make -k checks`` once the sign-offs had run
flat-timing-17         (its flat timing and clock skew)
clock-skew-16
=====================  ========================================================

All ran on one machine (15 cores, 47 GB). The cluster is cluster-make-12's,
signed off as cluster-signoff-18; its files and flow are unchanged since.

Where the clusters stood
------------------------

trim-estimate-1 reads the four clusters' registers against the top's mean
(ps; clusters 0 to 3)::

    trim-estimate: extracted slow mean  584.8 ps, clusters   +3.7  +31.0  +11.6  +16.8
    trim-estimate: extracted fast mean  348.7 ps, clusters  +13.5  +30.9  +21.4  +25.4
    trim-estimate: placement  slow mean  615.7 ps, clusters   +2.0  +19.0  +16.1  +19.6
    trim-estimate: placement  fast mean  367.3 ps, clusters  +12.3  +23.6  +24.6  +27.5
    trim-estimate: groute     slow mean  593.3 ps, clusters   +4.0  +25.1   +8.8  +11.4
    trim-estimate: groute     fast mean  346.3 ps, clusters  +15.8  +28.9  +20.6  +22.4

The tree stage had judged the trim on the placement estimate (-12.0 to +4.5
ps off at SS); the global-route estimate with the slice's calibrated figures
reads -5.9 to +0.3 ps off at SS and -3.0 to +2.3 ps at FF. The trim rounded
to whole LVT BUFx4 with a bias of half a buffer, so a cluster landed anywhere
in a 25 ps window, and the branches stood 8 to 10 ps later at FF than at SS
(cluster 1's branch, through two more of the top's delay buffers, not). One
RVT BUFx4 in place of the LVT one nearest each pin buffer::

    trim-estimate: cluster_0_clock_delay_06309 RVT slow mean  584.8 ps, clusters  +10.9  +31.0  +11.6  +16.8
    trim-estimate: cluster_0_clock_delay_06309 RVT fast mean  348.7 ps, clusters  +15.7  +30.9  +21.4  +25.4

adds 7.2 to 7.3 ps at SS and 2.2 ps at FF on every branch. The post-route
stage could not move a cluster earlier, since every buffer of each branch was
LVT already.

The trim
--------

fb45bc8 judges the trim on the global-route estimate, chooses the string's
length and its mix of LVT and RVT on the buffers' delays, times every mix
over the string and the pin's buffer and keeps the one nearest the targets.
With 8 ps at both corners (trim-trial-1) the estimate put the clusters at
+5.4, +6.9, +6.0 and +7.5 ps (SS) and +9.3 to +14.1 ps (FF), and the
global-route stage read the X-net inputs into cluster 1 4.4 ps short of
setup (``xnet_n_in[28]`` to its ``xnet_ne_in[12]``), where the rebuild's had
+4.0 ps; it was stopped there. 6f67e38 sets 12 ps at SS and 8 ps at FF and
keeps at least one buffer of each threshold voltage in every branch, so that
the stage after routing can move a cluster either way. On slice-route-12 the
tree stage read::

    cts: g_cluster[0].u_cluster/clk at -93.5 ps (SS) and -40.7 ps (FF) of the mean gets 0 LVT and 3 RVT delay buffers
    cts: g_cluster[1].u_cluster/clk at -67.8 ps (SS) and -24.2 ps (FF) of the mean gets 3 LVT and 0 RVT delay buffers
    cts: g_cluster[2].u_cluster/clk at -89.0 ps (SS) and -36.0 ps (FF) of the mean gets 0 LVT and 3 RVT delay buffers
    cts: g_cluster[3].u_cluster/clk at -87.6 ps (SS) and -34.7 ps (FF) of the mean gets 0 LVT and 3 RVT delay buffers
    cts: 5 threshold-voltage swaps in the cluster branches
    cts: slow   ... +5.4, +11.4, +10.8, +7.5 ps against the top's mean 594.2 ps
    cts: fast   ... +9.3, +19.7, +14.4, +14.1 ps against the top's mean 346.8 ps

The global-route stage read setup -4.1 ps at one input of cluster 1
(``xnet_n_in[21]``), on the platform's figures. Routing took 46 minutes to 0
violations. After routing (the hold list stage's extraction, read by
scripts/trim_estimate.tcl) the clusters stood at +5.5, +16.8, +17.4 and
+27.1 ps (SS) and +7.4, +20.6, +17.1 and +27.9 ps (FF). Cluster 3 came 19.6 ps
later at SS than the estimate: the leaf buffer that feeds the root gates of
clusters 2 and 3, 75 um to either side, drove 26.1 fF of routed net where
slice-route-11's had 20.6 fF (the two SPEF files), and cluster 3's root gate
took 71.0 ps against 57.5 ps.

Each cluster's place after routing
----------------------------------

A session on the hold stage's database timed every mix of each branch
(three delay buffers and the pin's buffer) on the post-route stage's
extraction, before its setup repair; a few of its lines (offsets at SS and
FF, worst setup and hold at the cluster's data pins)::

    g_cluster[1] L L L L: SS +9.5 FF +20.0 setup -4.7 hold 2.2
    g_cluster[1] L L L R: SS +16.7 FF +22.2 setup 2.0 hold -0.2
    g_cluster[1] L R R R: SS +31.5 FF +26.7 setup 16.0 hold -4.9
    g_cluster[3] L L L L: SS +4.8 FF +22.8 setup -19.8 hold 10.4
    g_cluster[3] L R R R: SS +27.0 FF +29.6 setup 1.1 hold 3.3
    g_cluster[3] R R R R: SS +39.4 FF +33.5 setup 12.8 hold -0.8

Setup at a cluster's pins stood 14 (cluster 1) to 26 ps (cluster 3) under its
offset at SS, and hold 20 to 33 ps over minus its offset at FF, so no common
target serves all four: each cluster needs a place of its own between its own
setup and hold. The post-route stage ran three times on slice-route-12:

1. Keeping the mix with the most of min(setup, hold - 5 ps), within 25 ps of
   the mean, once (code between fb45bc8 and 6f67e38, not committed): it moved
   cluster 1 to ``L L L L``, setup -4.7 ps and hold 2.2 ps, since the 5 ps
   counted against hold outweighed a real miss of setup.
2. The least missed setup and hold in sum first, then the most of
   min(setup, hold - 5 ps), then the targets, within 25 ps, before and after
   the setup repair (not committed either): the setup repair's swaps took
   cluster 3's worst hold from 3.3 to -0.2 ps, and no mix within 25 ps was
   better than its present one at +29.6 ps (FF).
3. 6f67e38: the same, among mixes within 25 ps or no further from the mean
   than the present one::

    postroute: after the setup repair: g_cluster[0].u_cluster/clk registers +12.6 ps (SS) and +11.4 ps (FF) against the top's mean, +12.6 and +11.4 ps before 0 swaps, worst setup 9.8 and hold 8.8 ps at its pins
    postroute: after the setup repair: g_cluster[1].u_cluster/clk registers +9.5 ps (SS) and +20.0 ps (FF) against the top's mean, +16.7 and +22.2 ps before 1 swaps, worst setup 3.9 and hold 2.2 ps at its pins
    postroute: after the setup repair: g_cluster[2].u_cluster/clk registers +5.2 ps (SS) and +15.1 ps (FF) against the top's mean, +17.4 and +19.0 ps before 1 swaps, worst setup 3.8 and hold 7.6 ps at its pins
    postroute: after the setup repair: g_cluster[3].u_cluster/clk registers +17.0 ps (SS) and +26.7 ps (FF) against the top's mean, +27.0 and +29.6 ps before 4 swaps, worst setup 2.5 and hold 2.9 ps at its pins

The final stage sized nothing, split no wire, and its slew and setup checks
found nothing.

.. image:: pictures/slice_route_12.png
   :width: 40%

The routed slice of slice-route-12 (the final stage's picture).

Sign-off
--------

slice-signoff-24 passed every item but one, and that one only because the
rebuild's pending row for the slice's slack still stood::

    FAIL  slack        36 of 37 items passed, 288 s
            fail pending/*: nothing fails under the pending row slice:slack: remove the row
    SIGNOFF FAIL slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

With the rows of the slice's and the ECO revision's slack removed,
slice-signoff-25 on the same database::

    PASS  slack        36 of 36 items passed, 302 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +1.9 ps at SS (``xnet_s_in[41]`` to cluster 3), hold +3.7 ps func and
+2.0 ps shift at FF (``xnet_e_in[30]`` to cluster 1), the core_clk port
registers within 40.0 ps of the mean (limit 58.8), IR drop 1.32%, 0 DRC
faults, cell area 1,899.6 um2, power 152.0 mW, mutants 90% (control 100%)
with survivors 5, 18 and 29, as before; the lock item compared the locked
limits and passed.

=====================  =====================  =====================
slice                  setup (SS)             hold (FF, func / shift)
=====================  =====================  =====================
slice-signoff-23       +1.2 ps                -3.3 / -5.0 ps
slice-signoff-25       +1.9 ps                +3.7 / +2.0 ps
=====================  =====================  =====================

eco-16 added 199 cells (the ECO script's count) on slice-route-12's base;
the allocator's 116 grant endpoints read +59.1 ps of setup at SS on the base
and +59.6 ps after the ECO, and the finish stage's extraction read setup
+2.0 ps and hold +4.1 ps. Its repair pass routed to 0 violations in one run.
eco-signoff-16::

    PASS  frozen       6 of 6 items passed, 292 s
    SIGNOFF PASS slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

setup +2.5 ps, hold +3.9 ps func and +3.0 ps shift, cell area 1,922.0 um2,
IR drop 1.32%, mutants 90% (control 100%); equivalence with the patched RTL
and the frozen check (0 changes to placement, clock tree, ports, pins and
outline) pass.

The project's checks
--------------------

checks-early-2 read the same figures as checks-3 on the flow's own
extraction. clock-skew-16::

    clock-skew: slow   g_cluster[0].u_cluster/clk         pin  375.3 ps, registers  +12.6 ps of the mean
    clock-skew: slow   g_cluster[1].u_cluster/clk         pin  372.2 ps, registers   +9.5 ps of the mean
    clock-skew: slow   g_cluster[2].u_cluster/clk         pin  367.9 ps, registers   +5.2 ps of the mean
    clock-skew: slow   g_cluster[3].u_cluster/clk         pin  379.7 ps, registers  +17.0 ps of the mean
    clock-skew: slow   spine registers (780)                -15.5 to   +17.3 ps of the mean, spread  32.8 ps, pass
    clock-skew: fast   cluster registers                     +9.5 to   +25.0 ps of the mean, spread  15.4 ps, pass
    clock-skew: fast   spine registers (780)                -12.7 to   +17.2 ps of the mean, spread  29.8 ps, pass
    PASS clock-skew: within 30 ps of the mean at both corners

flat-timing-17 fails at one endpoint in shift::

    func slow setup                                        12.3          0.0
    func fast hold                                          0.6          0.0
    shift fast hold                                        -1.1         -1.1
    g_cluster[1].u_cluster/element[4].u_element/u_sram/u_macro/wd_in[30] (fakeram7_256x32)  453.53  452.47   -1.06 (VIOLATED)
    g_cluster[3].u_cluster/element[4].u_element/u_sram/u_macro/wd_in[30] (fakeram7_256x32)  460.49  460.57    0.07 (MET)

The path runs from the X-net input ``xnet_e_in[30]`` through its port buffer
and one hold buffer (both RVT) to cluster 1's pin and four cells inside to
the memory; every abutted link passes. The slice's sign-off reads that pin
+2.0 ps in shift on the cluster's view, so flat timing reads it 3.1 ps worse,
as it read hold inside a cluster 4.4 ps worse than the view on an earlier
layout (flat-timing-7). Cluster 1's window there is narrow (setup 3.9 ps,
hold 2.2 ps at its pins at the post-route stage), and its branch is all LVT
after that stage, so no threshold-voltage mix moves it earlier; the cluster
alone keeps 3.8 ps of hold at such paths (cluster-signoff-18), its hold stage
working to 5 ps.

The other checks of checks-3 pass::

    ok    cluster SLVT share 1.7% is at most 28.0%
    ok    slice SLVT share 0.0% is at most 28.0%
    PASS check-outline: outline, floorplan and pin order meet their targets
    scan-shift: RESULT: PASS (46 chains returned their pattern, log build/scan_shift/shift.log)
    idle-power: idle / full load = 1.4953 / 51.7524 mW = 2.89%, limit 15%
    gate-idle: RESULT: PASS (every root gate shut within 8 edges of idle in all 10 runs)
    reset-xcheck: RESULT: PASS

and the reset check passes on both revisions (``reset-xcheck`` and
``reset-xcheck-eco``).

Before and after
----------------

=====================  ==========================  ==========================
check                  rebuild (slice-route-11)    present (slice-route-12)
=====================  ==========================  ==========================
slice sign-off         FAIL, hold -3.3 / -5.0 ps   PASS (slice-signoff-25)
ECO sign-off           FAIL, hold -3.0 / -4.6 ps   PASS (eco-signoff-16)
clock skew             FAIL, +31.0 ps              PASS, +25.0 ps at most
flat timing            FAIL, hold -6.2 / -7.9 ps   FAIL, hold +0.6 / -1.1 ps
=====================  ==========================  ==========================

The hold figures are func / shift at FF.
