make signoff from an empty folder at dd3fba9
============================================

One ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh clone of dd3fba9
(the flow of fdc370f; the commits between change records and the README
only), with an empty build folder, on the machine of the record of the
X-net repeaters (15 cores, 47 GB). Trials ran beside it at low priority
(record of the late port register branches).

===================  ========================================================
run                  what ran
===================  ========================================================
cluster-make-11      the cluster's stages of that ``make signoff``
cluster-signoff-15   the cluster's sign-off in it
slice-route-10       the slice's stages in it
eco-14               the ECO stages in it
slice-signoff-22     the slice's sign-off in it
eco-signoff-14       the ECO revision's sign-off in it
checks-early-1       ``make -k reset-xcheck vt-share check-outline scan-shift
                     idle-power gate-idle`` by hand in the same folder once
                     the final databases were written (these checks do not
                     read the sign-off folders)
flat-timing-15       ``make -k flat-timing clock-skew`` by hand in the same
clock-skew-14        folder with its own ``CHECKS_BUILD``, once the slice's
                     sign-off had written its parasitics
size-trial-1         the post-route stage of 8647c41 on a copy of
                     slice-route-10's databases, stopped after that stage
===================  ========================================================

The cluster
-----------

cluster-make-11 wrote the same LEF as cluster-make-10 and different Liberty
views and netlist: the cluster's detailed routing does not repeat from run
to run (README, open items). Its final stage read setup +8.91 ps and hold
+4.99 ps.

cluster-signoff-15::

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +8.6 ps at SS, hold +5.1 ps at FF, cell area 3,886.6 um2, IR drop
0.38%, power 34.8 mW, mutants 100% (control 90%); the lock item compared
the locked limits and passed.

.. image:: pictures/cluster_route_make11.png
   :width: 40%

The routed cluster of cluster-make-11.

The slice
---------

slice-route-10 kept 125 X-net repeaters from removal at placement, routed
to 0 violations in 2,950 s, and its hold stage put in 340 delay buffers in
front of 287 endpoints and left 6 for lack of setup slack. The post-route
stage read the clusters' registers at::

    postroute: g_cluster[0].u_cluster/clk registers +12.7 ps against the top's mean at SS, +0.7 ps before the swaps, worst hold 7.6 ps at its pins
    postroute: g_cluster[1].u_cluster/clk registers +33.2 ps against the top's mean at SS, +33.2 ps before the swaps, worst hold 1.3 ps at its pins
    postroute: g_cluster[2].u_cluster/clk registers +11.6 ps against the top's mean at SS, +11.6 ps before the swaps, worst hold 8.5 ps at its pins
    postroute: g_cluster[3].u_cluster/clk registers +18.7 ps against the top's mean at SS, +18.7 ps before the swaps, worst hold 5.2 ps at its pins

The final stage sized one cell, split no wire, and its slew and setup
checks found nothing; the flow's extraction read setup +5.99 ps and hold
+1.28 ps.

.. image:: pictures/slice_route_make10.png
   :width: 40%

The routed slice of slice-route-10 (the route stage's picture).

slice-signoff-22::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +5.2 ps at SS, hold +2.5 ps (func) and +0.7 ps (shift) at FF, the
core_clk port registers within 56.4 ps of the mean (limit 58.8), IR drop
1.32%, 0 DRC faults, 0 router violations, cell area 1,910.9 um2, power
152.0 mW, mutants 90% (control 100%) with survivors 5, 18 and 29 (29 is
the equivalent mutant of the README).

Cluster 1 after routing
-----------------------

The tree stage had put cluster 1's registers +18.4 ps after the top's mean
at SS on its placement estimate, the other three at +1.4, +16.6 and +18.3
ps. The trim below each cluster's root gate comes in whole delay buffers of
about 24 ps, rounded to half a buffer after the mean, so a cluster lands
anywhere from 0 to +24 ps there. After routing cluster 1 stood 14.8 ps
later (+33.2 ps); the others moved by -5.0 to +0.4 ps. The post-route
stage's swaps can move a cluster earlier only where a buffer of its branch
is RVT, and cluster 1's trim buffers and pin driver were LVT already.

The project's clock-skew script on the final database with the flow's
extraction (the same script as ``make clock-skew``, by hand)::

    clock-skew: slow   cluster registers                    +11.6 to   +33.2 ps of the mean, spread  21.6 ps, FAIL
    clock-skew: slow   core_clk port registers (503)        -48.2 to   +56.4 ps of the mean, reported only
    clock-skew: fast   cluster registers                     +8.4 to   +24.9 ps of the mean, spread  16.5 ps, pass

The 30 ps limit is the port register skew of the specification's X-net and
spine budgets.

size-trial-1 sized a late cluster's pin driver up after the swaps
(8647c41, taken back in 4101b3a). One step, BUFx4 to BUFx6f, moved cluster
1 from +33.2 to +18.7 ps and left its data pins at -13.6 ps of setup before
the stage's setup repair, so the guard took the step back::

    postroute: g_cluster[1].u_cluster/clk driver cluster_1_clock6207 left at BUFx4_ASAP7_75t_L: +18.7 ps and -13.6 ps of setup at its pins a size up

The repairs before routing had repaired cluster 1's X-net inputs against
its late clock, so the clock cannot be moved after routing without a setup
miss. The cause lies in the tree stage: 24 ps steps and no allowance for
the 0 to 15 ps that routing added to a cluster's branch in the builds so
far.

The ECO revision
----------------

eco-14 added 205 cells; the 116 grant endpoints read +77.8 ps of setup at
SS on the base and +46.3 ps after the ECO. The ECO's own timing after its
last routing read setup -1.2 ps at SS and hold +1.6 ps at FF
(``eco_figures.txt``), and the flow has no setup repair after that routing.
eco-signoff-14::

    FAIL  slack        35 of 36 items passed, 224 s
            fail setup/func/SS: -0.001232 ns (at least 0), u_router_stage2.refusal_count_q[1]$_SDFF_PP0_/QN to _12752_/ENA; 1 of 5783 endpoints miss, by 0.001232 ns in all

The path starts at one of the ECO's refusal counter flops, whose output
drives six loads (155 ps of slew, 128 ps of delay), through the ECO's
NOR2x1 and NAND2x1 guard cells (the second with eight loads and 122 ps of
slew) into the base's grant logic, to the enable of the router's clock
gate. The ECO script places its cells at size x1 and does not resize them.
In eco-13, on the slice of fdc370f's build, the same ECO read +7.2 ps after
routing and passed sign-off. Every other item of eco-signoff-14 passed
(``SIGNOFF FAIL slice_eco (not signed off): 29 passed; failed: slack``):
hold +0.7 ps at FF, IR drop 1.32%, 0 DRC faults, 205 cells added.

Not run or not ended
--------------------

``make signoff``'s last step, ``make -k checks``, had started when the
work stopped, and the stop ended it; the checks' figures above come from
the same scripts run by hand on the same files (checks-early-1,
flat-timing-15, clock-skew-14). runs/signoff.csv keeps release 1.2's
figures: this run's ``--record`` wrote its own copy in the clone, which was
not taken over, since the run did not pass at every level.

The project's checks
--------------------

checks-early-1 (reset, Vt share, outline, scan shift, idle power, gate
idling), by hand on the final databases::

    reset-xcheck: RESULT: PASS
    PASS vt-share: SLVT at most 28.0% of the cells at each level
    PASS check-outline: outline, floorplan and pin order meet their targets
    scan-shift: RESULT: PASS (46 chains returned their pattern, log build/scan_shift/shift.log)
    idle-power: RESULT: PASS (idle 2.72% of full load on the final netlists)
    gate-idle: RESULT: PASS (every root gate shut within 8 edges of idle in all 10 runs)

flat-timing-15 and clock-skew-14, by hand on the sign-off layouts and
parasitics of cluster-signoff-15 and slice-signoff-22::

    FAIL flat-timing: 2 timings fail (sign-off layouts with extracted parasitics)
    FAIL clock-skew: see .../checks_early/clock_skew_slow.log and clock_skew_fast.log

Flat timing read func setup +16.1 ps at SS, func hold -1.2 ps and shift
hold -3.0 ps at FF; every abutted link passed (hold at least +36.7 ps). The
misses end at cluster 1's element 2 memory write data (``wd_in[19]`` and
``wd_in[3]``, from the X-net inputs), and cluster 3's same pins stand at
+0.7 ps in func: the late cluster 1 takes the hold that the hierarchical
sign-off, which reads the cluster through its view, sees at +2.5 ps. The
clock-skew check read the same figures as the flow's extraction above:
cluster registers +11.6 to +33.2 ps of the mean at SS (FAIL), +8.4 to +24.9
ps at FF; spine registers -21.0 to +20.1 ps (SS) and -15.7 to +15.2 ps (FF).
