// ============================================================================
// delay_line_scan.sv : every lane clocked in scan shift
// ============================================================================
module delay_line_scan #(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2*rp_pkg::W-1:0]   in_data
);

  localparam int LANES = (DEPTH >= 16) ? 4 : (DEPTH >= 4) ? 2 : 1;

  logic [2*rp_pkg::W-1:0] lanes_out;

  eng_delay_reg #(
    .DEPTH (DEPTH)
  ) u_lanes (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b1),
    .in_data  (in_data),
    .out_data (lanes_out)
  );

  // Gate latch open
  // The latch takes the scan enable in the first low phase of the clock,
  // so the check starts there.
  logic low_seen_q = 1'b0;

  always_ff @(negedge clk) begin
    low_seen_q <= 1'b1;
  end

  // Lane clocks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always_comb begin
      if (low_seen_q) begin
        assert (u_lanes.g_lanes.g_lane[lane].lane_clk == clk);
      end
    end
  end

endmodule
