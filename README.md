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

Figures come from the runs named in the last column, at the commit given in
[runs/README.rst](runs/README.rst).

| target | specification | measured | state | run |
|---|---|---|---|---|
| element operations per cycle | 24 at 6 elements (32 at 8) | 24.00 | met at 6 elements | bench `+test=workload` |
| full reload | 3,072 beats at 6 elements (4,096 at 8) | 3,072 cycles | met | bench `+test=reload` |
| OR-tree latency from the result register | at most 5 cycles | 3 cycles | met | bench assertions |
| X-net move, stage-2 grant | one cycle each | one cycle | met | bench assertions |
| testbench, coverage, mutants | pass, 90%, 85% / 70% | see runs | see runs | `signoff --only` |
| placed WNS, slow corner, func | no worse than -59 ps | see runs | open | placement runs |
| core_clk | 1,176 ps at SS 0.63 V 100 C | - | open | - |
| hold at FF | met | - | open | - |
| SLVT share per level | at most 28% | - | open | - |
| idle power | at most 15% of full load | - | open | - |
| static IR drop | 1% cluster, 2% slice | - | open | - |
| scan chains | at most 500 flops | - | open | - |

## Closed and open

Closed: the specification, the interface guide, the RTL of both levels at full
size, the testbench with its reference model, the four-state reset check, and
the cluster's functional sign-off items (design, bench, coverage, mutants).

Open: everything from clock-tree synthesis on, at both levels, and the
sign-off items that need a routed layout. Each open item stands in
[signoff/pending](signoff/pending) with its figure.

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
    make signoff                      # every level to GDS and sign-off

Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before a long run.
