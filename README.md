# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each) and a top level (`pea_slice`) in a central spine with the
instruction pipeline, the OR-tree root, router stage 2, two 256x128 staging
banks and an AXI4-Lite slave. The sequencer broadcasts one 64-bit instruction
per cycle and every element executes it under its own activity mask.

![routed slice](runs/pictures/slice_route_2.png)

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
every figure is c7424b5, and the flow and configuration of the slice's
figures are those of 6c27b84. Timing is at the slow corner (SS) in the func
mode with 5% OCV and 35 ps of setup uncertainty unless it says otherwise. CI
last passed on a clean clone at 6c27b84.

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
| core_clk at the slice | 1,176 ps at SS, hold at FF | setup -1.4 ps at SS on one X-net input (xnet_e_in[43]); hold misses 10 endpoints at FF by up to 6.1 ps in func (core_clk to axi_clk into the AXI slave) and 2 at FF by up to 1.8 ps in shift (scan_in[43], scan_in[42]); TT and SS hold met | open | `slice-signoff-2` |
| detailed routing, slice | no violation | 0 violations, 0 antenna violations (M2 to M7); DRC and LVS pass in sign-off | met | `slice-route-2`, `slice-signoff-2` |
| stage-2 grant slack (first ECO) | at least 120 ps | +204 ps at placement | met at placement | `slice-place-2` |
| cluster utilization, channel | 46% start, at most 12 um | 50.6% routed (46.9% placed), 11.90 um; pin order against the abutted copy holds | met on the routed databases of cluster-signoff-1 and slice-route-2 | `make check-outline` |
| SLVT share per level | at most 28% | cluster 1.7% (30,130 cells), slice 0.0% (14,492 cells), routed | met on the routed databases of cluster-signoff-1 and slice-route-2 | `make vt-share` |
| idle power | at most 15% of full load | 2.84% on the routed netlists of both levels (1.42 of 49.91 mW of standard cells), with the cluster's SPEF and the slice's from slice-route-2; 863 drivers had no parasitics in the idle window | met | `make idle-power` |
| static IR drop | 1% cluster, 2% slice | cluster 0.58%; slice 1.19% (VDD), 1.20% (VSS) with each cluster at its own 34.6 mW | met | `cluster-signoff-1`, `slice-signoff-2` |
| scan chains | at most 500 flops | cluster 293-294, top 95-339; all 46 chains shift correctly on the routed netlists | met on the netlists of cluster-signoff-1 and slice-route-2 | `make scan-shift` |
| flat timing, abutted copies | no negative slack | on the sign-off netlists and SPEF: setup -81.7 ps at SS on X-net inputs into the clusters (200 endpoints listed), hold -6.1 ps (func, FF) and -2.7 ps (shift, FF); all 16 cross-slice links pass in both modes | open | `flat-timing-2` (`make flat-timing`) |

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
gave SIGNOFF PASS, run `cluster-signoff-1`); and the slice routed to GDS on
the cluster's views by `make slice-gds` (run `slice-route-2`), with DRC, LVS,
IR drop (1.2%), port skew, clock slew and every check but slack passing in
its full `signoff run` (run `slice-signoff-2`: SIGNOFF OPEN, 27 checks
passed, every failing item on the pending list; the slice's row is in
runs/signoff.csv).

Open:

- The slice's slack items listed in [signoff/pending](signoff/pending), each
  with its figure and cause: setup -1.4 ps at SS on one X-net input, hold
  -6.1 ps at FF on 10 core_clk to axi_clk paths into the AXI slave, and
  -1.8 ps at FF on two scan inputs in shift. The locked throughput goal that
  names the 8-element figure is listed there too.
- The hold stage after routing (delay buffers and incremental routing) is
  off: its incremental detailed route reran the whole slice in every pass
  and did not converge (557 and 502 violations after its first two passes).
  `SLICE_HOLD_ECO=1` turns it on.
- The project's flat-timing check fails on the sign-off netlists and SPEF
  (run `flat-timing-2`): setup -81.7 ps at SS on X-net inputs into the
  clusters. The hierarchical sign-off reads the same paths at -1.4 ps: the
  flat mean register arrival counts the clusters' registers (about 30 ps
  later), the clusters' clock pins spread by about 51 ps after routing, and
  the cluster's Liberty view carries scalar setup values without the OCV of
  its inside. Every link between abutted copies passes.
- A clean `make` of the cluster does not rebuild the signed-off database
  (the signed-off cluster was built stage by stage before the make file kept
  each stage's settings private). The committed cluster flow now moves far
  leaf clock buffers to their registers, which cured the clock-pin slew of
  the first clean build (63.9 ps to 35.1 ps at TT, run `cluster-make-2`), but
  that build misses hold at FF by 2.7 ps at 5 endpoints on its setup- and
  hold-critical X-net path into the memories. It is not signed off, and the
  slice still stands on cluster-signoff-1.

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
from an extracted session, the delay buffers and their routing (off unless
`SLICE_HOLD_ECO=1`), the VT repair, fill and the GDS. The project's own checks are
`make reset-xcheck flat-timing vt-share check-outline scan-shift idle-power`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run.
