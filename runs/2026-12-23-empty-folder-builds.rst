Two builds from an empty folder and the ECO provision on the balanced flow
==========================================================================

Release 1.2 was signed off on databases that earlier runs had built (record
of the port budgets' reference register). This record gives the first two
``make signoff`` runs from an empty build folder on that flow, one with the
ECO provision's tightening off (3dd562d, the release flow) and one with it on
(d711d6f), and a provision trial on release 1.2's cluster that needed a new
retry in the hold stage. Neither build from an empty folder passed the
slice's sign-off: each missed setup at one spine-crossing X-net input, behind
a wire that the final stage split for the slew at a cluster pin.

===================  ========================================================
run                  what it is
===================  ========================================================
provision-trial-2    provision-trial-1's slice (tree stage at c94cd04,
                     ``SLICE_ECO_PROVISION=1``, release 1.2's cluster) from
                     the hold stage on, with the access-point retry of
                     cde27d6; sign-off of the slice and the ECO revision,
                     and the project's checks
cluster-make-6       ``make signoff`` from an empty folder at 3dd562d
                     (provision off): the cluster
cluster-signoff-10   its sign-off
slice-signoff-18     the slice of the same run
eco-11               its ECO
eco-signoff-11       the ECO revision's sign-off
cluster-make-7       ``make signoff`` from an empty folder at d711d6f
                     (provision on by default at that commit): the cluster
cluster-signoff-11   its sign-off
slice-signoff-19     the slice of the same run
eco-12               its ECO
eco-signoff-12       the ECO revision's sign-off
flat-timing-12       ``make flat-timing`` on the layouts of 3dd562d's build
clock-skew-11        ``make clock-skew`` on the same layouts
flat-timing-13       ``make flat-timing`` on the layouts of d711d6f's build
clock-skew-12        ``make clock-skew`` on the same layouts
swap-trial-1         sign-off's timing group on slice-signoff-18's database
                     with one input buffer swapped to LVT
===================  ========================================================

Both builds from an empty folder ran with ``make -j3 signoff
SIGNOFF_ARGS=--record`` in fresh clones, side by side on this machine, at
the flow's pinned thread counts. Each stopped after the slice's sign-off
failed, so ``make -k checks`` was started by hand in each clone (below).

A retry for pins without an access point
----------------------------------------

provision-trial-1 stopped in the hold stage's detailed route::

    [ERROR DRT-1231] Pin u_router_stage2.g_down\[3\].u_fifo.tail_q\[6\]$_DFFE_PP_/SE does not have access point
    Error: holdfix.tcl, 102 DRT-1231

The pin's net had not been touched by the stage. The closing notes of
``signoff help`` give the cure: destroy that net's wires too and route
again. Since cde27d6 the hold and final stages' rules run the stage again
when its log names such pins (flow/slice/access_pins.sh lists them, and
reroute.tcl frees every net on each listed pin's cell along with the nets
that it frees anyway), up to three runs. access_pins.sh fails on a log
without DRT-1231 (tried on release 1.2's hold log), so any other failure of
the stage still stops the build. In provision-trial-2 the first run stopped
as before; the second logged::

    holdfix: pin u_router_stage2.g_down\[3\].u_fifo.tail_q\[6\]$_DFFE_PP_/SE had no access point in an earlier run; its cell's nets are freed
    holdfix: wires of 1126 nets removed, 324 of them changed
    [INFO DRT-0199]   Number of violations = 0.
    holdfix: detailed route took 357 s

Without such a stop a stage runs once, with the same commands as before.
Neither build from an empty folder met DRT-1231.

The provision trial
-------------------

=========================================  ===================================
figure                                     provision-trial-2
=========================================  ===================================
slice sign-off                             SIGNOFF PASS: setup +7.0 ps (SS),
                                           hold +3.0 ps (FF, shift), clock
                                           slew 52.5 ps, IR 1.32%
grant endpoints on the base (flow's        167.5 ps (specification: 120)
extraction)
grant endpoints after the ECO              56.2 ps
ECO sign-off                               SIGNOFF PASS: setup +7.4 ps, hold
                                           +4.2 ps, 209 cells added
clock skew                                 PASS: clusters +4.5 to +21.5 ps
                                           (SS), spine -20.8 to +16.2 ps (SS)
reset, Vt share, outline, scan shift,      PASS each; idle power 2.72%
gate idle, idle power
flat timing                                FAIL: shift mode, hold at FF
                                           -0.4 ps, one endpoint
=========================================  ===================================

The flat-timing miss (build/checks/flat_timing/shift_fast/hold_paths.rpt)::

    Startpoint: xnet_n_in[47] (input port clocked by scan_clk)
    Endpoint: g_cluster[1].u_cluster/element[1].u_element/u_sram/u_macro
      ...  ^ hold_39603/Y (BUFx2_ASAP7_75t_R)
      ...  437.3   data arrival time
      ...  437.6   data required time
                              -0.4   slack (VIOLATED)

The slice's sign-off read the same path at the cluster pin
(``xnet_n_in[31]`` of cluster 1) at +3.0 ps. The hold stage had listed that
pin at -3.2 ps with 48.0 ps of setup, and gave it one of the two buffers that
its 10 ps target asks for, since each costs 30 ps of setup
(``holdfix: ... short of its target``). The specification's 10 ps target for
hold into a cluster input carries the 4.4 ps by which the view's hold check
reads optimistic against flat timing; a pin left short of it keeps less, and
here flat timing read 3.4 ps less than the view. The hold stage's choice of
buffers for such pins is open.

The builds from an empty folder
-------------------------------

=================================  =======================  =======================
figure                             3dd562d, provision off   d711d6f, provision on
=================================  =======================  =======================
cluster sign-off                   PASS, +12.3 / +5.5 ps    PASS, +12.3 / +5.5 ps
                                   (cluster-signoff-10)     (cluster-signoff-11)
slice global route (platform       +12.3 ps setup           +5.8 ps setup
figures, after repair)
hold stage                         305 buffers, 297         266 buffers, 252
                                   endpoints, 8 left        endpoints, 0 left
wires split by the final stage     11                       13
final stage's own timing (two      +2.33 ps                 -4.22 ps
corners, extracted)
slice sign-off                     FAIL: setup -0.24 ps     FAIL: setup -3.9 ps,
                                   (SS), hold +5.2 ps;      hold +6.3 ps, port
                                   all else passed          skew 62.9 ps (limit
                                   (slice-signoff-18)       58.8), clock slew
                                                            52.7 ps
                                                            (slice-signoff-19)
grant endpoints on the base        70.7 ps (eco-11)         138.6 ps (eco-12)
ECO sign-off                       PASS: +1.0 / +5.2 ps,    FAIL: setup -5.6 ps,
                                   206 cells                port skew 62.2 ps
                                   (eco-signoff-11)         (eco-signoff-12)
=================================  =======================  =======================

The two clusters are the same: their timing views are equal byte for byte
and their sign-off figures agree, although the two runs shared the machine.
The cluster's detailed routing repeats at its pinned thread count. Against
cluster-make-5, on which release 1.2 stands, this cluster reads +12.3 ps
where that one read +9.1 ps, so the slices were built on other views than
release 1.2's.

Each slice missed at one endpoint. From slice-signoff-18's
``timing/func/SS/setup.rpt``::

    Startpoint: xnet_e_in[37] (input port clocked by core_clk)
    Endpoint: g_cluster[3].u_cluster
                              0.6160    1.2098 v input external delay
         2    2.3131    0.0194    0.0338    1.2456 v input266/Y (BUFx2_ASAP7_75t_R)
         1   15.0669    0.0294    0.0244    1.2700 v place5909/Y (BUFx6f_ASAP7_75t_L)
         1    6.0846    0.0146    0.0584    1.3284 v xnet_e_in_37_repeater5980/Y (BUFx12f_ASAP7_75t_L)
         1    4.9759    0.0149    0.0300    1.3583 v slew_split_49824/Y (BUFx6f_ASAP7_75t_L)
                        0.0168    0.0029    1.3612 v g_cluster[3].u_cluster/xnet_sw_in[5] (pea_cluster)
                                           -0.0002   slack (VIOLATED)

and in slice-signoff-19 ``xnet_e_in[40]`` to cluster 3's ``xnet_sw_in[8]``
the same way, through ``slew_split_29626`` (32.3 ps at SS). Each is an east
spine input that crosses to cluster 3's south-west pins, whose driver is
already the largest buffer (BUFx12f). The post-route stage found these pins
over the slew limit and, with no larger size, listed the wire to be split
halfway (``postroute: no larger twin of BUFx12f_ASAP7_75t_L ... split
halfway``); the final stage split it and routed again. Nothing times setup
after that split: the final stage's slew check looks at slew alone, and its
closing report read +2.33 and -4.22 ps, under the 15 ps that the post-route
repair keeps. This is the cause of both misses. The cure is open: time each
split in the final stage's check session and repair what it costs, or place
the crossing's repeater at global route so that the wire to the cluster pin
needs no split.

slice-signoff-19 also missed the port registers' clock spread at SS: 24 of
502 port registers over 5% of the period from the mean, the latest
``u_router_stage2.g_input[5].u_buffer.slot_q[18]`` at 62.9 ps. Those
buffers' read pointers are among the grant endpoints that the provision
tightens. provision-trial-2 passed the same item on release 1.2's cluster.

With the provision on, the build from an empty folder failed two items where
the build without it failed one by 0.24 ps, so the default is off again
after these runs (the commit after d711d6f), and the provision stays open.

The project's checks on both builds
-----------------------------------

Each make stopped at its failed sign-off, before ``make -k checks``, so the
checks were started by hand in each clone on its sign-off layouts
(flat-timing-12 and clock-skew-11 on 3dd562d's, flat-timing-13 and
clock-skew-12 on d711d6f's).

==============================  ==========================  ==========================
check                           3dd562d, provision off      d711d6f, provision on
==============================  ==========================  ==========================
flat timing                     PASS: func setup +8.7,      PASS: func setup +5.2,
                                func hold +4.0, shift       func hold +3.6, shift
                                hold +2.9 ps; abutted       hold +3.5 ps; abutted
                                links' hold at least        links' hold at least
                                +39.9 ps (flat-timing-12)   +38.1 ps (flat-timing-13)
clock skew, clusters (SS / FF)  +3.4 to +19.5 / +10.0 to    +2.4 to +17.4 / +8.5 to
                                +17.4 ps                    +16.1 ps
clock skew, spine registers     -22.3 to +18.5 / -15.7      -29.4 to +27.1 / -19.9
(SS / FF)                       to +17.9 ps, PASS           to +21.7 ps, PASS
                                (clock-skew-11)             (clock-skew-12)
reset, Vt share, outline, scan  PASS each; idle power       PASS each; idle power
shift, gate idle, idle power    2.73%                       2.73%
==============================  ==========================  ==========================

Flat timing reads the spine crossings that fail the slice's sign-off at +8.7
and +5.2 ps at worst: through the clusters' netlists an X-net input's setup
is shorter than the view's check at the pin, which carries the inside OCV
measured from that input (specification, "Slice timing views"). Sign-off
judges the view, so the misses stand.

What was not done
-----------------

- No repair was made on either slice. One trial (swap-trial-1) swapped
  ``input266``, the input buffer of slice-signoff-18's failing path, from
  BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L on a copy of that slice's final
  database and ran sign-off's timing group alone on it (``signoff run
  --only timing``): setup +2.2 ps at SS and hold +5.2 ps at FF, where the
  full sign-off had read -0.24 and +5.2 ps. The swap was not written back,
  no GDS was streamed from it, and the other groups were not run on it; it
  is no release figure. A scripted stage that makes such swaps after the
  final stage's splits is open.

.. image:: pictures/slice_route_18.png
   :width: 40%

The routed slice of the build from an empty folder at 3dd562d
(slice-signoff-18).

.. image:: pictures/cluster_route_make6.png
   :width: 40%

The routed cluster of the same build (cluster-make-6; cluster-make-7 is the
same).
