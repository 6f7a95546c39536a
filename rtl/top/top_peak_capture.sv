// ============================================================================
// top_peak_capture.sv : peak report register of one engine
// ============================================================================
module top_peak_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       pk_valid,
  input  logic [2:0] pk_pixel,
  input  logic [1:0] pk_count,
  input  logic [7:0] pk_bin0,
  input  logic [7:0] pk_bin1,
  input  logic       consume,
  output logic       slot_valid,
  output logic [2:0] slot_pixel,
  output logic [1:0] slot_count,
  output logic [7:0] slot_bin0,
  output logic [7:0] slot_bin1
);

  logic report_clk;

  // A slot is consumed within a few cycles, long before the next report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (pk_valid) begin
      slot_valid <= 1'b1;
    end else if (consume) begin
      slot_valid <= 1'b0;
    end
  end

  rp_clock_gate u_gate_report (
    .clk     (clk),
    .enable  (pk_valid),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk) begin
    slot_pixel <= pk_pixel;
    slot_count <= pk_count;
    slot_bin0 <= pk_bin0;
    slot_bin1 <= pk_bin1;
  end

endmodule
