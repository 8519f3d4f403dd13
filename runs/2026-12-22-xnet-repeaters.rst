X-net repeaters, hold views of the cluster and the ECO's last routing pass
========================================================================

Runs on the slice flow of 60fb5be, in a build folder of their own on the
cluster of cluster-make-3 (the cluster views rebuilt with the corrected fast
view), and the ECO flow of 041f500 on the base of slice-signoff-5.

=====================  =======================================================
run                    what it is
=====================  =======================================================
view-check-1           the slice-signoff-5 layout timed hierarchically with
                       the old and the corrected fast cluster view, against
                       flat-timing-5, endpoint by endpoint
slice-groute-9         placement to global route, X-net repeaters kept as
                       BUFx4
slice-groute-10        the same with the repeaters started at BUFx12f
slice-route-5          detailed routing, hold stage, post-route repair,
                       final stage and GDS on slice-groute-10
slice-signoff-6        ``signoff run signoff/slice.toml`` on slice-route-5
flat-timing-6          ``make flat-timing`` on slice-signoff-6 and
                       cluster-signoff-4
clock-skew-4           ``make clock-skew`` on slice-signoff-6
eco-3                  ``make eco eco-gds eco-count`` with the last routing
                       pass, on the slice-signoff-5 base
eco-signoff-3          ``--only routing,drc,frozen`` and
                       ``--only slack,antenna,clocks`` on eco-3
=====================  =======================================================

The X-net branch without a repeater
-----------------------------------

slice-signoff-5 missed setup by 0.8 ps at one endpoint:

::

    place5871/Y (BUFx5_ASAP7_75t_L)   22.5428 fF   0.0318   1.2480 v
    wire9289/Y  (BUFx3_ASAP7_75t_L)    5.3174 fF   0.1121   1.3602 v
    g_cluster[1].u_cluster/xnet_sw_in[2] (pea_cluster)      1.3626 v
                                                 -0.0008   slack (VIOLATED)

The placement stage means to put a repeater halfway along each branch that
crosses the spine, but the routed slice held none. Timing-driven global
placement now keeps the buffers that it adds, and it had put one beside each
X-net port buffer (place5871 beside input281), so when the repeater step ran
the far cluster pin hung on that buffer and the port buffer had no far load.
The 64 branches then ran as one 102 um wire from that buffer to a slew
repeater near the far pin. The 52 repeaters that the log counted were all on
other ports.

The step now follows the chain of buffers after each port buffer, and the
X-net repeaters are kept from removal until the global-route stage's last
slew repair. Kept at BUFx4, each left the far pin over the cluster view's
40 ps slew limit, and the slew repair added a buffer behind it
(slice-groute-9). Started at BUFx12f they need none (slice-groute-10).

============================  ==============  ==============  ==============
figure                        slice-groute-8  slice-groute-9  slice-groute-10
============================  ==============  ==============  ==============
X-net repeaters kept          0               64 (BUFx4)      64 (BUFx12f)
setup at SS, platform wires   -4.5 ps         -17.6 ps        +4.4 ps
hold at FF, fitted wires      -2.4 ps         -2.6 ps         -2.6 ps
overflow                      0               0               0
============================  ==============  ==============  ==============

Hold at the cluster outputs
---------------------------

flat-timing-5 read hold -0.9 ps on paths from cluster 1's ``up_flit`` outputs
into spine registers, where the hierarchical sign-off read +14.0 ps. Timed
endpoint by endpoint (view-check-1), the hierarchical figure was 14.5 to 15.0
ps better on every such path. Two causes were found:

* The timing model writes one clock-to-output arc per output, from the
  latest path, also into the fast view. For ``up_flit[14]`` at FF the cluster
  itself reads 192.0 ps early and 201 ps late without derates, and the view
  held about 203 ps. The fast and typical views now carry the earliest path
  (lowered by up to 12.0 ps at FF, 15.9 ps at TT); the slow view keeps the
  latest.
* The view lumps the cluster's clock net at its pin, so the slice's clock
  buffer in front of it reads 22.4 ps into 15.4 fF, against 17.6 ps into the
  resistive net of the flat netlist. The launch is therefore read 6.4 ps late.

With the corrected view the hierarchical figure is at most 6.43 ps better
than flat on every endpoint of flat-timing-5's list (213 endpoints). The hold
stage after routing now repairs paths launched at a cluster output to 12 ps
(5 ps and that 6.4 ps), the others to 5 ps as before.

Routed and signed off
---------------------

slice-route-5 routed with 0 violations (1,678 s at 12 threads on a loaded
machine), and the hold stage and the final stage's reroute ended with 0. The
hold stage found no endpoint launched at a cluster output under its 12 ps
target, since the tree and global-route repairs had already worked on the
corrected view.

::

    SIGNOFF FAIL slice (not signed off): 27 passed; failed: slack, electrical
    fail pending/setup/func/SS: nothing fails under the pending row slice:slack:setup/func/SS: remove the row
    fail slew/func/SS: 9 pins over; worst g_cluster[3].u_cluster/xnet_sw_in[0] 0.0534 ns (at most 0.04)

====================================  ===============  ===============
figure                                slice-signoff-5  slice-signoff-6
====================================  ===============  ===============
setup at SS                           -0.8 ps          +12.9 ps
hold at FF                            +2.3 ps          +5.1 ps
clock-pin slew at TT                  49.7 ps          47.8 ps
cluster X-net pins over 40 ps slew    0                9 (SS)
IR drop                               1.32%            1.32%
DRC, LVS, routing, bench, mutants     pass             pass
flat timing, setup at SS              +4.1 ps          +22.7 ps
flat timing, hold at FF, func         -0.9 ps          +0.9 ps
flat timing, hold at FF, shift        -0.9 ps          -0.2 ps
====================================  ===============  ===============

The slew misses are on the kept repeaters' nets: the global-route stage's
last slew repair skipped them, because they were still kept. A repeater of
``xnet_e_in[32]`` drove 15.9 fF and the cluster pin saw 51.5 ps. The
repeaters are now freed before that repair (1f85026). In the release run's
global route that repair then found 22 slew violations to repair.

flat-timing-6 fails on shift hold alone: -0.2 ps at FF from ``xnet_s_in[56]``
through cluster 3 into element 0's memory write data (50 ps hold at the
memory pin). The hierarchical sign-off judges that path against the cluster
view's input check and passes it.

clock-skew-4: the clusters' registers stand +6.7 to +17.1 ps after the top's
mean at SS (pass); the 780 spine registers on the clusters' pins -60.4 to
+52.9 ps at SS and -39.1 to +35.0 ps at FF (fail, limit 30 ps, unchanged
cause).

The ECO's last routing pass
---------------------------

eco-signoff-2 had 158 router rule and 115 deck spacing faults where the ECO's
new wires met held wires. 163 of the 164 violating pairs had one rerouted net
and one held net. The held nets were special nets in the scratch database,
and the router applies no corner or end-of-line spacing against special-net
shapes, so its own count was 0.

The finish stage now reads the spliced layout with the guides of every net
(the scratch run's, kept by the splice) and runs one detailed-route pass with
every net ordinary and the clock rules off, as the slice's own reroute does.
Its first three passes move no routed net; they reported 26 violations each,
and the fourth 0. The pass took 920 s at 4 threads, nearly all of it in the
first two sweeps of the whole slice. It rerouted 134 nets, 99 of them held
before, five of them clock nets, which were routed with their rule off and
are held by sign-off to the LEF spacing only.

=====================================  ==============  ==============
figure                                 eco-2           eco-3
=====================================  ==============  ==============
router violations (sign-off)           164             0
DRC M2.S.6 / M3.S.6 / M4.S.2           51 / 60 / 4     0 / 0 / 0
frozen                                 pass            pass
cells added or moved                   205 / 0         205 / 0
grant endpoints, setup at SS (flow)    +57.8 ps        +57.8 ps
sign-off setup at SS                   -1.6 ps         -1.6 ps
=====================================  ==============  ==============

eco-signoff-3 ran only routing, drc, frozen, slack, antenna and clocks, on a
copy of the sign-off configuration pointed at its build folder; equivalence,
bench, gate-level simulation, IR and LVS were not run on eco-3. Its one
setup miss is the base's X-net input of slice-signoff-5.
