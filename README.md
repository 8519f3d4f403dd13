# Baudette-PEA slice

The Baudette-PEA slice is the repeated tile of a SIMD mesh array processor in
ASAP7 at 850 MHz. It holds 24 processing elements in four mirrored copies of
one hardened cluster partition (`pea_cluster`, six elements with a 256x32
memory each) and a top level (`pea_slice`) in a central spine with the
instruction pipeline, the OR-tree root, router stage 2, two 256x128 staging
banks and an AXI4-Lite slave. The sequencer broadcasts one 64-bit instruction
per cycle and every element executes it under its own activity mask.

![slice placement](runs/pictures/slice_place.png)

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
[runs/README.rst](runs/README.rst) gives the commit of each (placement on RTL
c7424b5 with the flow at 3eacf04 and de05653). CI last passed on a clean clone at b07b886. Placement figures
are at the slow corner in the func mode with 5% OCV and 35 ps of setup
uncertainty, with ideal clocks.

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | 24 at 6 elements (the limit file names 32, the figure for 8) | 24.00 | met at 6 elements; the locked goal is listed as pending | bench `+test=workload` |
| full reload | 3,072 beats at 6 elements, limit at most 4,096 | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage | every run passes, 90% of lines and branches | 10 of 10 runs, 100% / 100% | met (both levels) | `signoff --only` in CI |
| mutants | 85% of 30, 70% of 20 in control | slice 27/30, 20/20; cluster passes | met | `signoff --only` in CI |
| four-state reset check | no control output unknown after reset | 0 unknown samples in 607 edges | met | `make reset-xcheck` |
| placed WNS, cluster | no worse than -59 ps | +15.5 ps, TNS 0 | met | `place-ce6-4` |
| placed WNS, slice | no worse than -59 ps | +1.6 ps, TNS 0 | met (cluster views from its placement) | `slice-place-2` |
| stage-2 grant slack (first ECO) | at least 120 ps | +204 ps at placement | met at placement | `slice-place-2` |
| cluster utilization, channel | 46% start, at most 12 um | 46.9%, 11.88 um | met | `make check-outline` |
| SLVT share per level | at most 28% | cluster 0.1%, slice 0% (placed) | met at placement | `make vt-share` |
| core_clk after routing, hold at FF | 1,176 ps at SS 0.63 V 100 C, hold at FF | cluster signed off (SIGNOFF PASS): setup +3.8 ps at SS, hold +6.4 ps at FF; slice at global route on provisional cluster views: setup -103.3 ps, hold -17.3 ps | cluster met, slice open | `cluster-signoff-1`, `slice-groute-1` |
| idle power | at most 15% of full load | 1.41% on synthesised netlists, 2.88% after the clock tree (estimated parasitics) | open until the final netlist | `make idle-power` |
| static IR drop | 1% cluster, 2% slice | cluster 0.58% | cluster met, slice open | `cluster-signoff-1` |
| scan chains | at most 500 flops | cluster 293-294, top 95-339; all 46 shift correctly on the stitched databases | open until the final netlist | `make scan-shift` |
| flat timing, abutted copies | no negative slack | before routing: -28 ps setup inside the cluster, hold not yet repaired; all 16 cross-slice links pass | open | `make flat-timing` |

## Closed and open

Closed: the specification, the interface guide and the integration notes; the
RTL of both levels at full size (6 elements per cluster, 4 x 26,411 + 9,291 =
114,935 placed cells); the testbench with its reference model, coverage and
mutants of both levels; the four-state reset check; the constraints of both
modes at both levels, which pass `signoff run --early`; and both levels placed
at 1,176 ps within the timing target.

The cluster partition is signed off: `signoff run signoff/cluster.toml`
gave SIGNOFF PASS on its routed GDS (run `cluster-signoff-1`).

Open: the slice's routing, GDS and full sign-off run, the
flat-timing, idle-power and scan-shift checks on final netlists, and the
locked throughput goal that names the 8-element figure. Each failing sign-off
item stands in [signoff/pending](signoff/pending) with its figure. The design
is not signed off.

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

    make cluster-place slice-place    # both levels through placement
    make cluster-gds cluster-views    # the cluster to GDS and its hand-off views
    make slice-gds                    # the slice to GDS on the cluster's views
    make cluster-signoff              # the cluster's full sign-off run

The stages after placement (scan stitching, clock tree, repair, routing,
GDS) are written for both levels but have not yet run to completion, so no
routed figure is claimed here. The project's own checks are
`make reset-xcheck flat-timing vt-share check-outline scan-shift idle-power`.

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run.
