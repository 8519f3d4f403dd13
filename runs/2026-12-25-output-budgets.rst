Cluster X-net output budgets and the ECO revision's reset check
===============================================================

The cluster's X-net outputs were budgeted at 776 ps outside (365 ps inside),
derived from a slice split that the present one replaced, and the four-state
reset check ran on the base revision only, since the ECO patch did not
elaborate in Icarus. This record restores both checks, mends a hold miss
inside the cluster that the rebuild showed, and gives the rebuild's sign-off.

===================  ========================================================
run                  what ran
===================  ========================================================
cluster-make-12      ``make -j3 signoff SIGNOFF_ARGS=--record`` in a fresh
                     clone of b157439 with an empty build folder, the
                     cluster's stages to its views; stopped once the stage
                     logs showed that the row 2 word's names matched nothing
cluster-signoff-16   the cluster's sign-off in the same folder at 164af94
                     (the names mended), on cluster-make-12's database,
                     whose constraints' file date was set back so that make
                     kept the routed cluster; stopped once slack had failed
budget-check-1       ``signoff run signoff/cluster.toml --only sdc`` on the
                     same database with the constraints of 9dbfc38 (776 ps)
                     and the configuration of 164af94
cluster-signoff-17   the same ``make signoff`` at 1639531 (the new hold
                     stage); stopped once LVS had failed
cluster-signoff-18   the same ``make signoff`` at 6dc8f20 (the GDS rule
                     mended), which rebuilt the slice from its floorplan
slice-route-11       the slice's stages in it
slice-signoff-23     ``make slice-signoff SIGNOFF_ARGS=--record`` by hand in
                     the same folder once the slice's GDS was written, while
                     the ECO stages of that ``make signoff`` ran; its
                     top-level make was stopped so that its second step
                     would not start the same run again
eco-15               the ECO stages of the same ``make signoff``; its repair
                     pass stopped on DRT-1231, and ``make eco-gds views`` at
                     0004677 (the retry on such a stop) finished it in the
                     same folder
eco-signoff-15       ``make eco-signoff SIGNOFF_ARGS=--record`` by hand in the
                     same folder
flat-timing-16       the project's checks (``make -k`` with every target of
clock-skew-15        ``make checks``) by hand in the same folder once
checks-2             slice-signoff-23 had written its parasitics
===================  ========================================================

All ran on one machine (15 cores, 47 GB), beside a CI run at low priority.

The X-net output budget
-----------------------

The slice keeps 405 ps inside for an X-net output and 345 ps on the row words
next to the spine. Less the ring's 70 ps, a cluster output may use 335 ps,
and the west word of its local row 2 (``xnet_w_out`` bits 47:32, slice row 2
or 3 wherever the cluster sits) 275 ps. Both SDCs and the sign-off
configuration now give 806 and 866 ps outside (ae96727, 164af94). The first
change named bits 95:64 for that word, which the 16-bit words do not have, so
every cluster stage logged 32 warnings::

    [WARNING STA-0366] port 'xnet_w_out[64]' not found.

and every X-net output of cluster-make-12 was built against 806 ps, which is
the tighter of the two. 164af94 names bits 47:32. A session on the routed
cluster with the mended constraints reads ``xnet_w_out[40]`` required 60 ps
later than ``xnet_w_out[20]``, and finds every name.

budget-check-1 shows the check failing on the old constraints::

    FAIL  sdc          18 of 20 items passed, 535 s
            fail output_delay/func: xnet_e_out[0], xnet_e_out[10], xnet_e_out[11] and 205 more: [0, 0.776] ns against the mean clock arrival at SS (min at most 0, max at least 0.806); xnet_w_out[32], xnet_w_out[33], xnet_w_out[34] and 13 more: [0, 0.776] ns against the mean clock arrival at SS (min at most 0, max at least 0.866)

cluster-signoff-18 passes the same item on the mended constraints
(``PASS  sdc  20 of 20 items passed``). The outputs still come straight from
the elements' X-net registers: the routed cluster reads 129.6 ps of setup
slack at ``xnet_w_out[40]`` against 866 ps and 241.6 ps at
``xnet_w_out[20]`` against 806 ps (the session above, SS).

Hold inside the cluster
-----------------------

cluster-signoff-16 failed on one endpoint::

    FAIL  slack        34 of 36 items passed, 118 s
            fail hold/func/FF: -0.003233 ns (at least 0), xnet_s_in[20] to element[5].u_element/u_sram/u_macro/wd_in[4]; 1 of 6218 endpoints miss, by 0.003233 ns in all
            fail hold/shift/FF: -0.003233 ns (at least 0), xnet_s_in[20] to element[5].u_element/u_sram/u_macro/wd_in[4]; 1 of 6228 endpoints miss, by 0.003233 ns in all

The memories' data inputs need 50 ps of hold and are four cells from an X-net
input. The global-route stage's hold repair stopped at -14.1 ps there
(``RSZ-0064``, two buffers), because the same paths are short of setup, and
the cluster had no hold repair after routing; the final stage read -3.45 ps.
The sign-offs of earlier builds read +4.4 to +5.1 ps of hold at FF. The new stage
(flow/cluster/holdswap.tcl, 1639531) swaps the LVT and SLVT cells of every path
under 5 ps of hold at FF one threshold voltage up, from the endpoint back,
where 5 ps of setup stays through the cell. On this cluster it swapped 26
cells in element 4 and 5's memory data paths and the X-net input buffers::

    holdswap: element\[5\].u_element/_2371_ AO21x2_ASAP7_75t_L to AO21x2_ASAP7_75t_R, hold at element[5].u_element/u_sram/u_macro/wd_in[4] -3.45 to 0.82 ps, setup through it 5.03 ps
    holdswap: input2604 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold at element[5].u_element/u_sram/u_macro/wd_in[4] 0.82 to 3.58 ps, setup through it 19.45 ps
    ...
    holdswap: round 3, 1 endpoints under 5.0 ps of hold
    holdswap: 26 cells swapped

The final stage then read setup +5.07 ps and hold +3.55 ps.

cluster-signoff-17 failed LVS: make had rebuilt ``final.odb`` and kept the
GDS of the stage before, because the final stage's outputs had a rule without
a recipe. 6dc8f20 gives them an empty recipe, as the slice's have, and makes
the GDS depend on the database.

cluster-signoff-18::

    SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +3.4 ps at SS, hold +3.8 ps at FF (func and shift), cell area
3,915.6 um2, IR drop 0.38%, power 34.8 mW, mutants 100% (control 90%); the
lock item compared the locked limits and passed.

=====================  =====================  =====================
cluster                setup (SS)             hold (FF)
=====================  =====================  =====================
cluster-signoff-16     not reached            -3.2 ps
cluster-signoff-18     +3.4 ps                +3.8 ps
=====================  =====================  =====================

The swaps cost setup: the swapped paths keep 5 ps in the stage's two-corner
session and sign-off reads the worst at 3.4 ps. Flat timing has read hold
inside a cluster a few ps worse than the cluster alone (flat-timing-15).

.. image:: pictures/cluster_route_make12.png
   :width: 40%

The routed cluster of cluster-make-12 (the route stage's picture).

The slice
---------

slice-route-11 kept 128 X-net repeaters from removal at placement and routed
to 0 violations in 32 minutes. The tree stage put the clusters' registers at
+2.0, +19.0, +16.1 and +19.6 ps after the top's mean at SS on its estimate
(+12.3 to +27.5 ps at FF). The hold stage put 258 delay buffers in front of
231 endpoints and left 45 for lack of setup slack. The post-route stage read
the clusters at::

    postroute: g_cluster[0].u_cluster/clk registers +3.7 ps against the top's mean at SS, +3.7 ps before the swaps, worst hold 6.8 ps at its pins
    postroute: g_cluster[1].u_cluster/clk registers +31.0 ps against the top's mean at SS, +31.0 ps before the swaps, worst hold -0.2 ps at its pins
    postroute: g_cluster[2].u_cluster/clk registers +11.6 ps against the top's mean at SS, +11.6 ps before the swaps, worst hold -0.7 ps at its pins
    postroute: g_cluster[3].u_cluster/clk registers +16.8 ps against the top's mean at SS, +16.8 ps before the swaps, worst hold -4.4 ps at its pins

The final stage sized nothing, split no wire, and its slew and setup checks
found nothing; its extraction read setup +2.00 ps and hold -4.37 ps.

.. image:: pictures/slice_route_make11.png
   :width: 40%

The routed slice of slice-route-11 (the route stage's picture).

slice-signoff-23::

    FAIL  slack        34 of 36 items passed, 476 s
            fail hold/func/FF: -0.00327 ns (at least 0), xnet_e_in[78] to g_cluster[3].u_cluster/xnet_w_in[30]; 2 of 5763 endpoints miss, by 0.005386 ns in all
            fail hold/shift/FF: -0.005014 ns (at least 0), xnet_e_in[78] to g_cluster[3].u_cluster/xnet_w_in[30]; 3 of 5769 endpoints miss, by 0.009677 ns in all
    SIGNOFF FAIL slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

setup +1.2 ps at SS, the core_clk port registers within 40.2 ps of the mean
(limit 58.8), clock-pin slew 40.2 ps at TT, IR drop 1.32%, 0 DRC faults,
cell area 1,900.7 um2, power 152.0 mW, mutants 90% (control 100%) with
survivors 5, 18 and 29 (29 is the equivalent mutant of the README). The
worst path runs from the port through its input buffer and one hold buffer,
both RVT already, to cluster 3's pin::

    xnet_e_in[78] (in)
    input311/Y (BUFx2_ASAP7_75t_R)
    hold7482/Y (BUFx2_ASAP7_75t_R)
    g_cluster[3].u_cluster/xnet_w_in[30] (pea_cluster)

A second buffer costs about 30 ps of setup at SS for 10 ps of hold at FF,
and these inputs had less, so no swap or buffer after routing mends them.

The project's checks
--------------------

flat-timing-16 fails hold at FF inside three clusters, at element 4's memory
write data from the X-net::

    func slow setup                                        11.4          0.0
    func fast hold                                         -6.2        -21.4
    shift fast hold                                        -7.9        -33.5
    g_cluster[3].u_cluster/element[4].u_element/u_sram/u_macro/wd_in[30] (fakeram7_256x32)  447.14  440.98   -6.16 (VIOLATED)
    g_cluster[1].u_cluster/element[4].u_element/u_sram/u_macro/wd_in[30] (fakeram7_256x32)  452.52  447.30   -5.22 (VIOLATED)
    g_cluster[2].u_cluster/element[4].u_element/u_sram/u_macro/wd_in[30] (fakeram7_256x32)  442.64  440.92   -1.72 (VIOLATED)

Every abutted link passes, hold at least +12.9 ps. clock-skew-15::

    clock-skew: slow   cluster registers                     +3.7 to   +31.0 ps of the mean, spread  27.4 ps, FAIL
    clock-skew: slow   spine registers (780)                -16.5 to   +17.4 ps of the mean, spread  33.8 ps, pass
    clock-skew: fast   cluster registers                    +13.5 to   +30.9 ps of the mean, spread  17.4 ps, FAIL
    clock-skew: fast   spine registers (780)                -13.1 to   +19.3 ps of the mean, spread  32.4 ps, pass

The other checks of the same run pass: Vt share (SLVT 1.7% in the cluster,
0.0% in the slice), outline, scan shift (46 chains), idle power (2.88% of
full load), gate idling (10 runs), and the four-state reset check on both
revisions::

    reset-xcheck: RTL from /work/rel/rtl (25 files with the models and testbench), output in /work/rel/build/reset_xcheck/default
    checked 607 core edges, 0 unknown samples, 0 other errors
    reset-xcheck: RESULT: PASS
    reset-xcheck: RTL from /work/rel/build/slice_eco/rtl (25 files with the models and testbench), output in /work/rel/build/reset_xcheck/default-rtl
    checked 607 core edges, 0 unknown samples, 0 other errors
    reset-xcheck: RESULT: PASS

The slice's misses, the flat misses and the skew lie on the late clusters:
cluster 1 stood +19.0 ps after the mean on the tree stage's estimate and
+31.0 ps after routing, cluster 3 +19.6 and +16.8 ps. A late cluster's
X-net inputs and memory write data lose hold at FF, and the setup that the
X-net inputs keep leaves no room for more delay. The tree stage's trim comes
in whole delay buffers of about 24 ps and leaves no room for what routing
adds to a branch (README, open items).

The ECO revision's reset check
------------------------------

The patch had ORed ``alloc_request`` over the outputs and the guarded heads'
routes over the inputs in procedural loops that indexed packed arrays with
the loop variable, and Icarus stopped in elaboration::

    /tmp/ecop/old_rtl/pea_router_stage2.sv:207: warning: always_comb process has no sensitivities.
    10 error(s) during elaboration.
    reset-xcheck: RESULT: FAIL (compile error, see /tmp/ecop/xc/default-old_rtl/compile.log)

b157439 writes both as generate loops with the same logic, and ``make
reset-xcheck-eco`` runs the check on the patched sources in CI and in ``make
checks``; it passes there and in CI of the same commit. The patched sources
still lint with the same 6 messages as the frozen ones (``make eco-lint``),
and the ECO bench's design item passes on them.

The ECO revision
----------------

eco-15 added 199 cells. The 116 grant endpoints read +65.2 ps of setup at SS
on the base and +62.8 ps after the ECO. Its repair pass stopped twice on the
same pin, one the ECO had not touched::

    [ERROR DRT-1231] Pin u_staging.in_bank_q$_DFFE_PP_/D does not have access point

The first stop came 40 minutes into a pass on 4 threads. At 0004677 the pass
runs on 12 threads and stopped on the same pin after 8 minutes; the stage
then ran again with the wires of the five nets on that cell freed and routed
in 539 s. (At 89b2e9b the list of pins did not reach the stage, which
stopped at once.) The ECO's own timing after it read
setup +0.8 ps at SS and hold -3.2 ps at FF, the base's hold miss at cluster
3's inputs.

eco-signoff-15::

    FAIL  slack        34 of 36 items passed, 118 s
            fail hold/func/FF: -0.002985 ns (at least 0), xnet_e_in[78] to g_cluster[3].u_cluster/xnet_w_in[30]; 2 of 5781 endpoints miss, by 0.005058 ns in all
            fail hold/shift/FF: -0.00464 ns (at least 0), xnet_e_in[78] to g_cluster[3].u_cluster/xnet_w_in[30]; 3 of 5787 endpoints miss, by 0.008796 ns in all
    PASS  frozen       6 of 6 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 653 s
    SIGNOFF FAIL slice_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

setup +4.5 ps at SS, 199 cells added and none removed, resized or moved,
IR drop 1.32%, 0 DRC faults, cell area 1,923.1 um2, mutants 90% (control
100%) with the base's survivors 5, 18 and 29. Its only misses are the base's.

Before and after
----------------

=================================  ============================  ============================
check                              before                        after
=================================  ============================  ============================
cluster X-net output budget        776 ps (sdc item fails on     806 / 866 ps, sdc item
                                   the present configuration,    passes (cluster-signoff-18)
                                   budget-check-1)
reset check, ECO revision          10 elaboration errors, FAIL   0 unknown samples, PASS
cluster hold at FF                 -3.2 ps (cluster-signoff-16)  +3.8 ps (cluster-signoff-18)
=================================  ============================  ============================

Not run or not ended
--------------------

``make signoff`` did not run from an empty folder to its end in one go: it
was stopped three times for the mends above (164af94, 1639531, 6dc8f20) and
continued in the same folder, and its ECO step stopped on DRT-1231 and was
finished by ``make eco-gds views`` at 0004677. The cluster's stages up to
routing ran on the constraints of b157439, whose row 2 word matched no port,
so every X-net output was built against 806 ps; the stages from the hold
stage on and the sign-off read the mended constraints. The slice's and the
ECO's sign-offs and the checks were started by hand with make's own targets.
runs/signoff.csv keeps release 1.2's figures, since this run did not pass at
every level.
