Baudette-PEA slice specification
================================

The Baudette-PEA slice is the repeated tile of an array processor that carries
64 slices under one instruction sequencer. A slice holds 24
processing elements in four copies of one hardened cluster partition
(``pea_cluster``) and a top level (``pea_slice``) in a central spine. The
sequencer broadcasts one decoded 64-bit instruction per cycle, and every
element executes it under its own activity mask: one 16-bit ALU operation
(with an 8x8 multiply step) on an 8-entry register file, and one load or store
of a register pair in its private 1 KB memory. The slice sustains 24 element
operations per cycle at 850 MHz in ASAP7.

What is seen at the ports and the registers is given in the interface guide
(doc/interface.rst). This document is the plan: the units, the floorplan, the
clocking, the power and test structure, and the sizes and margins derived from
the requirements. Integration rules for the chip are in doc/integration.rst.

Organisation
------------

===============  ==========================================================
level            content
===============  ==========================================================
``pea_cluster``  ``CLUSTER_ELEMENTS`` elements (6) in two columns, the cluster
                 input register stage, router stage 1, the first OR-tree
                 level and the row-register path; six ``fakeram7_256x32``
``pea_slice``    four clusters; the instruction pipeline with the X-net
                 direction remap and the clock-gate enables; the OR-tree
                 root; router stage 2; staging with two ``fakeram_256x128``
                 banks; the AXI4-Lite slave; reset synchronizers, clock
                 multiplexers and root clock gates
===============  ==========================================================

Element
^^^^^^^

Each element has an 8-entry 16-bit register file, a 16-bit ALU with an 8x8
multiply step (16-bit product, with an accumulate form), a 1-bit activity mask
with condition flags, an 8-bit address register, a 16-bit X-net output register
and a private 256x32 memory. A masked element keeps every register, its X-net
output and its memory unchanged but still executes mask instructions, as the
G register does in the older array chip ("The Design and the Testing of a
64-Processor Array", section 2.2.3).

The element pipeline has four stages after the cluster input register:

=======  ==================================================================
stage    work
=======  ==================================================================
D        decode into one-hot controls
R        register file read with bypass, private memory access (address,
         write data and enable sampled at the end of R)
E        ALU and multiplier, X-net select, memory read data, flags, mask,
         address register, send and receive buffers; the result register
         is written, and a load or receive writes its pair directly
W        register file written from the result register
=======  ==================================================================

Results are bypassed from E and W, so every instruction sees the results of
all earlier ones. The sequencer has no stall input and nothing in the element
pipeline stalls, so every element of every slice runs in lockstep. The X-net
output register is written at the end of E and read by a neighbour's XMOV in
its E stage, so the visibility distance is one instruction.

The longest paths of the element start at the E-stage multiply-accumulate or
at a late X-net input, and end at the result register or, through the bypass,
at the write data of the next instruction's store (50 ps setup at the memory).
A mask condition reads the flags as earlier instructions left them, because
the flags of the instruction in E settle too late to gate the next store's
write enable. The memory's chip enable rises for every load and store, masked
or not, so that the mask reaches only the write enable.
The memory pins are on the macro's west edge and face the element's logic.

Cluster
^^^^^^^

The cluster registers the instruction once at its pins and decodes it for
its elements; synthesis shares the decode registers that are equal in every
element. Router stage 1 gives every element a
one-packet send buffer and a one-packet receive buffer, sends round-robin on
one 17-bit link to the spine, and holds arriving packets in a two-flit input
buffer until the destination's receive buffer is free. The OR level registers
the OR of the active elements' flagged results.

Each element has a 32-bit row register. The top writes the row registers one
element a cycle over a 32-bit bus, and one row command writes every row
register into its memory at the same address in the same cycle (or reads a row
into the row registers). All 24 memories of the slice are so loaded at once, as
in the older chip ("The Design and the Testing of a 64-Processor Array",
section 1.2.3).

Slice top
^^^^^^^^^

==================  ===========================================================
unit                content
==================  ===========================================================
instruction         west input register, spine register, one register per
pipeline            cluster with the direction remap, the row-command slot and
                    the in-flight valid register for the clock-gate enables
OR-tree root        OR of the four cluster results, a spine register and a west
                    output register
router stage 2      8x8 crossbar, a two-flit input buffer per input, one
                    separable allocator (request to grant in one cycle), a
                    two-entry output register per output; wormhole, one packet
                    per output at a time
staging             two banks, 64-to-128 and 128-to-64 packing, the four
                    32-bit cluster buses and the row scheduler
AXI4-Lite           slave on axi_clk with the staging command and status
                    registers, identification and router status
==================  ===========================================================

The number of elements per cluster was set from the first synthesis. At 8
elements a cluster came to 35,299 cells, so four clusters and the top would
have held about 153,000 cells. At 6 elements the slice holds about 119,000,
the nearest of 6, 8 and 10 to the planned 110,000. Throughput and reload time
scale with the element count: 24 element operations per cycle and a full
reload of 3,072 beats.

The four cluster instruction registers differ only in the remapped direction
bits, so synthesis would merge the rest into one register driving all four
clusters (259 ps of slew at placement). The slice's synthesis marks them to be
kept, so that each cluster has its own register, placed near its pins.

The mirrored clusters see the instruction in their own frame: the top swaps
east and west for the north-east copy, north and south for the south-west copy
and both for the south-east copy, and maps slice element numbers to local
indices for router stage 2. The cluster netlist is the same in all four places.

Stage 2 serves chip ports ahead of cluster inputs, and round-robin within each
group. Its grants depend only on registered state (input buffer heads, output
occupancy and locks), so the allocator is a few gate levels deep. It keeps its
request and grant signals by name and at least 120 ps of setup slack on its
grant endpoints, because the starvation guard of the first ECO adds two or
three gate levels there.

Staging
^^^^^^^

A row is one 32-bit word of every element's memory, so it takes
``CLUSTER_ELEMENTS`` bank entries of 128 bits, and a block is
floor(256 / ``CLUSTER_ELEMENTS``) rows (32 at 8 elements, 42 at 6 and 25 at 10,
with a short last block). One bank fills from ``stg_in`` at 64 bits per cycle
while the other drains at 128 bits per cycle, one word to each cluster bus.
Draining a row takes ``CLUSTER_ELEMENTS`` bus cycles and one row command, so a
block drains in well under the 2 x 256 cycles that the other bank takes to
fill. A full reload of 24 KB is therefore 128 input beats per element, 3,072
beats at 24 elements, with the input never held off.

A row command uses a cycle in which the instruction that reaches the elements'
read stage makes no memory access. The scheduler inspects the instruction in
the spine and sends the row command beside it, so the command meets the free
slot. A program that uses the memory in every cycle stalls staging.

Sizes and margins
-----------------

Clock periods
^^^^^^^^^^^^^

The period is 1/850 MHz rounded down to the picosecond: 1,176 ps. axi_clk is
core_clk divided by two, 2,352 ps, and scan_clk is 10,000 ps. With 35 ps of
setup uncertainty a core path has 1,141 ps before derating, and 5% OCV on cells
and nets comes on top.

Port budgets
^^^^^^^^^^^^

Every budget counts from the mean clock arrival at the registers.

============  ======================  =============  ==========================
ports         outside (in / out, ps)  inside (ps)    note
============  ======================  =============  ==========================
``instr_``    640 / -                 501            west input register
``ortree_``   - / 590                 551            west output register
``s_axi_``    1,180 / 1,180           1,137          axi_clk, registered both
                                                     sides
``rtr_``      590 / 590               551            ready and valid from
                                                     registers
``stg_``      530 / 530               611
``xnet_``     676 / 736 in the SDC    465 / 405      470 / 470 in the limits
X-net rows    616 / 796 in the SDC    525 / 345      slice rows 2 and 3 on the
next to the                                          west and east edges
spine
============  ======================  =============  ==========================

X-net budgets of two abutted slices must add up. With the specification's 470
ps outside on each side, each slice could use 671 ps inside, and two abutted
copies would need 1,342 ps of a 1,141 ps window. Two abutted slices therefore
keep 870 ps inside together, which leaves 1,141 - 870 = 271 ps for the
abutment wire, the skew between the two trees and their OCV.

Every link runs from one slice's output to the other's input, and the two
ends are unlike. An output leaves a cluster next to its own pin, through one
port buffer. An input feeds the cluster beside it and the diagonal input of
the cluster beyond it, and the SDC's input delay counts from a reference
register whose late arrival carries 5% OCV of the top's whole tree (about 30
ps at SS) with no credit for the common path. Of the 870 ps, inputs
therefore keep 465 ps (676 ps outside) and outputs 405 ps (736 ps outside).
The row words next to the spine (slice rows 2 and 3 on the west and east
edges) feed diagonals across the 92 um spine, about 60 ps more of wire and
repeater, so their inputs keep 525 ps (616 ps outside) and the matching
outputs 345 ps (796 ps outside). Every link still sums to 870 ps. The
project's flat-timing script times a slice abutted to its own copy on each
edge and corner and confirms the split.

OR-tree latency
^^^^^^^^^^^^^^^

The element result register is written 6 cycles after the slice accepts the
instruction. The cluster OR register, the spine register and the west output
register follow, so the OR result leaves the slice 3 cycles after the result
register, within the specification's 5.

Scan chains
^^^^^^^^^^^

Chains have at most 500 flip-flops. Each cluster has 10 chains and the top 6,
46 in all (``pea_pkg::SCAN_CHAINS``). The count per cluster leaves room for
the flops that clock-tree and timing repair never add and for a chain that
stitching by location leaves longer than the mean.

Power and IR drop
^^^^^^^^^^^^^^^^^

There is one supply pair, VDD and VSS. The 3% static drop is split as 1% inside
the cluster, from its M6 pins, and 2% in the slice, from the feed points to the
cluster pins. The drops add, so the two shares together meet the 3% of the
specification. The slice is fed at the chip's M8 strap crossings over its M7
straps, at the pitch that the integration notes state. SRAM power for IR is
1.5 mW per 256x32 and 4 mW per 256x128, and each cluster instance counts at the
slice with its own measured full-load power.

Floorplan
---------

The cluster is drawn once, in the north-west position, and placed four times
in a 2 x 2 array: the north-east copy mirrored in x, the south-west copy in y
and the south-east copy in both. In its own frame the north and west edges
face the slice's outer edges, the east edge faces the other cluster across the
plain channel and the south edge faces the spine. X-net pins lie on all four
edges at the row or column that they serve, so mirrored copies face each other
with straight wires. Every other pin is on the south edge, grouped by unit.

The cluster is a rectangle of about 2:1, sized at 46% utilization (cells,
taps and macros over the core). Its three element rows are 49.14 um tall
each: an upright 256x32 memory (42 um) centred with 3.5 um of rows above and
below it, where the element logic of one row meets the next. The two memories
of a row stand back to back on the cluster's vertical centre line with their
pins facing out into their own element's logic, so each element's logic lies
between its memory and the cluster edge, and the X-net between the two columns
crosses the memories on M5 and M6. The width then follows from 46%
utilization of the first synthesis.

The south edge carries the X-net words of both columns beside the memories
and the 230 unit pins in two groups: test, instruction and clock toward the
slice's outer edge, row bus, OR level and router toward the channel. At 81 um
that edge has no room left for the corner words, so each corner word stands
at its corner on the west or east edge (north-west and south-west on the west
edge, north-east and south-east on the east edge), where the row words leave
the ends free.

Every memory stands upright: only R0, MX, MY and R180 are allowed, because all
fins and gates of a FinFET process run in one direction. The floorplan scripts
fail on any other orientation. The spine is therefore sized from the upright
256x128 bank (84 um tall), not from a rotated one.

The slice is a tall rectangle with the spine running west to east across its
middle. A ring of top-level rows, about 4 um wide, runs round the slice edge
and holds the port buffers of the outer X-net pins and the tracks on which the
outer X-net buses change order between the cluster pins and the slice pins.
The spine spans the full width: the instruction, OR-tree and AXI interfaces
meet it at its west end, the router and staging interfaces at its east end. The
banks stand in the spine's east half, the crossbar east of centre, and the
instruction and OR-tree registers west of centre. The root clock multiplexers
and gates stand in the spine next to each cluster's clock pin.

Slices tile by translation. A west output of row r lies at the same height as
the east input of row r, and a north output of column c at the same x as the
south input of column c, so abutted copies meet pin to pin.

==================  ==================  ==========================================
item                size                derivation
==================  ==================  ==========================================
element row         49.14 um            182 placement rows: 42 um memory and
                                        3.5 um of rows above and below
cluster core        79.92 x 147.42 um   3 element rows; width for 46% of
                                        3,146 um2 of cells, 209 um2 of scan,
                                        70 um2 of taps and 2,064 um2 of memory
cluster             81.00 x 148.50 um   core and 0.54 um margins, 1.83:1,
                                        12,028.5 um2 (goal at most 12,300)
channel             11.90 um            plain, between the two clusters of a row
spine               91.9 um             84 um bank, halos and rows
ring                4.05 um             X-net port buffers and reordering
slice               182.14 x 397.17 um  2 clusters, channel and ring across,
                                        2 clusters, spine and ring up; 2.18:1,
                                        72,342 um2 (goal at most 74,500)
==================  ==================  ==========================================

Both levels are held to 1.8:1 to 2.2:1 by ``make check-outline``. The slice's
aspect follows from the cluster's: with the 92 um spine and two 4 um rings, a
cluster of aspect a and width w gives a slice of (2aw + 100) / (2w + 20), so
the cluster at 1.83:1 makes the slice 2.18:1. A taller cluster would push the
slice past 2.2:1, and a wider one would leave too little height per element
row for the memory and its rows.

Cluster port budgets
^^^^^^^^^^^^^^^^^^^^

The cluster's own constraints budget its pins from the slice.

==========================  ======================  ===========  ====================
pins                        outside (in / out, ps)  inside (ps)  derivation
==========================  ======================  ===========  ====================
``instr_*``, ``row_*``,     353 / 353               788          spine register at
``up_*``, ``dn_*``,                                              the south edge
``or_*``, ``rst_n``
X-net inputs                776 / -                 365          see below
X-net outputs               - / 806                 335          slice's 405 - 70 ps
                                                                 ring
``xnet_w_out``, local row   - / 866                 275          slice's 345 - 70 ps
2 (bits 47:32)                                                   ring
``scan_*`` (shift)          2,200 / 2,200           -            2,000 + 200 ps top
==========================  ======================  ===========  ====================

Each spine pin faces one top register right at the cluster's south edge. The
top's side needs about 190 ps: 53 to 59 ps of clock to output of a scan
flip-flop, about 30 ps of port buffer and 12 um of wire, 2 x 30 ps of port
register skew and 40 ps for the difference between the cluster's abstract and
the routed block. 353 ps (30% of the period) leaves the top 160 ps of margin.

The X-net budgets follow the slice's split (Port budgets): 405 ps inside
the slice for an X-net output, 345 ps on the row words next to the spine, and
465 ps for an input. The ring takes 70 ps of each (40 ps of port buffers and
reordering tracks, 30 ps of port register skew). A cluster output therefore
keeps 405 - 70 = 335 ps inside (806 ps outside). The west word of local row 2
(``xnet_w_out`` bits 47:32) leaves the slice as row 2 or 3 in every
placement, since the south clusters are mirrored, and keeps 345 - 70 = 275 ps
(866 ps outside). The other outputs that feed slice ports (``xnet_n_out``,
``xnet_nw_out`` and rows 0 and 1 of ``xnet_w_out``) and those that feed
another cluster (``xnet_e_out``, ``xnet_s_out``, ``xnet_se_out``) share the
335 ps, since the same partition serves all four places. An input keeps 365 ps
inside (776 ps outside), which leaves the slice 465 - 365 = 100 ps from its
port register to the cluster's pin, ring included. The path from a port to
the far cluster's ``xnet_sw_in`` takes about 122 ps (design review, F2); the
slice's sign-off times it on the cluster's views. Between two clusters a path uses 335 + 365 =
700 ps and leaves 441 ps for the channel or the spine crossing.

Cluster timing views
^^^^^^^^^^^^^^^^^^^^

The slice times each cluster by its timing view, one per corner, written in a
session of its own. OpenROAD's timing model leaves the derates out and writes
each check as one value, for the slew set on the input when it runs, so the
view is corrected in three ways before the slice reads it. The OCV inside the
cluster behind each input (5% of its data and clock paths, 10% on the
memories) is measured as the difference of that input's worst slack with and
without the derates and added to its setup and hold values: up to 34.7 ps at
SS and 20.6 ps at FF on the planning views. Every data input carries a slew
limit of 40 ps, which the slice's repair and sign-off's electrical check then
hold. Without the limit an X-net input check at SS grew from 72 ps at no slew
to 107 ps at 179 ps.

Each check is also measured without derates at data slews of 0, 5, 10, 20 and
40 ps, and written as a table over the constrained pin's transition, with the
OCV on every entry, so that the slice reads it at the slew that it gives the
pin. Hold at an input is worst for the fastest data edge. Written as one value
at 40 ps, the hold checks at FF stood 4 to 11 ps below those for an ideal
edge, and the slice's sign-off read hold at cluster 1's ``xnet_w_in[30]``,
driven at 6 ps, 3.1 ps better than flat timing did (flat-timing-17 against
slice-signoff-25). On the tables the same layout reads that pin 0.5 ps worse
than flat timing (slack-tables-1). Setup, which grows with the slew, reads up
to 14.5 ps less at SS for a sharp edge than at the limit.

The clock edge at the cluster's clock pin is still taken as ideal, and hold at
an input is also worst for the slowest clock edge: with the routed slice's
slews at FF (7.6 ps of data and 31.9 ps of clock at cluster 3's
``xnet_n_in[12]``, slice-signoff-8) the cluster alone needed 7.8 ps more hold
there than its one-value view said. Views bounded for the worst slews (an
ideal data edge, and the clock pin at a stated limit of 75, 55 and 40 ps at
SS, TT and FF) were tried in run views-bound-1: they raised every input's hold
check by 8.5 to 16.2 ps at FF, and the slice's hold stage after routing then
left 97 endpoints at up to -18.7 ps, because an X-net input has about 30 ps of
setup slack at SS for each 10 ps of hold that a BUFx2 buys at FF. The slice's
hold repair after routing therefore works to 10 ps instead of 5 ps on every
path that ends at a cluster's input pin, in both modes (see below). Flat
timing remains the check of the views.

The timing model gives each output one clock-to-output arc, taken from the
latest path, which serves setup. The fast and typical views serve hold, so
their arcs are lowered to the earliest path, measured without derates in the
same session (up to 12.0 ps at FF). Before this the slice read hold on cluster 1's ``up_flit`` outputs
15 ps better than flat timing. With it the two still differ by up to 6.4 ps,
because the view lumps the cluster's clock net at its pin, so the slice's
buffer reaches the pin later than in the flat netlist. The slice's hold repair
after routing covers that difference on paths launched at a cluster output (see
below). One arc cannot serve both checks. Hold at SS reads the latest arc, and
setup at TT and FF the earliest, each optimistic by that spread on paths from a
cluster output, where slice-signoff-5 read at least 30.8 ps of hold at SS and
120.7 and 191.1 ps of setup at TT and FF.

The slice is built on the views of the routed cluster from placement on. The
flow can also write planning views the same way from the cluster's global
routing, so that the slice may start while the cluster is routed, but their
clock insertion at SS came out 31 ps above the routed cluster's, and a slice
tree balanced to them missed setup by 21.4 ps across the spine
(slice-signoff-3). Given for a trial, they serve placement, the tree and
routing; the stages after routing, the GDS and sign-off always take the routed
cluster's views, and the flow stops if the two abstracts differ in a pin or an
obstruction.

Slice timing views
^^^^^^^^^^^^^^^^^^

The slice's hand-off views are written the same way, one corner a session,
and carry the same two corrections. The OCV inside the slice (5% of its data
and clock paths, 10% on the staging banks) is measured behind every input
against its own clock, axi_clk for the ``s_axi_`` ports and core_clk for the
others, and added to that input's setup and hold values. The resets get it on
setup only, because they have no hold check. In run slice-views-1 the largest
addition was 53.8 ps at SS, 37.9 ps at TT and 29.4 ps at FF, on the setup of
``s_axi_araddr``, and hold got up to 43.7, 31.3 and 24.3 ps. The X-net inputs
got about 11 ps at FF, because their paths end at a cluster pin whose view
already holds the cluster's own share. Each check is a table over the input's
transition at 0, 5, 10, 20 and 40 ps, as in the cluster's views, with an
ideal edge as the reference at which the view is written. The slice's inputs
carry no slew limit, so the chip reads a slower edge on the table's last
slope.

The typical and fast views have every clock-to-output arc lowered to the
earliest path, by up to 20.2 ps at TT and 14.9 ps at FF (``stg_out_valid``).
The arcs carry no derate, as the cluster's carry none, because the chip
derates them as cell delays. No output path of the slice passes a staging
bank, and every one grew by exactly 5% under the derates, which a chip derate
of 5% on the arc restores in full. Note that the arcs also count the SDC's 4 fF output load
on top of the load that the chip presents, so at FF a hold check at the chip
through a slice output reads 5.3 to 7.2 ps optimistic at that load.

Slice timing in the flow
^^^^^^^^^^^^^^^^^^^^^^^^

Every port budget counts from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival. It finds that register when the constraints
are read, on the arrivals that the session has at that moment. The flow
therefore reads the slice's constraints again after each new estimate or
extraction and before each repair or report that uses them: in the tree stage
before the repairs, after each estimate of the global-route stage and of its
shift-mode hold repair, after extraction in the final stage, and in both ECO
sessions.

Before this, the final stage read the constraints on the routed database with
no parasitics. On the layout of slice-signoff-13 (run of b071a8c) that took
``u_router_stage2.g_input[7].u_buffer.slot_q[18]`` as the reference, 11.5 ps
earlier at SS than the register taken on the extracted parasitics, and the
final report read the worst X-net input (``xnet_w_in[50]`` into cluster 0's
``xnet_sw_in[2]``) at +12.1 ps where sign-off read -2.9 ps. The global-route
stage read its constraints before its estimate in the same way, so its setup
repair of the X-net inputs worked against a reference of the same kind. The
9.4 ps gap behind the margin of the setup repair after routing (below) was
measured between that final report and sign-off, so part of it may have come
from this reading too; the margin stays until a run measures it again.

A session with both corners loaded takes one register for both, the one whose
larger distance from either corner's mean is least, where sign-off's sessions
take one for each corner. On the same layout the two-corner session's
register stood 3.5 ps earlier at SS than sign-off's, so the flow read that
X-net input at +0.6 ps and a session with the slow corner alone read -2.87
ps, as sign-off did. The repairs' setup margins of 15 ps cover this.

The cluster's repair and global-route stages still read the cluster's
constraints before their first estimate. On the repair stage's database of
cluster-make-5, reading them again after the placement estimate moved the
reference register and the worst X-net input's setup from -1.5 to +1.1 ps at
SS; hold at FF did not move. The cluster's post-route, final and view stages
read them after extraction, and its sign-off passes, so its flow stays as it
was built; this is listed as open.

Repair targets and margins
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each repair in the flow works to a target above zero, sized by how far its
parasitics were seen to read from extraction on an earlier layout. Sign-off
then judges every check at zero.

========================  ==========  ==========================================
repair                    target      derivation
========================  ==========  ==========================================
cluster setup, placement  15 ps       a working margin, not derived
cluster setup, tree       20 ps       a working margin, not derived
cluster setup, global     10 ps       a working margin, not derived
route
cluster hold, tree        10 ps       a working margin, not derived
cluster hold, global      15 ps       extraction read up to 8.5 ps less hold
route, flops and ports                than the estimate at flops repaired to
                                      within 5 ps of a 20 ps target
                                      (cluster-make-14)
cluster hold, global      20 ps       extraction read up to 13.9 ps less hold
route, memory inputs                  than the estimate at the memories'
                                      write-data inputs (cluster-make-14);
                                      the flow adds 5 ps of
                                      hold uncertainty at the memories' clock
                                      pins for this repair
cluster setup after       5 ps        extracted parasitics, threshold-voltage
routing                               swaps
slice setup after         15 ps       sign-off read the worst X-net input 9.4
routing                               ps worse than the flow's final timing
                                      (slice-signoff-4)
slice slew, global route  15 ps       under each pin's limit
slice slew after the      2 ps        under each pin's limit; the final
final stage's reroute                 stage's reroute added up to 10.2 ps of
                                      slew at cluster pins (slice-signoff-14),
                                      and its check read sign-off's values to
                                      the tenth of a ps (slice-signoff-15)
slice setup, global       15 ps       the worst X-net input read 2.8 ps less
route                                 in sign-off, and the 2:1 spine crossing
                                      is about 6 ps longer
slice hold, global route  11 ps       wire figures fitted to extraction read at
(func and shift)                      most 10.2 ps more hold than extraction
setup kept by a hold      36 ps       the fitted figures read X-net setup up to
buffer at global route                36 ps better than extraction
slice hold after routing  5 ps        extracted parasitics; a BUFx2 adds about
                                      10 ps at FF
slice hold after routing  12 ps       5 ps, and the 6.4 ps by which the view
from a cluster output                 reads the launch at the cluster's clock
                                      pin late (flat against hierarchical
                                      timing on slice-signoff-5)
slice hold after routing  10 ps       5 ps, and the clock edge at the cluster's
into a cluster input                  pin, which the view takes as ideal; set
(func and shift)                      when the view's one-value hold check
                                      read 4.4 ps optimistic against flat
                                      timing (flat-timing-7), and kept with
                                      the tables
slice setup after the     3 ps        the final stage's check reads sign-off's
final stage's splits                  slow session to the tenth of a ps
                                      (slice-signoff-15); only LVT swaps on
                                      the worst path, each kept where its cell
                                      keeps 12 ps of hold in func and shift
setup kept by a hold      30 ps a     about what a BUFx2 and its wire take at
buffer after routing      buffer      SS; an endpoint gets as many buffers as
                                      its setup slack pays for, and one short
                                      of its target is listed
setup kept by a low-      24 ps       its Liberty delay at SS with the derate
threshold hold buffer                 and a short wire; an endpoint still short
after routing                         of its target gets one where the setup
                                      slack left pays for it
========================  ==========  ==========================================

Clocks, resets and modes
------------------------

core_clk and axi_clk each pass a clock multiplexer with scan_clk at the spine's
west end, selected by ``scan_mode``. In shift every register is clocked by
scan_clk, and every clock gate's test enable is held on by ``scan_en``.

Each cluster's clock pin is fed from a root clock gate in the spine next to
that pin. Its enable is a register, written one cycle ahead, that is the OR of
four terms:

* the valid bits of every instruction (and row command) in flight from the
  spine register through the cluster OR register, kept in a shift register on
  the ungated clock, so the term is the same in every cluster and every slice
  and no instruction is ever left inside a stopped pipeline;
* a stage-2 grant toward that cluster, or a flit in its stage-1 buffers;
* staging activity for that cluster;
* the cluster's synchronized reset, held for the reset pipeline's depth plus
  one cycle, so that synchronous resets take effect in an idle cluster.

A cycle that is clocked for the router or staging alone carries only bubbles
through the element pipeline, so lockstep holds. The staging, router and AXI
blocks of the top have root gates built the same way. Registers that face a
slice port stay on ungated clocks. Yosys adds leaf gates for register enables,
and every register with both a reset and an enable has the reset in its gate's
enable.

Each level counts its port budgets from its own mean clock arrival, which is
the average over that level's flip-flops, at one corner, of the clock latency
midway between its early and late values, with clock gates, memories and, at
the slice, the clusters' registers left out.

Each memory of a cluster is clocked through a buffer of its own on the
cluster's ungated register tree. Its tap is the tree net, driven within 30
um, that brings the memory's clock pin nearest the flops' mean arrival at the
worse of SS and FF, judged on the global route's parasitics: the memories'
data inputs need 50 ps of hold, and a memory clocked after that mean at FF
takes the difference out of the hold of every path into it from an X-net
input, whose budget counts from the mean.

The slice's clock tree is balanced against each cluster's insertion delay,
which its timing view gives (from the clock pin to the mean of its
registers). Each multiplexer drives a BUFx12 beside
it, and the top's registers get delay buffers at their tree's root so that
their mean arrival meets the clusters'. Delay buffers below each cluster's
root gate then bring that cluster's registers after the top's mean, and the
stage after routing places each cluster between setup and hold at its own
inputs (below). The late side is chosen because the diagonal X-net words at
the spine's west and east ends cross the spine, while every cluster output
keeps about 100 ps of slack. Those words also get two repeaters, at a
third and two thirds of the 125 to 131 um branch to the far cluster: behind
one halfway repeater the last 63 um ran beside the other branches of its
word, extraction gave it up to 45% more capacitance than the global-route
estimate (mostly coupling), and 18 far pins read 41 to 65 ps of slew against
the cluster view's 40 ps, which cost the split buffers of the final stage
20 ps of setup (slice-signoff-20). Hold repair keeps its
buffers off the net between an X-net input pin and its port buffer, so that
a hold buffer for the near cluster never delays the far branch.

Each cluster's registers are brought toward 12 ps after the top's mean at SS
and 8 ps at FF. A cluster's own tree slows less from FF to SS than the top's,
so a branch of LVT BUFx4 (about 25 ps at SS and 15 ps at FF each) stood 8 to
10 ps later against the mean at FF than at SS, and whole buffers left the
clusters anywhere from +3.7 to +31.0 ps at SS and +13.5 to +30.9 ps at FF
after routing (clock-skew-15). The string therefore mixes LVT and RVT BUFx4:
an RVT buffer in place of an LVT one adds 7.3 ps at SS and 2.2 ps at FF
(trim-estimate-1), so each such swap widens the window between setup at SS and
hold at FF at the cluster's inputs by about 5 ps. The tree stage chooses the
string's length and mix on the buffers' delays, then times every mix of LVT
and RVT over the string and the pin's buffer that keeps at least one of each
and keeps the one with the least sum of squared distances from the two
targets. It judges them on a global route with the slice's calibrated wire
figures, which on slice-route-11's layout read the clusters within -5.9 to
+2.3 ps of extraction at either corner, where the placement estimate was -12.0
to +4.5 ps off (trim-estimate-1). Routing still moves a branch: on
slice-route-12 the long net of the leaf that feeds the root gates of clusters
2 and 3 came out at 26.1 fF where slice-route-11's had 20.6 fF, and cluster 3
stood 19.6 ps later at SS than the estimate.

The targets are a starting point: the X-net inputs of each cluster need a
place of their own. On slice-route-12's routed layout a cluster's worst setup
slack at its pins ran 14 to 26 ps under its offset at SS, and its worst hold
slack 20 to 33 ps over minus its offset at FF. The stage after routing
therefore times every mix of LVT and RVT over each branch again on extraction,
before and after its setup repair, and keeps the one that misses setup and
hold at the cluster's data pins by least in sum, then leaves the most of the
lesser of the worst setup slack and the worst hold slack less 5 ps (a margin
for the clock edge at the cluster's pin, Cluster timing views), then stands nearest the targets,
among those within 25 ps of the top's mean at both corners or no further from
it than the present mix.

The top registers that face the clusters' spine pins are held within 30 ps
of the top's mean, as the spine's port budget assumes (Cluster port budgets).
The tree builder balances a gated branch against a free one coarsely, and on
release 1.0's tree they stood -62.7 to +53.5 ps from the mean at SS after
routing (clock-skew-5), the registers behind one clock gate within a few ps of
one another. The tree stage therefore moves each such branch as a whole, at
its clock gate, or at its leaf buffer where it has none or where its spine
registers spread more than 20 ps, whenever they reach more than 10 ps from
the mean at SS: an early branch gets BUFx4 delay buffers ahead of its gate, a
late one takes its clock from its own branch's net further up. Each of up to
six passes judges every branch on one global route with the slice's
calibrated wire figures, which on tree-balance-1's routed layout read the
spine registers' offsets within -11.4 to +6.1 ps of extraction, where the
placement estimate was -13.4 to +15.2 ps off (skew-estimate-1). The branches
are moved before the chains are reordered, axi_clk is aligned and the
clusters are trimmed, because each of those follows the mean, and moving the
mean after the trim cost the X-net inputs into the clusters 5.6 ps of setup in
tree-balance-1. The balancing met the skew limit after routing (clock-skew-8),
but in the same run cluster 3 stood 8.4 ps later against the mean at FF than at
SS, which took that much from the window between setup and hold of each of its
X-net inputs, and the slice's sign-off failed there (slice-signoff-11). That
run's global-route stage still chose the port budgets' reference register
before its estimate (Slice timing in the flow). With the reference chosen on
the estimate, the balanced slice met setup (+3.2 ps) and hold (+2.7 ps) in
sign-off (slice-signoff-15) and the unbalanced one missed setup by 2.7 ps
(slice-signoff-14), so the tree stage balances unless
``SLICE_SPINE_BALANCE=0``.

Each reset is synchronized in its own domain and resets registers
synchronously, because ASAP7's scan flip-flops have no asynchronous reset. The
interface guide states what each reset alone does and the first cycle after
it.

Test
----

The design is full scan. The project's odb scripts swap every flip-flop for
its scan twin and stitch chains by location, each cluster with its own chains,
which the slice passes to ``scan_in`` and ``scan_out``. A chain never crosses
from one root clock gate's branch to another without a lockup latch, and never
ends on a synchronizer's first stage.

Figures measured by the project
-------------------------------

Utilization, channel width, SLVT share per level, idle power against full load,
OR-tree latency, X-net and stage-2 one-cycle behaviour, scan chain length and
shift, the four-state reset check and flat timing are the project's own
scripts or testbench assertions, each with a pending key until met. The
testbench prints ``FIGURE element_ops_per_cycle`` (sustained workload) and
``FIGURE reload_cycles`` (first to last accepted ``stg_`` input beat of a full
reload, plus one).

ECO provisions
--------------

Both ECOs change only the top, with the partitions and the clock tree frozen.
The base revision therefore keeps the allocator's request and grant signals by
name with 120 ps of slack on the grant endpoints, reserves the STARVED bit of
RTR_STATUS (it reads 0) and already turns a write of 1 to it into a
one-core-cycle strobe, lays an ungated core_clk leaf next to the allocator for
the new flip-flops, and leaves spare cells in the spine near the allocator and
the AXI slave and room in a top scan chain. With ``SLICE_ECO_PROVISION=1`` the
slice's repair stages see 120 ps more setup uncertainty at the registers that
a grant loads, so that they keep the provision as they keep zero elsewhere.
That kept 152.6 ps on the base (eco-7), but the slices built that way on
earlier flows missed sign-off at the clusters' X-net inputs. On the flow of
8b1f7ac and later it kept 167.5 ps on the release 1.2 cluster, whose slice
passed sign-off (provision-trial-2), and 138.6 ps in the build from an empty
folder at d711d6f, whose slice missed setup by 3.9 ps and the port
registers' clock spread by 4.1 ps (slice-signoff-19). Without it the same
build kept 70.7 ps and missed setup by 0.24 ps alone (eco-11,
slice-signoff-18). It is therefore off by default, and the provision is
open. The guard's counter saturates at 3
and clears on a grant, the guard never takes an output that a packet holds,
and set wins over clear on the sticky bit. The ECO revision is signed off as
its own configuration with the slice limits, a frozen table and at most 250
cells added or moved.
