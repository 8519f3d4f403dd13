Cluster sign-off
================

``signoff run signoff/cluster.toml`` in full, on the routed cluster built by
the flow committed with this record, gave::

    SIGNOFF PASS cluster

Every check passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and record. frozen, antenna (ASAP7 has no antenna rules), rebuilt,
levels, goals and faults had nothing to judge.

=================================  ==========================================
figure                             value
=================================  ==========================================
setup slack, func, SS / TT / FF    +3.8 / +86.5 / +134.1 ps
hold slack, func, FF / TT / SS     +6.4 / +15.3 / +29.2 ps
setup slack, shift, SS             +7,498 ps
clock latency, skew                266 ps, 70 ps (SS)
port register skew                 33.5 ps
static IR drop                     0.58% (4.0 mV, limit 1%)
power on the workload              34.6 mW (23.5 mW memories, 2.7 mW clock)
die, core                          11,989 um2 (90.07 x 133.11 um), 11,750 um2
cell area                          3,772 um2 without fill and taps
placed cells                       30,130
DRC, router violations             0 beyond the kit's stock markers, 0
=================================  ==========================================

Causes found on the way and their fixes:

* The first detailed route stopped (DRT-0255): every memory pin lay half an
  M4 pitch off the track grid. The floorplan now moves each memory onto it.
* Memories hung straight on a clock leaf were clocked 50 ps late, and their
  input hold could not be met. Each memory now has its own BUFx4 on the tree
  net whose arrival is nearest the flops' mean.
* Sign-off first read -3.8 ps at SS on X-net inputs to the memories' wd_in:
  timing both corners together put the port-budget reference register about
  10 ps off sign-off's. The post-route repair now times the slow corner alone,
  with the extracted parasitics read first.
* ``scan_out`` had no port budget in the func mode; it now keeps the spine's
  353 ps.

The path from an X-net input through the store-data bypass into the memory's
wd_in is both the setup-critical and the hold-critical path of the block. The
memories have a typical-only view (10% derate), so their figures are
estimates. runs/signoff.csv is written by ``signoff run signoff/cluster.toml
--record``.

Not yet shown: that a clean rebuild reproduces this database. After the
routed database was made, the stitching, clock-tree and chain-trace scripts
were tidied without a change of function, the setup script was edited during
a rebuild of the same content, and the cluster SDC gave ``scan_out`` the
spine's budget in place of 0 (its paths have over 700 ps of slack). The
database was not rebuilt for these, so the signed-off database comes from the
stages as they were run, not from a clean ``make`` of this commit.
