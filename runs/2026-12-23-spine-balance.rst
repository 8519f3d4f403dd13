Spine balancing, the ECO provision and the slice's views
=========================================================

Release 1.1 (15164e7) left the spine registers' skew (-62.7 to +53.5 ps of the
top's mean at SS, clock-skew-7), flat timing's shift hold (-1.4 ps at 3 paths,
flat-timing-8) and the grant endpoints' ECO provision (100.7 ps of the 120 ps
that the specification asks, eco-6) open. This record follows the second
attempt at the skew, the hold stage's low-threshold buffer, the provision, the
corrected slice views, and the three runs of ``make signoff`` that came of
them.

===================  ========================================================
run                  what it is
===================  ========================================================
skew-estimate-1      the spine registers' clock offsets on tree-balance-1's
                     layout under the tree stage's placement estimate, the
                     global-route stage's calibrated estimate and extraction
hold-cost-1          the delay at SS of release 1.1's 150 hold buffers after
                     routing, from sign-off's SS parasitics
tree-balance-2       the tree stage of c554ff0 on release 1.1's placement and
                     cluster, taken through detailed routing in a folder of
                     its own (a trial, not signed off)
slice-views-1        the slice's views with the new corrections, written on
                     release 1.1's routed slice in a folder of its own
cluster-make-5       the cluster built by ``make signoff`` from an empty build
                     folder (first release run, laid at f526d83)
cluster-signoff-7    its sign-off
slice-signoff-11     the first release run's slice (spine balancing on,
                     60a5cd9 and 35f4870), sign-off's timing and routing groups
eco-7                the ECO on slice-signoff-11's base
clock-skew-8         ``make clock-skew`` on slice-signoff-11's layout
flat-timing-9        ``make flat-timing`` on the same layouts
postroute-trial-1    a post-route stage that sets each cluster's clock by its
                     pins' slack, on slice-signoff-11's hold stage
postroute-trial-2    a narrower one: one swap later for setup, and threshold
                     swaps for hold at the cluster inputs
slice-signoff-12     the second release run's slice: the first run's cluster
                     and placement, spine balancing off (7213690), from the
                     tree stage on; timing and routing groups
eco-8                its ECO, stopped after the base was timed
postroute-trial-3    the post-route clock balance with a hold guard, on
                     slice-signoff-12's hold stage
cluster-signoff-8    the third release run's sign-off of the same cluster
slice-signoff-13     the third release run's slice: the first run's cluster,
                     the slice from placement on at b071a8c (provision and
                     balancing off)
eco-9                its ECO
eco-signoff-9        its sign-off
flat-timing-10       ``make flat-timing`` on the third run's layouts
clock-skew-9         ``make clock-skew`` on the same layouts
===================  ========================================================

The estimate that the balancing needs
-------------------------------------

tree-balance-1 (e95604b) balanced the spine branches on the tree stage's
placement estimate to 15 ps and came out at -30.0 to +23.3 ps after routing.
skew-estimate-1 read the same 780 registers on that layout three ways:

=========================  ===============  ===========================
estimate                   offsets at SS    against extraction
=========================  ===============  ===========================
placement, clock on M5     -16.3 to +22.2   -13.4 to +15.2 ps (sd 7.7)
global route, calibrated   -28.9 to +19.1   -11.4 to +6.1 ps (sd 3.5)
extraction after routing   -30.0 to +23.3   -
=========================  ===============  ===========================

The tree stage now global-routes the slice (12 s), reads the calibrated
estimate of the global-route stage, and moves every branch whose spine
registers reach more than 10 ps from the mean, in up to six passes
(c554ff0). It moves them before the chains are reordered, axi_clk is aligned
and the clusters are trimmed, because tree-balance-1 moved the mean by 5.6 ps
after the trim and lost that much setup at the clusters' X-net inputs. The
first trial stopped in detailed routing on guides that the balancing's global
route had left on nets without loads:

::

    [ERROR DRT-0222] Pin wire6096/Y is not visited by any guide

The tree stage now clears every guide before it writes its database
(ddadb99). tree-balance-2 then routed with no violation, and the flow's own
extraction read the spine registers at -22.3 to +23.2 ps at SS and -16.0 to
+21.2 ps at FF:

::

    cts: before balancing: 780 spine registers  -54.3 to  +50.4 ps of the mean 548.5 ps at the slow corner
    cts: after pass 4: 780 spine registers  -16.0 to  +19.6 ps of the mean 560.0 ps at the slow corner

The low-threshold hold buffer
-----------------------------

hold-cost-1 read the 130 hold buffers in front of cluster pins at 21.3 to 32.2
ps at SS (median 23.2 ps), and the 20 others at 32.1 to 59.6 ps, so the hold
stage's 30 ps a buffer stays. The Liberty tables give a BUFx2 at 10 ps of
input slew and 1.44 fF:

==========  ===============  ===============
threshold   SS (rise, fall)  FF (rise, fall)
==========  ===============  ===============
RVT         26.3, 29.3 ps    14.4, 15.0 ps
LVT         20.6, 22.5 ps    12.1, 12.6 ps
==========  ===============  ===============

An endpoint still short of its target after its RVT buffers now gets one LVT
BUFx2 where its setup slack left pays for 24 ps (c554ff0). In the first release
run ten endpoints got one.

The ECO provision
-----------------

The first ECO costs the grant endpoints about 30 ps, so the specification keeps
120 ps there on the base. Release 1.1's base kept 100.7 ps, the worst path
running from ``rtr_in_valid[1]`` through a NAND2x1 at 206 ps of slew. The
slice's repair stages now see 120 ps more setup uncertainty at the 116
registers that a grant loads (provision.tcl, 60a5cd9), and sign-off reads the
plain constraints. eco-7 read the base at 152.6 ps:

::

    eco: base: 116 grant endpoints, worst setup slack 152.6 ps at SS
    eco: 116 grant endpoints, worst setup 87.5 ps at SS, worst hold 37.2 ps

The slice's views
-----------------

slice-views-1 gave the slice's hand-off views the cluster's two corrections
(35f4870): the OCV inside the slice added to every input check, and at TT and
FF every clock-to-output arc lowered to the earliest path.

::

    View .../pea_slice_slow.lib: inside OCV added to 2468 checks, at most 53.8 ps
    View .../pea_slice_typical.lib: 1256 clock-to-output tables lowered to the earliest path, at most 20.2 ps
    View .../pea_slice_fast.lib: inside OCV added to 2468 checks, at most 29.4 ps
    View .../pea_slice_fast.lib: 1256 clock-to-output tables lowered to the earliest path, at most 14.9 ps

The correction procedures moved into shared code with the cluster's. The
cluster's three views written with the new code on cluster-make-5's layout
equal those written with the old code, byte for byte, as does its LEF. A copy
of a fast view with its output pins removed, and one with a single input's
OCV dropped, each stopped the correction with an error and no view. The arcs
still count the SDC's 4 fF output load on top of the chip's, 5.3 to 7.2 ps at
FF. A trial that removed the SDC's set_load and set the outputs' load to 0
before the view was written left the arcs as they were, and that is left
open.

The first release run
---------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` ran in a clean clone with an empty
build folder, laid at f526d83. The slice's stages read the commits that had
landed when each began: the placement 60a5cd9 (the provision), the tree stage
60a5cd9 (the balancing, six passes, the cleared guides), the views 35f4870.
The clone's flow/cluster/view_ocv.tcl was dated back to its checkout after the
pull of 35f4870, since the cluster's views were already written and the new
code writes them unchanged (above).

::

    SIGNOFF PASS cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    cts: before balancing: 780 spine registers  -58.5 to  +63.2 ps of the mean 559.1 ps at the slow corner
    cts: after pass 3: 780 spine registers  -11.3 to  +22.3 ps of the mean 568.0 ps at the slow corner
    holdfix: 34 delay buffers in front of 34 endpoints, 70 left for lack of setup slack

cluster-signoff-7 read setup +9.1 ps and hold +4.4 ps. The balancing met the
skew target after routing (clock-skew-8), for the first time:

::

    clock-skew: slow   spine registers (780)                -17.7 to   +14.5 ps of the mean, spread  32.2 ps, pass
    clock-skew: fast   spine registers (780)                -13.4 to   +14.7 ps of the mean, spread  28.1 ps, pass
    clock-skew: fast   g_cluster[3].u_cluster/clk         pin  222.4 ps, registers  +21.7 ps of the mean

The slice's sign-off failed at the clusters' X-net inputs. It was run with
``--only timing,routing`` into a folder of its own while the ECO ran
(slice-signoff-11), and the release run was stopped by hand once the ECO was
routed, during the ECO revision's views:

::

    fail setup/func/SS: -0.006754 ns (at least 0), xnet_w_in[62] to g_cluster[0].u_cluster/xnet_sw_in[14]; 2 of 5765 endpoints miss, by 0.00882 ns in all
    fail hold/func/FF: -0.00048 ns (at least 0), xnet_e_in[67] to g_cluster[3].u_cluster/xnet_w_in[19]; 2 of 5763 endpoints miss, by 0.000803 ns in all
    fail hold/shift/FF: -0.001627 ns (at least 0), xnet_e_in[67] to g_cluster[3].u_cluster/xnet_w_in[19]; 5 of 5769 endpoints miss, by 0.004228 ns in all

The routed slice of the first run (slice-signoff-11):

.. image:: pictures/slice_route_11.png
   :width: 40%

flat-timing-9 passed setup (+4.3 ps) and failed hold, at cluster 3's inputs in
35 of its 37 shift misses:

::

    func fast hold                                         -3.6        -33.8
    shift fast hold                                        -4.8        -65.5

An X-net input's window lies between its setup at SS and its hold at FF, and
a cluster that stands later at FF than at SS, against the top's mean, loses
that difference from the window of every input. After routing:

=========  ====================  ====================
cluster    release 1.1 (SS, FF)  first run (SS, FF)
=========  ====================  ====================
0          +8.2, +9.2 ps         +7.4, +9.5 ps
1          +9.9, +11.4 ps        +11.4, +11.7 ps
2          +13.9, +14.5 ps       +13.2, +15.0 ps
3          +15.6, +12.0 ps       +13.3, +21.7 ps
=========  ====================  ====================

Cluster 3's inputs lost 12 ps of window. In release 1.1 its trim had two
BUFx4 and the post-route stage swapped its branch buffers to RVT, which adds more delay at
SS than at FF, and took it from -3.8 to +15.6 ps at SS. Here the tree stage
gave it three, it stood at +13.4 ps, and no swap was made. The hold stage left
70 endpoints for lack of setup slack (22 in release 1.1), most of them at
cluster 3. The post-route stage also found the spine-crossing inputs 17.0 ps
short and sized 46 cells on them, and the final stage split 43 wires for slew
(16 in release 1.1), 33 of them on one net of 86 loads (net4547) whose driver
had no larger twin. The run does not show how much of this the balancing
caused: its delay buffers moved the mean, and the placement (with the
provision) and the cluster (cluster-make-5) were new as well.

Two post-route fixes were tried on slice-signoff-11's hold stage and neither
was kept. postroute-trial-1 set each cluster's clock by its pins' worst setup
and hold before the setup repair. It moved clusters 0 and 3 by about 19 and
12 ps, and cluster 3's pins then read -5.3 ps of hold, since their setup
before the repair was no guide to it after. postroute-trial-2 allowed one
swap later for a cluster short of setup with hold to spare, and LVT-to-RVT
swaps on paths into cluster inputs short of hold. The post-route stage's own
timing reads the X-net inputs several ps apart from sign-off (9.4 ps of setup
in slice-signoff-4), so it found no cluster to move and only three cells to
swap.

The balancing therefore stays in the tree stage but runs only with
``SLICE_SPINE_BALANCE=1`` (7213690), and the second run built the same
placement and cluster without it. A next attempt has to keep each cluster's offsets at
SS and FF together, for example by trimming the clusters against both
corners.

The second release run
----------------------

The second run ran ``make -j3 signoff SIGNOFF_ARGS=--record`` at 7213690 in a
clone with the first run's build folder copied in and every committed file
dated before it except cts.tcl and slice.mk, so make rebuilt the slice from
its tree stage on. Without the balancing the tree stage trimmed cluster 3 to
+3.4 ps at SS and +16.5 ps at FF, further apart than in the first run, and the
hold stage left 41 endpoints, 29 of them at cluster 3:

::

    holdfix: 268 delay buffers in front of 258 endpoints, 41 left for lack of setup slack
    holdfix: g_cluster[3].u_cluster/xnet_n_in[31] left as it is: hold -4.8 ps, setup 23.9 ps, too little for 2 buffers

The post-route clock balance then swapped clusters 2 and 3 later, toward 12 ps
at SS, which took the worst hold of the stage from -0.8 to -4.8 ps. The
slice's sign-off (timing and routing groups, run beside the ECO) failed:

::

    fail slew/func/SS: 1 pins over; worst g_cluster[3].u_cluster/xnet_sw_in[14] 0.04165 ns (at most 0.04)
    fail hold/func/FF: -0.004215 ns (at least 0), xnet_s_in[47] to g_cluster[3].u_cluster/xnet_n_in[31]; 2 of 5763 endpoints miss, by 0.006428 ns in all
    fail hold/shift/FF: -0.005199 ns (at least 0), xnet_s_in[47] to g_cluster[3].u_cluster/xnet_n_in[31]; 3 of 5769 endpoints miss, by 0.009376 ns in all
    fail port_skew/func/SS/core_clk: 0.062707 ns (at most 0.0588), u_router_stage2.g_chip_out[3].u_fifo.head_data[16]$_DFFE_PP_/CLK at 0.6134, mean 0.5507; 17 of 503 port registers over

Setup passed at +3.4 ps, and the ECO's base kept 155.0 ps at the grant
endpoints. The run was stopped during its ECO. The cluster views of the two
runs' cluster and of release 1.1's differ by at most 3 ps in any X-net input's
setup plus hold, so the change lies in the slice. The tree stage's estimate
put cluster 3's gate 8.1 ps later at SS and 10.9 ps later at FF than in
release 1.1, over a placement that the provision's tightening had changed,
and the trim, whose BUFx4 delays are about 1.8 times as long at SS as at FF,
cannot take that back.

postroute-trial-3 ran the post-route stage on that hold stage with a guard:
a swap is taken back when the cluster's worst hold at its pins falls under 5
ps, or under where it stood. Cluster 2 kept its swaps with 5.1 ps of hold
left at its pins, cluster 3 kept none, and the stage's worst hold stayed at
-0.8 ps with setup at +2.4 ps. The guard went in (b071a8c), and the
provision's tightening is now on only with ``SLICE_ECO_PROVISION=1``, so
that the flow's default is release 1.1's placement flow again.

The third release run
---------------------

The third run ran ``make -j3 signoff SIGNOFF_ARGS=--record`` at b071a8c in a
clone with the first run's cluster, cluster sign-off and slice stages up to
the scan stitch copied in, every committed file dated before them except
provision.tcl, postroute.tcl, cts.tcl and slice.mk, so make rebuilt the slice
from its placement on, the ECO, the views and the sign-offs. The make stopped
when the sign-offs failed, and ``make -k checks`` was run after it. With the
provision's tightening off, the tree stage trimmed the clusters as in release
1.1 (cluster 3 at +5.0 ps at SS and +12.4 ps at FF, against +1.1 and +10.4
ps), and the hold stage left 22 endpoints:

::

    holdfix: 145 delay buffers in front of 145 endpoints, 22 left for lack of setup slack
    postroute: g_cluster[2].u_cluster/clk registers -2.2 ps against the top's mean at SS, -2.2 ps before the swaps, worst hold 6.6 ps at its pins
    SIGNOFF PASS cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL slice (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.002869 ns (at least 0), xnet_w_in[50] to g_cluster[0].u_cluster/xnet_sw_in[2]; 2 of 5765 endpoints miss, by 0.005211 ns in all
    SIGNOFF FAIL slice_eco (not signed off): 28 passed; failed: slack; not applicable: lock, antenna, rebuilt, faults, record

Three of the 22 were already at their target, and the stage's log listed them
as left; it now passes over them (the commit that records this run). 27
endpoints got an LVT BUFx2.

==========================  ================  =====================
figure                      slice-signoff-10  slice-signoff-13
==========================  ================  =====================
setup at SS                 +2.7 ps           -2.9 ps (2 endpoints)
hold at FF (func, shift)    +3.6, +1.9 ps     +5.0, +2.0 ps
clock-pin slew at TT        44.8 ps           47.6 ps
IR drop                     1.32%             1.17%
cell area                   1,895 um2         1,896 um2
==========================  ================  =====================

The routed slice of the third run (slice-signoff-13):

.. image:: pictures/slice_route_13.png
   :width: 40%

The miss is one spine-crossing X-net word into cluster 0. Its branch runs
from the port buffer through a BUFx6f and the halfway repeater (BUFx12f, 57.9
ps to the next buffer) to two BUFx3 that global routing put in for wire
length (29.1 and 32.7 ps at SS). The final stage's own timing read the worst
setup at +12.1 ps, 15 ps above sign-off, and the post-route repair sized
neither BUFx3. The final stage's SPEF and sign-off's give the four nets of
that branch the same capacitance, coupling and resistance, so the gap lies in
how the two sessions time the path, not in the extraction, and that is the
next thing to find.

eco-9 added 209 cells and moved none. Its base kept 85.2 ps at the grant
endpoints and 51.7 ps after the ECO, and eco-signoff-9 failed setup by 4.2 ps
on the same word, with hold +4.5 and +4.2 ps.

``make -k checks`` on these layouts:

::

    func slow setup                                         6.2          0.0
    func fast hold                                          1.9          0.0
    shift fast hold                                        -1.1         -1.9
    clock-skew: slow   spine registers (780)                -60.5 to   +62.5 ps of the mean, spread 123.0 ps, FAIL
    clock-skew: fast   spine registers (780)                -38.0 to   +36.6 ps of the mean, spread  74.6 ps, FAIL

flat-timing-10 missed shift hold at 2 paths through cluster 3's
``xnet_w_in[19]``, which the hold stage had left at 0.0 ps against the view
with 22.4 ps of setup (release 1.1: -1.4 ps at 3 paths). The clusters' skew
passed (-2.3 to +14.0 ps at SS), the spine registers' failed as in release
1.1. The reset check, Vt share, outline, scan shift (46 chains), idle power
(2.73% of full load) and gate idling passed.

Release 1.1 therefore stays the signed-off release. The head's flow leaves
both the balancing and the provision off, and its next run has to close the
spine-crossing X-net words against sign-off's timing, for example by a
scripted repair of the routed slice in a session set up as sign-off's.
