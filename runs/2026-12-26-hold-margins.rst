The cluster's hold margins at global routing
============================================

The build of the earlier record (runs/2026-12-26-sram-clock-taps.rst) signs
off at every level, and one project check fails on it. ``make
check-outline`` on the layouts of cluster-make-14 and slice-route-14
(outline-1)::

    FAIL  cluster utilisation 52.0% (6129 of 11782 um2) within 43% to 52% at the final stage
    FAIL check-outline: 1 checks failed

The check holds the routed cluster to 43% to 52% of its core (cells, taps
and memories): the core is sized for 46% at placement, and the check allows
about 6 points for the clock tree, the hold buffers and the repairs. This
record finds the stage that adds the cells over the band, mends it, and
gives one new build of the cluster, the slice and the ECO revision with
their sign-off and every project check.

=====================  ========================================================
run                    what ran
=====================  ========================================================
outline-1              ``make check-outline`` on cluster-make-14 and
                       slice-route-14 (the failing check)
hold-correlation-1     each endpoint's hold slack at FF on cluster-make-14's
                       global-route database (the global route's estimate)
                       and on its final database (the flow's extraction)
repair-hold-1          the repair stage on cluster-make-14's tree, with the
                       delay cells (HB1xp67 to HB4xp67) free for hold repair
grt-hold-1             the global-route stage on cluster-make-14's SRAM clock
                       database, with the delay cells free for hold repair
grt-hold-2             the same, with the hold margins of 7e6b12b
cluster-make-15        ``make -j3 signoff SIGNOFF_ARGS=--record`` at 267fa37:
                       the cluster from global routing on; the stages before
                       it were taken from cluster-make-14 (same inputs; see
                       "How the build ran")
cluster-signoff-21     its cluster sign-off
slice-route-15         its slice, from placement on (synthesis, floorplan,
                       grid and scan insertion from slice-route-14)
eco-19                 its ECO revision
slice-signoff-28       its slice sign-off
eco-signoff-19         its ECO sign-off
outline-2              ``make check-outline`` on cluster-make-15 and
                       slice-route-15, by hand before their sign-off
checks-6               its ``make -k checks``
flat-timing-20         its flat timing and clock skew
clock-skew-19
=====================  ========================================================

All ran on one machine (15 cores, 47 GB).

The cause
---------

The cluster's area at the end of each stage of cluster-make-14
(``report_design_area``) and the hold buffers in it::

    stage        area (um2)   utilization   hold buffers (BUFx2)
    place        5,515        46.8%         0
    repair       5,914        50.2%         1,791
    sramclk      5,914        50.2%         1,791
    grt          6,129        52.0%         4,562
    final        6,129        52.0%         4,562

The global-route stage adds the cells over the band. Its hold repair found
2,435 endpoints under its margin, the worst at -31.7 ps on a scan input, and
added 2,771 BUFx2 (+3.6% of area)::

    [INFO RSZ-0046] Found 2435 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -31.744 | -3270.341 | u_router/recv_head[79]$_DFFE_PP_/SI
        final |       0 |       1 |            0 |    +3.6% |   5.824 |   0.000 | element[0].u_element/u_sram/u_macro/wd_in[12]

(The summary line counts 1 hold buffer; the database holds 2,771 more
instances named ``hold*`` than before the stage.)

That repair kept 20 ps of hold in hand at every endpoint. The 20 ps came
from a clean build of an earlier flow, which missed hold on an X-net input
into a memory's write data after extraction read up to 12.7 ps less than the
estimate there (runs/2026-12-22-cluster-2to1.rst). hold-correlation-1
compares the two figures for every endpoint that the global-route repair
left under 25 ps (extraction minus estimate)::

    endpoints                        count   worst     median
    flop scan inputs                 739     -8.5 ps   -0.1 ps
    flop data inputs, gate enables   125     -5.5 ps   -0.5 ps
    memory inputs                    208     -13.9 ps  -5.8 ps

Each figure is the endpoint's worst path from ``find_timing_paths
-path_delay min -endpoint_path_count 1 -slack_max 60 -scenes fast``, with
the flow's constraints (``read_constraints`` of flow/cluster/timing.tcl,
scan_en free), on the global route's estimate of grt.odb and on final.odb
with final.spef read for each corner. The scripts ran outside the flow and
are not in the tree. Only the memories' inputs lose more than 8.5 ps, all
34 of them write-data pins (``wd_in``); the five worst hold paths of
cluster-signoff-20 at FF all run from X-net inputs into memories. The 20 ps margin served those, and bought up to
11.5 ps more than extraction takes at every flop.

Trials
------

The delay cells give more delay for their area at FF than BUFx2 (HB4xp67
35 ps for 0.102 um2 against 14 ps for 0.073 um2), and the flow bars them
with every other ``*xp*`` cell. Freed for hold repair alone, they did not
help. Hold repair took HB4xp67 alone: at the repair stage more of them than
it had taken BUFx2, at global routing more area, and both stopped further
from their margin:

=====================  ================  ==============  ======================
run                    area (um2)        hold (FF)       hold buffers
=====================  ================  ==============  ======================
repair, as built       5,914             +4.4 ps         802 BUFx2 added
repair-hold-1          5,897             -3.8 ps         1,158 HB4xp67 added
grt, as built          6,129             +5.8 ps         2,771 BUFx2
grt-hold-1             6,145             +1.6 ps         2,145 HB4xp67
grt-hold-2             6,040             +6.7 ps         1,430 BUFx2
=====================  ================  ==============  ======================

(Hold on the stage's own estimate, after its repair; "as built" is
cluster-make-14.)

The mend (7e6b12b)
------------------

The global-route stage's hold repair now keeps 15 ps in hand at the flops
and ports, and 20 ps at the memories' inputs: a hold uncertainty of 13 ps
on the six memories' clock pins, which replaces the clock's 8 ps there, is
set for the repair and taken off after it (flow/cluster/grt.tcl;
specification, "Repair targets and margins"). Both corners are loaded, and
the flow leaves ``scan_en`` free, so the one repair serves the func and the
shift mode. grt-hold-2 ran it on cluster-make-14's SRAM clock database:
6,040 um2 (51.3%), hold +6.7 ps and setup +0.7 ps on the estimate.

The new build
-------------

cluster-make-15 ran global routing on with the new stage; its hold repair
found the same worst endpoint and stopped within its margins::

            0 |       0 |       0 |            0 |    +0.0% | -31.744 | -3373.052 | u_router/recv_head[79]$_DFFE_PP_/SI
        final |       0 |       4 |            0 |    +2.1% |   6.737 |   0.000 | element[4].u_element/row_word[5]$_DFFE_PP_/SI

The stage ends at 6,040 um2 with 3,221 hold buffers (1,430 added here,
against 2,771), the same as grt-hold-2. Detailed routing ended with 0
violations. The post-route stage left no endpoint under 5 ps of hold at FF
(``holdswap: round 1, 0 endpoints under 5.0 ps of hold``, 0 cells
swapped), and the final stage read setup +3.0 ps and hold +8.8 ps (flow
extraction), at 6,040 um2 (51.3%). The memories on the routed database
(flow extraction)::

    element 0 to 5, SS:  273.7  259.2  273.9  278.3  270.0  275.4   (mean 269.1)
    element 0 to 5, FF:  154.0  147.5  152.4  155.1  151.5  158.6   (mean 159.2)

Element 1's memory stands 9.9 ps before the mean at SS and 11.7 ps at FF,
as in cluster-make-14 (it has no tree net within reach that brings it
nearer); the X-net inputs into its write data are the cluster's worst
setup path.

.. image:: pictures/cluster_route_hold_margins.png
   :width: 40%

The routed cluster of cluster-make-15 (the final stage's picture).

cluster-signoff-21::

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS 0.005189 ns (at least 0), xnet_e_in[22] to element[1].u_element/u_sram/u_macro/wd_in[22]
    hold/func/FF 0.008582 ns (at least 0), dn_flit[16] to u_router/head_valid$_SDFF_PN0_/D
    hold/shift/FF 0.008582 ns (at least 0), dn_flit[16] to u_router/head_valid$_SDFF_PN0_/D

setup +5.2 ps at SS (+11.6 ps in cluster-signoff-20), hold +8.6 ps at FF in
func and shift (+5.3 ps), cell area 3,855.5 um2 (3,945.2), utilization
51.26% by sign-off's count, power 34.77 mW, IR drop 0.38%, mutants 100%
(control 90%), 0 router and DRC violations.

How the build ran
-----------------

``make -j3 signoff SIGNOFF_ARGS=--record`` ran at 267fa37 on a build folder
that held the build of d631fca (cluster-make-14, slice-route-14, eco-18).
Its first step rebuilt the cluster from global routing on, its views, the
slice from placement on, the ECO revision and the views of both revisions,
and signed off the cluster. The slice's floorplan, grid and scan insertion
stayed those of slice-route-14: the cluster's abstract is rewritten by the
slow view's recipe, and its own rule has no recipe, so make did not see it
change in that step. The new abstract is byte-identical to the old one.

The second step (``make slice-signoff eco-signoff``) saw the abstract newer
than the slice's floorplan and started the slice again from the floorplan.
Its global-route stage repeated the first step's figures line for line
(setup +6.17 ps, hold -9.96 / -14.58 ps on the estimate, 662 endpoints under
the hold target, 187 hold buffers, the same worst endpoint), and it was
stopped in detailed routing, which overwrote the first step's routing log.
The first step's slice, ECO and views were marked up to date (``make -t
slice-gds eco-gds views``, which listed only the stages after the global
route), and ``make -j2 slice-signoff eco-signoff SIGNOFF_ARGS=--record``
signed them off, with ``make -k -j3 checks`` beside it once the slice's
sign-off had written its parasitics.

The failing check, after
------------------------

outline-2 (``make check-outline`` on cluster-make-15 and slice-route-15, run
by hand before sign-off) and checks-6 both read::

    ok    cluster utilisation 51.3% (6040 of 11782 um2) within 43% to 52% at the final stage
    PASS check-outline: outline, floorplan and pin order meet their targets

The slice
---------

slice-route-15 rebuilt the slice on cluster-make-15's views. Its
global-route stage read setup +6.2 ps and hold -14.6 ps (shift) on the
estimate (slice-route-14: +12.8 and -5.7 ps); the hold stage after routing
gave 251 delay buffers to 234 endpoints (292 to 279 in slice-route-14),
and the final stage read setup +2.3 ps and hold +3.7 ps on the flow's
extraction (+4.1 and +4.7 ps), with 0 routing violations.

.. image:: pictures/slice_route_hold_margins.png
   :width: 40%

The routed slice of slice-route-15 (the final stage's picture).

slice-signoff-28::

    FAIL  slack        35 of 36 items passed, 238 s
            fail setup/func/SS: -0.001082 ns (at least 0), xnet_s_in[21] to g_cluster[3].u_cluster/xnet_ne_in[5]; 3 of 5765 endpoints miss, by 0.002016 ns in all
    SIGNOFF FAIL slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

setup -1.1 ps at SS (3 endpoints), hold +4.3 ps func and +2.4 ps shift at
FF (worst reports of sign-off's timing), the core_clk port registers within
35.4 ps of the mean (limit 58.8), IR drop 1.32%, cell area 1,899.3 um2,
0 router and DRC violations, mutants 27 of 30 (survivors 5, 18 and 29;
control 20 of 20). Every other check passes.

The miss is on one X-net input of the slice into cluster 3's north-east
corner word. Its path at SS (sign-off's report)::

                              0.6760    1.2828 v input external delay
     1    0.6662    0.0111    0.0023    1.2851 v xnet_s_in[21] (in)
     2    8.9964    0.0354    0.0296    1.3146 v input441/Y (BUFx3_ASAP7_75t_L)
     1    0.7889    0.0113    0.0393    1.3540 v place5800/Y (BUFx2_ASAP7_75t_L)
     1    0.8651    0.0099    0.0225    1.3765 v hold_1809302/Y (BUFx2_ASAP7_75t_L)
                    0.0099    0.0001    1.3766 v g_cluster[3].u_cluster/xnet_ne_in[5] (pea_cluster)

The slice's hold stage put ``hold_1809302`` on that input, and the final
stage's setup check read no endpoint under 3 ps on the flow's extraction.
Flat timing of the same layouts reads setup +1.0 ps at its worst
(flat-timing-20). The slice was not laid out again in this record.

The ECO revision
----------------

eco-19 added 199 cells and moved 66 pins (limit 250). The allocator's 116
grant endpoints read +44.3 ps of setup at SS on the base (96.0 ps in
eco-18) and +42.1 ps after the ECO; the ECO's own timing read setup +1.7 ps
and hold +6.3 ps after it.

eco-signoff-19::

    FAIL  slack        35 of 36 items passed, 212 s
            fail setup/func/SS: -0.001804 ns (at least 0), xnet_s_in[21] to g_cluster[3].u_cluster/xnet_ne_in[5]; 3 of 5783 endpoints miss, by 0.004182 ns in all
    SIGNOFF FAIL slice_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

setup -1.8 ps at SS on the base's path, hold +4.6 ps func and +2.7 ps
shift at FF, frozen and equivalence pass, IR drop 1.32%, cell area
1,922 um2, 0 DRC violations, mutants 90% (survivors 5, 18 and 29; control
100%). Every other check passes.

The project's checks
--------------------

checks-6 ran every target of ``make checks`` on these layouts, and every
one passed. flat-timing-20: setup +1.0 ps at SS, hold +4.9 ps func and
+3.0 ps shift at FF, every abutted link passing. clock-skew-19: the
clusters' registers stand +2.1 to +8.2 ps (SS) and +9.7 to +15.6 ps (FF)
from the top's mean, the spine registers -15.7 to +29.2 ps (SS) and -10.1
to +23.2 ps (FF). Vt share (cluster 2.2%, slice 0.0%), scan shift (46
chains, the longest 381 flops), idle power (2.85%), gate idling (every root
gate shut within 8 edges in all 10 runs), the reset check of both revisions
(0 unknown samples in 607 edges) and the outline check pass.

What is left
------------

The outline check passes on the layouts of this build, and the cluster
signs off. The slice and the ECO revision miss setup at SS by 1.1 and
1.8 ps on the X-net input above, so this build is not signed off. The
README and signoff/pending list the miss. runs/signoff.csv holds this
build's three sign-offs.
