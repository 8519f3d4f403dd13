The build from an empty folder at 9c56fb4, and the provision's third trial
==========================================================================

This record gives the first ``make signoff`` from an empty build folder
with the final stage's setup check (34fd209), the edge straps' cut
(4b21674) and the swaps made with the router's incremental mode closed
(9c56fb4), and a slice built beside it with the repairs' tightening for
the ECO provision.

===================  ========================================================
run                  what it is
===================  ========================================================
cluster-make-9       ``make -j3 signoff SIGNOFF_ARGS=--record`` from an empty
                     build folder in a fresh clone at 9c56fb4: the cluster
cluster-signoff-13   its sign-off
slice-route-8        the slice of the same run, to its final stage
slice-signoff-20     its sign-off, started by hand on the final stage's
                     database and GDS while the same run built the ECO
                     revision (``signoff run signoff/slice.toml`` with an
                     output folder of its own)
provision-trial-3    the slice at 9c56fb4 with ``SLICE_ECO_PROVISION=1``,
                     built by ``make slice-gds`` on cluster-make-8's
                     databases (copied into a fresh clone), and its
                     sign-off (``signoff run signoff/slice.toml``, by hand)
===================  ========================================================

Both ran on the replaced machine (15 cores, 47 GB) side by side, the trial
at the lowest scheduling priority from its final stage on. Neither gives a
release figure. Release 1.2 (record of the reference register) stays the
signed-off release.

The cluster
-----------

cluster-signoff-13 (``signoff run signoff/cluster.toml``, run by ``make
signoff``)::

    PASS  slack        36 of 36 items passed, 154 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  ir           2 of 2 items passed, 1116 s
    SIGNOFF PASS cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3886.6 wire_length_um=2.2619e+05 power_mw=34.819
      period_ns=1.176 setup_slack_ns=0.010208 hold_slack_ns=0.004291 timed_endpoints=13050

cluster-make-8 (record of the edge straps), from the same cluster flow
files on the same machine, read +8.6 ps and +5.1 ps. The two builds' logs
are the same line for line, times and paths aside, from synthesis through
global routing (floorplan, scan, placement, stitching, tree, repair, global
route). They first differ in the detailed router's track assignment::

    cluster-make-8: [INFO DRT-0186] Done with 18436 vertical wires in 3 frboxes and 24288 horizontal wires in 6 frboxes.
    cluster-make-9: [INFO DRT-0186] Done with 18545 vertical wires in 3 frboxes and 24306 horizontal wires in 6 frboxes.

So the cluster's detailed routing does not repeat at a pinned thread count
(8), on this machine either; both clusters pass sign-off. The cluster's
views differ accordingly: the first entry of the slow view's setup table
at the pins ``xnet_sw_in[6]``, ``[7]``, ``[8]`` and ``[11]`` (those of the
misses below) is 0.8 to 1.9 ps larger than in cluster-make-8's.

The slice: setup behind the final stage's splits
------------------------------------------------

slice-route-8 routed to 0 violations in its 6th iteration (``route.log``,
3,057 s). The hold stage put 346 delay buffers in front of 321 endpoints
and left 2 for lack of setup slack. The stage after it read setup +7.73 ps
and hold +3.66 ps in its two-corner session (``postroute.log``).

The final stage's first run stopped in its detailed route on a pin without
access point (DRT-1231 at ``u_instr_pipe.g_cluster[0].data_q[53]``'s SE
pin, ``final.log.1``), and its second run, with that cell's nets freed as
the stage provides, went through. It split 12 wires and sized 6 cells for
the slew at cluster pins. Its setup check then found five endpoints under
3 ps at SS (``final_setup_1.log``), all X-net inputs of the clusters::

    final_check: setup -12.92 ps at g_cluster[3].u_cluster/xnet_sw_in[11], 1 RVT cells listed on its path
    final_check: setup -8.93 ps at g_cluster[3].u_cluster/xnet_sw_in[8], 0 RVT cells listed on its path
    final_check: setup -7.32 ps at g_cluster[0].u_cluster/xnet_sw_in[6], 1 RVT cells listed on its path
    final_check: setup -0.12 ps at g_cluster[3].u_cluster/xnet_sw_in[7], 0 RVT cells listed on its path
    final_check: setup 2.33 ps at g_cluster[3].u_cluster/xnet_n_in[19], 0 RVT cells listed on its path

The guard sessions kept the swap of ``input573`` (cluster 0's pin moved to
+0.93 ps) and took back that of ``input273``, whose output would keep
11.98 ps of hold in shift, under the 12 ps guard. Three endpoints stayed
negative, and the stage left them to sign-off::

    final: setup round 1, input573 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for g_cluster[0].u_cluster/xnet_sw_in[6]
    final: setup check 2 lists 1 cells and no swap keeps its hold, left for sign-off to judge

The worst path, from the stage's own two-corner report
(``final_setup.rpt``, read -7.3 ps there)::

    xnet_e_in[43] (in)                                       2.0 1204.1
    input273/Y (BUFx2_ASAP7_75t_R)                          33.6 1237.7
    place5903/Y (BUFx6f_ASAP7_75t_L)                        24.2 1261.9
    xnet_e_in_43_repeater5992/Y (BUFx12f_ASAP7_75t_L)       60.3 1322.2
    slew_split_179795/Y (BUFx6f_ASAP7_75t_L)                36.5 1358.7
    g_cluster[3].u_cluster/xnet_sw_in[11] (pea_cluster)      4.6 1363.3
    library setup time                                    -113.9 1356.0

The path is of the same kind as every miss of the builds from an empty
folder so far: an east X-net input to cluster 3's south-west pins, through
a repeater whose wire, once extracted, brings the slew at the cluster pin
near or over its 40 ps limit, which the final stage cures with a split
buffer or a larger size. Before the final stage the session read +7.73 ps;
the splits and the sizes cost these endpoints 15 to 20 ps, of which a
threshold-voltage swap wins back a few ps at most. The global-route stage
already repairs every pin to its slew limit less 15% (``repair_design
-slew_margin 15``, flow/slice/groute.tcl) on its estimated wires, so the
estimate reads these wires' slew at least that much lower than extraction
does. Why it does on these wires, and a cure that puts the buffer in the
placement where the setup repair sees its delay, have not been found; both
need a slice rebuild.

The slice's sign-off
--------------------

slice-signoff-20 ran on slice-route-8's GDS and database while ``make
signoff`` was still in the ECO revision's detailed routing, so that its
result would come within this work's time; ``make signoff`` would run the
same command on the same files after the ECO and the views. When this
record was written its timing, electrical, clock and function groups had
ended; the mutants, LVS, IR and DRC items were still running, and the ECO
revision's sign-off and the project's checks had not started::

    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  electrical   13 of 13 items passed, 201 s
    FAIL  slack        35 of 36 items passed, 202 s
            fail setup/func/SS: -0.012922 ns (at least 0), xnet_e_in[43] to g_cluster[3].u_cluster/xnet_sw_in[11]; 3 of 5765 endpoints miss, by 0.02197 ns in all
    PASS  corners      11 of 11 items passed, 203 s
    PASS  grid         7 of 7 items passed, 531 s
    PASS  bench        15 of 15 items passed, 545 s
    PASS  equiv        6 of 6 items passed, 559 s
    PASS  clocks       13 of 13 items passed, 571 s
    PASS  sdc          22 of 22 items passed, 582 s
    PASS  gatesim      20 of 20 items passed, 586 s
    PASS  power        5 of 5 items passed, 625 s
    PASS  routing      6 of 6 items passed, 715 s

The worst hold is +5.4 ps in func and +4.1 ps in shift at FF (its timing
reports' worst lines). The slack item fails, so the slice is not signed
off whatever the items still running give. Sign-off reads to the hundredth
of a ps what the final stage's check read (-12.92 ps, the same three
endpoints below 0), so the check session is sign-off's measure.

The parasitics item passes: every net of the swapped cell ``input573``
kept its wires, the first run of 9c56fb4's swaps with the router's
incremental mode closed (slice-route-7's swaps inside it had lost theirs).
The clocks group passes, the port registers' spread included.

.. image:: pictures/slice_route_make9.png
   :width: 40%

The routed slice of slice-route-8 (the final stage's picture).

The provision's third trial
---------------------------

provision-trial-3 (``SLICE_ECO_PROVISION=1``) built the slice on
cluster-make-8's databases. The final stage split 9 wires; its third slew
check still listed one driver and its setup check found no endpoint under
3 ps (``final.log``). The base keeps 163.3 ps of setup slack at SS on the
116 grant endpoints (a session on its final database with the flow's
extraction, read as the ECO stage reads it), against 48.5 ps in
slice-route-8 (``eco: base: 116 grant endpoints, worst setup slack 48.5 ps
at SS``) and the 120 ps that the specification's ECO provision asks for.

Its sign-off (``signoff run signoff/slice.toml``)::

    FAIL  electrical   11 of 13 items passed, 335 s
            fail slew/func/SS: 1 pins over; worst g_cluster[3].u_cluster/xnet_sw_in[13] 0.04092 ns (at most 0.04)
            fail slew/shift/SS: 1 pins over; worst g_cluster[3].u_cluster/xnet_sw_in[13] 0.04092 ns (at most 0.04)
    PASS  slack        36 of 36 items passed, 339 s
    FAIL  clocks       12 of 13 items passed, 1079 s
            fail port_skew/func/SS/core_clk: 0.070546 ns (at most 0.0588), u_router_stage2.g_input[5].u_buffer.slot_q[55]$_DFFE_PP_/CLK at 0.6129, mean 0.5423; 48 of 503 port registers over
    FAIL  levels       0 of 1 items passed, 0 s
            fail pea_cluster: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 12.657, recorded as 152.08 (within 3.04)
    SIGNOFF FAIL slice (not signed off): 25 passed; failed: clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
      figures: ... setup_slack_ns=0.006235 hold_slack_ns=0.00322 ...

Two of the failures are the design's:

- The slew at one cluster pin, 0.92 ps over its limit. The final stage's
  third slew round left it (``final: check 4 still lists 1 drivers, left
  for sign-off to judge``).
- The port registers' clock spread. Every core_clk sink more than
  58.8 ps from the port registers' mean at SS in its timing report is
  among the slot registers of stage-2 input 5 (50 of them, up to 70.5 ps
  late; two scan lockups as well), on one gated clock's branch
  (``clknet_1_1__leaf__06565_``, 14 sinks on the leaf of the register in
  the message). The tree stage brings early port registers to the mean
  and does nothing for late ones. slice-signoff-19, the provision's
  second build from an empty folder, failed the same item (62.9 ps).

The other two come from how the trial was laid out. The cluster's own
sign-off run in the copied folder judged that GDS at another path, so the
levels item found no run of its own for it, and without it the slice's
power leaves out the four clusters' (4 x 34.8 mW, which with 12.7 mW gives
the 152 mW of the register). The IR item, which passed, left the clusters'
current out for the same reason, so its figure is not given here.

What is open
------------

- The slice's setup at cluster 3's X-net inputs behind the final stage's
  splits (above): the repairs before routing do not see the cluster pins'
  slew limit.
- With the provision's tightening: the late branch of stage-2 input 5's
  slot registers, and one pin's slew left by the final stage.
- A ``make signoff`` from an empty folder that passes.
