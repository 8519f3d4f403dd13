Baudette-PEA slice interface
============================

This guide gives everything that is seen at the ports of ``pea_slice`` and of
its hardened partition ``pea_cluster``, and at the AXI4-Lite registers. The
figures that a testbench needs are given once, here. Sizes follow
``pea_pkg::CLUSTER_ELEMENTS`` (written CE below, 6 in this revision). A cluster
has CE elements in two columns and R = CE/2 rows.

All times are counted in core_clk rising edges. An instruction is *accepted*
at edge t when ``instr_valid`` is high at edge t. The sequencer holds ``instr_valid`` low
when it has no instruction: a NOP with ``instr_valid`` high is an instruction,
and it keeps every cluster clock running. Edge t+k is the k-th core_clk
rising edge after it.

Slice ports
-----------

=====================================  =====  ===  =========  ==========================================
port                                   width  dir  clock      content
=====================================  =====  ===  =========  ==========================================
``core_clk``, ``axi_clk``              1      in   -          core clock and AXI clock
``scan_clk``                           1      in   -          scan shift clock
``core_rst_n``, ``axi_rst_n``          1      in   -          resets, active low, asynchronous
``scan_en``, ``scan_mode``             1      in   -          shift enable, scan clock select
``scan_in``, ``scan_out``              46     in   scan_clk   scan chains
                                              out
``instr_data``, ``instr_valid``        64, 1  in   core_clk   instruction from the sequencer
``ortree_data``, ``ortree_valid``      16, 1  out  core_clk   OR-tree result to the sequencer
``s_axi_aw*``, ``s_axi_w*``,           -      -    axi_clk    AXI4-Lite slave, 8-bit address, 32-bit
``s_axi_b*``, ``s_axi_ar*``,                                  data, without the PROT signals
``s_axi_r*``
``rtr_in_flit``, ``rtr_in_valid``,     80, 4  in   core_clk   chip router ports in, port p at bits
``rtr_in_ready``                       4      out             [20p+19:20p]
``rtr_out_flit``, ``rtr_out_valid``,   80, 4  out  core_clk   chip router ports out
``rtr_out_ready``                      4      in
``stg_in_data``, ``stg_in_valid``,     64, 1  in   core_clk   chip memory to the slice
``stg_in_ready``                       1      out
``stg_out_data``, ``stg_out_valid``,   64, 1  out  core_clk   slice to chip memory
``stg_out_ready``                      1      in
``xnet_*_out``, ``xnet_*_in``          -      out  core_clk   X-net to the eight abutting slices (see
                                              in              X-net ports)
=====================================  =====  ===  =========  ==========================================

Geometry and numbering
----------------------

The slice frame has north at the top. Element rows are numbered 0 to 2R-1 from
north to south and columns 0 to 3 from west to east. The slice element number
of the element at row r and column c is n = 4r + c.

The four clusters are numbered k as follows.

=====  ==========  ==============  ===================================
k      position    slice rows      mirrored
=====  ==========  ==============  ===================================
0      north-west  0 to R-1        not mirrored (drawn position)
1      north-east  0 to R-1        in x (east and west swapped)
2      south-west  R to 2R-1       in y (north and south swapped)
3      south-east  R to 2R-1       in x and in y
=====  ==========  ==============  ===================================

Each cluster has its own frame, in which local row 0 and local column 0 lie on
the slice's outer edges. The element at slice row r and column c has the local
row r' = r (k = 0, 1) or 2R-1-r (k = 2, 3), the local column c' = c (k = 0, 2)
or 3-c (k = 1, 3), and the local index j = 2r' + c'. At CE = 6 the local index
of every slice element is:

===  ====  ====  ====  ====
row  c=0   c=1   c=2   c=3
===  ====  ====  ====  ====
0    0/0   0/1   1/1   1/0
1    0/2   0/3   1/3   1/2
2    0/4   0/5   1/5   1/4
3    2/4   2/5   3/5   3/4
4    2/2   2/3   3/3   3/2
5    2/0   2/1   3/1   3/0
===  ====  ====  ====  ====

(Each entry is cluster/local index.)

Instruction word
----------------

The sequencer sends one 64-bit instruction per cycle on ``instr_data``. Every
element executes it under its own activity mask. Fields that an instruction
does not use are ignored, and bits 63 to 59 are reserved (ignored).

==========  ======  ===========================================================
bits        field   meaning
==========  ======  ===========================================================
3:0         alu     ALU function (table below)
6:4         rd      destination register
9:7         rs1     first source register, operand a
12:10       rs2     second source register
13          isel    operand b is the immediate when 1, else register rs2
29:14       imm     16-bit immediate
32:30       xdir    X-net direction for XMOV (table below)
33          xwr     write the ALU result into the X-net output register
35:34       mem     0 none, 1 load, 2 store, 3 none
37:36       pair    register pair p: registers 2p (low half) and 2p+1 (high)
38          inc     post-increment the address register after a load or store
40:39       aop     address register: 0 keep, 1 set to aimm, 2 set to a[7:0],
                    3 add aimm
43:41       mop     mask: 0 keep, 1 set, 2 load cond, 3 and cond, 4 or cond,
                    5 to 7 keep
46:44       cond    condition source (table below)
47          cinv    invert the condition
49:48       net     0 none, 1 send, 2 receive, 3 none
50          orf     the result joins the OR-tree
58:51       aimm    8-bit address immediate
63:59       -       reserved
==========  ======  ===========================================================

The operands are a = register rs1 and b = imm when isel is 1, else register
rs2. The accumulator d is register rd.

=====  ======  ===============================================  ===============
code   name    result (16 bits)                                 C flag
=====  ======  ===============================================  ===============
0      NOP     no register is written, and the result is 0      0
               (with xwr = 1 it is written into the X-net
               output register)
1      ADD     a + b                                            carry out
2      SUB     a - b                                            1 when a >= b
                                                                (unsigned)
3      AND     a & b                                            0
4      OR      a | b                                            0
5      XOR     a ^ b                                            0
6      SHL     a << b[3:0]                                      0
7      SHR     a >> b[3:0], zero fill                           0
8      SRA     a >> b[3:0], sign fill                           0
9      MUL     a[7:0] * b[7:0], unsigned                        0
10     MAC     d + a[7:0] * b[7:0], unsigned, modulo 2^16       carry out
11     MOV     b                                                0
12     XMOV    the X-net output register of the neighbour in    0
               direction xdir
13-15  NOP     as code 0                                        0
=====  ======  ===============================================  ===============

Every ALU function but NOP writes its result into rd. The flags Z (result is
zero), N (result bit 15) and C are written by every instruction whose ALU
function is not NOP.

X-net directions, in the slice frame:

====  ====  ====  ====  ====  ====  ====  ====
0     1     2     3     4     5     6     7
====  ====  ====  ====  ====  ====  ====  ====
N     NE    E     SE    S     SW    W     NW
====  ====  ====  ====  ====  ====  ====  ====

N is row - 1 and E is column + 1. A neighbour outside the slice is read from
the X-net input ports (see X-net ports).

Conditions: 0 Z, 1 N, 2 C, 3 SR (the last send was refused), 4 RE (the last
receive found no packet), 5 M (the activity mask), 6 constant 1, 7 constant 0.
The condition is the selected source exclusive-or cinv.

Element state after a core reset: registers, X-net output register and
address register 0, flags 0, mask 1 (active), send and receive buffers empty.
Private memory contents are not reset.

Execution rules
^^^^^^^^^^^^^^^

Activity mask
  An element whose mask is 0 keeps its registers, flags, address register,
  X-net output register and memory unchanged, sends nothing and receives
  nothing. It still executes the mask field (mop), so that it can be enabled
  again, as in the older array chip ("The Design and the Testing of a
  64-Processor Array", section 2.2.3). The condition of the mask field reads
  the flags and the mask as earlier instructions left them, so it never sees
  the flags that its own instruction writes: to mask on a result, test it in
  the next instruction. The instruction that carries the mask field executes
  under the old mask, and the next instruction sees the new one.

Ordering
  Every instruction sees the registers, flags, mask and address register as
  left by all earlier instructions, including the one immediately before it.
  There is no stall and no delay slot.

X-net
  An instruction with xwr = 1 writes its ALU result into its element's X-net
  output register. A XMOV in the next instruction, in any neighbour, reads the
  new value. The X-net visibility distance is therefore one instruction.

Memory
  A load writes the 32-bit word at the address register into the pair:
  register 2p gets bits 15:0 and register 2p+1 bits 31:16. A store writes
  {register 2p+1, register 2p}. The access uses the address register as left
  by earlier instructions. After the access, inc adds 1 (modulo 256). The aop
  field acts in every instruction of an active element, with or without a
  memory access. It acts after the access and overrides inc when it is not 0,
  and aop = 3 adds aimm (modulo 256) to the address register as the
  instruction found it.

Send
  A send builds a two-flit packet: the head carries a (the destination word)
  and the tail carries b (the data). If the element's send buffer is empty the
  packet enters it and SR is cleared. If it holds a packet, nothing is sent and
  SR is set. A send never blocks.

  The send buffer is empty again from the edge at which router stage 2 takes
  the head flit of its packet from the cluster (``up_valid`` and ``up_ready``
  high). A send accepted at edge t finds it empty when that edge is t+5 or
  earlier. With no other traffic, the head of a packet sent at edge t leaves
  at edge t+8. A second send of the same element then finds the buffer full
  when it is accepted at edge t+1 or t+2, and empty from edge t+3 on.

Receive
  A receive takes the oldest packet from the element's receive buffer: the
  tail word goes to register 2p and the head word to register 2p+1, and RE is
  cleared. If the buffer is empty nothing is written and RE is set. A receive
  in an instruction that also loads (mem = 1) is not executed: the packet stays
  and RE is unchanged.

  A packet enters the receive buffer one edge after its tail flit reaches the
  cluster, or one edge after a receive empties the buffer if that is later. A
  receive accepted at edge t finds a packet that entered at edge t+5 or
  earlier, and not one that enters later. For a packet on a chip input port
  whose head is accepted at edge a and tail at a+1 (see Routing), the receive
  finds it when a <= t+1.

Write conflicts within one instruction
  A pair written by a load or a receive wins over the ALU's write to rd.

OR-tree
  An instruction with orf = 1 contributes the ALU result of every active
  element (0 from a masked one). The slice outputs the OR of all 4CE
  contributions.

Timing of instructions
^^^^^^^^^^^^^^^^^^^^^^

==========================================================  ================
event, for an instruction accepted at edge t                 edge
==========================================================  ================
registers, flags, mask, X-net output register written        t+6
store written into the private memory                        t+5
``ortree_data`` and ``ortree_valid`` driven (orf = 1)        after t+9
head flit of an uncontended send on ``rtr_out``               after t+9
tail flit of that send                                       after t+10
X-net input ports sampled by a XMOV                          t+6
X-net output ports change (xwr = 1)                          after t+6
==========================================================  ================

``ortree_valid`` is high for exactly one cycle for each accepted instruction
with orf = 1, ORTREE_LATENCY = 9 cycles after its acceptance. The slice
requirement of at most 5 cycles from the element result register (written at
t+6) to the slice output is met with 3.

Packets and the router
----------------------

Flit format
^^^^^^^^^^^

A packet is exactly two flits, head then tail, on a 20-bit link.

=========  ==================================================================
bits       meaning
=========  ==================================================================
19         1 on the head flit, 0 on the tail flit
18:16      reserved: sent as 0, ignored on input
15:0       head: destination word. Tail: data word
=========  ==================================================================

Destination word:

=========  ==================================================================
bits       meaning
=========  ==================================================================
15:12      dx, signed slice offset east (positive) or west
11:8       dy, signed slice offset south (positive) or north
7:6        carried unchanged
5:0        slice element number n of the destination
=========  ==================================================================

Routing
^^^^^^^

Router stage 2 in the slice top is an 8x8 crossbar between four cluster
inputs, four chip input ports, four cluster outputs and four chip output
ports. A packet from an element with dx = dy = 0 is delivered to element n of
this slice. Any other packet leaves on a chip port chosen by dimension order:
dx > 0 east (port 0), dx < 0 west (port 1), dx = 0 and dy < 0 north (port 2),
dx = 0 and dy > 0 south (port 3). The destination word leaves unchanged.

Router stage 3 in the chip spine carries the packet to the destination slice.
Every packet that arrives on a chip input port is delivered to element n of
this slice, whatever its offset, so a packet can never circulate between
slices. On delivery the offset field (bits 15:8) of the head word is cleared
and bits 7:0 arrive as sent (n is not reduced), so the receiving element
always reads dx = dy = 0. A destination number n that is not an element of the
slice (n >= 4CE) is delivered to element n mod 4CE.

Stage 2 serves chip input ports ahead of cluster inputs and round-robin
within each group. Once an output grants a head flit it stays with that input
until the tail has passed. A grant takes one cycle: a head flit at the front
of an input buffer with its output free is moved to that output's register at
the next edge.

A cluster takes a flit from its stage-2 output register one edge after the
flit arrives there. A head flit accepted on a chip input port at edge a, for a
cluster with a free receive path, therefore reaches the cluster at edge a+2
(FIRST_FLIT_LATENCY = 2), and its tail, accepted at a+1, at a+3. This also
holds for an idle cluster whose clock is stopped, because the grant toward a
cluster opens that cluster's root clock gate one cycle ahead. A read of
RTR_STATUS accepted at edge a+3 shows that cluster's output held, and one
accepted at a+4 shows it free.

Buffers and blocking
^^^^^^^^^^^^^^^^^^^^

Each element has a one-packet send buffer and a one-packet receive buffer.
Router stage 1 in the cluster sends the send buffers round-robin on one link to
the spine, and delivers arriving packets by element number. A packet for an
element whose receive buffer is full waits in the cluster's input buffer until
a receive empties it, and every later packet for that cluster waits behind it
(as do packets behind those in stage 2). Programs must therefore receive every
packet that is sent to them. This rule is part of the programming model and
the testbench checks that its programs keep it.

Chip router ports
^^^^^^^^^^^^^^^^^

Each of the four ports has a 20-bit flit each way with valid and ready, bit
slice [20p+19:20p] for port p. A flit is transferred at an edge at which valid
and ready are both high. ``rtr_out_valid`` never waits for ``rtr_out_ready``,
and a flit, once valid, stays unchanged until transferred. ``rtr_in_ready`` is
registered and does not depend on ``rtr_in_valid``. A sender may hold
``rtr_out_ready`` low for any time. Packets then wait in the slice and block
other traffic to that port. The port's output register holds one packet, and
the next packet for the port waits in its stage-2 input buffer. The input
buffers are in order, so once such a packet waits in a cluster's input buffer,
that cluster's later packets wait behind it, whatever their destination.

A core reset drops every flit inside the slice. After it, each chip input port
must start with a head flit: the chip resets its router stage 3 with the same
``core_rst_n``, and a tail flit that arrives before any head is not defined.

X-net ports
-----------

The X-net links the slice to the eight slices around it. Slices tile by
translation, and the chip joins each output to the abutting slice's input of
the opposite edge, pin to pin. Each corner port is joined by a short jumper
over the corner to the diagonal slice's opposite corner.

==================  =====  ========================================================
port                width  content
==================  =====  ========================================================
``xnet_n_out``      64     X-net output registers of row 0, column c at [16c+15:16c]
``xnet_s_out``      64     row 2R-1, column c at [16c+15:16c]
``xnet_w_out``      16·2R  column 0, row r at [16r+15:16r]
``xnet_e_out``      16·2R  column 3, row r at [16r+15:16r]
``xnet_nw_out``     16     element (0, 0)
``xnet_ne_out``     16     element (0, 3)
``xnet_sw_out``     16     element (2R-1, 0)
``xnet_se_out``     16     element (2R-1, 3)
``xnet_n_in``       64     the north slice's row 2R-1, column c at [16c+15:16c]
``xnet_s_in``       64     the south slice's row 0, column c
``xnet_w_in``       16·2R  the west slice's column 3, row r at [16r+15:16r]
``xnet_e_in``       16·2R  the east slice's column 0, row r
``xnet_nw_in``      16     the north-west slice's element (2R-1, 3)
``xnet_ne_in``      16     the north-east slice's element (2R-1, 0)
``xnet_sw_in``      16     the south-west slice's element (0, 3)
``xnet_se_in``      16     the south-east slice's element (0, 0)
==================  =====  ========================================================

The element at (r, c) reads the neighbour at (r+dr, c+dc). When that position
lies outside the slice, the value comes from ``xnet_n_in`` (row -1, column
c+dc), ``xnet_s_in`` (row 2R), ``xnet_w_in`` (column -1, row r+dr),
``xnet_e_in`` (column 4) or the corner input for the positions (-1, -1),
(-1, 4), (2R, -1) and (2R, 4). All slices execute in lockstep, so an input
changes at the same edge as the outputs of this slice.

Staging
-------

Staging moves blocks between chip memory and the private memories through the
two 256x128 banks. One row is one 32-bit word of every element's memory at one
address. A row takes CE bank entries. Entry j of a row holds, in 32-bit lanes
k = 0 to 3, the word of cluster k's element with local index j.

On ``stg_in`` and ``stg_out`` each entry is two 64-bit beats: the first beat
holds lanes 0 and 1 ({cluster 1, cluster 0}) and the second lanes 2 and 3
({cluster 3, cluster 2}). A transfer of N rows starting at row address A
carries, in order, row A, A+1 and so on (modulo 256), and within a row entry
0 to CE-1, so 2·CE·N beats.

Load (chip memory to private memories)
  Write BASE and COUNT, then write 1 to CTRL.LOAD. The slice raises
  ``stg_in_ready`` and takes 2·CE·COUNT beats. One bank fills at one beat a
  cycle while the other drains into the private memories, one row command
  (below) per row. The input is never held off while every cycle that leaves
  the memory slot free is followed by another such cycle CE to 2·CE cycles
  later, for example when every 2·CE-th instruction makes no memory access.
  A full reload (COUNT = 256 at A = 0) then takes 128·CE·4 beats in as many
  cycles, 3,072 at CE = 6. With fewer free slots it takes longer.
  STATUS.LOAD_DONE is set once the last row is written into the private
  memories, 234 core cycles after the last beat of a full reload at CE = 6,
  because a bank drains only once its block is complete.

Unload (private memories to chip memory)
  Write BASE and COUNT, then write 1 to CTRL.UNLOAD. The slice reads the rows
  and sends 2·CE·COUNT beats on ``stg_out``. STATUS.UNLOAD_DONE is set after
  the last beat is accepted.

``stg_in_ready`` is low unless a load is active and a bank has room, and is
registered. ``stg_out_valid`` does not wait for ``stg_out_ready``, and the
beat stays unchanged until taken. Beats on ``stg_in`` outside a load are not
taken.

Row commands and instructions
  A row is written into (or read from) every private memory of the slice in
  one cycle. A row command never shares a cycle with an instruction's memory
  access. It takes the next cycle in which the instruction reaching the
  elements' read stage has mem = none, or in which no instruction is valid.
  A masked element's load or store still holds the slot. A program that
  accesses memory in every cycle therefore stalls staging, and then
  ``stg_in_ready`` falls once both banks are full. When a program accesses a
  row that a staging command is moving, the order of the two is not defined:
  keep programs away from the rows being staged.

AXI4-Lite registers
-------------------

The slave is on axi_clk, with an 8-bit address and 32-bit data. Addresses are
byte addresses of 32-bit registers. Write strobes select the bytes of every
writable field, and address bits 1:0 are ignored. Every register resets to 0, except ID.

========  ==========  ======  =======================================================
offset    name        access  fields
========  ==========  ======  =======================================================
0x00      ID          RO      [31:16] 0xBA7E, [15:8] version 0x01, [7:0] CE
0x04      CTRL        WO      [0] LOAD, [1] UNLOAD: write 1 to start; reads 0
0x08      BASE        RW      [7:0] first row address
0x0C      COUNT       RW      [8:0] number of rows, 1 to 256
0x10      STATUS      RO/W1C  [0] BUSY (RO), [1] LOAD_DONE, [2] UNLOAD_DONE,
                              [3] CMD_ERROR (each W1C), [24:16] rows done (RO)
0x14      RTR_STATUS  RO/W1C  [7:0] stage-2 input buffer p not empty (inputs 0-3
                              clusters, 4-7 chip ports), [15:8] stage-2 output p
                              holds a flit or is held by a packet (outputs 0-3
                              clusters, 4-7 chip ports), [16] STARVED (W1C,
                              reserved: reads 0)
========  ==========  ======  =======================================================

A start while BUSY, a start with COUNT = 0 or above 256, or LOAD and UNLOAD
together is ignored and sets CMD_ERROR. A start counts as one while BUSY
exactly when a STATUS read accepted at the edge at which the start takes
effect returns BUSY = 1. A command uses BASE and COUNT as they were at its
start. Rows done counts the rows finished by the running or last command (0
after a core reset).

Responses: OKAY (0) for every mapped register, SLVERR (2) for a write to ID,
DECERR (3) for an unmapped address (reads return 0).

Requests that meet
  Write address and write data may arrive in either order or together; the
  write takes effect at the edge at which ``s_axi_bvalid`` rises. A read
  returns the register as it is at the edge that accepts its address, so a
  read accepted at the same edge as a write takes effect returns the old
  value. A status bit that the core sets at the same edge as a write of 1
  clears it stays set. The slave has one write and one read in flight at a
  time.

Starvation guard (ECO revision)
-------------------------------

The slice ships in two revisions. The ECO revision adds a starvation guard to
the stage-2 allocator and makes RTR_STATUS.STARVED a sticky status bit. Every
other rule in this guide holds for both revisions. The ID register is the same
in both, so software can't tell the revisions apart by reading it.

The guard exists because chip input ports win every output ahead of cluster
inputs. Under steady chip traffic a cluster input could otherwise wait for an
output without bound.

Requests, grants and refusals
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of the four cluster inputs of stage 2 (inputs 0 to 3) has a 2-bit
refusal counter. The chip input ports (inputs 4 to 7) have none. At every
core_clk edge, an input *requests* an output when its input buffer is not
empty and its front flit could move at that edge under the wormhole rule:

- a head flit requests the output that its route selects, and only while that
  output is free, which means not held by a packet between its head and its
  tail, and with room in its output buffer;
- a tail flit requests the output that its head took, while that output has
  room.

The guard adds one condition for head flits. While a guarded cluster input
(defined below) holds a head flit for an output at the front of its buffer,
the head flits of every other input that is not guarded are *held back* from
that output: they do not request it.

Input k is *granted* at the edge at which its front flit leaves the input
buffer, and is *refused* at an edge at which it requests and is not granted.
In the RTL of ``pea_router_stage2`` these are the following signals, sampled
just before the edge.

===========  ========================================================
term         signal
===========  ========================================================
requests     OR over the outputs o of ``alloc_request[o][k]``
granted      ``in_pop[k]`` (OR over o of ``alloc_grant[o][k]``)
refused      requests and not granted
counter      ``refusal_count_q[k]``
guarded      ``refusal_count_q[k] == 3``
===========  ========================================================

A head that waits for an output held by another packet, or for a full output,
or that is held back by the guard, does not request. Those cycles are neither
refusals nor grants. A tail is the only input that can request its output,
because the output stays held for its packet, so a tail is never refused. A
refusal therefore always means that another input won the output that a head
flit requested at the same edge.

Counter
^^^^^^^

At every core_clk edge the counter of cluster input k is updated as follows,
with the first matching row applied.

=========================  =================================
at the edge                counter after the edge
=========================  =================================
core held in reset         0
input k granted            0
input k refused            counter + 1, saturating at 3
input k does not request   unchanged
=========================  =================================

The count is thus of the refused cycles since the last grant. Cycles in which
the head waits without requesting (its output held or full, or the head held
back by the guard) don't end the run. This is how the guide reads the slice
requirement of a cluster input "refused on three consecutive cycles", because
a head is never refused at two edges in a row (the packet that won holds the
output at the next edge).

Input k is *guarded* at an edge when its counter is 3 just before that edge.
For example, a head refused at edges e, e+1 and e+2 is guarded from edge e+3
on, and keeps its counter at 3 until it is granted.

Arbitration with the guard
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each output arbitrates at every edge among the inputs that request it.

1. If one or more guarded cluster inputs request the output, one of them is
   granted. The head flits of the chip input ports and of the unguarded
   cluster inputs are held back from the output at that edge, so they are not
   refused and their counters keep their values.
2. Otherwise the base rule applies: chip input ports ahead of cluster inputs,
   round-robin within each group.

The round-robin order is kept per output and per group. Each output holds a
pointer for the cluster inputs and one for the chip ports, which names the
input of that group that last won a head flit on the output. Among the
competing inputs of the group, the lowest-numbered input above the pointer
wins, and when there is none the lowest-numbered competing input wins. After a
core reset the pointers name no input, so the lowest-numbered input wins
first. A tail grant leaves the pointers unchanged.

Two or more guarded inputs that request one output are served in that
output's cluster round-robin order, among the guarded inputs only. A guarded
win is a cluster win and moves the cluster pointer. A guarded input that loses
is refused, keeps its counter at 3 and stays guarded, so at most three other
guarded grants of that output come before its own.

The guard never breaks a packet. A guarded head requests only a free output,
so an output held between a head and its tail stays with its packet, and the
guarded input waits (still guarded) until the tail has passed. A guarded grant
takes one cycle like any other grant.

Status bit STARVED
^^^^^^^^^^^^^^^^^^

In the ECO revision RTR_STATUS reads as follows.

========  ==========  ======  =======================================================
offset    name        access  fields (ECO revision)
========  ==========  ======  =======================================================
0x14      RTR_STATUS  RO/W1C  [7:0] stage-2 input buffer p not empty (RO),
                              [15:8] stage-2 output p holds a flit or is held by
                              a packet (RO), both as in the base revision,
                              [16] STARVED (W1C), [31:17] reserved, read 0
========  ==========  ======  =======================================================

The guard *fires* at every core_clk edge at which a guarded cluster input is
granted, whether or not another input competed for the output. STARVED is set
at that edge and stays set until you clear it. To clear it, write 1 to bit 16
with ``s_axi_wstrb[2]`` high. A write of 0 to bit 16, or a write with
``s_axi_wstrb[2]`` low, leaves it unchanged. Writes to bits 15:0 are ignored,
and every write to RTR_STATUS gets OKAY.

The clear reaches STARVED through a strobe of one core_clk cycle. When the
write takes effect at edge t (the edge at which ``s_axi_bvalid`` rises, an
axi_clk edge), STARVED is cleared at core_clk edge t+2, the next axi_clk edge.
A read accepted at edge t or t+2 can therefore still return 1. A read accepted
at edge t+4 or later returns 0, unless the guard has fired again.

Set wins over clear. If the guard fires at edge t+2, STARVED stays set. A fire
at edge t or t+1 is cleared by the write, because it came before the clear took
effect.

The clear works with the router empty. STARVED is held in a register on the
ungated core clock, so the write clears it even when stage 2 holds no flit and
the router's gated clock is stopped.

Resets
^^^^^^

Core reset
  The four counters and STARVED are 0 on every edge at which the core is held
  in reset (from at most 8 core_clk edges after ``core_rst_n`` falls until it
  rises). They leave reset at 0 and the round-robin pointers leave it naming
  no input. At the first edge after the reset no input is guarded, and a
  cluster input must be refused at three edges before the guard can act for it.

AXI reset alone
  The counters and the guard keep running, so arbitration is unchanged by an
  AXI reset. STARVED is held at 0 while the slave is in reset. A fire while
  ``axi_rst_n`` is low is not recorded, and a fire after the slave accepts a
  request again sets STARVED. A fire between the two may or may not be
  recorded.

Scan
^^^^

The nine new flip-flops (four counters and STARVED) are on the slice top's
scan chains 40 to 45, and every chain still has at most 500 flip-flops.

Clocks and resets
-----------------

============  =========  ==========================================================
port          period     use
============  =========  ==========================================================
core_clk      1.176 ns   every core register
axi_clk       2.352 ns   the AXI4-Lite slave; core_clk divided by two, rising with
                         a core_clk edge
scan_clk      10 ns      every register in scan shift, asynchronous
============  =========  ==========================================================

``core_rst_n`` and ``axi_rst_n`` are active low. They may be asserted at any
time and are synchronized inside. ``core_rst_n`` must stay low for at least
8 core_clk cycles and ``axi_rst_n`` for at least 4 axi_clk cycles, so that
each reset acts within the window that "Core reset alone" and "AXI reset
alone" give, before its pin rises. A reset acts only through its
synchronizer (the core reset also through an axi_clk register), so a shorter
pulse can end before the slice is in reset, and a transfer taken in between
is lost.

Idle slice
  The slice is idle while it has no instruction and its router and staging
  are empty. Each cluster, staging, router stage 2 and the AXI registers have
  a root clock gate, and every one of them is shut within IDLE_GATE_CYCLES =
  8 core_clk edges of the last of these edges: the one that accepted the last
  instruction, the one after which RTR_STATUS reads 0 and no chip input port
  offers a flit, the one after which STATUS.BUSY is 0, and the one at which
  the last AXI write response is taken. A reset holds every gate open, and
  the count then starts when the slice leaves reset. The cluster gates set
  the figure: an instruction accepted at edge t is in flight until the
  cluster OR register takes it at t+7, and the gate enable is written one
  cycle ahead, so it falls at t+8. The other gates shut sooner. The gates
  are inside the slice, so the project's own gate check (tests/gate_idle)
  verifies this rather than a port.

Core reset alone
  From at most 8 core_clk edges after ``core_rst_n`` falls until it rises,
  the core is held in reset: ``instr_valid`` is ignored, and ``stg_in_ready``,
  ``rtr_in_ready``, the AXI ready outputs and every valid output are low. An
  AXI response already raised stays until it is taken. The AXI ready outputs
  fall before the core enters reset, so no AXI transfer is accepted that the
  core in reset cannot take. An AXI write whose address or data the slave
  took before its ready outputs fell takes effect, and raises its response,
  only after the core leaves reset. A CTRL start written that way starts its
  command after the reset. A running staging command is abandoned. The AXI
  registers keep BASE, COUNT and the LOAD_DONE, UNLOAD_DONE and CMD_ERROR
  bits, and BUSY and rows done read 0 after the reset.

  After ``core_rst_n`` rises, the sequencer sends no instruction at the first
  RESET_QUIET_CYCLES - 1 = 15 core_clk edges; the 16th edge may accept one.
  Every slice of the array then leaves reset in lockstep. The chip router
  ports accept a flit again from the 7th core_clk edge after ``core_rst_n``
  rises at the latest, and the AXI slave accepts a request again from the 4th
  axi_clk edge after it (the 7th or 8th core_clk edge).

  A pulse on ``core_rst_n`` that its synchronizer samples at one core_clk edge
  alone can miss the axi_clk register. It then resets the chip's router stage
  3 and the sequencer but not the slice.

AXI reset alone
  From the 4th axi_clk edge after ``axi_rst_n`` falls until it rises, the AXI
  registers are held at their reset values and the ready and valid outputs of
  the slave are low. Before that edge the slave works as usual. The reset acts
  at that edge, so a request accepted at it is lost, and a response that is
  not taken by then is withdrawn. The core keeps running, and a staging
  command already started completes; if it completes during the reset its DONE
  bit is not set. After ``axi_rst_n`` rises the slave accepts a request within
  AXI_RESET_CYCLES = 8 axi_clk cycles.

Scan
----

``scan_mode`` selects scan_clk for every register. ``scan_en`` selects the
shift path and holds every clock gate open. The slice has SCAN_CHAINS = 46
chains, ``scan_in[i]`` to ``scan_out[i]``: chains 10k to 10k+9 run through
cluster k, and chains 40 to 45 through the slice top. Each chain has at most
500 flip-flops. In functional mode hold ``scan_mode`` and ``scan_en`` at 0.

Cluster partition ports
-----------------------

The cluster is drawn once and placed four times; the slice top remaps X-net
directions and element numbers for the mirrored copies, so every port below is
in the cluster's own frame. Every pin but the X-net pins is on the south edge.

====================  =====  ===  ============================================
port                  width  dir  content
====================  =====  ===  ============================================
clk                   1      in   gated core clock from the root gate
rst_n                 1      in   synchronous reset, active low
scan_en               1      in   shift enable
scan_in, scan_out     10     in   scan chains
                             out
instr_data            64     in   instruction, X-net direction in local frame
instr_valid           1      in   instruction valid
instr_row_op          2      in   row command beside the instruction:
                                  0 none, 1 write rows, 2 read rows
instr_row_addr        8      in   private-memory address of the row command
row_wr_valid          1      in   write one row register
row_wr_elem           4      in   local index of that element
row_wr_data           32     in   word for it
row_rd_elem           4      in   local index of the row register to read
row_rd_data           32     out  that row register, one edge later
up_flit               17     out  {head, word} to stage 2
up_valid, up_ready    1      out
                             in
dn_flit               17     in   {head, word} from stage 2, offset cleared
dn_elem               4      in   local index of the destination, with a head
dn_valid, dn_ready    1      in
                             out
or_data               16     out  OR of the cluster's contributions
or_valid              1      out
xnet_n_out/in         32     out  local row 0 / the row above it, column c' at
                             in   [16c'+15:16c']
xnet_s_out/in         32          local row R-1 / the row below it
xnet_w_out/in         16R         local column 0 / the column west of it,
                                  row r' at [16r'+15:16r']
xnet_e_out/in         16R         local column 1 / the column east of it
xnet_nw_out/in ...    16          corner elements / their diagonal neighbours
====================  =====  ===  ============================================

A row-bus write and a read row command that load the same row register at
the same edge leave the row-bus word in it. A write row command in the slot
right after a read row command stores the row registers from before the read;
the slice's row scheduler never issues that pair.

Cluster timing, with the instruction at the cluster pins sampled at edge u:
local decode register at u+1, private memory access at edge u+2 (also for the
row command beside it), registers and X-net output registers at u+3, or_data
and or_valid after u+4. Row register writes presented at edge w are in the row
register after w+1. A row read with ``row_rd_elem`` sampled at edge w gives,
on ``row_rd_data`` after edge w+1, that row register as it stood after edge w.
A read row command loads the row registers at u+3, and a write row command
stores the row registers as they stand before edge u+2.
``up_valid`` and ``dn_ready`` come from registers.
