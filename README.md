# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each, 81.0 x 148.5 um) and a top level (`pea_slice`) in a central
spine with the instruction pipeline, the OR-tree root, router stage 2, two
256x128 staging banks and an AXI4-Lite slave. The slice is 182.1 x 397.2 um.
The sequencer broadcasts one 64-bit instruction per cycle and every element
executes it under its own activity mask.

![routed slice](runs/pictures/slice_route_17.png)

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, floorplan, clocking, power, test, derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, instruction set, timing, packets, staging, registers, resets, the ECO revision |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/README.rst) | the runs table and a record of each run that decided something |

## Release 1.2

Release 1.2 is the commit that records the release run in
runs/2026-12-23-reference-register.rst. Its figures come from the flow of
8b1f7ac; the commits after it change the flow as the sections below say,
and no run of a later flow has yet passed at every level. `signoff run`
gives SIGNOFF PASS on the cluster (`cluster-signoff-9`), the slice
(`slice-signoff-17`) and the ECO revision (`eco-signoff-10a`), and the
project's checks pass, flat timing (`flat-timing-11`) and clock skew
(`clock-skew-10`) included.

How the run was laid out: `make` rebuilt the stages whose inputs had changed,
in a build folder that held the earlier runs' databases. The cluster is
cluster-make-5, which `make signoff` built from an empty build folder at
f526d83; its flow files have not changed since, except the view code shared
with the slice (35f4870), which wrote the views that the slice used. The
slice's stages up to the scan stitch come from the third run after release
1.1 (b071a8c), whose inputs have not changed since. The tree stage through
the post-route stage were built at 53b5256 with `SLICE_SPINE_BALANCE=1`, now
the default; those files differ from 8b1f7ac's only in comments. The final
stage on, the ECO, the views and the sign-offs were built at 8b1f7ac. No
single `make signoff` from an empty build folder has been run on this flow.

Two changes made the difference (record runs/2026-12-23-reference-register.rst):

- **The port budgets' reference register.** Every port budget counts from the
  register that `at_mean_arrival` finds nearest the mean clock arrival. That
  register is found when the constraints are read. The final and global-route
  stages read them before any parasitics, so the flow's reference at SS stood
  11.5 ps early: the flow read the worst X-net input at +12.1 ps where
  sign-off read -2.9 ps, and the global-route repair under-repaired those
  inputs. Every slice stage and both ECO sessions now read the constraints
  again after each estimate or extraction (53b5256).
- **A slew check after the final stage's reroute.** The reroute around the
  final stage's splits and sizes gave neighbouring X-net branches new wires,
  with up to 10 ps more slew at cluster pins. A session of sign-off's kind
  (flow/slice/final_check.tcl) now lists every pin over its limit less 2 ps,
  and the final stage repairs those pins, three rounds at most (8b1f7ac).

With the reference right, the spine balancing that had failed sign-off in
the first run after release 1.1 now meets it, so it is on by default again.

## After release 1.2: builds from an empty build folder

Two runs of `make signoff` from an empty build folder followed release 1.2
(record runs/2026-12-23-empty-folder-builds.rst). Neither passed the slice's
sign-off, so release 1.2 above stays the signed-off release.

- At 3dd562d, the release flow: the cluster passed (`cluster-signoff-10`,
  +12.3 / +5.5 ps) and the ECO revision passed (`eco-signoff-11`, +1.0 /
  +5.2 ps), but the slice missed setup by 0.24 ps at one X-net input
  (`slice-signoff-18`). The grant endpoints kept 70.7 ps (`eco-11`).
- At d711d6f, with the ECO provision's tightening on: the same cluster,
  byte for byte in its views; the grant endpoints kept 138.6 ps (`eco-12`),
  but the slice missed setup by 3.9 ps and the port registers' clock spread
  by 4.1 ps (`slice-signoff-19`), and the ECO revision by 5.6 ps. The
  tightening is off by default again.
- Both misses are an east spine input crossing to cluster 3's south-west
  pins through a wire that the final stage split for the slew at the cluster
  pin, with no setup timing after the split.
- The project's checks, run by hand on each build's sign-off layouts, pass
  on both: flat timing (`flat-timing-12`: setup +8.7 ps, hold +2.9 ps;
  `flat-timing-13`: +5.2 and +3.5 ps), clock skew (`clock-skew-11`, `-12`),
  reset, Vt share, outline, scan shift, gate idle and idle power (2.73%).

On release 1.2's cluster, a trial with the tightening on passed the slice's
and the ECO's sign-off and kept 167.5 ps on the grant endpoints
(`provision-trial-2`); flat timing read its shift-mode hold at FF at -0.4 ps.
It needed a new retry in the hold stage: when the router stops on a pin
without an access point (DRT-1231), the stage runs again with that pin's
cell's nets freed (cde27d6).

## After the builds from an empty folder: setup check, edge straps

Record runs/2026-12-24-edge-straps.rst. Two flow changes followed:

- **A setup check after the final stage's splits (34fd209).** The final
  stage's check session now also lists every endpoint under 3 ps of setup
  at SS and the RVT cells on its worst path. Sessions in func and shift,
  each with both corners, make the LVT swaps and take back any that leaves
  its cell with less than 12 ps of hold. Up to three rounds; nothing is
  routed again, since the swaps keep the footprint.
- **The M5 straps at the north and south edge pins (4b21674).** The first
  `make signoff` from an empty folder at 34fd209 ran on a replaced machine.
  Its cluster passed sign-off (`cluster-signoff-12`: +8.6 / +5.1 ps, where
  the same flow files read +12.3 / +5.5 ps on the earlier machine). Its
  slice's detailed routing stalled at 21 to 25 violations (`slice-route-6`),
  all on M5 where straps ended 56 nm past the south edge pins on their
  tracks. Each such strap now starts 1.5 um from its edge, and the slice
  rebuilt from its power grid stage on the same cluster routed to 0
  violations (`slice-route-7`; not a build from an empty folder).

In that slice's final stage, the new setup check found one X-net input at
-0.57 ps after the splits (cluster 3's `xnet_sw_in[2]`, the kind that
failed `slice-signoff-18` and `-19`), swapped two buffers on its path to
LVT with 13.1 ps of hold or more kept, and the next check found no endpoint
under 3 ps. Sign-off's timing groups alone then failed the parasitics item:
the two swaps, made inside the router's incremental mode with no detailed
route after them, had lost the wires of their four nets. Since the commit
after 4b21674 every threshold-voltage swap of the final stage is made with
that mode closed (a session on the hold stage's database kept the wires
that way and lost them the other way); the final stage has not run again
since. No sign-off judged a full slice in this work, so release 1.2 stays
the signed-off release.

## Two repeaters on the far X-net branches (fdc370f)

Record runs/2026-12-24-xnet-repeaters.rst. Behind one halfway repeater the
last 63 um of each far X-net branch ran beside the other branches of its
word, and extraction gave it up to 45% more capacitance than the
global-route estimate. In the build of 9c56fb4 this put 18 far cluster
pins over the 40 ps slew limit after routing, and the splits that mended
them cost the worst X-net input 20 ps (`slice-signoff-20`, -12.9 ps).
Since fdc370f a branch longer than 90 um gets two repeaters, at a third and
two thirds of the way.

`make -j3 signoff` from an empty build folder at fdc370f (its cluster stages
ran at bc704ab, whose cluster files are the same):

- The cluster passed sign-off (`cluster-signoff-14`: setup +9.1 ps, hold
  +4.4 ps).
- The slice routed to 0 violations. After routing no cluster pin was over
  its slew limit, so nothing was sized or split, and the final stage's
  setup check found no endpoint under 3 ps (`slice-route-9`).
- The slice's sign-off, started by hand on that layout with its own output
  folder, gave SIGNOFF PASS (`slice-signoff-21`): setup +10.0 ps at SS, hold
  +3.0 ps at FF, worst cluster pin slew 36.1 ps, IR 1.32%, DRC and LVS
  clean, mutants with survivors 5 and 18 only.
- The ECO revision built by the same run (`eco-13`: 209 cells added; the
  grant endpoints read +58.0 ps on the base) gave SIGNOFF PASS in a
  sign-off started by hand on its layout (`eco-signoff-13`: setup +7.3 ps,
  hold +2.7 ps, IR 1.32%).
- The project's checks, run by hand on those sign-off layouts, all pass:
  flat timing (`flat-timing-14`: func setup +21.0 ps, func hold +3.0 ps,
  shift hold +1.7 ps, abutted links' hold at least +37.5 ps), clock skew
  (`clock-skew-13`), reset, Vt share, outline, scan shift, idle power
  (2.72%) and gate idling.

So every level of that build passes; two of its three sign-offs and the
checks were started by hand rather than by the one `make signoff`.

The same placement on cluster-make-9's cluster (`repeater-trial-1`) also
left no pin over its slew limit after routing. Release 1.2 stays the
signed-off release until one `make signoff` passes at every level.

## The build from an empty folder at 9c56fb4

Record runs/2026-12-24-rebuild-9c56fb4.rst. `make -j3 signoff` from an
empty build folder at 9c56fb4, on the replaced machine:

- The cluster passed sign-off (`cluster-signoff-13`: setup +10.2 ps, hold
  +4.3 ps). Its logs equal cluster-make-8's up to global routing; the
  detailed router's track assignment is the first step that differs.
- The slice routed to 0 violations in 3,057 s (`slice-route-8`). The stage
  after the hold stage read setup +7.73 ps. The final stage's splits and
  sizes for the slew at cluster pins then cost cluster 3's and cluster 0's
  X-net inputs 15 to 20 ps: its setup check read -12.92 ps at cluster 3's
  `xnet_sw_in[11]` at SS, and -8.93 and -0.12 ps at two more. One LVT swap
  mended a fourth (cluster 0's `xnet_sw_in[6]`, to +0.93 ps); no swap on the
  worst path keeps 12 ps of hold.
- The slice's sign-off, started by hand on the final stage's layout, read
  the same: setup -12.9 ps at SS in func, 3 endpoints (`slice-signoff-20`);
  hold +4.1 ps, parasitics, slew and the clock spread passed. Its DRC, LVS,
  IR and mutant items, the ECO revision's sign-off and the project's checks
  had not ended when this was written.

Beside it, the slice with the provision's tightening on cluster-make-8
(`provision-trial-3`) kept 163.3 ps on the grant endpoints and failed
sign-off on one cluster pin's slew (40.92 ps, limit 40) and on the port
registers' clock spread (70.5 ps, limit 58.8: stage-2 input 5's slot
registers, on one late gated branch). Release 1.2 stays the signed-off
release.

## Release 1.1

Release 1.1 is commit 15164e7, the commit of the release run recorded in
runs/2026-12-23-hold-and-skew.rst. That run rebuilt by `make` every stage
whose inputs changed since release 1.0 (2337348): the slice from its hold
lists on, the ECO, the views and the three sign-offs; the cluster and the
slice's stages up to routing have the inputs of release 1.0, whose run built
them by `make signoff` from an empty build folder
(runs/2026-12-22-release.rst). The record says how the run was laid out and
restarted. `signoff run` gives SIGNOFF PASS on the cluster, the slice and the ECO revision. The project's flat-timing and clock-skew checks
still fail, so the design is not signed off as a whole; those two and the
allocator's slack provision are open (below).

## After release 1.1

Three runs of `make signoff` followed release 1.1 (record
runs/2026-12-23-spine-balance.rst), with the spine balancing and the ECO
provision's tightening on and off. None of them passed the slice's sign-off:
setup -6.8, -2.9 ps or hold -5.2 ps at the clusters' X-net inputs
(`slice-signoff-11` to `-13`). The flow's own timing had read the worst path
about 15 ps better than sign-off; Release 1.2 above gives the cause.

## Targets and results

Figures come from the runs named in the last column; the runs table in
[runs/README.rst](runs/README.rst) gives the commit of each. Every figure rests
on RTL c7424b5 and comes from the release run of release 1.2 unless the run
column says otherwise. Timing is at the slow corner (SS) in the func mode with 5% OCV and
35 ps of setup uncertainty unless it says otherwise. Figures at the memory
pins rest on the memories' typical-only views (10% derate) and are estimates.
CI passed on a clean clone of a6b6532, the commit that records release 1.1, and
again on bb26022, which records the runs after it, on ee15c2a, the
commit that records release 1.2, on 3dd562d, on 527e2c7, on 34fd209 and
on 4b21674 (about 6 to 8 minutes each), and on 213b4c3, bc704ab and fdc370f
(11 to 35 minutes beside long runs).

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | at least 24.0 at 6 elements | 24.00 | met | bench `+test=workload` |
| full reload | at most 3,072 cycles at 6 elements | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage | every run passes, 90% of lines and branches | slice 15 runs, cluster 13, 100% / 100% | met (both levels) | `cluster-signoff-9`, `slice-signoff-17` |
| mutants | 85% of 30, 70% of 20 in control | slice 28/30, 20/20; cluster 30/30, 18/20 | met | `cluster-signoff-9`, `slice-signoff-17` |
| root gates shut when idle | within 8 edges (interface guide) | 8 edges for the cluster gates, 2 to 5 for the others, in all 10 runs | met | `make gate-idle` |
| four-state reset check | no control output unknown after reset | 0 unknown samples in 607 edges | met | `make reset-xcheck` (release 1.1; PASS again in release 1.2's run) |
| outline, partition and slice | about 2:1 (1.8 to 2.2), die at most 12,300 and 74,500 um2 | cluster 81.00 x 148.50 um (1.83:1, 12,028.5 um2); slice 182.14 x 397.17 um (2.18:1, 72,341 um2) | met | `cluster-signoff-9`, `slice-signoff-17`, `make check-outline` |
| core_clk at the cluster | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +9.1 ps (SS), hold +4.4 ps (FF) | met | `cluster-signoff-9` |
| core_clk at the slice | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +3.2 ps (SS), hold +2.7 ps func and shift (FF); clock-pin slew 53.8 ps (TT); every cluster X-net pin within the view's 40 ps slew | met | `slice-signoff-17` |
| detailed routing, slice | no violation | 0 violations after routing and after each reroute stage; DRC 0 in the judged rules | met | `slice-signoff-17` |
| static IR drop, slice | 2% (the slice's share) | 1.32% | met | `slice-signoff-17` |
| flat timing, abutted copies | no negative slack | func setup +14.3 ps (SS), func hold +2.5 ps (FF), shift hold +0.5 ps (FF); every abutted link passes (hold at least +37.1 ps) | met | `flat-timing-11` |
| cluster and spine register skew | within 30 ps of the top's mean | clusters +4.5 to +19.5 ps (SS), +10.6 to +16.6 ps (FF); spine registers -21.6 to +16.1 ps (SS), -13.6 to +9.8 ps (FF) | met | `clock-skew-10` |
| stage-2 grant slack (first ECO) | at least 120 ps on the base | +61.4 ps on the release base (the flow's extraction; release 1.1 +100.7 ps); with `SLICE_ECO_PROVISION=1`, off by default, +167.5 ps on a slice that passed sign-off and +138.6 ps on one that did not | open | `eco-10`, `provision-trial-2`, `eco-12` |
| cluster utilization, channel | 46% start, at most 12 um | 45.5% placed, 51.5% routed; channel 11.90 um | met | `cluster-signoff-5`, `make check-outline` |
| SLVT share per level | at most 28% | cluster 1.6%, slice 0.0% | met | `make vt-share` |
| idle power | at most 15% of full load | 2.72% on the routed netlists with their SPEF | met | `make idle-power` |
| scan chains | at most 500 flops | cluster 293-294, top 95 to 381 flops (46 chains); every chain returns its pattern | met | `make scan-shift` |

## Revisions

The base revision is the one above. The ECO revision adds the starvation
guard to the stage-2 allocator and the sticky STARVED bit of RTR_STATUS
(doc/interface.rst, "Starvation guard (ECO revision)") as a patch in `eco/`
and a script on the routed base: nine new flops on two ungated core_clk leaves
and the top's scan chains, the changed nets routed with every other net held
and then one repair pass of the router with every net ordinary.
Built by release 1.2's run on its base (run `eco-10`): 209 cells added, by
the ECO script's own count (limit 250; `make eco-count` was not run on this
revision, and sign-off's frozen check passes). The allocator's 116 grant
endpoints read +61.4 ps of setup at SS on the base and +48.8 ps after the ECO
(the flow's extraction). Its sign-off (`eco-signoff-10a`) gives SIGNOFF PASS;
the first run of it (`eco-signoff-10`) failed only on a pending row that no
longer had anything under it.

| target | specification | measured | state | run |
|---|---|---|---|---|
| cells added or moved | at most 250 | 209 added (the ECO script's count) | met | `eco-10` |
| grant endpoints keep their slack | no loss | +61.4 ps base, +48.8 ps after | open | `eco-10` |
| equivalence, frozen, bench, gate-level, mutants | pass | pass (mutants 28/30, 20/20) | met | `eco-signoff-10a` |
| routing and DRC | no violation | 0 router violations, 0 DRC faults in the judged rules | met | `eco-signoff-10a` |
| setup at SS, hold at FF | 0 ps | +2.1 ps, +2.4 ps | met | `eco-signoff-10a` |
| static IR drop | 2% | 1.32% | met | `eco-signoff-10a` |

## Closed and open

Closed: the specification, the interface guide and the integration notes; the
RTL of both levels at full size (6 elements per cluster), frozen at c7424b5;
the testbench with its reference model, coverage and mutants of both levels;
the four-state reset check; the constraints of both modes at both levels; the
2:1 outline of both levels, reviewed before it was built (F1 to F4 in
doc/design_review.rst); the cluster partition, the slice and the ECO
revision, each signed off on its routed GDS by release 1.2's run
(`cluster-signoff-9`, `slice-signoff-17`, `eco-signoff-10a`); flat timing
across the hierarchy and two abutted slices (`flat-timing-11`); the skew of
the clusters' and the spine registers' clocks (`clock-skew-10`); the hand-off
views of every level and both revisions (`make views`, built and not
committed); and the project's checks of reset, Vt share, outline, scan shift,
idle power and gate idling.

Open, each with its figure and cause in its run record:

- No single `make signoff` from an empty build folder has passed at every
  level yet. Every such run up to 9c56fb4 missed the slice's setup at X-net
  inputs behind the final stage's splits for the slew at cluster pins: by
  0.24 ps at 3dd562d (`slice-signoff-18`), by 3.9 ps at d711d6f with the
  provision's tightening (`slice-signoff-19`), and by 12.9 ps at 9c56fb4
  (`slice-signoff-20`). The cause was the coupling of the 63 um segments
  behind one halfway repeater; with two repeaters (fdc370f) the cluster and
  the slice built from an empty folder both gave SIGNOFF PASS
  (`cluster-signoff-14`, `slice-signoff-21`, +10.0 / +3.0 ps). The ECO
  revision's sign-off and the project's checks on that build are open (Two
  repeaters on the far X-net branches, above).
- The base keeps 61.4 ps of setup slack on the allocator's grant endpoints
  (`eco-10`; 100.7 ps in release 1.1), where the specification's ECO
  provision asks for 120 ps. The repairs' tightening (`SLICE_ECO_PROVISION=1`)
  kept 152.6 and 155.0 ps (`eco-7`, `eco-8`), in runs whose slice failed
  sign-off for other reasons. On release 1.2's flow and cluster it passed
  the slice's and the ECO's sign-off and kept 167.5 ps (`provision-trial-2`),
  with flat timing's shift-mode hold at -0.4 ps; from an empty folder it
  kept 138.6 ps and failed the slice's sign-off (`slice-signoff-19`).
- The hold stage gives a cluster input short of setup slack fewer buffers
  than its 10 ps target asks for; provision-trial-2's flat timing missed
  shift-mode hold by 0.4 ps at such a pin (3.4 ps below the hierarchical
  figure).
- The cluster's repair and global-route stages read the constraints before
  their first estimate, as the slice's stages did before 53b5256. On
  cluster-make-5's repair database this moved the worst X-net input from
  -1.5 to +1.1 ps (specification, "Slice timing in the flow"). The cluster
  passes sign-off, so its flow was left as built.
- The flow's two-corner sessions take one reference register for both
  corners where sign-off takes one per corner: 3.5 ps at SS on
  slice-signoff-13's layout, inside the repairs' 15 ps setup margin.
- The final stage's log prints no line for a split that its slew check
  makes; the check's list (`build/slice/final_check_N.txt`) holds it.
- The slice's hand-off views count the SDC's 4 fF output load on top of the
  chip's in every clock-to-output arc, 5.3 to 7.2 ps at FF (integration
  notes, "Deliverables").
- The cluster's detailed routing does not repeat exactly. The release 1.0
  run placed every cell where cluster-make-3 did and routed it differently
  (setup +12.3 against +10.3 ps, both SIGNOFF PASS); cluster-make-6 and -7,
  run side by side on the earlier machine, gave the same views byte for
  byte at +12.3 ps; on the replaced machine cluster-make-8 read +8.6 ps
  (`cluster-signoff-12`) and cluster-make-9, from the same flow files on
  the same machine, +10.2 ps (`cluster-signoff-13`). In the last two, every
  stage's log up to global routing is the same line for line; they first
  differ in the router's track assignment (record of the build from an
  empty folder at 9c56fb4).
- The final stage's setup check mends only what a threshold-voltage swap
  can: in slice-route-8 it moved one endpoint from -7.32 to +0.93 ps and
  could not mend the worst (-12.92 ps), whose one RVT cell would keep
  11.98 ps of hold in shift against the 12 ps guard.
- The ECO's last routing pass (eco/finish.tcl) repeats the few lines of the
  slice's reroute that take the clock rules off around the router
  (flow/slice/reroute.tcl) instead of sharing them, the grant endpoints'
  list stands in eco/eco.tcl, eco/finish.tcl and flow/slice/provision.tcl,
  and the tree stage finds the spine registers as the clock-skew check does,
  in code of its own. The final stage's setup loop repeats the slew loop's
  lines that run a check session and read its list (flow/slice/final.tcl).
- The idle-gate check catches two slice mutants that sign-off's bench cannot
  see from the ports; sign-off counts them as survivors (28 of 30).
- The mutants of slice-signoff-20 (at 9c56fb4) had a third survivor, 29:
  the hold input of the execute stage's shift-left select register stuck
  at 1 in element 4 of cluster 0 (rtl/pea_element.sv, line 336). It sets
  the select only in cycles without a valid instruction, and every reader
  of the ALU result is gated by the execute stage's valid bit, so no test at
  the ports can catch it. Sign-off's equivalence proof of it decided
  "proved" in 25.1 s in provision-trial-3's run and was stopped undecided
  at its CPU limit in slice-signoff-20, which then counts a survivor. A
  simulation of that mutant through the ten bench tests passed all ten
  (and the register's output stuck at 1 failed all ten). No test was added.

`signoff run` signs off the cluster, the slice and the ECO revision of
release 1.2, and the project's checks pass on the same layouts. The ECO
provision and a passing rebuild of the whole design from an empty build
folder stay open: every such rebuild so far missed the slice's setup
(`slice-signoff-18` by 0.24 ps, `slice-signoff-19` by 3.9 ps, and
`slice-route-8`'s final stage by 12.9 ps).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick for the
run pictures, and GNU make.

## Test command

    make ci

`.ci/run` checks the tools and runs it. It takes the function checks of both
levels through `signoff run --only`, the four-state reset check, the cluster
flow through global placement, `signoff run --early` on both levels, and the
floorplan and scan check of the placed cluster.

## Building

    make                              # both levels to GDS and the hand-off views
    make cluster-gds cluster-views    # the cluster to GDS and its views
    make slice-gds                    # the slice to GDS on the cluster's views
    make views                        # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/views
    make signoff                      # every level and the ECO to GDS, sign-off of cluster, slice and slice_eco, the views, then the project's checks

Each stage writes its database to `build/cluster` or `build/slice` and
starts from the one before it. Every slice stage takes the routed cluster's
views (LEF and Liberty at SS and FF): the planning views that the cluster
can write from its global routing (`make cluster-plan-views`) read 31 ps more
clock insertion at SS than the routed block, and a slice clocked on them
missed setup across the spine. Global routing repairs hold on wire figures
fitted to extraction and repairs the scan inputs in a shift-mode session.
Detailed routing and the slice's post-route hold stage take 12 threads, the
cluster's detailed routing 8, every other stage 4. The slice's stages after
routing are: the hold list from an extracted session, the delay buffers and
their routing (on by default; `SLICE_HOLD_ECO=0` leaves them out), the clock
balance and VT repair, a buffer halfway along each wire whose cluster pin
stays over the slew limit behind a driver of the largest size, a slew check
of the rerouted slice that repairs any pin within 2 ps of its limit, up to
three rounds (flow/slice/final_check.tcl), a setup check that swaps RVT
cells on any path under 3 ps to LVT where hold keeps 12 ps in func and
shift, up to three rounds (flow/slice/final_guard.tcl), then fill and the
GDS. The power grid stage starts each M5 strap that a north or south edge
pin comes near 1.5 um from that edge. When the
router of the hold or the final stage stops on a pin without an access point
(DRT-1231), make runs the stage again with every net on that pin's cell freed
as well, up to three runs (flow/slice/access_pins.sh, flow/slice/reroute.tcl);
without such a stop the stage runs once, as before. The tree stage balances the
spine registers' branches unless `SLICE_SPINE_BALANCE=0`, and
`SLICE_ECO_PROVISION=1` has the repairs keep the ECO provision at the grant
endpoints (off by default). The project's own checks are `make
reset-xcheck flat-timing clock-skew vt-share check-outline scan-shift
idle-power gate-idle`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run. A detailed route takes about 12 GB.
