Hold into the cluster inputs, and the spine registers' skew
===========================================================

Release 1.0 (2337348) failed two of the project's checks: flat timing on
shift-mode hold (-2.4 ps at 10 paths into element memories, flat-timing-7) and
the skew of the spine registers (-62.7 to +53.5 ps of the top's mean at SS,
clock-skew-5). This record follows both, and the release run that came of it.

===================  ========================================================
run                  what it is
===================  ========================================================
view-check-2         the cluster alone at FF, hold needed at one X-net input
                     for four pairs of data and clock slews
views-bound-1        the slice rebuilt from placement on views bounded for the
                     worst slews (55bdba5), stopped after its hold stage
skew-groups-1        clock-skew-5's spine registers grouped by clock gate
tree-balance-1       the slice from the tree stage on, with the spine
                     branches balanced (e95604b, hold stage of 8af03a9), and
                     its sign-off
clock-skew-6         ``make clock-skew`` on tree-balance-1's layout
slice-signoff-9      the slice from the hold lists on at 8af03a9, with release
                     1.0's tree, and its sign-off
eco-5                the ECO on slice-signoff-9's base
slice-signoff-10     the release run's slice: slice-signoff-9 with the post-
                     route stage of 0cc3a9d, at 15164e7
cluster-signoff-6    the release run's cluster sign-off
eco-6                the release run's ECO
eco-signoff-6        its sign-off
flat-timing-8        ``make flat-timing`` on the release run's layouts
clock-skew-7         ``make clock-skew`` on the same layout
===================  ========================================================

The views' hold error at the cluster inputs
-------------------------------------------

flat-timing-7 (release 1.0) missed shift hold by up to 2.4 ps on paths from
the slice's X-net inputs into element memories' write data. The same path in
the hierarchical sign-off (slice-signoff-8, shift, FF) reads +1.9 ps at the
cluster pin:

::

    g_cluster[3].u_cluster/xnet_n_in[12] (pea_cluster)  arrival 338.6
    clock scan_clk at g_cluster[3].u_cluster/clk 229.3, uncertainty 8.0
    library hold time 99.4                     slack 1.9 (MET)
    flat: .../element[0].u_element/u_sram/u_macro/wd_in[12]   slack -2.4 (VIOLATED)

So the view asked 4.4 ps less hold at that pin than the flat netlist. The
view's hold checks are scalars that OpenROAD's timing model writes for the
data slew set at the inputs (40 ps) and an ideal edge at the clock pin. The
cluster alone, timed at FF on its own extraction with 5% OCV, needs this much
hold at ``xnet_n_in[12]`` (run view-check-2):

==============================  ================  =====================
data slew at the pin            clock pin's slew  hold needed at the pin
==============================  ================  =====================
40 ps (the view's)              0 (the view's)    99.7 ps (view: 99.4)
7.6 ps (the slice's)            0                 104.2 ps
40 ps                           31.9 ps           103.0 ps
7.6 ps                          31.9 ps (slice)   107.5 ps
==============================  ================  =====================

A faster data edge and a slower clock edge both raise the check, so the view
is optimistic by 7.8 ps against the cluster alone with the slice's slews, and
by 4.4 ps against flat timing.

views-bound-1 (55bdba5) bounded the views instead: each input's hold check was
raised by the difference between the view's slews and the worst ones (an ideal
data edge; the clock pin at a limit of 75, 55 and 40 ps at SS, TT and FF,
written into the view as its max_transition), and the slow view's
clock-to-output by the clock slew's effect:

::

    Slew bounds: hold at an input up to 16.2 ps worse with ideal data and 40.0 ps of clock slew, latest clock-to-output up to 4.7 ps later
    Slew bounds: hold at an input up to 28.7 ps worse with ideal data and 75.0 ps of clock slew, latest clock-to-output up to 14.2 ps later

On slice-signoff-8's layout the bounded fast view read func hold at -8.4 ps
(98 endpoints) and shift hold at -5.7 ps (28), with setup at SS unchanged at
+4.5 ps. Rebuilt on those views from placement, the slice's routed hold stood
at -17.3 ps (func, 321 endpoints short of their targets) and -18.7 ps (shift,
356), and the hold stage after routing left 121 endpoints as they were, 97 of
them negative down to -18.7 ps:

::

    holdfix: 260 delay buffers in front of 237 endpoints, 121 left for lack of setup slack

Each X-net input has about 30 ps of setup slack at SS for every BUFx2, which
buys about 10 to 12 ps of hold at FF (a BUFx2 read 12.3 ps at FF and 30.9 ps at
SS on that layout), so a bound 6 to 12 ps above flat timing cannot be repaired.
The run was stopped after its hold stage, and its build folder was not kept;
the figures above were read from its logs while it ran. The bounded views were
reverted (ae11db3). The views stay as written, and the slice's hold lists
after routing give every path that ends at a cluster input a target of 10 ps
in both modes: 5 ps and the 4.4 ps of the view's error against flat timing.
Flat timing stays the check of the views.

Balancing the spine registers' branches
---------------------------------------

clock-skew-5 (release 1.0) put the 780 top registers that face the clusters'
spine pins at -62.7 to +53.5 ps of the top's mean at SS, against the 30 ps
that the spine's port budget allows. Grouped by the clock gate above them,
the registers of one gate stood within a few ps of one another (run
skew-groups-1, on the release layout with sign-off's SS parasitics):

::

    GROUP _12760_  n 128 mean -53.7 min -62.7 max  -7.7   (staging write data)
    GROUP _12784_  n  16 mean -38.8 min -40.4 max -15.3
    GROUP _12761_  n  28 mean +47.8 min +46.8 max +48.4   (router input 3)
    GROUP _12758_  n  28 mean +42.6 min +41.4 max +43.5
    GROUP (none)   n  43 mean  +7.1 min  -8.3 max +53.5   (behind far-leaf buffers)

e95604b moved each branch after the tree was built: an early one got BUFx4
delay buffers ahead of its gate, a late one took its clock from its own
branch's net further up, in three passes on estimated wires. Run
tree-balance-1 built the slice with it (the flow of 8af03a9), from the tree
stage on the release's placement:

::

    cts: 780 spine registers  -45.6 to  +48.5 ps of the mean 568.4 ps at the slow corner
    cts: pass 1 moved 33 spine branches
    cts: pass 2 moved 5 spine branches
    cts: pass 3 moved 3 spine branches
    cts: 780 spine registers  -15.7 to  +24.4 ps of the mean 574.0 ps at the slow corner

Its sign-off failed on setup and slew:

::

    fail setup/func/SS: -0.006559 ns (at least 0), xnet_e_in[62] to g_cluster[1].u_cluster/xnet_sw_in[14]; 2 of 5765 endpoints miss, by 0.00694 ns in all
    fail slew/func/SS: 5 pins over; worst g_cluster[2].u_cluster/xnet_sw_in[6] 0.04769 ns (at most 0.04), g_cluster[1].u_cluster/xnet_sw_in[1] 0.04766 ns (at most 0.04)

and the clock-pin slew at TT rose from 44.8 to 55.8 ps, since a late branch now
hangs on a net further up the tree and an early one behind a BUFx4. ``make clock-skew`` on that routed layout (run clock-skew-6) shows what the
balancing does after routing:

::

    clock-skew: slow   cluster registers                     +7.0 to   +15.5 ps of the mean, spread   8.4 ps, pass
    clock-skew: slow   spine registers (780)                -30.0 to   +23.3 ps of the mean, spread  53.4 ps, FAIL
    clock-skew: fast   spine registers (780)                -20.9 to   +22.2 ps of the mean, spread  43.1 ps, pass

The spread of the spine registers fell from 116.3 to 53.4 ps at SS, and the
earliest one stands 30.0 ps before the mean, just past the limit. Because the
sign-off failed, the balancing was taken out of the tree stage again
(15164e7) and the release keeps the release 1.0 tree; the next attempt has to
keep the X-net crossings' setup and the pins' slew while it moves the
branches.

The hold stage with the 10 ps target
------------------------------------

slice-signoff-9 ran the slice's stages from the hold lists on at ae11db3 and
8af03a9, on release 1.0's routed slice (the stages before the hold lists had
the same inputs as release 1.0, and their databases were taken from it). With
the 10 ps target into cluster inputs, 131 func and 167 shift endpoints were
short after routing (48 and 56 in release 1.0 at 5 ps):

::

    holdfix: 146 delay buffers in front of 146 endpoints, 26 left for lack of setup slack

Five of those left had 41 to 53 ps of setup slack but asked for two buffers,
and stayed at -2.6 to -0.1 ps. The stage now gives an endpoint as many
buffers as its setup slack pays for (8af03a9):

::

    holdfix: 150 delay buffers in front of 150 endpoints, 22 left for lack of setup slack

slice-signoff-9 then read setup +2.7 ps and hold +1.9 ps (shift, FF), and
failed one electrical check:

::

    fail slew/func/SS: 1 pins over; worst g_cluster[2].u_cluster/xnet_sw_in[2] 0.04402 ns (at most 0.04)

The post-route stage had sized that pin's driver once, from BUFx3 to BUFx4f,
and its own check still read 45.4 ps. It now sizes again while a pin is over
(0cc3a9d); on the same hold stage a second round takes that driver to BUFx6f.
The ECO on that base (eco-5) failed setup by 0.6 ps on an X-net crossing
(xnet_w_in[56] to cluster 0's xnet_sw_in[8]) and the same slew pin.

The release run
---------------

The run used one clone at 15164e7 with the cluster's and the slice's
databases of release 1.0 copied in, dates kept, and every committed file
dated before them except the files that changed since 2337348
(``git diff --name-only 2337348``), which took the time of the copy. make
rebuilds by date, so it rebuilt exactly the stages whose inputs changed: the
slice from its hold lists on (holdlist.tcl, holdlist_shift.tcl, holdfix.tcl and
postroute.tcl changed), the ECO, the views and the three sign-offs. The
cluster's stages and the slice's stages up to routing have the same inputs as
in release 1.0, whose run built them by make from an empty build folder
(runs/2026-12-22-release.rst). ``make -j3 signoff SIGNOFF_ARGS=--record``
ran at 8af03a9 (slice-signoff-9, eco-5) and again at 15164e7 after a pull;
the second pass's slice final stage was stopped by the machine's memory limit
(the kernel killed it while two slices were built side by side) and was run
again alone, and its ECO finish stage was stopped by hand and run again with
``make eco-gds``. The sign-offs and checks were then run as ``make
slice-signoff``, ``make eco-signoff`` and ``make -k checks`` with the same
arguments as ``make signoff`` gives them.

::

    SIGNOFF PASS cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================  ===============  ================
figure                            slice-signoff-8  slice-signoff-10
================================  ===============  ================
setup at SS                       +4.5 ps          +2.7 ps
hold at FF (func, shift)          +1.0 ps          +3.6, +1.9 ps
clock-pin slew at TT              44.8 ps          44.8 ps
cluster pins over 40 ps slew      0                0
IR drop                           1.32%            1.32%
router violations, DRC            0, 0             0, 0
cell area                         1,888 um2        1,895 um2
mutants (all, control)            28/30, 20/20     28/30, 20/20
================================  ===============  ================

cluster-signoff-6 read the cluster of release 1.0 again: setup +12.3 ps,
hold +5.5 ps, as cluster-signoff-5.

eco-6 is the ECO of 15164e7 on this base, and eco-signoff-6 its sign-off:

::

    count: 206 added, 0 moved, 0 removed, 0 resized; 206 added or moved, limit 250
    eco: base: 116 grant endpoints, worst setup slack 100.7 ps at SS
    eco: 116 grant endpoints, worst setup 72.2 ps at SS, worst hold 26.5 ps
    SIGNOFF PASS slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Setup at SS +0.9 ps, hold at FF +3.3 ps, 0 router violations and DRC faults,
IR drop 1.32%, cell area 1,918 um2. eco-5, the same flow on slice-signoff-9's
base, had failed setup by 0.6 ps on ``xnet_w_in[56]`` to cluster 0's
``xnet_sw_in[8]`` and the slew at cluster 2's ``xnet_sw_in[2]``.

flat-timing-8 on these layouts:

::

    func slow setup                                        10.2          0.0
    func fast hold                                          0.3          0.0
    shift fast hold                                        -1.4         -3.6
      shift fast hold: WNS -1.4 ps, TNS -3.6 ps
    FAIL flat-timing: 1 timings fail (sign-off layouts with extracted parasitics)

Shift hold into the memories went from -2.4 ps at 10 endpoints to -1.4 ps at
3, all behind two X-net inputs, cluster 2's ``xnet_w_in[19]`` and cluster 3's
``xnet_n_in[8]``, whose func setup slack at SS pays for no hold buffer of 30
ps, so the hold stage left them short of the 10 ps target:

::

    g_cluster[2].u_cluster/xnet_w_in[19] -0.2 29.8 10.0     (hold_endpoints_shift.txt: hold, setup, target)
    g_cluster[3].u_cluster/xnet_n_in[8] 7.7 26.6 10.0

The hierarchical sign-off reads the second at +3.4 ps and flat timing at
-1.2 ps, a gap of 4.6 ps, about the 4.4 ps that the target allows for.

Every abutted link passes (hold at least +38.0 ps). clock-skew-7 reads the
same tree as release 1.0 (the hold stage touches no clock net): the clusters
+8.2 to +15.6 ps (SS), the spine registers -62.7 to +53.5 ps (SS) and -40.2
to +34.0 ps (FF), FAIL.

The other checks pass on these layouts: reset-xcheck (0 unknown samples in
607 core edges), vt-share, check-outline, scan-shift (46 chains, longest 381
flops), idle-power (2.74% of full load) and gate-idle (every root gate shut
within 8 edges in 10 runs). ``make views`` wrote the views of the cluster and
both slice revisions (built, not committed). The routed slice's picture is
release 1.0's (runs/pictures/slice_route_8.png): the stages up to routing are
the same, and the hold and final stages add buffers beside the pins.
