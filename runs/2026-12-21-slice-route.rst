Slice routing on the routed cluster's views
===========================================

The slice was taken from placement to detailed routing four times on the
views of the routed and signed-off cluster (RTL c7424b5). Each run kept the
placement engine's settings and changed only what the previous run's reports
called for.

==============  ========  ===========  ========  ==========  ==============  ==============
run             flow      setup (SS)   TNS (ps)  hold (FF)   first pass      last pass
                          at global
                          route (ps)
==============  ========  ===========  ========  ==========  ==============  ==============
slice-groute-2  5e87068+  -25.9        -276      +2.8        9,697           not run
slice-groute-3  cf27729   +3.8         0         +1.1        5,524           107 (stopped)
slice-route-1   851bb17   +5.2         0         +0.6        5,324           0
==============  ========  ===========  ========  ==========  ==============  ==============

.. image:: pictures/slice_route.png

The picture is the routed slice of slice-route-1 without its supply grid,
with the clusters drawn as their abstracts.

"First pass" and "last pass" count the detailed router's violations after
its first and last iterations. Timing is at global route, in the func mode
with 5% OCV and 35 ps of setup uncertainty.

X-net inputs across the spine
-----------------------------

In slice-groute-2 every failing path ran from a west or east X-net input to
the diagonal input of the cluster across the spine::

    xnet_w_in[51] (in)                           8.5   1356.7
    input570/Y (BUFx12f_ASAP7_75t_L)            25.5   1382.2
    g_cluster[0].u_cluster/xnet_sw_in[3]        77.2   1459.3   (slew 231 ps)
    slack (VIOLATED)                                   -25.9

The words at the spine's ends feed the cluster beside the port and the
cluster across the spine, 117 um away, and the port buffer stands at the
pin. A repeater halfway along each far branch (170 of them) took the branch
from 77 ps to 44 ps. The clusters' registers were also brought to half a
buffer after the top's mean arrival at SS (12 ps), since every cluster
output kept about 100 ps of slack.

The clock tree
--------------

Both root multiplexers (AO22x2) stood at the clock ports on the west edge
and drove the wire to the tree's root themselves (98.5 ps, slew 177 ps). A
BUFx12 beside each one, added once the tree is built, took the top's mean
register arrival at SS from 596 ps to 550 ps, which saves about 5 ps of OCV
on every port path.

Global routing's incremental mode stopped in timing repair with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(15, 322) usage=65535``. The repair now works on the first routes, and the
nets are routed again after legalization.

Detailed routing at the edges
-----------------------------

slice-groute-2's first pass left 4,058 of its 9,697 violations along the
west and east edges of the two copies mirrored in y, whose M6 pins lay off
the slice's M6 tracks. The floorplan now lays a second M6 pattern through
those pins, as it already did for M5 in the copies mirrored in x, and the
first pass of slice-groute-3 left 5,524.

slice-groute-3 converged slowly (186 violations after ten passes, 107 after
seventeen) and was stopped. Every one of the 186 lay within 5 um of the die
edge: M4, M5 and V3 shapes of the west-edge pins against the M5 supply strap
that stood at x = 0.3 um, M6 port stubs against the ends of the M6 straps at
both edges, and M7 spine pins that could not drop to M6 under those straps.
pdngen had also made supply pins of every strap and rail end at the die
edge. The grid now starts its M5 straps 2 um in, cuts the M6 straps back 1
um from the west and east edges and keeps the supply pins on M7 alone.

slice-route-1 then routed with 0 violations after its last pass (727
after the second, 13 on M5 at the south edge for several passes, 0 at the
end) and 0 antenna violations, in 75 minutes on 8 threads.

Hold after routing
------------------

With extracted parasitics the routed slice missed hold at the fast corner
at 60 endpoints, by up to 15.4 ps, most on the write data of the staging
banks (typical-only view, 10% derate) and some AXI read data::

    u_staging.g_bank[0].u_sram.u_ram/wd_in[73]   hold -15.4 ps (FF)   setup +382 ps (SS)
    u_axi_slave.s_axi_rdata[15]$_SDFFCE_PN0P_/D  hold -12.1 ps (FF)   setup +562 ps (SS)

These had read +0.6 ps at global routing. A hold stage now lists every
endpoint within 5 ps of a miss from an extracted session, puts one BUFx2
in front of it for every 10 ps it lacks (93 buffers at 60 endpoints), and
routes the changed nets again in a session of its own, because extraction
drops the router's patches from the database it runs in. Its detailed
routing was stopped in its third pass (548 violations after the second) to
leave the machine to the sign-off run below, so the hold stage has no
result yet. The post-route VT repair, run on the database before it,
swapped 4 cells (setup +0.8 ps with both corners loaded). The ECO stage
also lists func paths at FF only, which leaves the shift-mode misses below.

The clean make of the cluster
-----------------------------

cluster-make-1 is one ``make`` of the cluster from the committed flow into a
folder of its own, with the make file's settings kept to their own stages.
It does not reproduce the signed-off database, which was built stage by
stage while those settings still passed on to earlier stages (two corners in
placement and the post-route repair):

============================  ====================  ====================
figure                        cluster-signoff-1     cluster-make-1
============================  ====================  ====================
setup at SS (sign-off)        +3.8 ps               +5.1 ps
hold at FF (sign-off)         +6.4 ps               +4.2 ps
cell area (sign-off)          3,772 um2             3,730 um2
cells in the netlist          30,136                29,555
routing violations            0                     0
clock-pin slew at TT          within 60 ps          63.9 ps at one pin
verdict                       SIGNOFF PASS          SIGNOFF FAIL (clocks)
============================  ====================  ====================

The LEF abstract and the scan chains are the same in both. The signed-off
cluster's timing views were written before the last change to the cluster
SDC, which gave scan_out its budget, so their scan_out arcs differ from a
clean build's by about 50 ps. The slice still stands on the signed-off
cluster.

Sign-off of the routed slice
----------------------------

slice-signoff-1 is ``signoff run signoff/slice.toml`` with the configuration
of cf27729 on the routed slice before the hold stage: the database of
slice-route-1 (flow 851bb17) with the four VT swaps, filled and streamed with
the cluster's GDS (123 MB). Its lines::

    FAIL  slack        31 of 36 items passed
          fail hold/func/TT: -0.001173 ns, u_router_stage2.locked_q[7] to u_axi_slave.s_axi_rdata[15]
          fail hold/func/FF: -0.012397 ns, bank_wd[73] to u_staging.g_bank[0].u_sram.u_ram/wd_in[73]; 38 of 5351 endpoints miss
          fail hold/shift/SS: -0.068553 ns, scan_in[40] to u_axi_slave.s_axi_bresp[1]/SI; 3 of 5357 endpoints miss
          fail hold/shift/FF: -0.041444 ns; 35 of 5357 endpoints miss
    FAIL  clocks       12 of 13 items passed
          fail port_skew/func/SS/core_clk: 0.072211 ns (at most 0.0588), u_staging.u_row_scheduler.bank_wd[6]
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.1747 % (at most 2), 15.2 mV at g_cluster[3].u_cluster
          fail drop/VSS: 2.2117 % (at most 2), 15.5 mV at g_cluster[2].u_cluster
    FAIL  structure    fail constant_output: s_axi_rdata[26], s_axi_rdata[30]
    FAIL  crossings    fail unlisted/func: axi_rst_n, core_rst_n to their synchronizers
    ERROR record       runs/signoff.csv has no row for slice
    PASS  drc, lvs, levels, routing, grid, placement, macros, electrical, parasitics,
          corners, sdc, constrained, exceptions, power, equiv, rtl, gatesim, bench,
          coverage, mutants, design, size
    SIGNOFF FAIL slice (not signed off): 23 passed; failed: structure, crossings, ir, slack, clocks, record; open: goals

Setup is met at every corner: +2.2 ps (SS), +105.8 ps (TT), +159.2 ps
(FF) in func. The structure and crossings failures were gaps in the
configuration: the two read-data bits are 0 in every register, and the
resets have their synchronizers. With both listed, ``--only
structure,crossings`` passes on the same layout. The hold, port-skew and IR
items stand in signoff/pending with their causes. DRC passed on the merged GDS
in its 156 windows, and levels found the cluster's own run passing on the
same GDS and RTL. The run took 48 minutes. Its figures: die 73,383 um2,
top-level cell area 1,693.8 um2, 196,240 um of wire, 150.1 mW on the
workload with each cluster at its own 34.6 mW.

The run's partial verdict and figures are not in runs/signoff.csv, because
it is not a whole run on the current configuration.

Own checks on the routed databases
----------------------------------

On the databases of cluster-signoff-1 and slice-route-1 (before the hold
stage): SLVT share 1.7% (cluster) and 0.0% (slice), outline, channel
(11.90 um) and pin order pass, and all 46 scan chains return their pattern
(longest 339 flops). Idle power is 2.83% of full load for standard cells
(1.41 of 49.78 mW), run with the cluster's final SPEF and the slice's SPEF
from slice-signoff-1, because the slice's final stage had stopped before
writing its own; 863 drivers had no parasitics::

    idle-power: idle / full load = 1.4112 / 49.7831 mW = 2.83%, limit 15%
    idle-power: RESULT: PASS (idle 2.83% of full load on the final netlists)

Not done
--------

- The hold stage's routing, and sign-off on its layout.
- Shift-mode hold: the list of the hold stage covers func paths at FF.
- The staging branch's port skew, which needs delay at its root in the tree.
- The IR drop, which needs denser or wider M7 straps over the clusters.
- A whole sign-off run on the current configuration, with --record.
- Flat timing on the final netlists.
- Shared code: ``duplicates`` finds the slice's mirrored-copy procedures for
  x and y alike, and the post-route VT repair and swap replay repeated
  between the cluster's and the slice's stages. They were left as run, so
  that the scripts stay those that built the layouts.
