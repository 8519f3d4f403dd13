# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each, 81.0 x 148.5 um) and a top level (`pea_slice`) in a central
spine with the instruction pipeline, the OR-tree root, router stage 2, two
256x128 staging banks and an AXI4-Lite slave. The slice is 182.1 x 397.2 um.
The sequencer broadcasts one 64-bit instruction per cycle and every element
executes it under its own activity mask.

![routed slice](runs/pictures/slice_route_8.png)

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, floorplan, clocking, power, test, derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, instruction set, timing, packets, staging, registers, resets, the ECO revision |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/README.rst) | the runs table and a record of each run that decided something |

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
runs/2026-12-23-spine-balance.rst). The first started from an empty build
folder. The second reused its cluster and the slice up to the placement, the
third its cluster and the slice up to the scan stitch. None of them reproduced release 1.1's slice sign-off, so release
1.1 stays the signed-off release, and the head's flow is not signed off.

| run (flow) | slice sign-off | flat timing | spine skew (SS) | grant slack on the base |
|---|---|---|---|---|
| first (60a5cd9, balancing and provision on) | setup -6.8 ps, hold -1.6 ps (`slice-signoff-11`) | hold -4.8 ps (`flat-timing-9`) | -17.7 to +14.5 ps, met (`clock-skew-8`) | 152.6 ps, met (`eco-7`) |
| second (7213690, provision on) | hold -5.2 ps, slew, port skew (`slice-signoff-12`) | not run | not run | 155.0 ps, met (`eco-8`) |
| third (b071a8c, both off, the head's default) | setup -2.9 ps, hold +2.0 ps (`slice-signoff-13`) | shift hold -1.1 ps at 2 paths (`flat-timing-10`) | -60.5 to +62.5 ps (`clock-skew-9`) | 85.2 ps (`eco-9`) |

Each slice miss sits at the X-net inputs of one cluster, between setup at SS
and hold at FF. The spine balancing met the skew target for the first time,
and the provision's tightening met the ECO provision, but in those runs
cluster 3's clock stood later against the top's mean at FF than at SS (by
8.4 ps after routing in the first run, 13.1 ps at the tree stage in the
second), and its inputs lost that much of their window. Both are now
off by default (`SLICE_SPINE_BALANCE=1` and `SLICE_ECO_PROVISION=1` turn them
on). The third run, with both off, missed setup by 2.9 ps on one
spine-crossing X-net word into cluster 0 (2 endpoints), whose two BUFx3 the
post-route repair left alone because the flow's own timing read the worst
path about 15 ps better than sign-off, on the same parasitics. Its cluster passed (`cluster-signoff-8`,
+9.1 ps and +4.4 ps), as did every other check of the slice and of the ECO
revision (209 cells added, setup -4.2 ps on the same word). The hand-off
views of the slice now carry the inside OCV and, at TT and FF, the earliest
clock-to-output (doc/specification.rst, "Slice timing
views").

## Targets and results

Figures come from the runs named in the last column; the runs table in
[runs/README.rst](runs/README.rst) gives the commit of each. Every figure rests
on RTL c7424b5 and comes from the release run of release 1.1 unless the run
column says otherwise. Timing is at the slow corner (SS) in the func mode with 5% OCV and
35 ps of setup uncertainty unless it says otherwise. Figures at the memory
pins rest on the memories' typical-only views (10% derate) and are estimates.
CI passed on a clean clone of a6b6532, the commit that records release 1.1, and
again on bb26022, which records the runs after it.

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | at least 24.0 at 6 elements | 24.00 | met | bench `+test=workload` |
| full reload | at most 3,072 cycles at 6 elements | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage | every run passes, 90% of lines and branches | slice 15 runs, cluster 13, 100% / 100% | met (both levels) | `cluster-signoff-6`, `slice-signoff-10` |
| mutants | 85% of 30, 70% of 20 in control | slice 28/30, 20/20; cluster 30/30, 18/20 | met | `cluster-signoff-6`, `slice-signoff-10` |
| root gates shut when idle | within 8 edges (interface guide) | 8 edges for the cluster gates, 2 to 5 for the others, in all 10 runs | met | `make gate-idle` |
| four-state reset check | no control output unknown after reset | 0 unknown samples in 607 edges | met | `make reset-xcheck` |
| outline, partition and slice | about 2:1 (1.8 to 2.2), die at most 12,300 and 74,500 um2 | cluster 81.00 x 148.50 um (1.83:1, 12,028.5 um2); slice 182.14 x 397.17 um (2.18:1, 72,341 um2) | met | `cluster-signoff-6`, `slice-signoff-10`, `make check-outline` |
| core_clk at the cluster | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +12.3 ps (SS), hold +5.5 ps (FF) | met | `cluster-signoff-6` |
| core_clk at the slice | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +2.7 ps (SS), hold +3.6 ps func and +1.9 ps shift (FF); clock-pin slew 44.8 ps (TT); every cluster X-net pin within the view's 40 ps slew | met | `slice-signoff-10` |
| detailed routing, slice | no violation | 0 violations after routing and after each reroute stage; DRC 0 in the judged rules | met | `slice-signoff-10` |
| static IR drop, slice | 2% (the slice's share) | 1.32% | met | `slice-signoff-10` |
| flat timing, abutted copies | no negative slack | func setup +10.2 ps (SS), func hold +0.3 ps (FF); shift hold -1.4 ps (FF) at 3 paths from X-net inputs through clusters 2 and 3 into memory write data (release 1.0: -2.4 ps at 10); every abutted link passes (hold at least +38.0 ps) | open | `flat-timing-8` |
| cluster and spine register skew | within 30 ps of the top's mean | clusters +8.2 to +15.6 ps (SS), +9.2 to +14.5 ps (FF): met; spine registers -62.7 to +53.5 ps (SS): open (-30.0 to +23.3 ps with the branches balanced, a build that failed sign-off, `clock-skew-6`) | open | `clock-skew-7` |
| stage-2 grant slack (first ECO) | at least 120 ps on the base | +100.7 ps on the release base (the flow's extraction) | open | `eco-6` |
| cluster utilization, channel | 46% start, at most 12 um | 45.5% placed, 51.5% routed; channel 11.90 um | met | `cluster-signoff-5`, `make check-outline` |
| SLVT share per level | at most 28% | cluster 1.6%, slice 0.0% | met | `make vt-share` |
| idle power | at most 15% of full load | 2.74% on the routed netlists with their SPEF | met | `make idle-power` |
| scan chains | at most 500 flops | cluster 293-294, top 95 to 381 flops (46 chains); every chain returns its pattern | met | `make scan-shift` |

## Revisions

The base revision is the one above. The ECO revision adds the starvation
guard to the stage-2 allocator and the sticky STARVED bit of RTR_STATUS
(doc/interface.rst, "Starvation guard (ECO revision)") as a patch in `eco/`
and a script on the routed base: nine new flops on two ungated core_clk leaves
and the top's scan chains, the changed nets routed with every other net held
and then one repair pass of the router with every net ordinary.
Built by the release run on its base (run `eco-6`): 206 cells added and
none moved (limit 250, `make eco-count`). The allocator's 116 grant endpoints
read +100.7 ps of setup at SS on the base and +72.2 ps after the ECO (the
flow's extraction), so the ECO's gating costs them 28.5 ps. Its sign-off
(`eco-signoff-6`) gives SIGNOFF PASS.

| target | specification | measured | state | run |
|---|---|---|---|---|
| cells added or moved | at most 250 | 206 added, 0 moved | met | `eco-6` |
| grant endpoints keep their slack | no loss | +100.7 ps base, +72.2 ps after | open | `eco-6` |
| equivalence, frozen, bench, gate-level, mutants | pass | pass (mutants 28/30, 20/20) | met | `eco-signoff-6` |
| routing and DRC | no violation | 0 router violations, 0 DRC faults in the judged rules | met | `eco-signoff-6` |
| setup at SS, hold at FF | 0 ps | +0.9 ps, +3.3 ps | met | `eco-signoff-6` |
| static IR drop | 2% | 1.32% | met | `eco-signoff-6` |

## Closed and open

Closed: the specification, the interface guide and the integration notes; the
RTL of both levels at full size (6 elements per cluster), frozen at c7424b5;
the testbench with its reference model, coverage and mutants of both levels;
the four-state reset check; the constraints of both modes at both levels; the
2:1 outline of both levels, reviewed before it was built (F1 to F4 in
doc/design_review.rst); the cluster partition and the slice, both signed off
on their routed GDS by release 1.1's run (`cluster-signoff-6`,
`slice-signoff-10`); the ECO revision, signed off on its routed GDS
(`eco-signoff-6`); the cluster rebuilt from an empty build folder and signed
off again (`cluster-signoff-7`, `cluster-signoff-8`); the hand-off views of
every level and both revisions (`make views`, built and not committed), the
slice's now with its inside OCV and, at TT and FF, the earliest
clock-to-output; and the project's checks of reset, Vt share, outline, scan
shift, idle power and gate idling.

Open, each with its figure and cause in [signoff/pending](signoff/pending) or
its run record:

- The head's flow does not reproduce release 1.1's slice sign-off: the third
  run after it missed setup by 2.9 ps on one spine-crossing X-net word into
  cluster 0, and the ECO revision on that base by 4.2 ps (`slice-signoff-13`,
  `eco-signoff-9`). The flow's own timing reads the worst path about 15 ps
  better than sign-off on the same parasitics, so its repair left two BUFx3
  on it unsized.
  Release 1.1 stays the signed-off release.
- `make flat-timing` fails on shift-mode hold alone: -1.1 ps at FF at 2
  paths through cluster 3's `xnet_w_in[19]` into memory write data
  (`flat-timing-10`; release 1.1 read -1.4 ps at 3). The cluster view's
  scalar hold checks read these inputs up to 4.4 ps optimistic, so the
  slice's hold stage works to 10 ps into cluster inputs, with an LVT BUFx2
  where setup cannot pay for an RVT one; this pin had 22.4 ps of setup, too
  little for either. Func setup (+6.2 ps) and hold (+1.9 ps) and every
  abutted link pass.
- `make clock-skew` fails on the spine registers on the clusters' pins
  (-60.5 to +62.5 ps of the top's mean at SS, limit 30 ps); the clusters
  themselves pass. Balancing their branches on a global-route estimate
  (`SLICE_SPINE_BALANCE=1`) met the limit after routing (`clock-skew-8`),
  but that slice failed sign-off at the clusters' X-net inputs
  (`slice-signoff-11`).
- The base keeps 85.2 ps of setup slack on the allocator's grant endpoints
  in the third run (100.7 ps in release 1.1), where the specification's ECO
  provision asks for 120 ps. The repairs' tightening (`SLICE_ECO_PROVISION=1`)
  kept 152.6 and 155.0 ps (`eco-7`, `eco-8`), in runs whose slice failed
  sign-off.
- The slice's hand-off views count the SDC's 4 fF output load on top of the
  chip's in every clock-to-output arc, 5.3 to 7.2 ps at FF (integration
  notes, "Deliverables").
- The cluster's detailed routing does not repeat exactly: the release 1.0 run
  placed every cell where cluster-make-3 did and routed it differently
  (setup +12.3 against +10.3 ps, both SIGNOFF PASS), and the cluster built
  from an empty folder in this record's first run read +9.1 ps.
- The ECO's last routing pass (eco/finish.tcl) repeats the few lines of the
  slice's reroute that take the clock rules off around the router
  (flow/slice/reroute.tcl) instead of sharing them, the grant endpoints'
  list stands in eco/eco.tcl, eco/finish.tcl and flow/slice/provision.tcl,
  and the tree stage finds the spine registers as the clock-skew check does,
  in code of its own.
- The idle-gate check catches two slice mutants that sign-off's bench cannot
  see from the ports; sign-off counts them as survivors (28 of 30).

The cluster is signed off by `signoff run`, and the slice and the ECO
revision were in release 1.1, but the design is not signed off until the
slice's sign-off passes again on the head's flow and `make flat-timing` and
`make clock-skew` pass as well.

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
stays over the slew limit behind a driver of the largest size, fill and the
GDS. `SLICE_SPINE_BALANCE=1` balances the spine registers' branches in the
tree stage, and `SLICE_ECO_PROVISION=1` has the repairs keep the ECO
provision at the grant endpoints; both are off by default (After release
1.1, above). The project's own checks are `make
reset-xcheck flat-timing clock-skew vt-share check-outline scan-shift
idle-power gate-idle`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run. A detailed route takes about 12 GB.
