// ============================================================================
// eng_output.sv : peak report registers at the partition pins
// ============================================================================
module eng_output
  import rp_pkg::MAG_W;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              report,
  input  logic [2:0]        report_pixel,
  input  logic              report_down,
  input  logic              best0_valid,
  input  logic [7:0]        best0_bin,
  input  logic [MAG_W-1:0]  best0_mag,
  input  logic              best1_valid,
  input  logic [7:0]        best1_bin,
  input  logic [MAG_W-1:0]  best1_mag,
  output logic              pk_valid,
  output logic [2:0]        pk_pixel,
  output logic              pk_down,
  output logic [1:0]        pk_count,
  output logic [7:0]        pk_bin0,
  output logic [MAG_W-1:0]  pk_mag0,
  output logic [7:0]        pk_bin1,
  output logic [MAG_W-1:0]  pk_mag1,
  output logic              busy
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_pixel <= 3'd0;
      pk_down  <= 1'b0;
      pk_count <= 2'd0;
      pk_bin0  <= 8'd0;
      pk_mag0  <= '0;
      pk_bin1  <= 8'd0;
      pk_mag1  <= '0;
    end else begin
      pk_valid <= report;
      if (report) begin
        pk_pixel <= report_pixel;
        pk_down  <= report_down;
        pk_count <= {best1_valid, best0_valid && !best1_valid};
        pk_bin0  <= best0_valid ? best0_bin : 8'd0;
        pk_mag0  <= best0_valid ? best0_mag : '0;
        pk_bin1  <= best1_valid ? best1_bin : 8'd0;
        pk_mag1  <= best1_valid ? best1_mag : '0;
      end
    end
  end

  assign busy = pk_valid;

endmodule
