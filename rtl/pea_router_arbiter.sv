// Stage-2 output arbiter

module pea_router_arbiter
  import pea_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [2*CLUSTERS-1:0] request,
  input  logic [2*CLUSTERS-1:0] request_head,
  output logic [2*CLUSTERS-1:0] grant
);

  // Pick the first request, lowest index first
  function automatic logic [3:0] first_request(input logic [3:0] requests);
    logic [3:0] picked;
    picked[0] = requests[0];
    picked[1] = requests[1] && !requests[0];
    picked[2] = requests[2] && !(|requests[1:0]);
    picked[3] = requests[3] && !(|requests[2:0]);
    return picked;
  endfunction

  // Serve the requesters after the last winner first
  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [3:0] mask);
    logic [3:0] masked;
    masked = requests & mask;
    return (|masked) ? first_request(masked) : first_request(requests);
  endfunction

  // Mask of the requesters after a winner
  function automatic logic [3:0] after(input logic [2:0] winner);
    return {|winner[2:0], |winner[1:0], winner[0], 1'b0};
  endfunction

  logic [3:0] cluster_mask_q;
  logic [3:0] chip_mask_q;
  logic [3:0] cluster_grant;
  logic [3:0] chip_grant;
  logic chip_wins;

  assign cluster_grant = round_robin(request[3:0], cluster_mask_q);
  assign chip_grant = round_robin(request[7:4], chip_mask_q);
  assign chip_wins = |request[7:4];
  assign grant = chip_wins ? {chip_grant, 4'b0000} : {4'b0000, cluster_grant};

  // Advance the mask when a new packet wins
  always_ff @(posedge clk) begin
    if (reset) begin
      cluster_mask_q <= '0;
      chip_mask_q <= '0;
    end else if (|(grant & request_head)) begin
      if (chip_wins) begin
        chip_mask_q <= after(chip_grant[2:0]);
      end else begin
        cluster_mask_q <= after(cluster_grant[2:0]);
      end
    end
  end

endmodule
