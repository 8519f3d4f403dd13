# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each, 81.0 x 148.5 um) and a top level (`pea_slice`) in a central
spine with the instruction pipeline, the OR-tree root, router stage 2, two
256x128 staging banks and an AXI4-Lite slave. The slice is 182.1 x 397.2 um.
The sequencer broadcasts one 64-bit instruction per cycle and every element
executes it under its own activity mask.

![routed slice](runs/pictures/slice_route_4.png)

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, floorplan, clocking, power, test, derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, instruction set, timing, packets, staging, registers, resets, the ECO revision |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/README.rst) | the runs table and a record of each run that decided something |

## Targets and results

Figures come from the runs named in the last column; the runs table in
[runs/README.rst](runs/README.rst) gives the commit of each. Every figure rests
on RTL c7424b5. Both levels were built by `make` from an empty build folder
(cluster-make-3 and slice-route-4 onward): the cluster with the flow of
9c1b871 (unchanged for the cluster since), the slice with the flow of
27424c9, the commit that records slice-signoff-5. Timing is at the slow
corner (SS) in the func mode with 5% OCV and 35 ps of setup uncertainty
unless it says otherwise. Figures at the memory pins rest on the memories'
typical-only views (10% derate) and are estimates. CI passed on a clean clone
of 27424c9. The ECO revision's figures come from the ECO flow of the commit
that records eco-2.

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | at least 24.0 at 6 elements | 24.00 | met | bench `+test=workload` |
| full reload | at most 3,072 cycles at 6 elements | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage | every run passes, 90% of lines and branches | slice 15 runs, cluster 13, 100% / 100% | met (both levels) | `signoff --only` in CI |
| mutants | 85% of 30, 70% of 20 in control | slice 28/30, 20/20; cluster 30/30, 18/20 | met | `cluster-signoff-4`, `slice-signoff-5` |
| root gates shut when idle | within 8 edges (interface guide) | 8 edges for the cluster gates, 2 to 5 for the others | met | `make gate-idle` |
| four-state reset check | no control output unknown after reset | 0 unknown samples in 607 edges | met | `make reset-xcheck` |
| outline, partition and slice | about 2:1 (1.8 to 2.2), die at most 12,300 and 74,500 um2 | cluster 81.00 x 148.50 um (1.83:1, 12,028.5 um2); slice 182.14 x 397.17 um (2.18:1, 72,341 um2) | met | `cluster-signoff-4`, `slice-signoff-5`, `make check-outline` |
| core_clk at the cluster | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +10.3 ps (SS), hold +4.5 ps (FF); IR 0.38%; clock-pin slew 24.7 ps (TT) | met | `cluster-signoff-4` |
| core_clk at the slice | 1,176 ps at SS, hold at FF | setup -0.8 ps at SS at 1 of 5,765 endpoints (an X-net input across the spine into cluster 1); hold +2.3 ps (FF); clock-pin slew 49.7 ps (TT); every other check passes | open | `slice-signoff-5` |
| detailed routing, slice | no violation | 0 violations, 0 antenna violations after 1,327 s at 12 threads; 0 after each reroute stage | met | `slice-route-4`, `slice-signoff-5` |
| static IR drop, slice | 2% (the slice's share) | VDD 1.17%, VSS 1.32% at cluster 3 | met | `slice-signoff-5` |
| flat timing, abutted copies | no negative slack | setup +4.1 ps at SS; hold -0.9 ps at FF (func and shift) at 3 cluster-1 outputs into spine registers; every abutted link passes (func setup +352.6 ps, hold +40.7 ps) | open | `flat-timing-5` |
| cluster and spine register skew | within 30 ps of the top's mean | clusters +9.5 to +15.9 ps (SS), +12.2 to +17.7 ps (FF): met; spine registers -64.5 to +52.3 ps (SS): open | open | `clock-skew-3` |
| stage-2 grant slack (first ECO) | at least 120 ps on the base | +58.9 ps on the slice-signoff-5 base (the flow's extraction) | open | `eco-2` |
| cluster utilization, channel | 46% start, at most 12 um | 45.5% placed, 51.5% routed; channel 11.90 um | met | `cluster-signoff-4`, `make check-outline` |
| SLVT share per level | at most 28% | cluster 1.6%, slice 0.0% | met | `make vt-share` on the slice-signoff-5 layout |
| idle power | at most 15% of full load | 2.75% on the routed netlists with their SPEF | met | `make idle-power` on the slice-signoff-5 layout |
| scan chains | at most 500 flops | cluster 293-294, top 95 to 381 flops (46 chains); every chain returns its pattern | met | `make scan-shift` on the slice-signoff-5 layout |

## Revisions

The base revision is the one above. The ECO revision adds the starvation
guard to the stage-2 allocator and the sticky STARVED bit of RTR_STATUS
(doc/interface.rst, "Starvation guard (ECO revision)") as a patch in `eco/`
and a script on the routed base. Built on the base of slice-signoff-5 (run
`eco-2`): 205 cells added and none moved (limit 250, `make eco-count`),
nine new flops on two ungated core_clk leaves and the top's scan chains,
the changed nets routed with every other net held. The allocator's 116 grant
endpoints keep +57.8 ps of setup at SS against +58.9 ps on the base (the
flow's extraction). Its sign-off (`eco-signoff-2`, SIGNOFF FAIL) passes
equivalence with the patched RTL, the frozen clusters and clock tree, the
ECO bench (17 runs), gate-level simulation, mutants, clocks and the grid;
it misses setup by 1.6 ps on the base's X-net input, and has 158 router
rule and 115 DRC spacing faults where its new wires meet held wires.

| target | specification | measured | state | run |
|---|---|---|---|---|
| cells added or moved | at most 250 | 205 added, 0 moved | met | `eco-2` |
| grant endpoints keep their slack | no loss | +58.9 ps base, +57.8 ps after | met | `eco-2` |
| equivalence, bench, gate-level, mutants | pass | pass | met | `eco-signoff-2` |
| routing and DRC | no violation | 158 router rule, 115 DRC spacing faults in the ECO area | open | `eco-signoff-2` |
| setup at SS | 0 ps | -1.6 ps on the base's X-net input | open | `eco-signoff-2` |
| static IR drop | 2% | VDD 1.17%, VSS 1.32% | met | `eco-ir-2` |

## Closed and open

Closed: the specification, the interface guide and the integration notes; the
RTL of both levels at full size (6 elements per cluster), frozen at c7424b5;
the testbench with its reference model, coverage and mutants of both levels;
the four-state reset check; the constraints of both modes at both levels; the
2:1 outline of both levels, reviewed before it was built (F1 to F4 in
doc/design_review.rst); the cluster partition, built twice by `make` from an
empty build folder and signed off on its routed GDS (`signoff run
signoff/cluster.toml`: SIGNOFF PASS, runs `cluster-signoff-3` and
`cluster-signoff-4`); the slice's hold, clock slew, drop, routing, LVS, DRC
and every other sign-off check but one setup endpoint (`slice-signoff-5`);
and the project's checks of Vt share, outline, scan shift, idle power, gate
idling and reset.

Open, each with its figure and cause in [signoff/pending](signoff/pending) or
its run record:

- The slice misses setup by 0.8 ps at SS at one X-net input that crosses
  the spine into cluster 1 (`slice-signoff-5`, SIGNOFF FAIL on that item
  alone). The branch's repeater stands near the cluster pin behind 22.5 fF
  of wire, and the final stage's reroute around the cells that the
  post-route repair sized took the path from +6.2 to -3.6 ps in the flow's
  own extraction. Three attempts missed (-21.4, -1.6 and -0.8 ps); the fix
  left is a repeater halfway along each spine-crossing branch before
  routing.
- `make flat-timing` fails on hold alone: -0.9 ps at FF at three cluster-1
  outputs into spine registers (`flat-timing-5`), which the hierarchical
  sign-off reads with +2.3 ps or more.
- `make clock-skew` fails on the spine registers on the clusters' pins
  (-64.5 to +52.3 ps of the top's mean at SS, limit 30 ps); the clusters
  themselves pass.
- The base keeps 58.9 ps of setup slack on the allocator's grant endpoints,
  where the specification's ECO provision asks for 120 ps.
- The ECO revision is routed and signed off but for its spacing faults
  against held wires and the base's setup miss (`eco-signoff-2`); its held
  routing needs a last pass with the held nets made ordinary again.
- No `make signoff` has run as one command from a clean checkout, and no
  release has been named: the figures above come from the stage-by-stage
  `make` of both levels in an empty build folder recorded in
  runs/2026-12-22-rebuild.rst.
- The idle-gate check catches two slice mutants that sign-off's bench cannot
  see from the ports; sign-off counts them as survivors (28 of 30).

The design is not signed off, and release 1.0 is not named.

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
    make signoff                      # sign-off of both levels, then the project's checks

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
balance and VT repair, fill and the GDS. The project's own checks are `make
reset-xcheck flat-timing clock-skew vt-share check-outline scan-shift
idle-power gate-idle`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run. A detailed route takes about 12 GB.
