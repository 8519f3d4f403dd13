// Slice reference model

package pea_model_pkg;

  import pea_pkg::*;

  // Instruction word
  typedef struct packed {
    logic [4:0] reserved;
    logic [7:0] aimm;
    logic orf;
    logic [1:0] net;
    logic cinv;
    logic [2:0] cond;
    logic [2:0] mop;
    logic [1:0] aop;
    logic inc;
    logic [1:0] pair;
    logic [1:0] mem;
    logic xwr;
    logic [2:0] xdir;
    logic [15:0] imm;
    logic isel;
    logic [2:0] rs2;
    logic [2:0] rs1;
    logic [2:0] rd;
    logic [3:0] alu;
  } instr_t;

  // X-net input ports as driven by the bench
  typedef struct {
    logic [15:0] north [SLICE_COLS];
    logic [15:0] south [SLICE_COLS];
    logic [15:0] west [SLICE_ROWS];
    logic [15:0] east [SLICE_ROWS];
    logic [15:0] nw;
    logic [15:0] ne;
    logic [15:0] sw;
    logic [15:0] se;
  } xnet_in_t;

  typedef struct packed {
    logic [15:0] head;
    logic [15:0] tail;
  } packet_t;

  // Packet on its way to an element, with its source
  typedef struct packed {
    packet_t packet;
    logic signed [7:0] source;
  } flight_t;

  // Instruction builders
  function automatic instr_t nop();
    instr_t i;
    i = '0;
    return i;
  endfunction

  function automatic instr_t alu_rr(logic [3:0] op, int rd, int rs1, int rs2);
    instr_t i;
    i = '0;
    i.alu = op;
    i.rd = 3'(rd);
    i.rs1 = 3'(rs1);
    i.rs2 = 3'(rs2);
    return i;
  endfunction

  function automatic instr_t alu_ri(logic [3:0] op, int rd, int rs1, logic [15:0] imm);
    instr_t i;
    i = '0;
    i.alu = op;
    i.rd = 3'(rd);
    i.rs1 = 3'(rs1);
    i.isel = 1'b1;
    i.imm = imm;
    return i;
  endfunction

  function automatic instr_t mov_i(int rd, logic [15:0] imm);
    return alu_ri(ALU_MOV, rd, 0, imm);
  endfunction

  function automatic instr_t xmov(int rd, int dir);
    instr_t i;
    i = '0;
    i.alu = ALU_XMOV;
    i.rd = 3'(rd);
    i.xdir = 3'(dir);
    return i;
  endfunction

  function automatic instr_t mask_op(int mop, int cond, bit cinv);
    instr_t i;
    i = '0;
    i.mop = 3'(mop);
    i.cond = 3'(cond);
    i.cinv = cinv;
    return i;
  endfunction

  function automatic instr_t mem_op(int mem, int pair, bit inc);
    instr_t i;
    i = '0;
    i.mem = 2'(mem);
    i.pair = 2'(pair);
    i.inc = inc;
    return i;
  endfunction

  function automatic instr_t addr_op(int aop, int rs1, logic [7:0] aimm);
    instr_t i;
    i = '0;
    i.aop = 2'(aop);
    i.rs1 = 3'(rs1);
    i.aimm = aimm;
    return i;
  endfunction

  function automatic instr_t send_op(int dest_reg, int data_reg);
    instr_t i;
    i = '0;
    i.net = NET_SEND;
    i.rs1 = 3'(dest_reg);
    i.rs2 = 3'(data_reg);
    return i;
  endfunction

  function automatic instr_t recv_op(int pair);
    instr_t i;
    i = '0;
    i.net = NET_RECV;
    i.pair = 2'(pair);
    return i;
  endfunction

  // Element geometry
  function automatic int elem_row(int n);
    return n / SLICE_COLS;
  endfunction

  function automatic int elem_col(int n);
    return n % SLICE_COLS;
  endfunction

  function automatic int elem_cluster(int n);
    int k;
    k = (elem_row(n) >= CLUSTER_ROWS) ? 2 : 0;
    if (elem_col(n) >= 2)
      k = k + 1;
    return k;
  endfunction

  function automatic int elem_local(int n);
    int r;
    int c;
    int k;
    k = elem_cluster(n);
    r = elem_row(n);
    c = elem_col(n);
    if (k >= 2)
      r = SLICE_ROWS - 1 - r;
    if (k % 2 == 1)
      c = SLICE_COLS - 1 - c;
    return 2 * r + c;
  endfunction

  function automatic int slice_elem(int k, int j);
    int r;
    int c;
    r = j / 2;
    c = j % 2;
    if (k >= 2)
      r = SLICE_ROWS - 1 - r;
    if (k % 2 == 1)
      c = SLICE_COLS - 1 - c;
    return SLICE_COLS * r + c;
  endfunction

  // Chip port for a destination word with a non-zero offset
  function automatic int route_port(logic [15:0] dest);
    logic signed [3:0] dx;
    logic signed [3:0] dy;
    dx = dest[15:12];
    dy = dest[11:8];
    if (dx > 0)
      return PORT_EAST;
    if (dx < 0)
      return PORT_WEST;
    if (dy < 0)
      return PORT_NORTH;
    if (dy > 0)
      return PORT_SOUTH;
    return -1;
  endfunction

  class slice_model;

    // Element state
    logic [15:0] regs [ELEMENTS][8];
    logic flag_z [ELEMENTS];
    logic flag_n [ELEMENTS];
    logic flag_c [ELEMENTS];
    logic flag_sr [ELEMENTS];
    logic flag_re [ELEMENTS];
    logic mask [ELEMENTS];
    logic [7:0] areg [ELEMENTS];
    logic [15:0] xout [ELEMENTS];
    logic [31:0] mem [ELEMENTS][256];

    // Words written by a store or a staging load, kept apart from 'x
    // because a two-state simulator reads 'x as an ordinary value
    bit written [ELEMENTS][256];

    // Network state
    bit send_busy [ELEMENTS];
    int send_cycle [ELEMENTS];
    bit recv_full [ELEMENTS];
    packet_t recv_buf [ELEMENTS];
    flight_t inbound [ELEMENTS][$];
    packet_t outbound [ROUTER_PORTS][$];

    // Change these queues only through a copy: Verilator 5.046 can lose an
    // entry when push_back or delete acts on a queue picked by a variable
    // index inside a class.
    function void add_inbound(int e, flight_t flight);
      flight_t waiting [$];
      waiting = inbound[e];
      waiting.push_back(flight);
      inbound[e] = waiting;
    endfunction

    function void drop_inbound(int e);
      flight_t waiting [$];
      waiting = inbound[e];
      waiting.delete(0);
      inbound[e] = waiting;
    endfunction

    function void add_outbound(int port, packet_t packet);
      packet_t waiting [$];
      waiting = outbound[port];
      waiting.push_back(packet);
      outbound[port] = waiting;
    endfunction

    function void drop_outbound(int port, int index);
      packet_t waiting [$];
      waiting = outbound[port];
      waiting.delete(index);
      outbound[port] = waiting;
    endfunction

    // Bench program faults found by the model
    int program_errors;
    string last_error;

    function new();
      for (int e = 0; e < ELEMENTS; e++)
        for (int a = 0; a < 256; a++) begin
          mem[e][a] = 'x;
          written[e][a] = 0;
        end
      program_errors = 0;
      reset();
    endfunction

    function void program_error(string text);
      program_errors++;
      last_error = text;
      $display("MODEL: program error: %s", text);
    endfunction

    // Apply a core reset (private memories keep their contents)
    function void reset();
      for (int e = 0; e < ELEMENTS; e++) begin
        for (int r = 0; r < 8; r++)
          regs[e][r] = '0;
        flag_z[e] = 0;
        flag_n[e] = 0;
        flag_c[e] = 0;
        flag_sr[e] = 0;
        flag_re[e] = 0;
        mask[e] = 1;
        areg[e] = '0;
        xout[e] = '0;
        send_busy[e] = 0;
        recv_full[e] = 0;
        inbound[e] = {};
      end
      for (int p = 0; p < ROUTER_PORTS; p++)
        outbound[p] = {};
    endfunction

    // Mark a private-memory word unknown
    function void forget_word(int e, int addr);
      mem[e][addr[7:0]] = 'x;
      written[e][addr[7:0]] = 0;
    endfunction

    // Neighbour value for element e in direction dir
    function logic [15:0] neighbour(int e, int dir, xnet_in_t xin);
      int r;
      int c;
      int dr;
      int dc;
      r = elem_row(e);
      c = elem_col(e);
      case (dir)
        DIR_N: begin dr = -1; dc = 0; end
        DIR_NE: begin dr = -1; dc = 1; end
        DIR_E: begin dr = 0; dc = 1; end
        DIR_SE: begin dr = 1; dc = 1; end
        DIR_S: begin dr = 1; dc = 0; end
        DIR_SW: begin dr = 1; dc = -1; end
        DIR_W: begin dr = 0; dc = -1; end
        default: begin dr = -1; dc = -1; end
      endcase
      r = r + dr;
      c = c + dc;
      if (r >= 0 && r < SLICE_ROWS && c >= 0 && c < SLICE_COLS)
        return xout[SLICE_COLS * r + c];
      if (r < 0 && c < 0)
        return xin.nw;
      if (r < 0 && c >= SLICE_COLS)
        return xin.ne;
      if (r >= SLICE_ROWS && c < 0)
        return xin.sw;
      if (r >= SLICE_ROWS && c >= SLICE_COLS)
        return xin.se;
      if (r < 0)
        return xin.north[c];
      if (r >= SLICE_ROWS)
        return xin.south[c];
      if (c < 0)
        return xin.west[r];
      return xin.east[r];
    endfunction

    // Route a packet that entered a send buffer
    function void send_packet(int source, logic [15:0] head, logic [15:0] tail);
      flight_t flight;
      int port;
      flight.packet.head = head;
      flight.packet.tail = tail;
      flight.source = 8'(source);
      port = (head[15:8] == 8'h00) ? -1 : route_port(head);
      if (port < 0)
        add_inbound(int'(head[5:0]) % ELEMENTS, flight);
      else
        add_outbound(port, flight.packet);
    endfunction

    // Execute one instruction on every element at its write-back edge
    function logic [15:0] execute(instr_t ins, xnet_in_t xin, int cycle);
      logic [15:0] new_xout [ELEMENTS];
      logic [15:0] or_result;
      or_result = '0;
      for (int e = 0; e < ELEMENTS; e++)
        new_xout[e] = xout[e];

      for (int e = 0; e < ELEMENTS; e++) begin
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] d;
        logic [15:0] result;
        logic [16:0] wide;
        logic carry;
        logic cond;
        logic [31:0] word;
        bit pair_written;
        int p;

        p = int'(ins.pair);
        a = regs[e][ins.rs1];
        b = ins.isel ? ins.imm : regs[e][ins.rs2];
        d = regs[e][ins.rd];
        result = '0;
        carry = 0;
        pair_written = 0;

        // Condition from the flags and mask that earlier instructions left
        case (ins.cond)
          COND_Z: cond = flag_z[e];
          COND_N: cond = flag_n[e];
          COND_C: cond = flag_c[e];
          COND_SR: cond = flag_sr[e];
          COND_RE: cond = flag_re[e];
          COND_M: cond = mask[e];
          COND_TRUE: cond = 1;
          default: cond = 0;
        endcase
        cond = cond ^ ins.cinv;

        if (mask[e] === 1'b1) begin
          // ALU
          case (ins.alu)
            ALU_ADD: begin
              wide = {1'b0, a} + {1'b0, b};
              result = wide[15:0];
              carry = wide[16];
            end
            ALU_SUB: begin
              result = a - b;
              carry = (a >= b);
            end
            ALU_AND: result = a & b;
            ALU_OR: result = a | b;
            ALU_XOR: result = a ^ b;
            ALU_SHL: result = a << b[3:0];
            ALU_SHR: result = a >> b[3:0];
            ALU_SRA: result = $signed(a) >>> b[3:0];
            ALU_MUL: result = 16'({8'h0, a[7:0]} * {8'h0, b[7:0]});
            ALU_MAC: begin
              wide = {1'b0, d} + {1'b0, 16'({8'h0, a[7:0]} * {8'h0, b[7:0]})};
              result = wide[15:0];
              carry = wide[16];
            end
            ALU_MOV: result = b;
            ALU_XMOV: result = neighbour(e, int'(ins.xdir), xin);
            default: result = '0;
          endcase
          or_result = or_result | (ins.orf ? result : 16'h0);

          // Memory access and address register
          if (ins.mem == MEM_LOAD) begin
            if (!written[e][areg[e]])
              program_error($sformatf("element %0d loads row %0d, which holds no known word", e, areg[e]));
            word = mem[e][areg[e]];
            regs[e][2 * p] = word[15:0];
            regs[e][2 * p + 1] = word[31:16];
            pair_written = 1;
          end else if (ins.mem == MEM_STORE) begin
            mem[e][areg[e]] = {regs[e][2 * p + 1], regs[e][2 * p]};
            written[e][areg[e]] = 1;
          end
          if (ins.aop == AOP_SET)
            areg[e] = ins.aimm;
          else if (ins.aop == AOP_RS1)
            areg[e] = a[7:0];
          else if (ins.aop == AOP_ADD)
            areg[e] = areg[e] + ins.aimm;
          else if (ins.inc && (ins.mem == MEM_LOAD || ins.mem == MEM_STORE))
            areg[e] = areg[e] + 8'd1;

          // Network
          if (ins.net == NET_SEND) begin
            if (send_busy[e] && cycle - send_cycle[e] <= 1) begin
              flag_sr[e] = 1;
            end else if (send_busy[e]) begin
              program_error($sformatf("element %0d sends while its send buffer state is unsettled", e));
              flag_sr[e] = 'x;
            end else begin
              flag_sr[e] = 0;
              send_busy[e] = 1;
              send_cycle[e] = cycle;
              send_packet(e, a, b);
            end
          end else if (ins.net == NET_RECV && ins.mem != MEM_LOAD) begin
            if (recv_full[e]) begin
              regs[e][2 * p] = recv_buf[e].tail;
              regs[e][2 * p + 1] = recv_buf[e].head;
              recv_full[e] = 0;
              flag_re[e] = 0;
              pair_written = 1;
            end else if (inbound[e].size() != 0) begin
              program_error($sformatf("element %0d receives while a packet to it is unsettled", e));
              flag_re[e] = 'x;
            end else begin
              flag_re[e] = 1;
            end
          end

          // Register write and flags
          if (ins.alu != ALU_NOP && ins.alu < 4'd13) begin
            if (!(pair_written && (int'(ins.rd) >> 1) == p))
              regs[e][ins.rd] = result;
            flag_z[e] = (result == 16'h0);
            flag_n[e] = result[15];
            flag_c[e] = carry;
          end
          if (ins.xwr)
            new_xout[e] = result;
        end

        // Mask, after everything else
        case (ins.mop)
          MOP_ONE: mask[e] = 1;
          MOP_LOAD: mask[e] = cond;
          MOP_AND: mask[e] = mask[e] & cond;
          MOP_OR: mask[e] = mask[e] | cond;
          default: ;
        endcase
      end

      for (int e = 0; e < ELEMENTS; e++)
        xout[e] = new_xout[e];
      return or_result;
    endfunction

    // Let the router drain: every send buffer empties and waiting packets
    // move into empty receive buffers, one per element in arrival order
    function void settle();
      for (int e = 0; e < ELEMENTS; e++) begin
        send_busy[e] = 0;
        if (!recv_full[e] && inbound[e].size() != 0) begin
          recv_buf[e] = inbound[e][0].packet;
          recv_full[e] = 1;
          drop_inbound(e);
        end
      end
    endfunction

    // A packet taken from a chip input port
    function void chip_arrival(logic [15:0] head, logic [15:0] tail, int port);
      flight_t flight;
      flight.packet.head = {8'h00, head[7:0]};
      flight.packet.tail = tail;
      flight.source = 8'(-1 - port);
      add_inbound(int'(head[5:0]) % ELEMENTS, flight);
    endfunction

    // Take an observed packet off a chip output port, 0 when unexpected
    function bit chip_departure(int port, logic [15:0] head, logic [15:0] tail);
      for (int i = 0; i < outbound[port].size(); i++) begin
        if (outbound[port][i].head === head && outbound[port][i].tail === tail) begin
          drop_outbound(port, i);
          return 1;
        end
      end
      return 0;
    endfunction

    // Packets the program has not taken yet
    function int pending_packets();
      int count;
      count = 0;
      for (int e = 0; e < ELEMENTS; e++)
        count += inbound[e].size() + (recv_full[e] ? 1 : 0);
      for (int p = 0; p < ROUTER_PORTS; p++)
        count += outbound[p].size();
      return count;
    endfunction

    // Staging beat i of a transfer from row base: 64 bits of two lanes
    function void beat_place(int base, int beat, output int row, output int elem_low, output int elem_high);
      int entry;
      int half;
      row = (base + beat / (2 * CLUSTER_ELEMENTS)) % 256;
      entry = (beat / 2) % CLUSTER_ELEMENTS;
      half = beat % 2;
      elem_low = slice_elem(2 * half, entry);
      elem_high = slice_elem(2 * half + 1, entry);
    endfunction

    function void stage_in(int base, int beat, logic [63:0] data);
      int row;
      int low;
      int high;
      beat_place(base, beat, row, low, high);
      mem[low][row] = data[31:0];
      mem[high][row] = data[63:32];
      written[low][row] = 1;
      written[high][row] = 1;
    endfunction

    function logic [63:0] stage_out(int base, int beat);
      int row;
      int low;
      int high;
      beat_place(base, beat, row, low, high);
      return {mem[high][row], mem[low][row]};
    endfunction

    // Whether lane half (0 low, 1 high) of an unload beat holds a known word
    function bit stage_known(int base, int beat, int half);
      int row;
      int low;
      int high;
      beat_place(base, beat, row, low, high);
      return written[half ? high : low][row];
    endfunction

    // X-net output ports
    function logic [15:0] edge_out(string side, int index);
      case (side)
        "n": return xout[index];
        "s": return xout[SLICE_COLS * (SLICE_ROWS - 1) + index];
        "w": return xout[SLICE_COLS * index];
        "e": return xout[SLICE_COLS * index + SLICE_COLS - 1];
        "nw": return xout[0];
        "ne": return xout[SLICE_COLS - 1];
        "sw": return xout[SLICE_COLS * (SLICE_ROWS - 1)];
        default: return xout[ELEMENTS - 1];
      endcase
    endfunction

  endclass

  // AXI register map
  class axi_model;
    logic [7:0] base;
    logic [8:0] count;

    function new();
      reset();
    endfunction

    function void reset();
      base = '0;
      count = '0;
    endfunction

    function logic [31:0] id_value();
      return {ID_CODE, ID_VERSION, 8'(CLUSTER_ELEMENTS)};
    endfunction

    function bit mapped(logic [7:0] addr);
      return addr == REG_ID || addr == REG_CTRL || addr == REG_BASE || addr == REG_COUNT
          || addr == REG_STATUS || addr == REG_RTR_STATUS;
    endfunction

    function logic [1:0] write_response(logic [7:0] addr);
      if (!mapped(addr))
        return 2'd3;
      if (addr == REG_ID)
        return 2'd2;
      return 2'd0;
    endfunction

    function logic [1:0] read_response(logic [7:0] addr);
      return mapped(addr) ? 2'd0 : 2'd3;
    endfunction

    // Apply a write to the plain read-write registers
    function void write(logic [7:0] addr, logic [31:0] data, logic [3:0] strobe);
      if (addr == REG_BASE && strobe[0])
        base = data[7:0];
      if (addr == REG_COUNT) begin
        if (strobe[0])
          count[7:0] = data[7:0];
        if (strobe[1])
          count[8] = data[8];
      end
    endfunction

    // Expected read data of the registers that the core does not change
    function logic [31:0] read(logic [7:0] addr);
      case (addr)
        REG_ID: return id_value();
        REG_BASE: return {24'h0, base};
        REG_COUNT: return {23'h0, count};
        default: return '0;
      endcase
    endfunction
  endclass

endpackage
