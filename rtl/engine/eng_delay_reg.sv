// ============================================================================
// eng_delay_reg.sv : register delay line of a butterfly
// ============================================================================
// A line of DEPTH words is split into LANES parallel shift registers of
// DEPTH / LANES words. The lanes take turns: in each cycle one lane shifts
// the input in through its own clock gate, and the output multiplexer reads
// the last word of that lane, which entered DEPTH cycles before. The output
// is therefore the input delayed by DEPTH cycles, as in a single shift
// register, but only one lane's flops are clocked in a cycle. The number of
// lanes for each depth is chosen in the specification's power section.
module eng_delay_reg #(
  parameter int DEPTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2*rp_pkg::W-1:0]   in_data,
  output logic [2*rp_pkg::W-1:0]   out_data
);

  localparam int LANES  = (DEPTH >= 16) ? 4 : (DEPTH >= 4) ? 2 : 1;
  localparam int LENGTH = DEPTH / LANES;

  if (LANES == 1) begin : g_shift

    logic [2*rp_pkg::W-1:0] line_q [DEPTH];

    always_ff @(posedge clk) begin
      line_q[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        line_q[i] <= line_q[i-1];
      end
    end

    assign out_data = line_q[DEPTH-1];

  end else begin : g_lanes

    localparam int PHASE_W = $clog2(LANES);

    // Lane that shifts at the end of this cycle. Any start value serves,
    // since a word leaves the lane it entered; the reset only makes the
    // phase known.
    logic [PHASE_W-1:0]     phase_q;
    logic [2*rp_pkg::W-1:0] lane_last [LANES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= '0;
      end else begin
        phase_q <= phase_q + 1'b1;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

      logic                   lane_enable;
      logic                   lane_clk;
      logic [2*rp_pkg::W-1:0] lane_q [LENGTH];

      assign lane_enable = (phase_q == PHASE_W'(lane));

      rp_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (lane_enable),
        .scan_en (scan_en),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q[0] <= in_data;
        for (int i = 1; i < LENGTH; i++) begin
          lane_q[i] <= lane_q[i-1];
        end
      end

      assign lane_last[lane] = lane_q[LENGTH-1];

    end

    assign out_data = lane_last[phase_q];

  end

endmodule
