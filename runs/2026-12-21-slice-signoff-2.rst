Slice second pass: IR drop, port skew, hold before routing
==========================================================

The slice was taken from its power grid to GDS once more on the views of the
signed-off cluster (cluster-signoff-1), RTL c7424b5, with the fixes that the
reports of slice-signoff-1 called for. The layout is the flow's own output:
``make slice-gds`` rebuilt postroute, final and GDS from the routed database
with the committed stages, and its netlist and DEF are byte-identical to those
that sign-off judged.

=================  ===========================================================
run                what it is
=================  ===========================================================
slice-route-2      power grid to GDS, flow of this record
slice-signoff-2    ``signoff run signoff/slice.toml`` in full on that layout,
                   then again with ``--record`` on the committed configuration
flat-timing-2      ``scripts/flat_timing/run.py --stage final`` on the
                   sign-off layouts of slice-signoff-2 and cluster-signoff-1
cluster-make-2     the cluster from its clock tree to its views with the
                   leaf-buffer move, and ``signoff run --only slack,clocks``
=================  ===========================================================

.. image:: pictures/slice_route_2.png

The picture is the routed slice of slice-route-2 without its supply grid,
with the clusters drawn as their abstracts.

What changed and why
--------------------

IR drop. Sign-off's drop analysis draws a cluster's current at its M6 pins
along the cluster's center line, where the memories stand back to back. The
top's M7 straps every 10.8 um fell 2.2 um (VDD) and 3.2 um (VSS) beside that
line, and the cluster's 0.288 um M6 pins carried the current that distance.
An own estimate in OpenROAD with only the clusters' power (34.6 mW each) and
the chip's feed points read 22.4 mV on VDD with the old grid, 21.9 mV with M7
straps twice as wide (which the M7 width table does not allow anyway), and
13.0 mV with a VSS and VDD pair along each cluster column's center line; VSS
went from 15.5 to 8.4 mV. The pair is in the flow (flow/slice/pdn.tcl), the
chip's M8 straps feed it as they feed every other strap, and
``[power] sources`` in signoff/slice.toml lists those crossings.

Port skew. The tree builder hung u_staging.u_row_scheduler.bank_wd[6] near
the root of the staging branch, 58 ps before the mean register arrival at
CTS and 72.2 ps after routing. Every port register more than 30 ps before the
mean at SS now gets delay buffers ahead of its clock pin (two here)::

    cts: u_staging.u_row_scheduler.bank_wd[6]$_DFFE_PP_/CLK of core_clk 56.6 ps before the mean, 2 delay buffers

Hold in shift. The shift mode times each scan_in from the mean register
arrival with nothing outside, into the first flop of a top chain, and the AXI
chain's first flop sits about 95 ps after the mean. The func SDC holds
scan_in by case analysis, so no session of the flow had timed those paths.
Global routing's hold repair now frees the scan inputs and gives them that
minimum against core_clk::

    u_axi_slave.s_axi_bresp[1]$_SDFFE_PP0P_/SI   96.8 (MET)   slow
    u_axi_slave.s_axi_bresp[1]$_SDFFE_PP0P_/SI   29.8 (MET)   fast

Hold in func. Extraction after routing read up to 16 ps less hold than the
global-route estimate in slice-route-1, so hold is repaired to a 20 ps margin
at global routing. The resizer reached +14.4 ps (``RSZ-0064 Unable to repair
all hold checks within margin``).

Post-route resizes. ``repair_timing -sequence vt_swap`` after routing still
sized three cells up (``RSZ-0051 Resized 12 instances: 3 up, 0 up match, 0
down, 9 VT``). Two were the east X-net port buffers at the die edge, which
then overlapped the edge taps (``DPL-0005 Overlap check failed``) and would
not have kept their routed pins. The post-route stage now takes any resize
back to the cell's own size, in the threshold voltage that the repair chose.

The hold stage after routing. With 20 endpoints listed (worst -9.7 ps at FF)
it put 30 delay buffers in, but its incremental detailed route reran the whole
slice in every pass, about 17 minutes each at 8 threads, from 557 to 502
violations in two passes. It was stopped; the stage is now off unless
``SLICE_HOLD_ECO=1``, and passes the routed database on.

Figures
-------

=====================================  =======================================
figure                                 value
=====================================  =======================================
global route (slice-route-2)           setup +1.4 ps (SS), hold +14.8 ps (FF),
                                       no overflow, 52,870 um2 at 72%
detailed route                         5,853 violations after the first pass,
                                       908 after the second, 0 at the end;
                                       0 antenna violations; 61 minutes at 8
                                       threads
post-route, both corners loaded        setup -10.2 ps, then -3.0 ps after the
                                       threshold-voltage swaps
hold list after routing                20 endpoints within 5 ps, worst -9.7 ps
                                       (FF), all into the AXI slave
sign-off setup                         -1.4 ps at SS on one endpoint
                                       (xnet_e_in[43] to g_cluster[3]
                                       xnet_sw_in[11])
sign-off hold, func                    -6.1 ps at FF, 10 endpoints
sign-off hold, shift                   -1.8 ps at FF, 2 endpoints
                                       (scan_in[43], scan_in[42])
static IR drop                         1.19% VDD, 1.20% VSS (limit 2%),
                                       from 2.17% and 2.21%
port register skew                     within the limit at every corner
=====================================  =======================================

The whole run ended::

    figures: ... die_area_um2=73383 core_area_um2=73275 cell_area_um2=1842.2 wire_length_um=1.9867e+05
             power_mw=150.28 period_ns=1.176 setup_slack_ns=-0.001422 hold_slack_ns=-0.006087 ...
    SIGNOFF FAIL slice (not signed off): 25 passed; failed: ir, slack, clocks; open: goals, record;
             not applicable: frozen, antenna, rebuilt, faults

DRC, LVS, levels, routing, grid, placement, macros, electrical, parasitics,
corners, sdc, constrained, exceptions, power, equiv, rtl, gatesim, bench,
coverage, mutants, structure, crossings, design, size and lock passed. ir and
clocks failed only on their pending rows, under which nothing failed any
more (``nothing fails under the pending row ...: remove the row``): the drop
and the port skew now pass. slack failed on the setup item, which had no
row. The pending list now drops those two rows, lists the setup item, and
gives the hold items their new figures. The repeat of the whole run with ``--record``, on a clean clone of 6c27b84
(the configuration of this record) and the same layout, wrote the slice's
row in runs/signoff.csv and ended::

    OPEN  slack        (setup/func/SS, hold/func/FF, hold/shift/FF, each on its pending row)
    OPEN  goals        1 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN slice (not signed off): 27 passed; open: slack, goals;
             not applicable: frozen, antenna, rebuilt, faults, record

Every check that fails is on the pending list, and every other check
passes: DRC, LVS, IR, clocks, routing and the rest.

The top has 14,492 standard cells (taps and fill left out) with 1,842.2 um2
of cell area, against 12,461 and 1,693.8 um2 in slice-signoff-1. The growth
is in hold buffers: the final database has 4,321 cells named hold*, against
2,295 before, all other name groups within a few cells; they come from the
repair at global routing, with its 20 ps margin and the freed scan inputs
(the resizer's own line reports only ``Inserted 35 hold buffers``).

Flat timing
-----------

flat-timing-2 read both levels' sign-off netlists and SPEF::

    func slow setup    WNS -81.7 ps   TNS -36583.9 ps
    func fast hold     WNS  -6.1 ps   TNS    -35.0 ps
    shift fast hold    WNS  -2.7 ps   TNS     -3.5 ps
    FAIL flat-timing: 3 timings fail (sign-off layouts with extracted parasitics)

Every link between abutted copies passes (64 checks). The hold misses are the
sign-off ones. The setup misses all end inside the clusters, on X-net inputs
into memory write data, operand, send and X-net registers (200 endpoints
listed), and the worst path shows why the hierarchical sign-off reads
-1.4 ps where the flat one reads -81.7 ps::

    g_cluster[1].u_cluster/.../u_regfile/words[0]/CLK     581.6   reference register (flat mean)
    xnet_e_in[43] (in)                                   1289.6   706 ps after it
    g_cluster[3].u_cluster/input2590/Y (BUFx2)           1477.7   127.4 ps, 8.9 fF inside the cluster
    g_cluster[3].../ex_operand_d[11]/D                   1702.8
    cluster_3_clock2848/Y                                1482.2   cluster 3's pin, 51 ps before cluster 1's
    g_cluster[3].../ex_operand_d[11]/CLK                 1675.1   82 ps before the reference
    slack (VIOLATED)                                      -81.7

Three causes add up. The flat mean counts the clusters' registers, which the
trim puts after the top's own mean (581.6 ps against about 550 ps). After
routing, the clusters' clock pins spread by about 51 ps at SS, where the tree
was balanced on estimated wires; the hierarchical sign-off holds a macro's
pin only to 500 ps. And the cluster's Liberty view has scalar setup values
without OCV on its inside, while the flat run derates the cluster's own cells
by 5%: ``write_timing_model`` on the signed-off cluster at SS wrote the same
values for xnet_sw_in[7] (setup 58.25 ps rise, 76.33 ps fall) with the SDC's
5% derates and with every derate set to 1.0. None of these is repaired in
this pass.

The cluster's clean build
-------------------------

cluster-make-1 missed one clock-pin slew at TT (63.9 ps against 60 ps at
element[5].u_element/dec_rd[0]). The tree builder had left the leaf buffer of
that gated branch beside its clock gate, 46 um from its registers, and its
estimate on M5 read 41 ps at SS. The clock-tree stage now moves every leaf
buffer whose registers lie more than 25 um away to the middle of their
bounding box (10 buffers). In cluster-make-2 the worst clock-pin slew at TT
is 35.1 ps and clocks pass, setup is +5.2 ps at SS, but hold at FF misses by
2.7 ps at 5 endpoints (xnet_se_in[12] into element[5]'s memory write data),
the setup- and hold-critical path of the block. That build is not adopted;
the slice stands on cluster-signoff-1.

Hold after the second pass
--------------------------

The three hold items of slice-signoff-2 were traced on the databases of
slice-route-2, without a new sign-off run. The fixes are in the flow as
scripts of their own (flow/slice/layer_rc_fit.tcl, layer_rc.tcl,
clock_rc.tcl, estimate.tcl, merge_spef.py, shift_corners.tcl,
shift_hold.tcl, holdlist_shift.tcl) and in the post-route hold stage. The
global-route stage does not use them yet.

=================  ===========================================================
run                what it is
=================  ===========================================================
slice-rc-1         estimate against extraction on route.odb of slice-route-2,
                   with the platform's and with fitted wire figures
slice-groute-4     the global-route stage with the calibrated hold repair and
                   the shift session, from cts.odb of slice-route-2, on one
                   thread; slice-groute-0 is the committed stage on the same
                   input
slice-hold-eco-1   the post-route hold stage on a copy of route.odb, 32
                   delay buffers, stopped after two passes
slice-hold-eco-2   the same with the clock nets' rules off while routing,
                   routed clean in three passes
=================  ===========================================================

Estimate against extraction. The hold repair at global routing works on
``estimate_parasitics -global_routing`` with the platform's wire figures.
On route.odb those figures read 19% more capacitance and 21% more
resistance than extraction over all nets, and 41% and 30% more on the 615
clock nets, whose wires have double spacing and few neighbours. Hold
between the trees suffers most: on the worst endpoint the launch through
the staging clock gate comes 37.3 ps late in the estimate and the AXI
capture only 11.3 ps::

    u_axi_slave.rows_copy_q[1]   estimate +23.3 ps, extracted -9.7 ps
                                 launch clock +37.3, data +7.0, capture clock +11.3 ps

layer_rc_fit.tcl fits each layer's resistance and capacitance to extraction
by least squares over the nets' guide lengths (each estimate gives one layer
1 fF/um and the others none), once over all nets (layer_rc.tcl) and once
over the clock nets (clock_rc.tcl). ``estimate_slice_parasitics``
(estimate.tcl) estimates with both and takes the clock nets' parasitics
from the second. The figures are the difference of estimated and extracted
slack (ps) at the worst 50 endpoints at FF, picked by extraction:

==============================  ==============  ==============
wire figures                    func mean, max  shift mean, max
==============================  ==============  ==============
platform (setRC.tcl)            25.0, 40.7      19.0, 31.2
fitted, all nets                12.1, 20.1      9.0, 18.3
fitted, clock nets apart        1.5, 10.2       1.7, 10.3
==============================  ==============  ==============

With the clock nets apart the worst endpoint reads -9.3 ps against -9.7 ps
extracted. The hold margin at global routing follows as 11 ps, the largest
difference rounded up. Setup does not improve alike: at the worst 50
setup endpoints at SS the fitted figures read the X-net buses up to 35.8 ps
better than extraction (g_cluster[3] xnet_sw_in[11]: +37.9 against +2.1),
where the platform's read at most 11.4 ps better, because those long
parallel nets couple more than the average net. The proposed stage keeps
the platform's figures for slew and setup and repairs hold with a setup
margin of 36 ps.

Shift. The shift SDC holds scan_en at 1, and OpenSTA then passes no edge
through the clock gates' conditional CLK to GCLK arcs, so with the
platform's views every register behind a gate has no clock in shift. With
those views the routed slice read +14.9 ps in shift where sign-off reads
-1.8 ps. shift_corners.tcl reads run-time copies of the sequential views
without the condition, written to the build folder, and then the flow
reads -4.6 ps on slot_q[56]/SI, sign-off's endpoint. The functional session
had given scan_in a minimum of 0 against core_clk's mean, where the shift
mode counts from the mean of both trees behind the gates (the reference
register is u_axi_slave.awaddr_q[0], 304.7 ps at FF).

shift_hold.tcl is a shift-mode session on the global routes: it puts delay
buffers ahead of each SI pin within 11 ps, and ahead of a functional
endpoint only where that endpoint's functional setup slack, which the
functional session lists, covers the buffers. In slice-groute-4::

    shift_hold: round 1, u_axi_slave.s_axi_bresp[1]$_SDFFE_PP0P_/SI at -44.1 ps, 6 delay buffers
    shift_hold: round 1, u_router_stage2.g_input[5].u_buffer.slot_q[56]$_DFFE_PP_/SI at -1.1 ps, 2 delay buffers
    shift_hold: 160 delay buffers, 180 endpoints under the margin left as they were

==============================  ================  ================
global routing                  slice-groute-0    slice-groute-4
==============================  ================  ================
hold buffers added              2,047             388, and 160 in
                                                  shift
instances                       23,467            21,968
setup at SS (platform figures)  +1.4 ps           -2.5 ps
hold at FF, func                +14.8 ps          +4.8 ps
                                (platform)        (calibrated)
hold at FF, shift               not timed         +2.9 ps, scan
                                                  inputs +18.3 ps
==============================  ================  ================

The committed stage freed scan_en, so every chain hop was repaired against
the functional clocks with 28 ps of uncertainty between the trees. That and
the 20 ps margin account for most of its 2,047 buffers. The setup miss of
slice-groute-4 is one hold buffer on the stg_out_ready input (hold5613,
34.5 ps at SS), which the setup margin did not keep out. The calibrated
func repair stopped at +4.8 ps (``RSZ-0064``) against its 11 ps margin, so
extraction may read down to about -5 ps there. Neither layout was routed.

Post-route hold stage. detailed_route on a routed database runs its first
three passes in an incremental mode: every pass visits the whole slice (17
minutes at 8 threads, 44 at 3), and only nets without wires may be routed
or ripped up. A violation against a routed net therefore stays until the
fourth pass. Two sources were found. New buffers stand under other nets'
wires and beside other cells' pins; the stage now removes the wires of
every net with a guide on M1 to M3, or a pin, within 1 um of a new buffer
(939 nets). And the clock nets with a rule (CTS_NDR_80 to 82, 220 nets)
lose, when read back, the mark that exempts their pin-access wires from
the double spacing, so the router reports them against the rails. After
the second pass of slice-hold-eco-1, 423 of the 527 violations were M1 and
M2 spacing on such nets, 155 of them the same M1 markers as after the
first pass; slice-hold-eco-1 went 1,598, 527 and was stopped. The stage now
takes the rules off while the router runs, and puts them back after it.
slice-hold-eco-2 ran the stage so, at 4 threads, with the same 22 endpoints
(20 in func and 2 more in shift) and 32 delay buffers::

    holdfix: wires of 939 nets removed, 32 of them changed
    holdfix: rules of 220 clock nets off while routing
    [INFO DRT-0199]   Number of violations = 1229.     (no M1 spacing left)
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 0.
    holdfix: detailed route took 2042 s
    [INFO ANT-0002] Found 0 net violations.

==============================  ================  ================
flow timing at FF, extracted    route.odb         slice-hold-eco-2
==============================  ================  ================
hold, func                      -9.7 ps           +0.3 ps
hold, shift (run-time views)    -4.6 ps           +1.2 ps
detailed-routing violations     0                 0
==============================  ================  ================

The flow's own timing reads func hold about 3.6 ps worse than sign-off
(-9.7 ps against -6.1 ps on the same wires). Neither GDS, DRC and LVS nor
sign-off ran on slice-hold-eco-2, and its setup was not judged against
sign-off. holdlist.tcl listed hold to a margin of 5e-12 ps instead of 5 ps,
so the lists held misses only; it now lists to 5 ps, and runs
holdlist_shift.tcl, the same list in shift, in a session of its own. The
two runs above used the old lists.

Not checked: the figures were fitted and judged on the same database, and
no other layout confirms them. The comparison sessions read the SDC before
the parasitics, so their port budgets count from a mean clock arrival
without wires. groute.tcl reads its SDC before any estimate as well.
