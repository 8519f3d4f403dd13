# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each) and a top level (`pea_slice`) in a central spine with the
instruction pipeline, the OR-tree root, router stage 2, two 256x128 staging
banks and an AXI4-Lite slave. The sequencer broadcasts one 64-bit instruction
per cycle and every element executes it under its own activity mask.

![routed slice](runs/pictures/slice_route.png)

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, floorplan, clocking, power, test, derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, instruction set, timing, packets, staging, registers, resets |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [runs/](runs/README.rst) | the runs table and a record of each run that decided something |

## Targets and results

Figures come from the runs named in the last column; the runs table in
[runs/README.rst](runs/README.rst) gives the flow commit of each. The RTL of
every figure is c7424b5. Timing is at the slow corner (SS) in the func mode
with 5% OCV and 35 ps of setup uncertainty unless it says otherwise. CI last
passed on a clean clone at 851bb17.

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | 24 at 6 elements (the limit file names 32, the figure for 8) | 24.00 | met at 6 elements; the locked goal is listed as pending | bench `+test=workload` |
| full reload | 3,072 beats at 6 elements, limit at most 4,096 | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage | every run passes, 90% of lines and branches | 10 of 10 runs, 100% / 100% | met (both levels) | `signoff --only` in CI |
| mutants | 85% of 30, 70% of 20 in control | slice 27/30, 20/20; cluster passes | met | `signoff --only` in CI |
| four-state reset check | no control output unknown after reset | 0 unknown samples in 607 edges | met | `make reset-xcheck` |
| core_clk at the cluster | 1,176 ps at SS, hold at FF | SIGNOFF PASS: setup +3.8 ps (SS), hold +6.4 ps (FF) | met | `cluster-signoff-1` |
| core_clk at the slice | 1,176 ps at SS, hold at FF | sign-off before the hold stage: setup +2.2 ps (SS), +105.8 ps (TT), +159.2 ps (FF); hold misses 38 endpoints at FF by up to 12.4 ps and 1 at TT by 1.2 ps in func, and scan_in[40] into the AXI chain by 68.6 ps (SS) in shift | setup met, hold open | `slice-signoff-1` |
| detailed routing, slice | no violation | 0 violations, 0 antenna violations (M2 to M7) | met in the flow | `slice-route-1` |
| stage-2 grant slack (first ECO) | at least 120 ps | +204 ps at placement | met at placement | `slice-place-2` |
| cluster utilization, channel | 46% start, at most 12 um | 50.6% routed (46.9% placed), 11.90 um; pin order against the abutted copy holds | met on the routed databases of cluster-signoff-1 and slice-route-1 | `make check-outline` |
| SLVT share per level | at most 28% | cluster 1.7% (30,130 cells), slice 0.0% (12,461 cells), routed | met on the routed databases of cluster-signoff-1 and slice-route-1 | `make vt-share` |
| idle power | at most 15% of full load | 2.83% on the routed netlists of both levels (1.41 of 49.78 mW of standard cells), with the cluster's SPEF and the slice's from slice-signoff-1; 863 drivers had no parasitics | met | `make idle-power` |
| static IR drop | 1% cluster, 2% slice | cluster 0.58%; slice 2.17% (VDD), 2.21% (VSS) with each cluster at its own 34.6 mW | cluster met, slice open | `cluster-signoff-1`, `slice-signoff-1` |
| scan chains | at most 500 flops | cluster 293-294, top 95-339; all 46 chains shift correctly on the routed netlists | met on the netlists of cluster-signoff-1 and slice-route-1 (before the hold stage) | `make scan-shift` |
| flat timing, abutted copies | no negative slack | before routing: -28 ps setup inside the cluster, hold not yet repaired; all 16 cross-slice links pass | open | `make flat-timing` |

## RTL freeze

The RTL is frozen at c7424b5, the last commit that changed `rtl/`. Every
routed and signed-off figure above rests on it. A later RTL change needs a
reason from a report, a review finding or a failing test, stated in its
commit and in the run record that follows it. Coverage and mutants of both
levels stay in CI.

At freeze the cluster has 3,772 um2 of standard cells in a 90.07 x 133.11 um
die (11,989 um2, run `cluster-signoff-1`). The slice is 200.29 x 366.39 um
(73,383 um2) and its top has 12,461 standard cells with 1,694 um2 of cell
area before the hold stage (run `slice-route-1`, taps and fill left out).

## Closed and open

Closed: the specification, the interface guide and the integration notes; the
RTL of both levels at full size (6 elements per cluster); the testbench with
its reference model, coverage and mutants of both levels; the four-state
reset check; the constraints of both modes at both levels; the cluster
partition, signed off on its routed GDS (`signoff run signoff/cluster.toml`
gave SIGNOFF PASS, run `cluster-signoff-1`); and the slice routed to GDS with
no routing violation on the cluster's views (run `slice-route-1`), with DRC
and LVS clean.

The slice's first full `signoff run` (run `slice-signoff-1`, with the
configuration of cf27729, on its layout before the hold stage) passes DRC,
LVS, levels, routing, grid, placement, electrical, equivalence, gate-level
simulation, power (150.1 mW) and the constraint checks, and meets setup at
every corner. It fails on hold (func at TT and FF, and shift), on the port
skew of one staging register, and on IR drop (2.2% against 2%). The hold stage
that follows routing is in the flow but has not finished a run.

Open:

- The slice's sign-off items listed in [signoff/pending](signoff/pending),
  each with its figure and cause, and the locked throughput goal that names
  the 8-element figure.
- The slice's row in runs/signoff.csv, which a whole run on the current
  configuration writes with `--record`.
- The project's own flat-timing check on the final netlists; it has run only
  on databases before routing.
- A clean `make` of the cluster does not rebuild the signed-off database. The
  signed-off cluster was built stage by stage, and the make file then passed
  its routing and final settings (8 threads, two corners) on to the stages it
  rebuilt on the way; it now keeps them to their own stages. The signed-off
  cluster's timing views were also written before the last change to the
  cluster SDC (the scan_out budget). One clean `make` of the cluster from the
  committed flow closes timing in the flow (setup +6.0 ps at SS, hold +3.9 ps
  at FF, 29,555 cells, 0 routing violations), and `signoff run` on it passes
  every check but one clock-pin slew at TT: 63.9 ps against 60 ps at one
  register (`element[5].u_element/dec_rd[0]`). That build is not yet signed
  off, and the slice still stands on the earlier cluster.

The design is not signed off.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and GNU make.

## Test command

    make ci

`.ci/run` checks the tools and runs it. It takes the function checks of both
levels through `signoff run --only`, the four-state reset check, the cluster
flow through global placement, `signoff run --early` on both levels, and the
floorplan and scan check of the placed cluster.

## Building

    make                              # both levels to GDS, with the cluster's hand-off views
    make cluster-gds cluster-views    # the cluster to GDS and its hand-off views
    make slice-gds                    # the slice to GDS on the cluster's views
    make cluster-signoff              # the cluster's full sign-off run
    make slice-signoff                # the slice's full sign-off run

Each stage writes its database to `build/cluster` or `build/slice` and
starts from the one before it. Detailed routing and the slice's hold stage
take 8 threads,
every other stage 4. The slice's stages after routing are: the hold list
from an extracted session, the delay buffers and their routing, the VT
repair, fill and the GDS. The project's own checks are
`make reset-xcheck flat-timing vt-share check-outline scan-shift idle-power`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run.
