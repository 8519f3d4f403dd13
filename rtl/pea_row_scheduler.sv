// Staging row scheduler

module pea_row_scheduler
  import pea_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic load,
  input  logic unload,
  input  logic [7:0] base,
  input  logic [8:0] count,

  // Banks
  input  logic [1:0] bank_full,
  input  logic [1:0][BANK_W-1:0] bank_rd_data,
  output logic [1:0] bank_ce,
  output logic [1:0] bank_we,
  output logic [7:0] bank_addr,
  output logic [BANK_W-1:0] bank_wd,
  output logic [1:0] bank_set_full,
  output logic [1:0] bank_clear_full,

  // Cluster row buses, four 32-bit lanes
  output logic row_wr_valid,
  output logic [ELEMENT_INDEX_W-1:0] row_wr_elem,
  output logic [BANK_W-1:0] row_wr_data,
  output logic [ELEMENT_INDEX_W-1:0] row_rd_elem,
  input  logic [BANK_W-1:0] row_rd_data,

  // Row commands
  output logic [1:0] row_cmd_op,
  output logic [7:0] row_cmd_addr,
  input  logic row_cmd_taken,
  output logic row_written,

  // Cluster clock enable terms
  output logic row_bus_next,
  output logic row_bus_now
);

  localparam int CE = CLUSTER_ELEMENTS;
  localparam int BLOCK_W = $clog2(ROWS_PER_BLOCK + 1);
  localparam int GAP_W = $clog2(CE);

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

  // Cluster-side position
  logic [8:0] rows_left_q;
  logic [BLOCK_W-1:0] block_rows_q;
  logic [ELEMENT_INDEX_W-1:0] entry_q;
  logic [7:0] addr_q;
  logic bank_q;
  logic [7:0] row_addr_q;
  logic wait_cmd_q;
  logic [GAP_W-1:0] gap_q;

  logic last_entry;
  logic last_row_of_block;
  logic read_go;
  logic want_write;
  logic want_read;
  logic row_step;

  assign last_entry = (entry_q == ELEMENT_INDEX_W'(CE - 1));
  assign last_row_of_block = (block_rows_q == BLOCK_W'(1));

  // Read a load row from the bank, then send its write command
  assign read_go = load && bank_full[bank_q] && !wait_cmd_q && (rows_left_q != 9'd0);
  assign want_write = load && ((read_go && last_entry) || wait_cmd_q);

  // Read unload rows at least one row time apart
  assign want_read = unload && (rows_left_q != 9'd0) && !bank_full[bank_q] && (gap_q == '0);

  assign row_cmd_op = want_write ? ROW_WRITE : (want_read ? ROW_READ : ROW_NONE);
  assign row_cmd_addr = row_addr_q;
  assign row_step = (read_go && last_entry) || (want_read && row_cmd_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_left_q <= '0;
      wait_cmd_q <= 1'b0;
      gap_q <= '0;
    end else if (start) begin
      rows_left_q <= count;
      block_rows_q <= block_rows(count);
      entry_q <= '0;
      addr_q <= '0;
      bank_q <= 1'b0;
      row_addr_q <= base;
      wait_cmd_q <= 1'b0;
      gap_q <= '0;
    end else begin
      wait_cmd_q <= want_write && !row_cmd_taken;

      if (want_read && row_cmd_taken) begin
        gap_q <= GAP_W'(CE - 1);
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 1'b1;
      end

      if (row_cmd_taken) begin
        row_addr_q <= row_addr_q + 8'd1;
      end

      if (read_go) begin
        entry_q <= last_entry ? '0 : entry_q + 1'b1;
        addr_q <= addr_q + 8'd1;
      end

      if (row_step) begin
        rows_left_q <= rows_left_q - 9'd1;
        if (last_row_of_block) begin
          bank_q <= !bank_q;
          addr_q <= '0;
          block_rows_q <= block_rows(rows_left_q - 9'd1);
        end else begin
          block_rows_q <= block_rows_q - 1'b1;
        end
      end
    end
  end

  // Free a load bank once its last entry has been read
  always_comb begin
    bank_clear_full = '0;
    bank_clear_full[bank_q] = read_go && last_entry && last_row_of_block;
  end

  // Count a row written when its command reaches the memory access stage
  logic [3:0] write_flight_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_flight_q <= '0;
    end else begin
      write_flight_q <= {write_flight_q[2:0], load && row_cmd_taken};
    end
  end

  assign row_written = write_flight_q[3];

  // Load read pipeline to the row write bus
  logic read_pending_q;
  logic [ELEMENT_INDEX_W-1:0] read_elem_q;
  logic read_bank_q;
  logic row_wr_valid_q;
  logic [ELEMENT_INDEX_W-1:0] row_wr_elem_q;
  logic [BANK_W-1:0] row_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
      row_wr_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read_go;
      row_wr_valid_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_elem_q <= entry_q;
      read_bank_q <= bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      row_wr_elem_q <= read_elem_q;
    end
  end

  // Read the row registers once the read command has loaded them
  logic [3:0] read_flight_q;
  logic issue_bank_q;
  logic issue_block_end_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_flight_q <= '0;
    end else begin
      read_flight_q <= {read_flight_q[2:0], want_read && row_cmd_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (want_read && row_cmd_taken) begin
      issue_bank_q <= bank_q;
      issue_block_end_q <= last_row_of_block;
    end
  end

  // Stream the row register reads
  logic stream_active_q;
  logic stream_active_d;
  logic [ELEMENT_INDEX_W-1:0] stream_elem_q;
  logic stream_bank_q;
  logic stream_block_end_q;
  logic stream_last;

  assign stream_last = (stream_elem_q == ELEMENT_INDEX_W'(CE - 1));
  assign stream_active_d = read_flight_q[3] || (stream_active_q && !stream_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_active_q <= 1'b0;
    end else begin
      stream_active_q <= stream_active_d;
    end
  end

  always_ff @(posedge clk) begin
    if (read_flight_q[3]) begin
      stream_elem_q <= '0;
      stream_bank_q <= issue_bank_q;
      stream_block_end_q <= issue_block_end_q;
    end else if (stream_active_q) begin
      stream_elem_q <= stream_elem_q + 1'b1;
    end
  end

  // Follow each read to the edge at which its data is on the pins
  logic [1:0] fetch_valid_q;
  logic [1:0] fetch_bank_q;
  logic [1:0] fetch_block_end_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid_q <= '0;
    end else begin
      fetch_valid_q <= {fetch_valid_q[0], stream_active_q};
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank_q <= {fetch_bank_q[0], stream_bank_q};
    fetch_block_end_q <= {fetch_block_end_q[0], stream_block_end_q && stream_last};
  end

  // Capture register for both directions
  logic capture_valid_q;
  logic capture_bank_q;
  logic capture_block_end_q;
  logic [7:0] write_addr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= fetch_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid_q[1]) begin
      capture_bank_q <= fetch_bank_q[1];
      capture_block_end_q <= fetch_block_end_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      row_data_q <= bank_rd_data[read_bank_q];
    end else if (fetch_valid_q[1]) begin
      row_data_q <= row_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_addr_q <= '0;
    end else if (capture_valid_q) begin
      write_addr_q <= capture_block_end_q ? 8'd0 : write_addr_q + 8'd1;
    end
  end

  // Bank ports
  always_comb begin
    bank_ce = '0;
    bank_we = '0;
    bank_set_full = '0;
    if (load) begin
      bank_ce[bank_q] = read_go;
    end else begin
      bank_ce[capture_bank_q] = capture_valid_q;
      bank_we[capture_bank_q] = capture_valid_q;
      bank_set_full[capture_bank_q] = capture_valid_q && capture_block_end_q;
    end
  end

  assign bank_addr = load ? addr_q : write_addr_q;
  assign bank_wd = row_data_q;

  // Cluster pins
  assign row_wr_valid = row_wr_valid_q;
  assign row_wr_elem = row_wr_elem_q;
  assign row_wr_data = row_data_q;
  assign row_rd_elem = stream_elem_q;
  assign row_bus_now = row_wr_valid_q || stream_active_q;
  assign row_bus_next = read_pending_q || stream_active_d;

endmodule
