// Staging banks and chip memory interface

module pea_staging
  import pea_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic reset,
  input  logic port_hold,

  // Commands from the register block
  input  logic start_load,
  input  logic start_unload,
  input  logic [7:0] base,
  input  logic [8:0] count,
  output logic load_busy,
  output logic unload_busy,
  output logic [8:0] rows_done,

  // Chip memory
  input  logic [STG_W-1:0] stg_in_data,
  input  logic stg_in_valid,
  output logic stg_in_ready,
  output logic [STG_W-1:0] stg_out_data,
  output logic stg_out_valid,
  input  logic stg_out_ready,

  // Cluster row buses
  output logic row_wr_valid,
  output logic [ELEMENT_INDEX_W-1:0] row_wr_elem,
  output logic [BANK_W-1:0] row_wr_data,
  output logic [ELEMENT_INDEX_W-1:0] row_rd_elem,
  input  logic [BANK_W-1:0] row_rd_data,

  // Row commands
  output logic [1:0] row_cmd_op,
  output logic [7:0] row_cmd_addr,
  input  logic row_cmd_taken,

  // Clock enable terms
  output logic active_next,
  output logic row_bus_next,
  output logic row_bus_now
);

  localparam int CE = CLUSTER_ELEMENTS;
  localparam int BLOCK_W = $clog2(ROWS_PER_BLOCK + 1);
  localparam int BEAT_W = $clog2(2 * CE);

  // Clip the rows left to one block
  function automatic logic [BLOCK_W-1:0] block_rows(input logic [8:0] rows);
    logic [BLOCK_W-1:0] clipped;
    if (rows > 9'(ROWS_PER_BLOCK)) begin
      clipped = BLOCK_W'(ROWS_PER_BLOCK);
    end else begin
      clipped = BLOCK_W'(rows);
    end
    return clipped;
  endfunction

  // Command state
  logic load_q;
  logic unload_q;
  logic load_d;
  logic unload_d;
  logic start;
  logic [8:0] count_q;
  logic [8:0] rows_done_q;
  logic row_finished;
  logic finishing;

  assign start = (start_load || start_unload) && !load_q && !unload_q;
  assign finishing = row_finished && (rows_done_q + 9'd1 == count_q);
  assign load_d = !reset && ((start && start_load) || (load_q && !finishing));
  assign unload_d = !reset && ((start && start_unload) || (unload_q && !finishing));

  always_ff @(posedge gated_clk) begin
    load_q <= load_d;
    unload_q <= unload_d;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rows_done_q <= '0;
    end else if (start) begin
      rows_done_q <= '0;
    end else if (row_finished) begin
      rows_done_q <= rows_done_q + 9'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      count_q <= count;
    end
  end

  assign load_busy = load_q;
  assign unload_busy = unload_q;
  assign rows_done = rows_done_q;
  assign active_next = load_d || unload_d;

  // Chip-side position, one step per beat
  logic half_q;
  logic [ELEMENT_INDEX_W-1:0] entry_q;
  logic [7:0] addr_q;
  logic bank_q;
  logic [8:0] rows_left_q;
  logic [BLOCK_W-1:0] block_rows_q;

  logic half_d;
  logic [ELEMENT_INDEX_W-1:0] entry_d;
  logic [7:0] addr_d;
  logic bank_d;
  logic [8:0] rows_left_d;
  logic [BLOCK_W-1:0] block_rows_d;

  logic step;
  logic block_end;

  assign block_end = (entry_q == ELEMENT_INDEX_W'(CE - 1)) && (block_rows_q == BLOCK_W'(1));

  always_comb begin
    half_d = half_q;
    entry_d = entry_q;
    addr_d = addr_q;
    bank_d = bank_q;
    rows_left_d = rows_left_q;
    block_rows_d = block_rows_q;
    if (start) begin
      half_d = 1'b0;
      entry_d = '0;
      addr_d = '0;
      bank_d = 1'b0;
      rows_left_d = count;
      block_rows_d = block_rows(count);
    end else if (step) begin
      half_d = !half_q;
      if (half_q) begin
        if (entry_q == ELEMENT_INDEX_W'(CE - 1)) begin
          entry_d = '0;
          rows_left_d = rows_left_q - 9'd1;
          if (block_rows_q == BLOCK_W'(1)) begin
            bank_d = !bank_q;
            addr_d = '0;
            block_rows_d = block_rows(rows_left_q - 9'd1);
          end else begin
            addr_d = addr_q + 8'd1;
            block_rows_d = block_rows_q - 1'b1;
          end
        end else begin
          entry_d = entry_q + 1'b1;
          addr_d = addr_q + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rows_left_q <= '0;
    end else begin
      rows_left_q <= rows_left_d;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_q <= half_d;
    entry_q <= entry_d;
    addr_q <= addr_d;
    bank_q <= bank_d;
    block_rows_q <= block_rows_d;
  end

  // A full bank holds a block for the draining side
  logic [1:0] bank_full_q;
  logic [1:0] bank_full_d;
  logic [1:0] stage_set_full;
  logic [1:0] stage_clear_full;
  logic [1:0] row_set_full;
  logic [1:0] row_clear_full;

  assign bank_full_d = start ? 2'b00 : ((bank_full_q & ~stage_clear_full & ~row_clear_full) | stage_set_full | row_set_full);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_full_q <= 2'b00;
    end else begin
      bank_full_q <= bank_full_d;
    end
  end

  // Load input register, facing the port
  logic accept;
  logic in_ready_q;
  logic in_valid_q;
  logic [STG_W-1:0] in_data_q;

  assign accept = stg_in_valid && in_ready_q;

  // Work out both outcomes from registered state, so the port valid only selects between them
  logic row_end;
  logic rows_after_step;
  logic bank_after_step;
  logic ready_after_step;
  logic ready_without_step;
  logic in_ready_d;

  assign row_end = half_q && (entry_q == ELEMENT_INDEX_W'(CE - 1));
  assign rows_after_step = row_end ? (rows_left_q != 9'd1) : (rows_left_q != 9'd0);
  assign bank_after_step = (row_end && block_rows_q == BLOCK_W'(1)) ? !bank_q : bank_q;
  assign ready_after_step = rows_after_step && !bank_full_d[bank_after_step];
  assign ready_without_step = (rows_left_q != 9'd0) && !bank_full_d[bank_q];

  always_comb begin
    if (start) begin
      in_ready_d = (count != 9'd0);
    end else if (accept) begin
      in_ready_d = ready_after_step;
    end else begin
      in_ready_d = ready_without_step;
    end
  end

  always_ff @(posedge clk) begin
    if (port_hold) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= load_d && in_ready_d;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data_q <= stg_in_data;
    end
  end

  assign stg_in_ready = in_ready_q;

  // Pack two beats into one bank entry
  logic in_second_q;
  logic [7:0] in_addr_q;
  logic in_bank_q;
  logic in_block_end_q;
  logic [STG_W-1:0] first_beat_q;
  logic pack_write;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      in_second_q <= half_q;
      in_addr_q <= addr_q;
      in_bank_q <= bank_q;
      in_block_end_q <= half_q && block_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid_q && !in_second_q) begin
      first_beat_q <= in_data_q;
    end
  end

  assign pack_write = in_valid_q && in_second_q;

  always_comb begin
    stage_set_full = '0;
    stage_set_full[in_bank_q] = pack_write && in_block_end_q;
  end

  // Read each unload entry once per beat, so that the bank holds it while the port stalls
  logic read_valid_q;
  logic read_issue;
  logic out_push;
  logic out_full;
  logic unused_full_next;
  logic out_pop;
  logic [1:0][BANK_W-1:0] bank_rd_data;
  logic [BANK_W-1:0] read_entry;

  logic read_next_entry;
  logic [7:0] read_addr;

  assign read_entry = bank_rd_data[bank_q];
  assign out_push = unload_q && read_valid_q && !out_full;
  assign read_next_entry = out_push && half_q;
  assign read_issue = unload_q && bank_full_q[bank_q] && (rows_left_q != 9'd0) && !(read_next_entry && block_end);
  assign read_addr = read_next_entry ? addr_q + 8'd1 : addr_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_issue;
    end
  end

  always_comb begin
    stage_clear_full = '0;
    stage_clear_full[bank_q] = read_next_entry && block_end;
  end

  assign step = load_q ? accept : out_push;

  // Unload output FIFO, facing the port
  pea_flit_fifo #(
    .WIDTH(STG_W)
  ) u_out_fifo (
    .clk(clk),
    .reset(reset),
    .push(out_push),
    .push_data(half_q ? read_entry[BANK_W-1:STG_W] : read_entry[STG_W-1:0]),
    .pop(out_pop),
    .head_data(stg_out_data),
    .not_empty(stg_out_valid),
    .full(out_full),
    .full_next(unused_full_next)
  );

  assign out_pop = stg_out_valid && stg_out_ready;

  // Count unloaded rows as their last beat leaves
  logic [BEAT_W-1:0] beat_q;
  logic last_beat;
  logic row_written;

  assign last_beat = (beat_q == BEAT_W'(2 * CE - 1));

  always_ff @(posedge gated_clk) begin
    if (start) begin
      beat_q <= '0;
    end else if (out_pop) begin
      beat_q <= last_beat ? '0 : beat_q + 1'b1;
    end
  end

  assign row_finished = load_q ? row_written : (out_pop && last_beat);

  // Row scheduler
  logic [1:0] row_ce;
  logic [1:0] row_we;
  logic [7:0] row_addr;
  logic [BANK_W-1:0] row_wd;

  pea_row_scheduler u_row_scheduler (
    .clk(gated_clk),
    .reset(reset),
    .start(start),
    .load(load_q),
    .unload(unload_q),
    .base(base),
    .count(count),
    .bank_full(bank_full_q),
    .bank_rd_data(bank_rd_data),
    .bank_ce(row_ce),
    .bank_we(row_we),
    .bank_addr(row_addr),
    .bank_wd(row_wd),
    .bank_set_full(row_set_full),
    .bank_clear_full(row_clear_full),
    .row_wr_valid(row_wr_valid),
    .row_wr_elem(row_wr_elem),
    .row_wr_data(row_wr_data),
    .row_rd_elem(row_rd_elem),
    .row_rd_data(row_rd_data),
    .row_cmd_op(row_cmd_op),
    .row_cmd_addr(row_cmd_addr),
    .row_cmd_taken(row_cmd_taken),
    .row_written(row_written),
    .row_bus_next(row_bus_next),
    .row_bus_now(row_bus_now)
  );

  // Share each bank between the chip side and the row side, which never use it in the same cycle
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic stage_ce;
    logic stage_we;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [BANK_W-1:0] wd;

    assign stage_we = pack_write && (in_bank_q == 1'(b));
    assign stage_ce = stage_we || (read_issue && (bank_q == 1'(b)));
    assign ce = stage_ce || row_ce[b];
    assign we = stage_we || row_we[b];
    assign addr = stage_we ? in_addr_q : (stage_ce ? read_addr : row_addr);
    assign wd = load_q ? {in_data_q, first_beat_q} : row_wd;

    pea_sram_256x128 u_sram (
      .clk(gated_clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wd),
      .rd_out(bank_rd_data[b])
    );
  end

endmodule
