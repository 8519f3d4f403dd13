// Processing element

module pea_element
  import pea_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Instruction and row command from the cluster input register
  input  logic                         instr_valid,
  input  logic [F_AIMM_LO+7:0]         instr,
  input  logic [1:0]                   row_op,
  input  logic [7:0]                   row_addr,

  // X-net
  input  logic [7:0][WORD_W-1:0]       neighbor_word,
  output logic [WORD_W-1:0]            xnet_word,

  // Row register bus
  input  logic                         row_write_valid,
  input  logic [ELEMENT_INDEX_W-1:0]   row_write_elem,
  input  logic [2*WORD_W-1:0]          row_write_data,
  output logic [2*WORD_W-1:0]          row_word,

  // OR level
  output logic [WORD_W-1:0]            or_word,

  // Router stage 1 buffers
  output logic                         send_write,
  output logic [WORD_W-1:0]            send_head,
  output logic [WORD_W-1:0]            send_tail,
  input  logic                         send_full,
  input  logic                         recv_valid,
  input  logic [WORD_W-1:0]            recv_head,
  input  logic [WORD_W-1:0]            recv_tail,
  output logic                         recv_take
);

  // Split the instruction fields
  logic [1:0] instr_mem;
  logic [1:0] instr_net;
  logic       instr_access;

  assign instr_mem = instr[F_MEM_LO +: 2];
  assign instr_net = instr[F_NET_LO +: 2];
  assign instr_access = instr_mem == MEM_LOAD || instr_mem == MEM_STORE;

  // Register the decoded actions, valid folded in
  logic dec_valid;
  logic dec_load;
  logic dec_store;
  logic dec_increment;
  logic dec_send;
  logic dec_recv;
  logic dec_row_write;
  logic dec_row_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_load <= 1'b0;
      dec_store <= 1'b0;
      dec_increment <= 1'b0;
      dec_send <= 1'b0;
      dec_recv <= 1'b0;
      dec_row_write <= 1'b0;
      dec_row_read <= 1'b0;
    end else begin
      dec_valid <= instr_valid;
      dec_load <= instr_valid && instr_mem == MEM_LOAD;
      dec_store <= instr_valid && instr_mem == MEM_STORE;
      dec_increment <= instr_valid && instr_access && instr[F_INC];
      dec_send <= instr_valid && instr_net == NET_SEND;
      dec_recv <= instr_valid && instr_net == NET_RECV && instr_mem != MEM_LOAD;
      dec_row_write <= row_op == ROW_WRITE;
      dec_row_read <= row_op == ROW_READ;
    end
  end

  // Register the operand fields
  logic [3:0]        dec_alu;
  logic [2:0]        dec_rd;
  logic [2:0]        dec_rs1;
  logic [2:0]        dec_rs2;
  logic              dec_isel;
  logic [WORD_W-1:0] dec_imm;
  logic [2:0]        dec_xdir;
  logic              dec_xwr;
  logic [1:0]        dec_pair;
  logic [1:0]        dec_aop;
  logic [2:0]        dec_mop;
  logic [2:0]        dec_cond;
  logic              dec_cinv;
  logic              dec_orf;
  logic [7:0]        dec_aimm;
  logic [7:0]        dec_row_addr;

  always_ff @(posedge clk) begin
    if (instr_valid) begin
      dec_alu <= instr[F_ALU_LO +: 4];
      dec_rd <= instr[F_RD_LO +: 3];
      dec_rs1 <= instr[F_RS1_LO +: 3];
      dec_rs2 <= instr[F_RS2_LO +: 3];
      dec_isel <= instr[F_IMM_SEL];
      dec_imm <= instr[F_IMM_LO +: WORD_W];
      dec_xdir <= instr[F_XDIR_LO +: 3];
      dec_xwr <= instr[F_XWR];
      dec_pair <= instr[F_PAIR_LO +: 2];
      dec_aop <= instr[F_AOP_LO +: 2];
      dec_mop <= instr[F_MOP_LO +: 3];
      dec_cond <= instr[F_COND_LO +: 3];
      dec_cinv <= instr[F_CINV];
      dec_orf <= instr[F_ORF];
      dec_aimm <= instr[F_AIMM_LO +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (row_op == ROW_WRITE || row_op == ROW_READ) begin
      dec_row_addr <= row_addr;
    end
  end

  // Execute-stage signals used in the read stage
  logic                ex_load;
  logic                ex_recv;
  logic [2:0]          ex_rd;
  logic [1:0]          ex_pair;
  logic [WORD_W-1:0]   alu_result;
  logic                result_write;
  logic                pair_write;
  logic [2*WORD_W-1:0] pair_data;
  logic                mask;
  logic [7:0]          address_current;
  logic                mask_next;
  logic                wb_rd_write;
  logic [2:0]          wb_rd;
  logic [WORD_W-1:0]   wb_result;

  // Register file
  logic [WORD_W-1:0]   file_a;
  logic [WORD_W-1:0]   file_b;
  logic [WORD_W-1:0]   file_d;
  logic [2*WORD_W-1:0] file_pair;

  pea_regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_write      (wb_rd_write),
    .word_index      (wb_rd),
    .word_data       (wb_result),
    .pair_write      (pair_write),
    .pair_index      (ex_pair),
    .pair_data       (pair_data),
    .read_a_index    (dec_rs1),
    .read_b_index    (dec_rs2),
    .read_d_index    (dec_rd),
    .read_pair_index (dec_pair),
    .read_a          (file_a),
    .read_b          (file_b),
    .read_d          (file_d),
    .read_pair       (file_pair)
  );

  // Number the reads: a, b, d, pair low, pair high
  logic              dec_mac;
  logic [4:0][2:0]   read_index;
  logic [4:0]        read_forward;
  logic [4:0][WORD_W-1:0] read_stored;
  logic [4:0][WORD_W-1:0] read_early;
  logic [4:0]        read_late;
  logic [2:0][WORD_W-1:0] read_value;

  assign dec_mac = dec_alu == ALU_MAC;

  assign read_index[0] = dec_rs1;
  assign read_index[1] = dec_rs2;
  assign read_index[2] = dec_rd;
  assign read_index[3] = {dec_pair, 1'b0};
  assign read_index[4] = {dec_pair, 1'b1};

  assign read_forward = {2'b11, dec_mac, !dec_isel, 1'b1};

  assign read_stored[0] = file_a;
  assign read_stored[1] = dec_isel ? dec_imm : file_b;
  assign read_stored[2] = file_d & {WORD_W{dec_mac}};
  assign read_stored[3] = file_pair[WORD_W-1:0];
  assign read_stored[4] = file_pair[2*WORD_W-1:WORD_W];

  // Forward results in flight, the ALU result at the last level because it arrives last
  for (genvar k = 0; k < 5; k++) begin : forward
    logic [2:0]        index;
    logic [WORD_W-1:0] early;
    logic              late;

    assign index = read_index[k];

    always_comb begin
      early = read_stored[k];
      late = 1'b0;
      if (read_forward[k]) begin
        if (wb_rd_write && wb_rd == index) begin
          early = wb_result;
        end
        if (pair_write && ex_pair == index[2:1]) begin
          early = index[0] ? pair_data[2*WORD_W-1:WORD_W] : pair_data[WORD_W-1:0];
        end else begin
          late = result_write && ex_rd == index;
        end
      end
    end

    assign read_early[k] = early;
    assign read_late[k] = late;
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      read_value[k] = read_late[k] ? alu_result : read_early[k];
    end
  end

  // Access the private memory at the end of the read stage
  logic                row_access;
  logic                sram_ce;
  logic                sram_we;
  logic [7:0]          sram_addr;
  logic [2*WORD_W-1:0] sram_wd;
  logic [2*WORD_W-1:0] sram_rd;

  assign row_access = dec_row_write || dec_row_read;
  assign sram_ce = dec_load || dec_store || row_access;
  assign sram_we = (dec_store && mask_next) || dec_row_write;
  assign sram_addr = row_access ? dec_row_addr : address_current;

  // Select the row word ahead of the ALU forward, which keeps one mux level between the ALU and wd_in
  logic [2*WORD_W-1:0] store_early;
  logic [1:0]          store_late;

  assign store_early = dec_row_write ? row_word : {read_early[4], read_early[3]};
  assign store_late = {read_late[4], read_late[3]} & {2{!dec_row_write}};
  assign sram_wd[WORD_W-1:0] = store_late[0] ? alu_result : store_early[WORD_W-1:0];
  assign sram_wd[2*WORD_W-1:WORD_W] = store_late[1] ? alu_result : store_early[2*WORD_W-1:WORD_W];

  pea_sram_256x32 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wd),
    .rd_out  (sram_rd)
  );

  // Classify the mask operation
  logic mop_keep;

  assign mop_keep = !(dec_mop == MOP_ONE || dec_mop == MOP_LOAD || dec_mop == MOP_AND || dec_mop == MOP_OR);

  // Register the execute actions
  logic ex_valid;
  logic ex_alu_write;
  logic ex_xwr;
  logic ex_send;
  logic ex_orf;
  logic ex_mask_set;
  logic ex_mask_hold;
  logic ex_mask_take;
  logic ex_mask_both;
  logic ex_addr_set;
  logic ex_addr_rs1;
  logic ex_addr_add;
  logic ex_increment;
  logic ex_row_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_alu_write <= 1'b0;
      ex_xwr <= 1'b0;
      ex_load <= 1'b0;
      ex_send <= 1'b0;
      ex_recv <= 1'b0;
      ex_orf <= 1'b0;
      ex_mask_set <= 1'b0;
      ex_mask_hold <= 1'b1;
      ex_mask_take <= 1'b0;
      ex_mask_both <= 1'b0;
      ex_addr_set <= 1'b0;
      ex_addr_rs1 <= 1'b0;
      ex_addr_add <= 1'b0;
      ex_increment <= 1'b0;
      ex_row_read <= 1'b0;
    end else begin
      ex_valid <= dec_valid;
      ex_alu_write <= dec_valid && dec_alu >= ALU_ADD && dec_alu <= ALU_XMOV;
      ex_xwr <= dec_valid && dec_xwr;
      ex_load <= dec_load;
      ex_send <= dec_send;
      ex_recv <= dec_recv;
      ex_orf <= dec_valid && dec_orf;
      ex_mask_set <= dec_valid && dec_mop == MOP_ONE;
      ex_mask_hold <= !dec_valid || mop_keep || dec_mop == MOP_OR;
      ex_mask_take <= dec_valid && (dec_mop == MOP_LOAD || dec_mop == MOP_OR);
      ex_mask_both <= dec_valid && dec_mop == MOP_AND;
      ex_addr_set <= dec_valid && dec_aop == AOP_SET;
      ex_addr_rs1 <= dec_valid && dec_aop == AOP_RS1;
      ex_addr_add <= dec_valid && dec_aop == AOP_ADD;
      ex_increment <= dec_increment;
      ex_row_read <= dec_row_read;
    end
  end

  // Register the operands and one-hot selects
  logic [WORD_W-1:0] ex_operand_a;
  logic [WORD_W-1:0] ex_operand_b;
  logic [WORD_W-1:0] ex_operand_d;
  logic              ex_select_add;
  logic              ex_select_and;
  logic              ex_select_or;
  logic              ex_select_xor;
  logic              ex_select_shl;
  logic              ex_select_shr;
  logic              ex_select_sra;
  logic              ex_select_mac;
  logic              ex_select_mov;
  logic              ex_select_xmov;
  logic              ex_subtract;
  logic [7:0]        ex_xdir;
  logic [7:0]        ex_cond;
  logic              ex_cinv;
  logic [7:0]        ex_aimm;

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      ex_operand_a <= read_value[0];
      ex_operand_b <= read_value[1];
      ex_operand_d <= read_value[2];
      ex_select_add <= dec_alu == ALU_ADD || dec_alu == ALU_SUB;
      ex_select_and <= dec_alu == ALU_AND;
      ex_select_or <= dec_alu == ALU_OR;
      ex_select_xor <= dec_alu == ALU_XOR;
      ex_select_shl <= dec_alu == ALU_SHL;
      ex_select_shr <= dec_alu == ALU_SHR;
      ex_select_sra <= dec_alu == ALU_SRA;
      ex_select_mac <= dec_alu == ALU_MUL || dec_alu == ALU_MAC;
      ex_select_mov <= dec_alu == ALU_MOV;
      ex_select_xmov <= dec_alu == ALU_XMOV;
      ex_subtract <= dec_alu == ALU_SUB;
      ex_xdir <= 8'b1 << dec_xdir;
      ex_cond <= 8'b1 << dec_cond;
      ex_cinv <= dec_cinv;
      ex_aimm <= dec_aimm;
      ex_rd <= dec_rd;
      ex_pair <= dec_pair;
    end
  end

  // Select the neighbor for XMOV
  logic [WORD_W-1:0] neighbor;

  always_comb begin
    neighbor = '0;
    for (int d = 0; d < 8; d++) begin
      neighbor = neighbor | (neighbor_word[d] & {WORD_W{ex_xdir[d]}});
    end
  end

  // Compute the result
  logic [WORD_W-1:0] compute_result;
  logic              alu_carry;

  pea_alu u_alu (
    .operand_a   (ex_operand_a),
    .operand_b   (ex_operand_b),
    .operand_d   (ex_operand_d),
    .select_add  (ex_select_add),
    .select_and  (ex_select_and),
    .select_or   (ex_select_or),
    .select_xor  (ex_select_xor),
    .select_shl  (ex_select_shl),
    .select_shr  (ex_select_shr),
    .select_sra  (ex_select_sra),
    .select_mac  (ex_select_mac),
    .select_mov  (ex_select_mov),
    .subtract    (ex_subtract),
    .result      (compute_result),
    .carry       (alu_carry)
  );

  // Select the X-net word at the last level, because it arrives late from the pins
  assign alu_result = ex_select_xmov ? neighbor : compute_result;

  // Gate every write with the mask
  logic send_attempt;
  logic recv_attempt;

  assign result_write = ex_alu_write && mask;
  assign send_attempt = ex_send && mask;
  assign recv_attempt = ex_recv && mask;
  assign pair_write = mask && (ex_load || (ex_recv && recv_valid));
  assign pair_data = ex_load ? sram_rd : {recv_head, recv_tail};

  // Request router stage 1
  assign send_write = send_attempt && !send_full;
  assign send_head = ex_operand_a;
  assign send_tail = ex_operand_b;
  assign recv_take = recv_attempt && recv_valid;

  // Update the flags
  logic flag_zero;
  logic flag_negative;
  logic flag_carry;
  logic flag_refused;
  logic flag_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_negative <= 1'b0;
      flag_carry <= 1'b0;
    end else if (result_write) begin
      flag_negative <= alu_result[WORD_W-1];
      flag_carry <= alu_carry;
    end
  end

  // Decide the zero flag from the result register a cycle later
  // A late X-net input or the multiply-accumulate leaves no time for a zero
  // detect in E; the flag is only read by the next instruction's mask.
  logic zero_from_result;
  logic zero_held;

  assign flag_zero = zero_from_result ? (wb_result == '0) : zero_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_from_result <= 1'b0;
      zero_held <= 1'b0;
    end else begin
      zero_from_result <= result_write;
      zero_held <= flag_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_refused <= 1'b0;
    end else if (send_attempt) begin
      flag_refused <= send_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_empty <= 1'b0;
    end else if (recv_attempt) begin
      flag_empty <= !recv_valid;
    end
  end

  // Read the condition from the flags that earlier instructions left
  // The flags of this instruction are not used, because its result settles
  // too late to gate the next store's write enable.
  logic [7:0] cond_source;
  logic       cond_value;

  assign cond_source[COND_Z] = flag_zero;
  assign cond_source[COND_N] = flag_negative;
  assign cond_source[COND_C] = flag_carry;
  assign cond_source[COND_SR] = flag_refused;
  assign cond_source[COND_RE] = flag_empty;
  assign cond_source[COND_M] = mask;
  assign cond_source[COND_TRUE] = 1'b1;
  assign cond_source[COND_FALSE] = 1'b0;
  assign cond_value = (|(cond_source & ex_cond)) ^ ex_cinv;

  // Compute the next mask
  assign mask_next = ex_mask_set || (ex_mask_hold && mask) || (cond_value && (ex_mask_take || (ex_mask_both && mask)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= 1'b1;
    end else if (ex_valid) begin
      mask <= mask_next;
    end
  end

  // Update the address register and forward it to the next access
  logic [7:0] address;
  logic [7:0] address_next;
  logic       address_write;

  assign address_write = mask && (ex_addr_set || ex_addr_rs1 || ex_addr_add || ex_increment);

  always_comb begin
    if (ex_addr_rs1) begin
      address_next = ex_operand_a[7:0];
    end else if (ex_addr_set) begin
      address_next = ex_aimm;
    end else if (ex_addr_add) begin
      address_next = address + ex_aimm;
    end else begin
      address_next = address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
    end else if (address_write) begin
      address <= address_next;
    end
  end

  assign address_current = address_write ? address_next : address;

  // Write the X-net output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xnet_word <= '0;
    end else if (ex_xwr && mask) begin
      xnet_word <= alu_result;
    end
  end

  // Register the result for write-back
  logic wb_or;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_rd_write <= 1'b0;
      wb_or <= 1'b0;
    end else begin
      wb_rd_write <= result_write && !(pair_write && ex_rd[2:1] == ex_pair);
      wb_or <= ex_orf && mask;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_valid) begin
      wb_rd <= ex_rd;
      wb_result <= alu_result;
    end
  end

  assign or_word = wb_result & {WORD_W{wb_or}};

  // Load the row register, the row bus ahead of a read row command
  logic row_write;

  assign row_write = row_write_valid && row_write_elem == ELEMENT_INDEX_W'(INDEX);

  always_ff @(posedge clk) begin
    if (row_write) begin
      row_word <= row_write_data;
    end else if (ex_row_read) begin
      row_word <= sram_rd;
    end
  end

endmodule
