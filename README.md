# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each, 81.0 x 148.5 um) and a top level (`pea_slice`) in a central
spine with the instruction pipeline, the OR-tree root, router stage 2, two
256x128 staging banks and an AXI4-Lite slave. The slice is 182.1 x 397.2 um.
The sequencer broadcasts one 64-bit instruction per cycle and every element
executes it under its own activity mask.

![routed slice](runs/pictures/slice_route_3.png)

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
on RTL c7424b5. The cluster's figures come from a database that `make` built
from an empty build folder with the flow of 9c1b871 (unchanged for the
cluster since), and the slice's from the flow of 54e7d83 with the feed points of the commit that records slice-signoff-3. Timing is at the
slow corner (SS) in the func mode with 5% OCV and 35 ps of setup uncertainty
unless it says otherwise. Figures at the memory pins rest on the memories'
typical-only views (10% derate) and are estimates. CI last passed on a clean
clone at 3471fb4 (the flow and checks that CI runs have not changed since).

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | at least 24.0 at 6 elements | 24.00 | met | bench `+test=workload` |
| full reload | at most 3,072 cycles at 6 elements | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage | every run passes, 90% of lines and branches | slice 15 runs, cluster 13, 100% / 100% | met (both levels) | `signoff --only` in CI |
| mutants | 85% of 30, 70% of 20 in control | slice 28/30, 20/20; cluster 30/30, 18/20 | met | CI; `cluster-signoff-3` |
| root gates shut when idle | within 8 edges (interface guide) | 8 edges for the cluster gates, 2 to 5 for the others | met | `make gate-idle` |
| four-state reset check | no control output unknown after reset | 0 unknown samples in 607 edges | met | `make reset-xcheck` |
| outline, partition and slice | about 2:1 (1.8 to 2.2), die at most 12,300 and 74,500 um2 | cluster 81.00 x 148.50 um (1.83:1, 12,028.5 um2); slice 182.14 x 397.17 um (2.18:1, 72,342 um2) | met | `cluster-signoff-3`, `make check-outline` |
| core_clk at the cluster | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +11.3 ps (SS), hold +4.8 ps (FF); IR 0.38%; clock-pin slew 24.6 ps (TT) | met | `cluster-signoff-3` |
| core_clk at the slice | 1,176 ps at SS, hold at FF | setup -21.4 ps at SS on 5 X-net inputs across the spine; hold -6.9 ps at FF on 9 core_clk to axi_clk paths into the AXI slave; shift hold +0.9 ps (met); clock-pin slew 66.4 ps at 3 pins (limit 60) | open | `slice-signoff-3` |
| detailed routing, slice | no violation | 0 violations, 0 antenna violations (M2 to M7) after 7,168 s at 8 threads | met | `slice-route-3` |
| static IR drop, slice | 2% (the slice's share) | VDD 1.17%, VSS 2.28% at cluster 3 on the east column's center line, whose center-line strap pair the 2:1 grid does not draw | open | `slice-ir-3` |
| flat timing, abutted copies | no negative slack | not yet run on the 2:1 layouts; on the earlier layouts setup -56.5 ps at SS on X-net inputs, hold -6.1 ps (func FF), -2.7 ps (shift FF), every abutted link bit timed | open | `flat-timing-3` (earlier layouts) |
| cluster and spine register skew | within 30 ps of the top's mean | not yet run on the 2:1 layout; after the post-route balance the clusters stand at +14.0, +13.0, -6.6 and -2.5 ps at SS | open | `slice-route-3`, `make clock-skew` |
| stage-2 grant slack (first ECO) | at least 120 ps | +117.5 ps on the earlier base with extracted parasitics (slice-signoff-2 layout) | not shown on this base | `eco-trial-1` |
| cluster utilization, channel | 46% start, at most 12 um | 45.5% placed, 51.5% routed; channel 11.90 um | met | `cluster-signoff-3`, floorplan |
| SLVT share per level | at most 28% | cluster 1.6%, slice 0.0% on the routed 2:1 databases | met | `make vt-share` |
| idle power | at most 15% of full load | 2.90% (1.50 of 51.57 mW of standard cells) on the routed 2:1 netlists with their SPEF; 879 drivers without parasitics, none with a load | met | `make idle-power` |
| scan chains | at most 500 flops | cluster 293-294, top 95 to 381 flops (46 chains) on the routed 2:1 netlists; every chain returns its pattern | met | `make scan-shift` |

## Revisions

The base revision is the one above. The ECO revision adds the starvation
guard to the stage-2 allocator and the sticky STARVED bit of RTR_STATUS
(doc/interface.rst, "Starvation guard (ECO revision)") as a patch in `eco/`
and a script on the routed base. It was built and routed once as a trial on the earlier base (run
`eco-trial-1`): 201 cells added and none moved (limit 250), 0 routing
violations, and its bench passes all 12 runs on the patched RTL. Setup after
the ECO's routing is not closed (-66.2 ps at SS, grant endpoints +22.4 ps
against +117.5 ps on the base), it has not been built on the 2:1 base, and
no sign-off run of `signoff/slice_eco.toml` has been recorded.

## Closed and open

Closed: the specification, the interface guide and the integration notes; the
RTL of both levels at full size (6 elements per cluster), frozen at c7424b5;
the testbench with its reference model, coverage and mutants of both levels;
the four-state reset check; the constraints of both modes at both levels; the
2:1 outline of both levels, reviewed before it was built (F1 to F4 in
doc/design_review.rst); and the cluster partition, built by `make` from an
empty build folder and signed off on its routed GDS (`signoff run
signoff/cluster.toml`: SIGNOFF PASS, run `cluster-signoff-3`).

Open, each with its figure and cause in [signoff/pending](signoff/pending) or
its run record:

- The slice at 2:1 is routed clean but not signed off (run `slice-signoff-3`,
  SIGNOFF FAIL). Setup misses by 21.4 ps at SS on five X-net inputs that
  cross the spine into the far clusters: the slice was clocked on the
  cluster's planning views, whose insertion delay came out 31 ps above the
  routed cluster's, and the post-route balance ran out of buffers to slow on
  clusters 2 and 3. Hold misses by 6.9 ps at FF on nine core_clk to axi_clk
  paths: global routing still repairs hold on the platform's wire figures.
  The fitted wire figures, the shift-mode hold session and the post-route
  hold stage that converges are in the repository but were not run on this
  layout. Three clock pins reach 66.4 ps of slew at TT.
- The slice's drop on VSS is 2.28% against its 2% share, at the east
  cluster column's center line, where the 2:1 grid drops the center-line
  strap pair beside the regular strap at 137.7 um.
- runs/signoff.csv still holds the slice's figures of the old outline.
- `make flat-timing` and `make clock-skew` fail on the earlier layouts and
  were not run on the 2:1 layouts. Of the earlier 80 ps gap between flat and
  hierarchical timing, the mean definition (25 ps) is fixed in the script
  and the cluster's inside OCV (24 ps) and input slew (34 ps) in its views.
- The ECO revision is built and routed only as a trial on the earlier base
  (`eco-trial-1`), with setup open after its routing, and has no recorded
  sign-off run. Hand-off views of the ECO revision need its routed
  database.
- The idle-gate check catches two slice mutants that sign-off's bench cannot
  see from the ports; sign-off counts them as survivors (28 of 30).

The design is not signed off, and no release has been named.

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
