A setup check after the final stage's splits, and the edge pins' straps
=======================================================================

The two builds from an empty folder that followed release 1.2 each missed
the slice's setup at one X-net input, behind a wire that the final stage
had split for the slew at a cluster pin (record of the two builds from an
empty folder). This record gives the cure for that (34fd209), the first
build from an empty folder with it, which stopped in the slice's detailed
routing on this machine, the cause of that stop and its cure (4b21674), and
the slice built again on the same cluster with both.

===================  ========================================================
run                  what it is
===================  ========================================================
cluster-make-8       ``make -j3 signoff SIGNOFF_ARGS=--record`` from an empty
                     build folder in a fresh clone at 34fd209: the cluster
cluster-signoff-12   its sign-off
slice-route-6        the slice of the same run: detailed routing, stopped by
                     hand after 18 iterations with 25 violations
slice-route-7        the slice again at 4b21674 from its power grid stage
                     on, in a copy of cluster-make-8's build folder
                     (below); detailed routing to 0 violations
===================  ========================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran in both clones at the flow's
pinned thread counts. Neither gives a slice sign-off: the first was stopped
in the slice's detailed routing, and the second was still in the stages
after the final stage (the ECO, the GDS and the views) when this record was
written, ahead of the slice's and the ECO's sign-off and the project's
checks. No figure of this record is a release figure.

The machine
-----------

The build folders of the earlier sessions were gone, and this machine
(15 cores, Intel Xeon at 2.0 GHz, 47 GB) differs from the one that built
them. The cluster's flow files are the same as at 3dd562d and d711d6f, whose
two clusters had equal views byte for byte, but cluster-make-8 differs from
them: its sign-off reads setup +8.6 ps and hold +5.1 ps at the worst
endpoints, where theirs read +12.3 and +5.5 ps. Its detailed routing took
53 minutes (5 iterations to 0 violations). A figure of this record is
therefore not comparable, layout for layout, with those of the earlier
records.

The cluster from an empty folder
--------------------------------

cluster-signoff-12 (``signoff run signoff/cluster.toml``, run by ``make
signoff``)::

    PASS  drc          3 of 3 items passed, 595 s
    PASS  slack        36 of 36 items passed, 133 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=12028 core_area_um2=11782 cell_area_um2=3886.6 wire_length_um=2.2629e+05
      power_mw=34.821 period_ns=1.176 setup_slack_ns=0.008602 hold_slack_ns=0.005102 timed_endpoints=13050

Routed cluster of cluster-make-8:

.. image:: pictures/cluster_route_make8.png
   :width: 300

The slice's router and the edge straps
--------------------------------------

slice-route-6 (34fd209) did not converge. After 13 iterations it stood at
21 violations, and at 25 after 18, when it was stopped
(``route.log``)::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0195] Start 11th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0195] Start 18th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 25.

Every one of the 21 at the 10th iteration's report was on M5 within 0.4 um
of the south edge, between VSS and an X-net pin's net
(``route_drc.rpt-10.rpt``: 2 shorts, 10 metal spacing, 5 end-of-line
keep-out, 5 end-of-line spacing)::

    violation type: Short
        srcs: net:VSS net:xnet_s_out[15]
        bbox = (34.3400, 0.2480) - (34.3440, 0.3630) on Layer M5

The power grid stage's database shows why. The pins of the north and south
edges are on M5, 0.192 um long, in 32-pin groups 6 um wide, and the M5
straps repeat every 5.4 um, so every group has a strap or two among its
tracks. Below each south cluster, a strap runs from y = 0.248 um, 56 nm
above the pins' ends, to the cluster's halo::

    VSS M5 34340 248 34460 2993          (strap, database units of 1 nm)
    xnet_s_out[15] 34320 0 34344 192     (pin, 4 nm inside the strap's track)

A wire that leaves such a pin straight up meets the strap's end at once.
pdngen had already taken the rail vias out beside these pins (``PDN-0195
Removing 7 via(s) between M2 and M5 at (34.4000 um, 0.2710 um) for VSS``).
The earlier machine's router had found a way out at the same places; this
one did not. The cause is the strap's end in front of the pin, so the cure
is in the power grid stage, not in the router's settings: since 4b21674,
each M5 strap that a north or south edge pin comes within 0.1 um of starts
1.5 um from that edge, and its vias and their M3 and M4 pads in the cut part
go with it (``pdn: 32 M5 straps cut back 1.5 um from the north and south
edge pins, 272 vias and pads with them``). The rails there keep the vias of
the straps on either side, 5.4 um away at most, and the grid check passes
(``PSM-0040 All shapes on net VDD are connected``, the same for VSS).

slice-route-7, the same slice from the power grid stage on with that cut,
routed to 0 violations in the 6th iteration (2,862 s)::

    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

How slice-route-7 was laid out: cluster-make-8's build folder was copied
into a fresh clone at 4b21674, every committed file dated back, and
flow/slice/pdn.tcl dated now, so that ``make -j3 signoff
SIGNOFF_ARGS=--record`` rebuilt the slice from its power grid stage on and
ran the cluster's sign-off again. The cluster's inputs are the same at
34fd209 and 4b21674. This is not a build from an empty folder.

The setup check after the final stage's splits
----------------------------------------------

Since 34fd209 the final stage, after its slew rounds, runs its check
session (flow/slice/final_check.tcl: slow corner alone, extracted, the
constraints read after extraction, as sign-off's slow session) with a
setup list: each endpoint under 3 ps of setup slack, its worst path, and
every combinational RVT cell on the path's data side for its LVT twin, which
has the same footprint. Two sessions of their own (flow/slice/final_guard.tcl),
one in func against core_clk and one in shift against scan_clk, each with
both corners, make the listed swaps and take back each one that leaves its
cell's output with less than 12 ps of hold, the largest of the post-route
hold targets. The swaps that keep their hold in both modes are made on the
routed database, with nothing routed again, and the check repeats: three
rounds of swaps at most, and what the last check leaves goes to sign-off.
The specification's table of repair targets and margins has the row.

A session that read a path's hold slack between two paths of a
``find_timing_paths`` list crashed (segmentation fault, tried on a
four-cell netlist), so the check reads every path out before it asks for
anything else.

Its first use, the final stage of slice-route-7
(``build/slice/final.log``, ``final_setup_1.log``, ``final_guard_*_1.log``)::

    final: 10 wires split for the slew at a cluster pin
    final_check: setup -0.57 ps at g_cluster[3].u_cluster/xnet_sw_in[2], 2 RVT cells listed on its path
    final_check: 1 setup endpoints below 3.0 ps, 2 cells listed for LVT
    final_guard: input263 to BUFx2_ASAP7_75t_L keeps hold 14.67 ps (16.72 before)
    final_guard: place5904 to BUFx2_ASAP7_75t_L keeps hold 60.07 ps (66.60 before)
    final_guard: 2 of 2 swaps keep 12.0 ps of hold in slice_func.sdc
    final_guard: input263 to BUFx2_ASAP7_75t_L keeps hold 13.14 ps (15.19 before)
    final_guard: place5904 to BUFx2_ASAP7_75t_L keeps hold 58.54 ps (65.07 before)
    final_guard: 2 of 2 swaps keep 12.0 ps of hold in slice_shift.sdc
    final: setup round 1, input263 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for g_cluster[3].u_cluster/xnet_sw_in[2]
    final: setup round 1, place5904 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for g_cluster[3].u_cluster/xnet_sw_in[2]
    final: setup check 2 finds no endpoint under 3 ps

The endpoint is the same kind as the misses of slice-signoff-18 and -19: an
east spine input to cluster 3's south-west pins, read short by the session
that reads sign-off's slow corner to the tenth of a ps, and repaired by
two LVT swaps whose cells keep 13.1 ps of hold or more in both modes. The
check, the two guard sessions and the second check took about 4 minutes.
The three slew rounds before it took most of the final stage: the first
round's reroute took 1,043 s. The slice's sign-off has not judged this
layout; that is the next run, together with a ``make signoff`` from an
empty folder at the commit of this record.

The final stage's own closing report, in its two-corner session on the
extracted parasitics (``final.log``), read::

    Design area 53096 um^2 73% utilization.
    worst slack max 5.55
    worst slack min 0.04
    tns max 0.00

That session takes one reference register for both corners where sign-off
takes one per corner (open since release 1.2), so its hold figure is the
flow's and not sign-off's.

Sign-off's timing groups alone (``signoff run signoff/slice.toml --only
timing``, its own output folder, on the final stage's database; no release
figure) then failed the parasitics item and passed the rest::

    FAIL  parasitics   0 of 3 items passed, 132 s
            fail SS: 4 of 16768 loaded nets have no or partial parasitics (unrouted or open?): net263, xnet_e_in[34], xnet_e_in_34_repeater_net5965, net5903
    PASS  electrical   13 of 13 items passed, 132 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  corners      11 of 11 items passed, 132 s

The four nets are those of the two swapped buffers, and in the final
database none of them has a wire. The setup loop had made its swaps inside
the router's incremental mode, as the slew rounds do, and closed it with no
detailed route after them. A session on the hold stage's database showed
the cause: ``input263`` swapped to LVT with the mode closed kept the wires
of its nets, and ``place5904`` swapped between ``global_route
-start_incremental`` and ``-end_incremental`` lost its output net's wire
(``check net5903: wire none``). The slew rounds have the same fault in a
round with swaps alone, which no run so far has had (each round with a
swap also sized a cell, and the reroute that follows puts the wires back).
Since the commit after 4b21674 every threshold-voltage swap of the final
stage, in the slew rounds and in the setup rounds, is made with the mode
closed. The final stage has not run again with that change, so the slack
items above, which passed on a database with four unrouted nets, are no
figure of this flow.

.. image:: pictures/slice_route_edge.png
   :width: 40%

The routed slice of slice-route-7 (the final stage's picture).

What is open
------------

- The final stage with the swaps made outside the incremental mode has not
  run: its first run is the next build.
- A ``make signoff`` from an empty folder at the commit of this record. Each stage
  of this machine's slice is slower than on the earlier one (detailed
  routing 2,862 s; the cluster's 53 minutes), so such a run takes more than
  three hours here.
- The sign-off of slice-route-7's slice and its ECO revision.
- Whether the 1.5 um cut changes the slice's IR drop: the grid check passes
  and the rails keep the straps on either side; sign-off's IR item has not
  run on it.
