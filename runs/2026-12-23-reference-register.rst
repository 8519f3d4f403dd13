The port budgets' reference register and the final stage's slew check
======================================================================

The third release run after release 1.1 (b071a8c) missed the slice's setup by
2.9 ps at SS on one spine-crossing X-net word (slice-signoff-13), while the
flow's final timing had read that path at +12.1 ps. This record finds the
cause of that gap, follows its fix through two slices built side by side, one
with and one without the spine balancing, adds a slew check to the final
stage, and ends with the release run of the balanced slice, which gives
SIGNOFF PASS on the cluster, the slice and the ECO revision and passes the
project's checks, flat timing and clock skew included.

===================  ========================================================
run                  what it is
===================  ========================================================
reference-1          the final stage's timing on slice-signoff-13's layout,
                     read four ways (below)
slice-signoff-14     the slice of 53b5256 with the spine balancing off, from
                     the tree stage on; sign-off's timing and routing groups
slice-signoff-15     the slice of 53b5256 with the spine balancing on, from
                     the tree stage on; timing and routing groups
slice-signoff-16     slice-signoff-15's slice after the final stage of
                     8b1f7ac with its slew check; timing and routing groups
cluster-signoff-9    the release run's sign-off of the cluster (cluster-make-5)
slice-signoff-17     the release run's sign-off of slice-signoff-16's slice
eco-10               the ECO on that base
eco-signoff-10       its sign-off, failed on a stale pending row alone
eco-signoff-10a      the same sign-off run again with the row removed
flat-timing-11       ``make flat-timing`` on the release run's layouts
clock-skew-10        ``make clock-skew`` on the same layouts
provision-trial-1    the balanced slice with ``SLICE_ECO_PROVISION=1`` from
                     the tree stage at c94cd04; stopped in the hold stage
===================  ========================================================

Where the 15 ps went
--------------------

Every port budget counts from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival, and it finds that register when the
constraints are read. The final stage read them right after the routed
database, before any parasitics. reference-1 timed the worst X-net input
(``xnet_w_in[50]`` into cluster 0's ``xnet_sw_in[2]``) on
slice-signoff-13's layout and the final stage's own SPEF:

==========================================  ====================================  ===========
session                                     reference register (late at SS)       setup (ps)
==========================================  ====================================  ===========
both corners, constraints before the SPEF   ``g_input[7].u_buffer.slot_q[18]``,    +12.1
                                            554.9 ps
both corners, constraints after the SPEF    ``g_cluster[0].row_addr_q[4]``,        +0.6
                                            566.3 ps
slow corner alone, after the SPEF           ``g_request[7].current_q[1]``,         -2.87
                                            569.8 ps
slow corner alone, sign-off's SPEF          the same                              -2.87
sign-off (slice-signoff-13)                 the same                              -2.9
==========================================  ====================================  ===========

The data path was the same to the tenth of a picosecond in every session; only
the reference moved. Reading the constraints again after the parasitics closes
11.5 ps of the gap. The last 3.5 ps comes from loading both corners: the
register chosen is the one nearest both corners' means together, while
sign-off's sessions choose one per corner. Reading the constraints a second
time after ``set_load`` was shown to change nothing (the same slacks to the
hundredth of a picosecond, both orders).

The global-route stage had read its constraints before its estimate in the
same way, so its setup repair of the X-net inputs worked against a reference
of the same kind. The tree stage, the global-route stage and its shift-mode
hold repair, the final stage and both ECO sessions now read the constraints
again after each new estimate or extraction (53b5256; specification, "Slice
timing in the flow"). The cluster's repair and global-route stages do the
same thing wrong; on cluster-make-5's repair database it moved the worst X-net
input from -1.5 to +1.1 ps. The cluster passes sign-off, so its flow was left
as built, and this is listed as open.

Two slices on the fixed flow
----------------------------

Both took the third release run's cluster (cluster-make-5, built from an empty
folder at f526d83) and its slice up to the scan stitch, and rebuilt the slice
from the tree stage at 53b5256, one with ``SLICE_SPINE_BALANCE=1``:

=============================  ======================  ======================
figure                         balancing off           balancing on
                               (slice-signoff-14)      (slice-signoff-15)
=============================  ======================  ======================
global route, worst setup      +8.6 ps                 +12.0 ps
post-route stage, after        +6.8 ps                 +3.1 ps
repair, worst setup
final stage, worst setup       +0.7 ps                 +3.2 ps
(flow, both corners)
sign-off setup (SS)            -2.7 ps, 1 endpoint     +3.2 ps
                               (``xnet_e_in[43]``)
sign-off hold (FF)             +4.2 ps                 +2.7 ps
sign-off slew                  6 cluster pins over     4 cluster pins over
                               40 ps, up to 48.7 ps    40 ps, up to 44.1 ps
=============================  ======================  ======================

With the reference right, the post-route stage of the unbalanced slice ended
at +6.8 ps where the third release run's had ended at -7.8 ps. In both
slices sign-off failed only where the final stage had touched the layout. In
slice-signoff-14, the final stage split the wire into ``xnet_sw_in[11]`` for
its slew, and that took the path from +20.7 to -2.7 ps. In both slices, the
reroute around the final stage's 17 splits and 8 resized cells gave some
neighbouring nets new wires. The branch into cluster 1's ``xnet_sw_in[3]``
(``xnet_e_in_51_repeater5979``, untouched itself) went from 38.5 to 48.7 ps of
slew in slice-signoff-14. These branches couple strongly. The one into cluster
3's ``xnet_sw_in[15]`` carried 16.2 fF after routing, 13.8 fF of it coupling
to four neighbours, where the global-route estimate gave 10.5 fF. The final
stage had no check after its reroute.

The final stage's slew check
----------------------------

8b1f7ac adds one. After its reroute, the final stage writes its database and
runs ``flow/slice/final_check.tcl`` in a session of its own. That session
loads the slow corner alone, extracts, reads the constraints after the
parasitics, and lists every cluster pin over the view's 40 ps limit less 2 ps,
and every other pin over its own limit. Each listed driver is swapped to LVT
if it is RVT, otherwise sized up within its threshold voltage, otherwise its
wire is split. The final stage makes these changes and reroutes around them,
up to three rounds, with a fourth check to report what is left. On
slice-signoff-15's final database the check listed exactly sign-off's four
misses, at sign-off's values (44.1, 42.3, 42.3 and 40.4 ps), and eight pins
between 38 and 40 ps. In the release run it needed two rounds:

======  ===========================================================  =========
check   changes                                                      pins over
                                                                     38 ps
======  ===========================================================  =========
1       2 LVT swaps, 5 sizes up, 1 split; 248 nets rerouted          12
2       1 size up (``wire9495``, 44.1 ps at cluster 1's              2
        ``xnet_sw_in[9]`` after the first round's reroute);
        28 nets rerouted
3       none                                                         0
======  ===========================================================  =========

The split in round 1 is in ``build/slice/final_check_1.txt``. The final
stage's log does not print a line for it.

The release run
---------------

``make -j3 signoff SIGNOFF_ARGS=--record`` was run in a clone whose build
folder held slice-signoff-15's databases, with the files dated so that make
rebuilt only the final stage on, at 8b1f7ac, with the balancing on, which is
now the default. It rebuilt the ECO, the views and the three sign-offs. The
ECO revision's first sign-off failed only because the pending row
``slice_eco:slack`` was still in place ("nothing fails under the pending row:
remove the row"). It was run again with the row removed (d429da4).
``make -k checks`` ran beside it.

=======================================  =================================
figure                                   release run
=======================================  =================================
cluster sign-off (cluster-signoff-9)     SIGNOFF PASS, setup +9.1 ps (SS),
                                         hold +4.4 ps (FF)
slice sign-off (slice-signoff-17)        SIGNOFF PASS, setup +3.2 ps (SS),
                                         hold +2.7 ps (FF), clock-pin slew
                                         53.8 ps (TT), IR 1.32%, DRC 0,
                                         mutants 28/30 and 20/20
ECO (eco-10)                             grant endpoints 61.4 ps on the
                                         base, 48.8 ps after; the flow's
                                         worst setup +2.0 ps, hold +2.4 ps
ECO sign-off (eco-signoff-10a)           SIGNOFF PASS, setup +2.1 ps (SS),
                                         hold +2.4 ps (FF), 209 cells
                                         added, IR 1.32%, DRC 0
flat timing (flat-timing-11)             PASS: func setup +14.3 ps, func
                                         hold +2.5 ps, shift hold +0.5 ps;
                                         every abutted link's hold at least
                                         +37.1 ps
clock skew (clock-skew-10)               PASS: clusters +4.5 to +19.5 ps
                                         (SS), +10.6 to +16.6 ps (FF);
                                         spine registers -21.6 to +16.1 ps
                                         (SS), -13.6 to +9.8 ps (FF)
reset, Vt share, outline, scan shift,    PASS each: 46 chains return their
idle power, gate idling                  pattern, idle power 2.72% of full
                                         load, every root gate shut within
                                         8 edges in all 10 runs
=======================================  =================================

The allocator's grant endpoints keep 61.4 ps of setup on the base, against the
120 ps that the specification's ECO provision asks for, so that item stays
open. The balancing moves registers, and the grant endpoints lie on the spine.
The provision's tightening (``SLICE_ECO_PROVISION=1``) was not tried on this
flow.

What was not done
-----------------

- The slice was not rebuilt from an empty build folder on this flow. Its
  stages up to the scan stitch come from the third release run (b071a8c),
  and those stages' inputs have not changed since. The cluster comes from
  cluster-make-5 (f526d83), built from an empty folder. The cluster's flow
  files have not changed since, except the view code shared with the slice
  (35f4870), whose views were written at that commit.
- provision-trial-1 rebuilt the balanced slice from the tree stage at
  c94cd04 with ``SLICE_ECO_PROVISION=1`` (global route: worst setup +11.7
  ps, hold -5.3 ps on the platform figures). It stopped in the hold stage's
  detailed route with DRT-1231: the pin ``SE`` of
  ``u_router_stage2.g_down[3].u_fifo.tail_q[6]`` had no access point, on a
  net that the stage had not touched. The closing notes of ``signoff help``
  name this and its cure: destroy those nets' wires too and route again. The
  hold stage does not do that yet, so the provision is still untried past
  routing on this flow.
- The slices of slice-signoff-14 and -15 ran two timing-and-routing runs
  only. The unbalanced slice's full sign-off was stopped when the balanced one
  passed.

.. image:: pictures/slice_route_17.png
   :width: 40%

The routed slice of the release run (final stage of 8b1f7ac).
