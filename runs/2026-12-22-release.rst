Release run
===========

``make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty
build folder. The clone was laid at 440d54e, where ``make cluster-gds`` built
the cluster, and ``make signoff`` was then started at 60fb5be and started
again at 5f67ad4, 1f85026, 041f500, dc94a95 and 2337348 as the flow was
fixed (each restart after a ``git pull``; the last commit changes only the
order of the sign-off runs in the Makefile). make rebuilds by date, and a pull dates only
the files that changed, so every stage was rebuilt once its inputs changed.
Between the commit that each stage last ran at and dc94a95 no input of that
stage changed: the cluster's stages to its GDS are the same at 440d54e and
dc94a95 (only its views' scripts and a sign-off argument differ, and the views
ran at 60fb5be and later), and the slice's stages up to the hold stage are the
same at 1f85026 and dc94a95. The figures below are therefore those of one
``make signoff`` at 2337348, release 1.0.

=====================  =======================================================
run                    what it is
=====================  =======================================================
cluster-make-4         the cluster to GDS at 440d54e
cluster-signoff-5      ``signoff run signoff/cluster.toml --record``
slice-signoff-7        the slice's sign-off at 1f85026 (first pass of the
                       release run, before the wire split)
slice-final-7          the post-route and final stages of dc94a95 on
                       slice-signoff-7's hold stage, in a folder of their own,
                       with ``--only electrical,slack``
slice-signoff-8        the slice's sign-off at dc94a95
eco-4                  the ECO on the release base
eco-signoff-4          ``signoff run signoff/slice_eco.toml --record``
checks-release         ``make checks`` on those layouts
=====================  =======================================================

The cluster
-----------

cluster-make-4 placed every cell exactly where cluster-make-3 did (the
COMPONENTS sections of the two DEFs are equal), but its detailed routing came
out different, so the detailed router does not repeat exactly on this
machine at 8 threads. Sign-off moved by 2.0 ps of setup and 1.0 ps of hold:

::

    SIGNOFF PASS cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==========================  =================  =================
figure                      cluster-signoff-4  cluster-signoff-5
==========================  =================  =================
setup at SS                 +10.3 ps           +12.3 ps
hold at FF                  +4.5 ps            +5.5 ps
==========================  =================  =================

The wire split at the cluster pins
----------------------------------

slice-signoff-7 passed every check but one: 16 cluster X-net pins over the
40 ps slew limit of the cluster view at SS (up to 55.3 ps), with setup +10.7
ps and hold +1.0 ps. The X-net repeaters were sized by the global-route
stage's slew repair on estimated wires, which read the pins under 34 ps, and
after routing the wire behind a BUFx12f still gave up to 55 ps. The repair
after routing could not size a BUFx12f up.

::

    fail slew/func/SS: 16 pins over; worst g_cluster[0].u_cluster/xnet_sw_in[3] 0.05531 ns (at most 0.04)

The post-route stage now lists each pin whose driver has no larger size,
and the final stage puts a BUFx6f halfway between the driver and the pin,
legalizes it and routes the nets around it again. slice-final-7 ran those two
stages of dc94a95 on slice-signoff-7's hold stage: 16 wires split, 0 routing
violations after the reroute, and sign-off's electrical check passes with
setup +4.5 ps and hold +1.0 ps. The release run's final stage then wrote the
same DEF as slice-final-7.

===============================  ===============  ===============
figure                           slice-signoff-7  slice-final-7
===============================  ===============  ===============
cluster pins over 40 ps at SS    16               0
setup at SS                      +10.7 ps         +4.5 ps
hold at FF                       +1.0 ps          +1.0 ps
===============================  ===============  ===============

The signed-off slice
--------------------

The first ``make -j3 signoff`` at dc94a95 ran the cluster's sign-off again
beside the slice's, and the cluster's run empties its folder first, so the
slice's power, ir and levels checks stopped on the missing cluster report:

::

    ERROR power        0 of 1 items passed, 272 s
            error run: macro.report: there is no file build/cluster_signoff/report.json

``make signoff`` now runs the slice's and the ECO's sign-off after the
cluster's (2337348), and the run was finished with that commit: every build
stage was up to date but the ECO's GDS and the views, and it ran the three
sign-offs and the checks.

::

    SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================  ===============  ===============
figure                            slice-signoff-5  slice-signoff-8
================================  ===============  ===============
setup at SS                       -0.8 ps          +4.5 ps
hold at FF                        +2.3 ps          +1.0 ps
hold at SS, TT                    +30.8, +15.9 ps  +21.4, +15.0 ps
setup at TT, FF                   +120.7, +191.1   +135.2, +199.5
clock-pin slew at TT              49.7 ps          44.8 ps
cluster pins over 40 ps slew      0                0
IR drop                           1.32%            1.32%
router violations, DRC            0, 0             0, 0
cell area                         1,877 um2        1,888 um2
mutants (all, control)            28/30, 20/20     28/30, 20/20
================================  ===============  ===============

The ECO revision
----------------

eco-4 is the ECO flow of dc94a95 (041f500's last routing pass included) on
the release base.

::

    count: 206 added, 0 moved, 0 removed, 0 resized; 206 added or moved, limit 250
    eco: base: 116 grant endpoints, worst setup slack 100.7 ps at SS
    eco: 116 grant endpoints, worst setup 73.0 ps at SS, worst hold 26.6 ps
    SIGNOFF PASS slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=====================================  ==============  ==============
figure                                 eco-signoff-2   eco-signoff-4
=====================================  ==============  ==============
router violations, DRC faults          158, 115        0, 0
setup at SS                            -1.6 ps         +5.3 ps
hold at FF                             +3.0 ps         +2.3 ps
grant endpoints, base / after (flow)   +58.9 / +57.8   +100.7 / +73.0
cells added or moved                   205             206
IR drop                                1.32%           1.32%
=====================================  ==============  ==============

On this base the grant endpoints have more slack than before (100.7 ps
against 58.9 ps), and the ECO's gating of the route bits now sets their
figure: 27.7 ps are lost, where eco-2 lost 1.1 ps on a base that was itself
the limit. Both stay short of the specification's 120 ps provision.

The project's checks
--------------------

=================  ======  ====================================================
check              result  figure
=================  ======  ====================================================
reset-xcheck       PASS    0 unknown samples in 607 core edges
flat-timing-7      FAIL    func setup +12.2 ps (SS), func hold +0.3 ps (FF),
                           shift hold -2.4 ps (FF) at 10 endpoints; every
                           abutted link passes (setup +338.5, hold +34.7 ps)
clock-skew-5       FAIL    clusters +8.2 to +15.6 ps (SS), +9.2 to +14.5 ps
                           (FF); spine registers -62.7 to +53.5 ps (SS),
                           -40.2 to +34.0 ps (FF), limit 30 ps
vt-share           PASS    cluster 1.6%, slice 0.0% SLVT
check-outline      PASS    both levels 1.8:1 to 2.2:1, within the die areas
scan-shift         PASS    46 chains, 95 to 381 flops at the top, 293 to 294 in
                           the cluster
idle-power         PASS    2.74% of full load (879 idle drivers without
                           parasitics, none with loads)
gate-idle          PASS    every root gate shut within 8 edges in 10 runs
=================  ======  ====================================================

flat-timing-7's misses are all in shift mode at FF, from the slice's X-net
inputs through clusters 2 and 3 into element memories' write data, whose pin
asks for 50 ps of hold:

::

    g_cluster[3].u_cluster/element[0].u_element/u_sram/u_macro/wd_in[12] (fakeram7_256x32)  423.20  420.75   -2.44 (VIOLATED)

The hierarchical sign-off judges these paths against the cluster view's X-net
input hold check, and passes them. slice-signoff-6's layout missed the same
kind of path by 0.2 ps (flat-timing-6), so the view's input hold checks read
these paths better than the flat netlist by a few ps. The func-mode hold on
cluster outputs, which failed in flat-timing-5, now passes (+0.3 ps).

Views
-----

``make views`` (part of the run) wrote GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC of the cluster, the base slice and the ECO slice in
``build/views``. The slice's Liberty views carry OpenROAD's latest
clock-to-output at every corner; the correction to the earliest path is
made for the cluster's views only.

CI (``.ci/run``) passed on a clean clone of dc94a95 before the run was
finished.
