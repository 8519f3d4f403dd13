Both levels rebuilt by make, the slice on the routed cluster's views
====================================================================

Both levels were built by ``make`` from an empty ``build/`` on a new machine,
on RTL c7424b5 (frozen): the cluster with the flow of 9c1b871 (unchanged for
the cluster since), the slice with the flow of 1465036 and the changes after
routing that this record gives. Every slice stage took the routed cluster's
views.

=====================  =======================================================
run                    what it is
=====================  =======================================================
cluster-make-3         ``make cluster-gds cluster-views`` from an empty build
                       folder, 44 minutes on 4 threads (8 for detailed
                       routing)
cluster-signoff-4      ``signoff run signoff/cluster.toml`` on it
slice-groute-8         floorplan to global routing on the routed cluster's
                       views, flow of 1465036
slice-route-4          detailed routing (12 threads, 1,327 s) and the hold
                       stage; the first post-route stage stopped on a swap to
                       an SLVT cell that the slice does not have
slice-final-4          the stages after routing of a6707dd
slice-signoff-4        ``signoff run signoff/slice.toml`` on slice-final-4
slice-final-5          the post-route setup repair to 15 ps
slice-signoff-5        ``signoff run signoff/slice.toml`` on slice-final-5
=====================  =======================================================

.. image:: pictures/slice_route_4.png

Cluster
-------

The second clean build of the cluster on another machine gave a database
that differs from cluster-signoff-3's by about a picosecond, and passed
sign-off again (``record`` within 2% of runs/signoff.csv)::

    slack setup/func/SS 0.010273 ns (at least 0), xnet_s_in[4] to element[4].u_element/send_head[4]$_DFFE_PP_/D
    slack hold/func/FF 0.004459 ns (at least 0), xnet_n_in[31] to element[1].u_element/u_sram/u_macro/wd_in[15]
    clocks slew/func/TT 24.729 ps (at most 60), element[0].u_element/dec_rd[2]$_DFFE_PP_/CLK; 0 of 2937 pins over
    ir drop/VSS 0.38429 % (at most 1), 2.69 mV at element[4].u_element/u_sram/u_macro (36.32, 24.816)
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: pictures/cluster_route_4.png

Slice up to routing
-------------------

On the routed cluster's views the clock tree put the clusters' registers
+8.7, +0.3, +22.6 and +1.2 ps after the top's mean at SS (+9.9 to +22.5 ps
at FF) before the post-route balance, against -63.5 to -46.0 ps before its
delay buffers. The far-leaf buffers of ``flow/slice/cts.tcl`` went on 10
leaves (1 to 9 registers each). Global routing (slice-groute-8) read setup
-4.5 ps on the platform's wire figures, hold -8.0 ps on them and -2.4 ps on
the fitted figures at FF, with no overflow; the shift-mode session put 161
delay buffers ahead of scan inputs and left 265 endpoints under its 11 ps
margin (all above zero on its estimate). Detailed routing: 0 violations, 0
antenna violations, 1,327 s on 12 threads.

After routing
-------------

The hold list from extraction held 48 functional endpoints within 5 ps of a
miss (worst -1.4 ps, ``g_cluster[2]`` ``xnet_w_in[19]``) and the shift list
-3.1 ps at the same pin. Three faults showed in the stages after routing,
each read from the tool's lines:

* The hold stage stopped on an endpoint with 29.3 ps of setup slack for one
  buffer, where its rule wants 30 ps. It now leaves such an endpoint as it is
  and lists it (9 in slice-final-5, all with hold above zero).
* A shift-only endpoint carried the shift session's setup slack (8,324.8 ps)
  into the hold stage, which put a buffer on ``g_cluster[2]``
  ``xnet_n_in[31]`` and took its functional setup from +9.6 to -18.9 ps.
  The hold list now gives every shift endpoint its functional setup slack.
* The post-route repair sized the spine-crossing repeater ``wire9279`` from
  BUFx2 to BUFx6f, the stage took the resize back, and the slew swap then
  looked for an SLVT twin that the slice does not load and crashed
  (``odb::dbInst::swapMaster``). With the resize taken back, the cluster input
  stood at 49.7 ps of slew (limit 40) and -25.6 ps of setup, behind 119 ps
  of wire slew at the repeater's input::

      place5895/Y (BUFx6f_ASAP7_75t_R)   16.3 fF  33.3  31.2 1258.3
      wire9279/A (BUFx2_ASAP7_75t_L)             119.1  38.1 1296.4
      wire9279/Y (BUFx2_ASAP7_75t_L)      6.7 fF  39.9  57.5 1353.9
      g_cluster[3].u_cluster/xnet_sw_in[6]        40.9   3.6 1357.5
                                                  -25.6   slack (VIOLATED)

  The repair's resizes now stay, slew drivers take the next drive strength
  in their own threshold voltage, and the final stage legalizes the resized
  cells alone, frees the wires around them and routes them again
  (``flow/slice/reroute.tcl``, shared with the hold stage).

slice-final-4 (a6707dd): 6 cells sized, 98 nets rerouted in 375 s, 0
violations; the flow's own timing read setup +7.7 ps at SS and hold -0.8 ps.

slice-signoff-4
---------------

::

    slack setup/func/SS -0.001643 ns (at least 0), xnet_e_in[50] to g_cluster[1].u_cluster/xnet_sw_in[2]; 2 of 5765 endpoints miss, by 0.00168 ns in all
    slack hold/func/FF 0.002337 ns (at least 0), u_staging.u_row_scheduler.bank_wd[4]$_DFFE_PP_/QN to u_staging.g_bank[1].u_sram.u_ram/wd_in[4]
    slack hold/shift/SS 0.030849 ns (at least 0), u_router_stage2.g_input[3].u_buffer.slot_q[37]$_DFFE_PP_/QN to u_router_stage2.g_input[3].u_buffer.slot_q[16]$_DFFE_PP_/SI
    clocks slew/func/TT 49.723 ps (at most 60), u_router_stage2.g_input[5].u_buffer.write_q$_SDFFE_PP0P_/CLK; 0 of 1999 pins over
    clocks port_skew/func/SS/core_clk 0.054801 ns (at most 0.0588)
    electrical slew/func/SS 0 pins over; worst g_cluster[2].u_cluster/xnet_sw_in[0] 0.03932 ns (at most 0.04)
    ir drop/VDD 1.1671 % (at most 2), 8.17 mV at g_cluster[3].u_cluster (137.43, 78.996)
    ir drop/VSS 1.3219 % (at most 2), 9.25 mV at g_cluster[3].u_cluster (137.43, 79.38)
    SIGNOFF FAIL slice (not signed off): 26 passed; failed: ir, slack, clocks; open: record

The ``ir`` and ``clocks`` failures, and ``pending/hold``, are the pending rows
of slice-signoff-3 with nothing left under them: hold, the clock slew and
the VSS drop all passed. The one real miss is setup on two spine-crossing
X-net inputs into cluster 1, -1.6 ps, where the flow's final timing read
+7.7 ps: sign-off read the path 9.4 ps worse. The worst path::

    place5871/Y (BUFx5_ASAP7_75t_L)     22.7 fF  42.5  31.9 1247.9
    wire9289/Y (BUFx3_ASAP7_75t_L)       5.6 fF  29.0 113.0 1361.0
    g_cluster[1].u_cluster/xnet_sw_in[2]          29.7   2.5 1363.4
                                                  -1.6   slack (VIOLATED)

The post-route repair's target went from 5 to 15 ps for slice-final-5, with
that derivation (specification, Repair targets and margins).

slice-signoff-5
---------------

slice-final-5 (the repair to 15 ps) sized 11 cells and 3 slew drivers, and
the final stage rerouted 260 nets around them in 420 s with 0 violations.
Sign-off then read one endpoint short::

    slack setup/func/SS -0.000792 ns (at least 0), xnet_e_in[50] to g_cluster[1].u_cluster/xnet_sw_in[2]; 1 of 5765 endpoints miss, by 0.000792 ns in all

The path is the same as in slice-signoff-4. The post-route stage read it at
+6.2 ps before the final stage's reroute and -3.6 ps after it (the flow's own
extraction of the final database): the wire from ``place5871`` (BUFx5) to the
repeater ``wire9289`` is 22.5 fF with 172.8 ps of slew at the repeater, which
sits near the cluster pin rather than halfway along the branch. The repair
had stopped at -0.5 ps on these inputs with threshold-voltage swaps alone,
every cell on them being LVT already.

slice-final-6 let the post-route repair size cells up as well as swap their
threshold voltage (``-sequence vt_swap,sizeup``). It sized 43 cells, and the
final stage's reroute around them (604 s, 0 violations) left the flow's own
timing at -4.8 ps on ``g_cluster[2]`` ``xnet_sw_in[11]``, against -3.6 ps for
slice-final-5 read the same way. It was not signed off, and the flow went
back to threshold-voltage swaps. With three well-founded attempts missed,
the setup miss stays on its pending row with the fix that is left: a
repeater halfway along each spine-crossing branch before routing, and those
nets kept out of the post-route reroute.

slice-signoff-5 otherwise passed every check; ``ir`` and ``clocks`` failed
only on the pending rows that nothing fails under any more (removed)::

    slack hold/func/FF 0.002337 ns (at least 0), u_staging.u_row_scheduler.bank_wd[4]$_DFFE_PP_/QN to u_staging.g_bank[1].u_sram.u_ram/wd_in[4]
    clocks slew/func/TT 49.723 ps (at most 60); 0 of 1999 pins over
    ir drop/VDD 1.1671 % (at most 2); ir drop/VSS 1.3219 % (at most 2)
    figures: synth_cells=8220 die_area_um2=72341 core_area_um2=72243 cell_area_um2=1877.3 wire_length_um=1.9201e+05 power_mw=151.62 setup_slack_ns=-0.000792 hold_slack_ns=0.002337 timed_endpoints=12792
    SIGNOFF FAIL slice (not signed off): 26 passed; failed: ir, slack, clocks; open: record

Against slice-signoff-3: setup -21.4 to -0.8 ps (5 endpoints to 1), hold
-6.9 to +2.3 ps, clock slew 66.4 to 49.7 ps, VSS drop 2.28% to 1.32% (the
east column's center-line VSS strap).

Project checks on these layouts
-------------------------------

=================  ========  ==================================================
check              result    figures
=================  ========  ==================================================
flat-timing-5      FAIL      func setup SS +4.1 ps (flat-timing-4 on the
                             earlier 2:1 layout: -12.0 ps); func and shift hold
                             FF -0.9 ps, TNS -1.6 ps, at 3 endpoints
                             (``g_cluster[1]`` ``up_flit`` into
                             ``u_router_stage2.g_input[1].u_buffer.slot_q[55]``,
                             [26], [50]); every abutted link passes (func: setup
                             +352.6 ps, hold +40.7 ps; shift hold +38.8 ps)
clock-skew-3       FAIL      clusters +9.5 to +15.9 ps (SS), +12.2 to +17.7 ps
                             (FF) of the top's mean; spine registers -64.5 to
                             +52.3 ps (SS) and -41.4 to +34.7 ps (FF) against
                             30 ps
vt-share           PASS      SLVT cluster 1.6%, slice 0.0%
check-outline      PASS      cluster 81.00 x 148.50 um, channels 11.898 um
scan-shift         PASS      46 chains returned their pattern
idle-power         PASS      idle 2.75% of full load
gate-idle          PASS      every root gate shut within 8 edges, 10 runs
=================  ========  ==================================================

The flat hold miss, from the tool's path: the launch at cluster 1's
``up_flit[14]`` register comes at 302.3 ps through the cluster's own tree, the
capture at the spine register at 369.9 ps, and the common path credit is
14.2 ps; the data arrives 0.9 ps before the hold requirement. The cluster's
view gives the hierarchical sign-off the output's timing at the pin, where
every hold check reads +2.3 ps or more at FF.

Earlier 2:1 layout (flat-timing-4, clock-skew-2)
------------------------------------------------

On the layouts of slice-signoff-3 and cluster-signoff-3, before this
rebuild, flat timing read func setup -12.0 ps at SS at 11 endpoints
(``xnet_e_in[46]`` into ``g_cluster[3]`` ``xnet_sw_in[14]``), func and shift
hold -14.1 ps at FF (``g_cluster[1]`` ``up_flit[14]`` into
``u_router_stage2.g_input[1].u_buffer.slot_q[26]``), and passed every
abutted link; the clock spread put the clusters at +14.0, +13.0, -6.6 and
-2.5 ps of the top's mean at SS and the spine registers at -48.7 to +45.9
ps. The logs of those two runs were not kept; the figures are those that
the pending rows carried.

Recorded figures
----------------

runs/signoff.csv takes the slice's figures of slice-signoff-5 from
``signoff run signoff/slice.toml --only
size,placement,routing,power,slack,bench,exceptions,design --record`` and
``--only constrained,sdc --record`` on the same layout (run
slice-record-5). The cluster's rows stay those of cluster-signoff-3, which
cluster-signoff-4's ``record`` check found within 2%.
