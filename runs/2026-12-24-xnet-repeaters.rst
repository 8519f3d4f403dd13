Two repeaters on the far X-net branches
=======================================

Every slice built from an empty folder so far missed setup at the far
clusters' ``xnet_sw_in`` pins, behind the wires that the final stage split
for the slew at those pins. This record finds the cause, moves the repeaters
of the far X-net branches, and gives the first slice built from an empty
folder since release 1.2 that passes sign-off.

===================  ========================================================
run                  what ran
===================  ========================================================
cluster-make-10      ``make -j3 cluster-gds cluster-views`` in a fresh clone
                     with an empty build folder, at bc704ab (the cluster's
                     files are the same at fdc370f)
cluster-signoff-14   the cluster's sign-off, run by ``make -j3 signoff
                     SIGNOFF_ARGS=--record`` in the same folder at fdc370f
slice-route-9        the slice's stages of that ``make signoff``, at fdc370f
slice-signoff-21     ``signoff run signoff/slice.toml`` on slice-route-9's
                     layout, started by hand with an output folder of its
                     own while ``make signoff`` built the ECO revision
repeater-trial-1     the slice at fdc370f's placement on the cluster of
                     cluster-make-9 (a copy of the previous record's
                     folder), from placement to the post-route stage
===================  ========================================================

All ran on the same machine (15 cores, 47 GB), two or three at a time.

Cause
-----

In the build of 9c56fb4 (record of that build), the post-route stage read
18 cluster pins over the view's 40 ps slew limit, every one an
``xnet_sw_in`` pin behind an X-net branch repeater (BUFx12f, no larger
size), and sent 12 of them to the final stage to be split::

    g_cluster[2].u_cluster/xnet_sw_in[13]   40.00   64.67  -24.67 (VIOLATED)
    g_cluster[3].u_cluster/xnet_sw_in[5]   40.00   56.28  -16.28 (VIOLATED)
    ...
    g_cluster[1].u_cluster/xnet_sw_in[13]   40.00   41.13   -1.13 (VIOLATED)
    postroute: no larger twin of BUFx12f_ASAP7_75t_L for the slew at g_cluster[2].u_cluster/xnet_sw_in[13], split halfway

The global-route stage had read two of them at 40.6 and 41.3 ps and the
rest under 40 ps. The placement put one repeater halfway along each branch, so
a 62 to 66 um segment ran from it to the far pin. The global route's guides
put that segment on M5 (on M3 for cluster 2's ``xnet_sw_in[13]``), next to
the other branches of its word. Extraction after routing
(``postroute.spef``) gives these segments much more capacitance than the
estimate's 0.172 fF/um on M5, nearly all of it coupling to the neighbours:

========================================  =======  =========  ========  ======
segment after the repeater                length   coupling   total     R
========================================  =======  =========  ========  ======
xnet_e_in_37 (cluster 3, ``[5]``)         63 um    13.7 fF    15.7 fF   1.29 k
xnet_w_in_45 (cluster 2, ``[13]``, M3)    65 um    10.3 fF    12.6 fF   2.14 k
xnet_e_in_44 (cluster 3, ``[12]``)        66 um     9.1 fF    12.4 fF   1.36 k
xnet_e_in_43 (cluster 3, ``[11]``)        65 um     7.0 fF    10.8 fF   1.31 k
========================================  =======  =========  ========  ======

The estimate counts about 10.8 fF for such a segment, so the worst reads
45% more capacitance in extraction. A split BUFx6f then cost the worst
endpoint about 20 ps (``final_setup.rpt`` of that build: 36.5 ps for the
split buffer and its wire), which left it at -12.9 ps in sign-off
(slice-signoff-20).

Fix
---

flow/slice/place.tcl gives an X-net branch longer than 90 um two BUFx12f
repeaters, at a third and two thirds of the way from the port's buffer to
the far pin, instead of one halfway. The wire's slew grows with the
square of a segment's length, so 42 um segments keep the far pin near half
of the old slew, and three segments of 42 um have less wire delay than two
of 63 um. The repeaters are in the placement, so the setup repair of the
global-route stage sees their delay, and nothing is split after routing.
The specification's slice timing text says so.

Results
-------

cluster-make-10 and cluster-signoff-14::

    PASS  slack        36 of 36 items passed, 169 s
    PASS  drc          3 of 3 items passed, 731 s
    PASS  ir           2 of 2 items passed, 969 s
    SIGNOFF PASS cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.009065 hold_slack_ns=0.004355 cell_area_um2=3886.6 ir_drop_pct=0.384

slice-route-9 (``place.log``, ``postroute.log``, ``final.log``)::

    place: 182 repeaters for far loads of input port buffers
    place: 128 X-net repeaters kept from removal
    route: detailed route took 2976 s            (0 violations)
    holdfix: 308 delay buffers in front of 303 endpoints, 12 left for lack of setup slack
    final: 0 cells sized after routing
    final: 0 wires split for the slew at a cluster pin
    final: check 1 finds no pin over its slew limit less 2 ps
    final: setup check 1 finds no endpoint under 3 ps

The post-route stage found no pin over its slew limit, so nothing was sized
or split after routing, and the final stage rerouted nothing.

slice-signoff-21 gave SIGNOFF PASS::

    PASS  placement    4 of 4 items passed, 247 s
    PASS  bench        15 of 15 items passed, 645 s
    PASS  grid         7 of 7 items passed, 646 s
    PASS  parasitics   3 of 3 items passed, 656 s
    PASS  electrical   13 of 13 items passed, 657 s
    PASS  slack        36 of 36 items passed, 658 s
    PASS  corners      11 of 11 items passed, 659 s
    PASS  equiv        6 of 6 items passed, 714 s
    PASS  gatesim      20 of 20 items passed, 758 s
    PASS  power        5 of 5 items passed, 770 s
    PASS  routing      6 of 6 items passed, 869 s
    PASS  clocks       13 of 13 items passed, 875 s
    PASS  sdc          22 of 22 items passed, 887 s
    PASS  lvs          7 of 7 items passed, 1107 s
    PASS  ir           2 of 2 items passed, 1241 s
    PASS  mutants      2 of 2 items passed, 1817 s
            note: survivor 5 (all): rtl/pea_clock_control.sv:139: u_clock_control.cluster_enable_q[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)
            note: survivor 18 (all): rtl/pea_slice.sv:165: u_axi_slave.start_next stuck at 1 in 'staging_active || start_next', in the logic of u_clock_control.staging_active_next
    PASS  drc          3 of 3 items passed, 2305 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=72341 cell_area_um2=1929.8 power_mw=152.13 setup_slack_ns=0.009985 hold_slack_ns=0.003034 timed_endpoints=12792
    SIGNOFF PASS slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The IR item read 1.32% of VDD at worst (``ir_drop_pct``), as in release
1.2. Mutant 29 of slice-signoff-20 (the shift-left select of element 4 of
cluster 0 stuck at 1) was not drawn this time; the bench still has no test
for it. Since the run sat outside ``make``, the lock item had no lock to
compare, as in every run made in a clone outside the project's folder.

Its timing reports (``timing/func/SS`` and ``timing/func/FF``)::

    worst   max     0.009985      (func, SS)
    worst   min     0.003034      (func, FF)
    g_cluster[2].u_cluster/xnet_sw_in[9]    0.040000    0.036137    0.003863 (MET)

==============================  ====================  ====================
figure                          slice-signoff-20      slice-signoff-21
==============================  ====================  ====================
X-net repeaters                 64                    128
pins over 40 ps after routing   18 (up to 64.7 ps)    0
wires split, cells sized        12, 6                 0, 0
worst slew at a cluster pin     under 40 ps (split)   36.1 ps
setup at SS, func               -12.9 ps (3 ends)     +10.0 ps
worst setup endpoint            cluster 3 sw_in[11]   cluster 0, from
                                                      ``xnet_n_in[29]``
hold at FF                      +4.1 ps               +3.0 ps
sign-off verdict                SIGNOFF FAIL          SIGNOFF PASS
==============================  ====================  ====================

repeater-trial-1, the same placement on cluster-make-9's cluster, also left
no pin over its slew limit after routing, and its post-route stage read
setup +4.72 ps at SS and hold +3.71 ps at FF after its threshold-voltage
swaps (``postroute.log``). Its final stage and sign-off were not run.

.. image:: pictures/slice_route_repeaters.png
   :width: 40%

The routed slice of slice-route-9.

.. image:: pictures/cluster_route_make10.png
   :width: 40%

The routed cluster of cluster-make-10.

Not run or not ended at the first stop
--------------------------------------

At the stop, ``make signoff`` was still building the ECO revision; the ECO
revision's sign-off, the slice's sign-off under ``make`` (the same command
on the same files as slice-signoff-21) and the project's checks (flat
timing, clock skew, Vt share, outline, scan shift, idle power, gate idling)
had not run, and the stop ended them. The estimate's wire figures still read
the coupling of bus segments low; the fix takes the slew margin from the
placement and leaves the estimate as it is.

The ECO revision and the project's checks on the same build
-----------------------------------------------------------

They were later run by hand in the same folder, on the databases that
``make signoff`` had built at fdc370f (nothing was rebuilt: ``make -n
eco-signoff`` listed only the sign-off command).

===================  ========================================================
run                  what ran
===================  ========================================================
eco-13               the ECO stages of that ``make signoff`` (``eco.log``,
                     ``eco_figures.txt``)
eco-signoff-13       ``signoff run signoff/slice_eco.toml`` on eco-13's
                     layout, with an output folder of its own
flat-timing-14       ``make -k checks`` with ``CHECKS_SLICE_SIGNOFF`` set to
clock-skew-13        slice-signoff-21's folder; every check of the list ran
===================  ========================================================

eco-13 added 209 cells (the ECO script's count); the 116 grant endpoints read
+58.0 ps of setup at SS on the base and +47.5 ps after the ECO (the flow's
extraction), where the specification's ECO provision asks for 120 ps on the
base. eco-signoff-13::

    SIGNOFF PASS slice_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

with setup +7.3 ps at SS and hold +2.7 ps at FF (func), IR drop 1.32%, 0 DRC
faults, 0 router violations, mutants 90% (control 100%). The lock item is
not applicable only because the copy of the checkout lies outside the
project's folder.

The project's checks (``make -k checks``), all PASS:

- flat timing (flat-timing-14): func setup +21.0 ps at SS, func hold +3.0
  ps at FF, shift hold +1.7 ps at FF; every abutted link passes (hold at
  least +37.5 ps).
- clock skew (clock-skew-13): cluster registers +4.1 to +19.2 ps of the
  mean at SS and +10.4 to +16.3 ps at FF; spine registers -21.4 to +16.0 ps
  (SS) and -14.5 to +10.0 ps (FF), limit 30 ps. The core_clk port registers
  stand -29.4 to +45.4 ps of the mean at SS (reported only; sign-off's limit
  is 58.8 ps), the latest being stage-2 input 6's slot registers behind one
  clock gate.
- reset check, Vt share, outline, scan shift (46 chains), idle power (2.72%
  of full load) and gate idling (every root gate shut within 8 edges).

So every level of the fdc370f build passes: the cluster, the slice and the
ECO revision signed off, and the project's checks pass. Two of the three
sign-offs and the checks were started by hand, not by the one ``make
signoff``.
