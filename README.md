# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each, 81.0 x 148.5 um) and a top level (`pea_slice`) in a central
spine with the instruction pipeline, the OR-tree root, router stage 2, two
256x128 staging banks and an AXI4-Lite slave. The slice is 182.1 x 397.2 um.
The sequencer broadcasts one 64-bit instruction per cycle and every element
executes it under its own activity mask.

![routed slice](runs/pictures/slice_route_hold_margins.png)

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, floorplan, clocking, power, test, derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, instruction set, timing, packets, staging, registers, resets, the ECO revision |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/README.rst) | the runs table and a record of each run that decided something |

## State at this commit

The cluster rebuilt with its global-route hold repair keeping 20 ps only at
the memories' inputs, and the slice and the ECO revision built on its views
(runs/2026-12-26-hold-margins.rst; flow of 7e6b12b):

- **Cluster**: SIGNOFF PASS (`cluster-signoff-21`), setup +5.2 ps at SS
  (X-net inputs into element 1's memory write data), hold +8.6 ps at FF in
  func and shift; 51.3% of the core after routing (6,040 of 11,782 um2).
  Once routed, the memories' clock pins stand within 11.7 ps of the flops'
  mean.
- **Slice**: SIGNOFF FAIL (`slice-signoff-28`) on setup at SS alone:
  -1.1 ps from `xnet_s_in[21]` to cluster 3's `xnet_ne_in[5]`, 3 of 5,765
  endpoints, by 2.0 ps in all, through a hold buffer that the slice's hold
  stage put on that input; the flow's final stage had read at least 3 ps.
  Hold +4.3 ps func and +2.4 ps shift at FF.
- **ECO revision**: SIGNOFF FAIL (`eco-signoff-19`) on the same path, setup
  -1.8 ps at SS (3 endpoints, 4.2 ps in all); hold +4.6 ps func and
  +2.7 ps shift at FF; 199 cells added (`eco-19`).
- **Checks** (`checks-6`): the outline check passes (cluster 51.3% within
  43% to 52%), flat timing passes (setup +1.0 ps at SS, hold +4.9 ps func
  and +3.0 ps shift at FF, `flat-timing-20`), clock skew passes (clusters
  +2.1 to +8.2 ps at SS and +9.7 to +15.6 ps at FF from the top's mean,
  `clock-skew-19`), and so do Vt share (cluster 2.2%, slice 0.0%), scan
  shift (46 chains), idle power (2.85%), gate idling and the reset check of
  both revisions.
- **Not signed off**: the slice's and the ECO revision's setup miss above
  stands in signoff/pending.
- **Open**: the slice's and the ECO revision's setup at that X-net input,
  the ECO provision on the grant endpoints (44.3 ps on the base,
  against 120 ps) and their slack after the ECO (42.1 ps), and one `make
  signoff` from an empty build folder on this flow (this build took the
  cluster's stages up to the SRAM clock stage, the slice's synthesis and
  its floorplan, grid and scan insertion from the build of d631fca, whose
  inputs are the same; see the record).

The cluster's views write each input's setup and hold check as a table over
the slew at its pin, so that the slice reads hold at a sharp edge as the
cluster has it (specification, "Cluster timing views"). The tree stage
trims each cluster's branch on a global route with the slice's calibrated
wire figures, in a string of LVT and RVT BUFx4, and the stage after routing
places each cluster between setup and hold at its own X-net inputs by
swapping those buffers between LVT and RVT on extraction (specification,
"Clocks, resets and modes").

## Earlier releases and runs

Each line names its record in [runs/](runs/README.rst).

- **Release 1.1** (15164e7, runs/2026-12-23-hold-and-skew.rst): SIGNOFF PASS
  on the cluster, the slice and the ECO revision; flat timing and clock skew
  failed then.
- **After release 1.1** (runs/2026-12-23-spine-balance.rst): three slice
  builds with the spine balancing and the ECO provision's tightening missed
  setup or hold at the clusters' X-net inputs by 2.9 to 6.8 ps
  (`slice-signoff-11` to `-13`); the flow had read those paths about 15 ps
  better than sign-off.
- **Release 1.2** (runs/2026-12-23-reference-register.rst, flow of 8b1f7ac):
  SIGNOFF PASS on the cluster (`cluster-signoff-9`), the slice
  (`slice-signoff-17`) and the ECO revision (`eco-signoff-10a`), with the
  project's checks passing, on a build that `make` had updated stage by
  stage rather than rebuilt from an empty folder. Its two fixes: every slice
  stage reads the constraints again after each estimate, so that the port
  budgets' reference register is chosen on the session's arrivals (53b5256),
  and a slew check of sign-off's kind after the final stage's reroute
  (8b1f7ac).
- **Builds from an empty folder after release 1.2**
  (runs/2026-12-23-empty-folder-builds.rst): at 3dd562d the slice missed
  setup by 0.24 ps (`slice-signoff-18`); at d711d6f, with the provision's
  tightening, by 3.9 ps, and the port registers' clock spread by 4.1 ps
  (`slice-signoff-19`).
- **Setup check and edge straps** (runs/2026-12-24-edge-straps.rst): the
  final stage's setup check with threshold-voltage swaps (34fd209), and M5
  straps that start 1.5 um from the north and south edges, where the router
  had stalled at 21 to 25 violations (4b21674).
- **The build from an empty folder at 9c56fb4**
  (runs/2026-12-24-rebuild-9c56fb4.rst): 18 far cluster pins over their
  slew limit after routing; the final stage's splits for them cost the worst
  X-net input 20 ps (`slice-signoff-20`, -12.9 ps).
- **Two repeaters on the far X-net branches** (fdc370f,
  runs/2026-12-24-xnet-repeaters.rst): behind one halfway repeater the last
  63 um of each far branch coupled to its neighbours (up to 45% more
  capacitance than the estimate). With two repeaters the build from an empty
  folder passed at every level: `cluster-signoff-14`, `slice-signoff-21`
  (+10.0 / +3.0 ps), `eco-signoff-13` (+7.3 / +2.7 ps) and the project's
  checks (`flat-timing-14`, `clock-skew-13`), two of the sign-offs and the
  checks started by hand on the databases that `make` built.
- **Late port register branches** (e24f4ee, runs/2026-12-24-port-balance.rst):
  with `SLICE_PORT_BALANCE=1` (on with the ECO provision's tightening) the
  tree stage moves a clock gate whose port registers stand more than 30 ps
  after the mean to an earlier net of its branch. The provision's fifth
  trial then held the port registers within 28.4 ps of the mean (limit 58.8
  ps) and kept 145.5 ps on the grant endpoints, and missed hold by 2.5 /
  3.3 ps at cluster 3's X-net inputs (`provision-trial-5`). Off by default;
  with the defaults the tree stage's database is unchanged byte for byte.
- **One `make signoff` at dd3fba9** (runs/2026-12-24-make-signoff-dd3fba9.rst),
  on the earlier cluster budgets: the cluster and the slice passed; the ECO
  revision missed setup by 1.2 ps, flat timing missed hold by 3.0 ps and
  cluster 1 stood +33.2 ps after the top's mean against 30 ps.
- **The rebuild on the present cluster budgets** (flow of 0004677,
  runs/2026-12-25-output-budgets.rst): the cluster passed
  (`cluster-signoff-18`); the slice and the ECO revision missed hold at FF
  by 3.3 to 5.0 ps at cluster 3's X-net inputs (`slice-signoff-23`,
  `eco-signoff-15`), flat timing missed hold by 7.9 ps at element 4's memory
  write data (`flat-timing-16`), and cluster 1 stood +31.0 ps after the
  top's mean (`clock-skew-15`), all on clusters that the tree stage had
  trimmed in whole LVT buffers on the placement estimate.
- **The clusters' new trim** (flow of 6f67e38,
  runs/2026-12-25-cluster-trim.rst): the slice (`slice-signoff-25`) and the
  ECO revision (`eco-signoff-16`) passed and clock skew passed
  (`clock-skew-16`); flat timing missed hold by 1.1 ps in shift at element
  4's memory write data in cluster 1 (`flat-timing-17`), where the slice's
  sign-off read the cluster's pin +2.0 ps on views whose hold checks were
  written for a 40 ps edge.
- **The views with slew tables** (flow of 1d392c2,
  runs/2026-12-25-view-slew-tables.rst): SIGNOFF PASS on the cluster
  (`cluster-signoff-19`), the slice (`slice-signoff-26`) and the ECO
  revision (`eco-signoff-17`), and every project check passed
  (`checks-4`), on cluster-make-12, a cluster built before the X-net output
  names were mended and kept when the constraints changed. A clean build of
  that flow misses hold inside the cluster by 10.8 ps at sign-off
  (`cluster-make-13`, runs/2026-12-26-sram-clock-taps.rst).
- **The SRAM clock taps** (flow of d631fca,
  runs/2026-12-26-sram-clock-taps.rst): SIGNOFF PASS on the cluster
  (`cluster-signoff-20`), the slice (`slice-signoff-27`) and the ECO
  revision (`eco-signoff-18`), flat timing and clock skew passed; the
  outline check failed on the routed cluster's utilization, 52.02% against
  52% (`checks-5`).

## Release 1.2

Release 1.2 is the commit that records the release run in
runs/2026-12-23-reference-register.rst. Its figures come from the flow of
8b1f7ac. `signoff run` gives SIGNOFF PASS on the cluster
(`cluster-signoff-9`), the slice (`slice-signoff-17`) and the ECO revision
(`eco-signoff-10a`), and the project's checks pass, flat timing
(`flat-timing-11`) and clock skew (`clock-skew-10`) included. The cluster
is cluster-make-5, built by `make signoff` from an empty build folder at
f526d83; the slice's stages came from runs at b071a8c and 53b5256 whose
inputs had not changed, and the final stage on, the ECO, the views and the
sign-offs were built at 8b1f7ac (record of that run). runs/signoff.csv held
its recorded figures until the build of
runs/2026-12-25-view-slew-tables.rst recorded its own
(`cluster-signoff-19`, `slice-signoff-26`, `eco-signoff-17`).

## Targets and results

Figures come from the runs named in the last column; the runs table in
[runs/README.rst](runs/README.rst) gives the commit of each. Every figure rests
on RTL c7424b5. Rows that name a run of the present build
(`cluster-signoff-21`, `cluster-make-15`, `slice-signoff-28`, `eco-19`,
`eco-signoff-19`, `flat-timing-20`, `clock-skew-19`, `checks-6`) give its
figures, `budget-check-1` the earlier cluster's; the others come from the
release run of release 1.2, whose cluster had the earlier budgets. Timing is at the slow corner (SS) in the func mode with 5% OCV and
35 ps of setup uncertainty unless it says otherwise. Figures at the memory
pins rest on the memories' typical-only views (10% derate) and are estimates.
CI passed on a clean clone of a6b6532, the commit that records release 1.1, and
again on bb26022, which records the runs after it, on ee15c2a, the
commit that records release 1.2, on 3dd562d, on 527e2c7, on 34fd209 and
on 4b21674 (about 6 to 8 minutes each), on 213b4c3, bc704ab, fdc370f and
1639531 (11 to 40 minutes beside long runs), on 4d2c04b, whose CI files equal those of the commit that records the rebuild (about 25 minutes), on 1c7681f (about 10 minutes), on 5374f33 and a6b5860 (about 13 minutes each), on b8ab40e (about 11 minutes), on 2c3910c (about 9 minutes) and on 267fa37 (about 10 minutes), and on 82c5cd7, whose flow, CI and sign-off files equal this commit's (about 17 minutes beside the sign-off runs).

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | at least 24.0 at 6 elements | 24.00 | met | bench `+test=workload` |
| full reload | at most 3,072 cycles at 6 elements | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage | every run passes, 90% of lines and branches | slice 15 runs, cluster 13, 100% / 100% | met (both levels) | `cluster-signoff-9`, `slice-signoff-17` |
| mutants | 85% of 30, 70% of 20 in control | slice 27/30 (survivors 5, 18 and 29), 20/20; cluster 30/30, 18/20 | met | `cluster-signoff-21`, `slice-signoff-28` |
| root gates shut when idle | within 8 edges (interface guide) | 8 edges for the cluster gates, 2 to 5 for the others, in all 10 runs | met | `make gate-idle`, `checks-6` |
| four-state reset check | no control output unknown after reset, both revisions | 0 unknown samples in 607 edges on the base and on the ECO revision | met | `make reset-xcheck`, `make reset-xcheck-eco`, `checks-6` |
| outline, partition and slice | about 2:1 (1.8 to 2.2), die at most 12,300 and 74,500 um2 | cluster 81.00 x 148.50 um (1.83:1, 12,028.5 um2); slice 182.14 x 397.17 um (2.18:1, 72,341 um2) | met | `cluster-signoff-9`, `slice-signoff-17`, `make check-outline`, `checks-6` |
| cluster X-net output budget | the slice's split less the 70 ps ring: 806 ps outside, 866 ps on local row 2's west word | the SDCs and the sign-off configuration at 806 / 866 ps; sign-off's sdc item passes, and fails on the earlier 776 ps | met | `cluster-signoff-21`, `budget-check-1` |
| core_clk at the cluster | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +5.2 ps (SS, `xnet_e_in[22]` to element 1's memory), hold +8.6 ps (FF, `dn_flit[16]` to the router) | met | `cluster-signoff-21` |
| core_clk at the slice | 1,176 ps at SS, hold at FF | SIGNOFF FAIL: setup -1.1 ps (SS, `xnet_s_in[21]` to cluster 3's `xnet_ne_in[5]`, 3 endpoints); hold +4.3 ps func, +2.4 ps shift (FF); port registers within 35.4 ps of the mean (limit 58.8) | missed | `slice-signoff-28` |
| detailed routing, slice | no violation | 0 violations after routing and after the final stage; DRC 0 in the judged rules | met | `slice-signoff-28` |
| static IR drop, slice | 2% (the slice's share) | 1.32% | met | `slice-signoff-28` |
| flat timing, abutted copies | no negative slack | setup +1.0 ps (SS); hold +4.9 ps func, +3.0 ps shift at FF; every abutted link passes | met | `flat-timing-20` |
| cluster and spine register skew | within 30 ps of the top's mean | clusters +2.1 to +8.2 ps (SS), +9.7 to +15.6 ps (FF); spine registers -15.7 to +29.2 ps (SS), -10.1 to +23.2 ps (FF) | met | `clock-skew-19` |
| stage-2 grant slack (first ECO) | at least 120 ps on the base | +44.3 ps on the base of the present build (the flow's extraction); +96.0 ps (the SRAM clock taps), +84.5 ps (the views with slew tables), +61.4 ps on release 1.2's base, +58.0 ps (fdc370f), +77.8 ps (dd3fba9), +65.2 ps (the rebuild on the present budgets) and +59.1 ps (the clusters' new trim); with `SLICE_ECO_PROVISION=1`, off by default, +167.5 ps on a slice that passed sign-off and +145.5 ps on one that missed hold by 3.3 ps | open | `eco-19`, `eco-18`, `eco-17`, `eco-10`, `eco-13`, `eco-14`, `eco-15`, `eco-16`, `provision-trial-2`, `provision-trial-5` |
| cluster utilization, channel | 46% start, at most 12 um | 45.5% placed (`cluster-signoff-5`); routed 51.3% (6,040 of 11,782 um2), within the outline check's 43% to 52%; channel 11.90 um | met | `cluster-make-15`, `checks-6` |
| SLVT share per level | at most 28% | cluster 2.2%, slice 0.0% | met | `make vt-share`, `checks-6` |
| idle power | at most 15% of full load | 2.85% on the routed netlists with their SPEF | met | `make idle-power`, `checks-6` |
| scan chains | at most 500 flops | cluster 293-294, top 95 to 381 flops (46 chains); every chain returns its pattern | met | `make scan-shift`, `checks-6` |

## Revisions

The base revision is the one above. The ECO revision adds the starvation
guard to the stage-2 allocator and the sticky STARVED bit of RTR_STATUS
(doc/interface.rst, "Starvation guard (ECO revision)") as a patch in `eco/`
and a script on the routed base: nine new flops on two ungated core_clk leaves
and the top's scan chains, the changed nets routed with every other net held
and then one repair pass of the router with every net ordinary.
Rebuilt on the present build (run `eco-19`, record
runs/2026-12-26-hold-margins.rst): 199 cells added and 66 pins moved, by
the ECO script's own count (limit 250). The allocator's 116 grant endpoints
read +44.3 ps of setup at SS on the base and +42.1 ps after the ECO (the
flow's extraction). Its sign-off (`eco-signoff-19`) gives SIGNOFF FAIL on
setup at SS alone (-1.8 ps on the base's path into cluster 3, listed
open); equivalence with the patched RTL, the frozen check, the bench, hold
and the layout checks pass.

| target | specification | measured | state | run |
|---|---|---|---|---|
| cells added or moved | at most 250 | 199 added, 66 pins moved (the ECO script's count) | met | `eco-19` |
| grant endpoints keep their slack | no loss | +44.3 ps base, +42.1 ps after (earlier builds: +96.0 / +63.5 ps, `eco-18`; +84.5 / +68.9 ps, `eco-17`; +59.1 / +59.6 ps, `eco-16`) | missed | `eco-19` |
| four-state reset check | no control output unknown after reset | 0 unknown samples in 607 edges | met | `make reset-xcheck-eco`, `checks-6` |
| equivalence, frozen, bench, gate-level, mutants | pass | pass (mutants 90%, control 100%; survivors 5, 18 and 29); frozen: 0 changes to placement, clock tree, ports, pins and outline | met | `eco-signoff-19` |
| routing and DRC | no violation | 0 router violations, 0 DRC faults in the judged rules | met | `eco-signoff-19` |
| setup at SS, hold at FF | 0 ps | setup -1.8 ps (the base's path into cluster 3's `xnet_ne_in[5]`); hold +4.6 ps func, +2.7 ps shift | missed | `eco-signoff-19` |
| static IR drop | 2% | 1.32% | met | `eco-signoff-19` |

## Closed and open

Closed: the specification, the interface guide and the integration notes; the
RTL of both levels at full size (6 elements per cluster), frozen at c7424b5;
the testbench with its reference model, coverage and mutants of both levels;
the four-state reset check of both revisions; the constraints of both modes
at both levels, with the cluster's X-net output budgets from the slice's
present split; the 2:1 outline of both levels, reviewed before it was built
(F1 to F4 in doc/design_review.rst), and the outline check on the routed
layouts (`checks-6`); the cluster partition on the present budgets, with
its SRAM clocks hung on the global route's parasitics and its global-route
hold repair keeping 20 ps only at the memories' inputs
(`cluster-signoff-21`); flat timing across the abutted copies
(`flat-timing-20`); the clusters' clock skew (`clock-skew-19`); the
hand-off views of every level and both revisions
(`make views`, built and not committed); and the project's checks of reset,
Vt share, scan shift, idle power and gate idling.

Open, each with its figure and cause in its run record:

- The slice and the ECO revision miss setup at SS in sign-off on the path
  from `xnet_s_in[21]` to cluster 3's `xnet_ne_in[5]` (-1.1 and -1.8 ps, 3
  endpoints each; `slice-signoff-28`, `eco-signoff-19`). The slice's hold
  stage put a low-threshold BUFx2 on that input, and the final stage's
  setup check, which read at least 3 ps on the flow's extraction, found
  nothing to mend; flat timing's worst setup on that layout is +1.0 ps
  (`flat-timing-20`). The slice was not laid out again.
- This build is not one `make signoff` from an empty folder. `make -j3
  signoff` ran on a build folder that held the build of d631fca: it rebuilt
  the cluster from global routing on, the slice from placement on, the ECO
  revision and the views, and signed off the cluster. The slice's
  floorplan, grid and scan insertion came from slice-route-14, on a
  cluster abstract byte-identical to this cluster's. The rule for the
  cluster's abstract has no recipe of its own, so make did not see the
  abstract rewritten in that run and saw it in its next step, which started
  the slice again from the floorplan. That rebuild repeated the slice's
  global-route stage figure for figure and was stopped in routing; the
  first step's slice and ECO layouts were marked up to date (`make -t`) and
  signed off by `make slice-signoff eco-signoff` (record).
- Element 1's memory has no register tree net within 30 um that brings its
  clock nearer the flops' mean than 15.7 ps on the global route's
  parasitics (9.9 ps before the mean at SS and 11.7 ps at FF once routed);
  the X-net inputs into its write data are the cluster's worst setup path
  (+5.2 ps at SS, `cluster-signoff-21`).
- After the ECO the grant endpoints read +42.1 ps against +44.3 ps on the
  base (`eco-19`; +63.5 against +96.0 ps in `eco-18`), where the ECO
  table's target asks for no loss.
- The cluster's views write each check as a table over the data slew at
  its pin, but take an ideal clock edge at the cluster's clock pin. The
  slice's hold targets at the cluster's pins (10 ps at an input, 12 ps from
  an output) and the post-route stage's 5 ps margin on hold were set while
  the checks were one value at 40 ps, and stand for that edge; flat timing
  read hold 0.5 ps better than the slice's sign-off on the failing pin of
  flat-timing-17 (`slack-tables-1`), and +3.0 ps (shift) on the present
  build (`flat-timing-20`).
- The cluster's X-net inputs keep 365 ps inside (776 ps outside), which
  leaves the slice 100 ps from its port register to the cluster's pin; the
  path to the far cluster's `xnet_sw_in` takes about 122 ps (design review,
  F2), and the slice's sign-off, not the cluster's budget, holds it.
- Routing can move a cluster's branch away from the tree stage's
  global-route estimate: in slice-route-12 the long net of the leaf that
  feeds the root gates of clusters 2 and 3 came out at 26.1 fF where the
  rebuild before had 20.6 fF, and cluster 3 stood 19.6 ps later at SS than
  the estimate. The post-route stage can move a cluster only as far as the
  LVT and RVT mixes of its four buffers reach (about 7.3 ps at SS and 2.2 ps
  at FF a swap).
- The ECO script places its guard cells at size x1 and has no setup repair
  after its routing: in eco-14 a refusal counter flop drove six loads and
  one NAND2x1 eight, and the path to the router's clock gate missed setup by
  1.2 ps in sign-off (the ECO's own timing read -1.2 ps too).
- The base keeps 61.4 ps of setup slack on the allocator's grant endpoints
  in release 1.2 (`eco-10`), 58.0 ps in the build of fdc370f (`eco-13`)
  and 77.8 ps at dd3fba9 (`eco-14`), where the specification's ECO
  provision asks for 120 ps. The repairs' tightening (`SLICE_ECO_PROVISION=1`,
  off by default) kept 138.6 to 167.5 ps in five trials; the two builds
  from an empty folder with it failed the port registers' clock spread,
  which the late-branch balancing of e24f4ee mends (28.4 ps, limit 58.8, in
  `provision-trial-5`, which kept 145.5 ps), and that trial missed hold by
  2.5 / 3.3 ps at cluster 3's X-net inputs (runs/2026-12-24-port-balance.rst).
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
  notes, "Deliverables"). Removing the SDC's `set_load` before
  `write_timing_model` left the fast view the same line for line, in a
  trial before release 1.2 and again on the build of fdc370f, so the cause
  is elsewhere and open.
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
- The SRAM clock stage walks the cluster's register tree as the tree stage
  does (flow/cluster/sram_clock.tcl, flow/cluster/cts.tcl), in code of its
  own, and its global routing repeats the first lines of the global-route
  stage (flow/cluster/sramclk.tcl, flow/cluster/grt.tcl); the tree stage
  was left as built so that its database stays that of the signed-off
  cluster.
- The view's insertion delay is read by the same procedure in
  flow/slice/cts.tcl, flow/slice/postroute.tcl and scripts/trim_estimate.tcl,
  and the tree stage repeats its lines that drop a global route and go back
  to the placement estimate after the spine balancing and after the clusters'
  trim.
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

On this commit's flow and constraints `signoff run` signs off the cluster
(`cluster-signoff-21`), and every project check passes (`checks-6`); the
slice (`slice-signoff-28`) and the ECO revision (`eco-signoff-19`) fail
sign-off on setup at SS alone, by 1.1 and 1.8 ps on one X-net input into
cluster 3, so this state is not signed off. The figures of this state come
from the flow of 7e6b12b (record runs/2026-12-26-hold-margins.rst); later
commits change comments, documents and records only. The slice's setup at
that input, the ECO provision (44.3 ps against 120 ps), the grant
endpoints' loss after the ECO and one `make signoff` from an empty build
folder on this flow stay open.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick for the
run pictures, and GNU make.

## Test command

    make ci

`.ci/run` checks the tools and runs it. It takes the function checks of both
levels through `signoff run --only`, the four-state reset check of both
revisions, the cluster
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
cluster's detailed routing 8, every other stage 4. Before the cluster's
global routing, a stage of its own routes the cluster globally and hangs
each SRAM's clock buffer again, on those parasitics, on the register tree
net that brings the SRAM's clock pin nearest the flops' mean arrival at the
worse of SS and FF (flow/cluster/sramclk.tcl). After routing the cluster
swaps threshold voltages twice on extracted parasitics, down where setup is
short and then up along every path under 5 ps of hold at FF while 5 ps of
setup stays (flow/cluster/holdswap.tcl), before fill and the GDS. The slice's stages after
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
router of the hold or the final stage, or of the ECO's repair pass, stops on
a pin without an access point (DRT-1231), make runs the stage again with
every net on that pin's cell freed as well, up to three runs
(flow/slice/access_pins.sh, flow/slice/reroute.tcl, eco/finish.tcl);
without such a stop the stage runs once, as before. The tree stage balances the
spine registers' branches unless `SLICE_SPINE_BALANCE=0`, and
`SLICE_ECO_PROVISION=1` has the repairs keep the ECO provision at the grant
endpoints (off by default); `SLICE_PORT_BALANCE`, which follows it unless
given, has the tree stage move clock gates whose port registers stand more
than 30 ps after the mean to an earlier net of their branch. The project's own checks are `make
reset-xcheck reset-xcheck-eco flat-timing clock-skew vt-share check-outline
scan-shift idle-power gate-idle`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run. A detailed route takes about 12 GB.
