// ============================================================================
// eng_input.sv : input registers at the partition pins
// ============================================================================
module eng_input
  import rp_pkg::MAG_W;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [2:0]        in_pixel,
  input  logic              in_down,
  input  logic [11:0]       in_re,
  input  logic [11:0]       in_im,
  input  logic [15:0]       in_coef,
  input  logic [MAG_W-1:0]  cfg_threshold,
  input  logic              cfg_mirror,
  input  logic [3:0]        cfg_spare,
  output logic              sample_valid,
  output logic              sample_first,
  output logic [11:0]       sample_re,
  output logic [11:0]       sample_im,
  output logic [15:0]       sample_coef,
  output logic [2:0]        frame_pixel,
  output logic              frame_down,
  output logic [MAG_W-1:0]  frame_threshold,
  output logic              frame_mirror,
  output logic [3:0]        frame_spare
);

  logic valid_q;
  logic first_q;
  logic last_q;
  logic open_q;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= in_valid;
      first_q <= in_first;
      last_q  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    sample_re       <= in_re;
    sample_im       <= in_im;
    sample_coef     <= in_coef;
    frame_pixel     <= in_pixel;
    frame_down      <= in_down;
    frame_threshold <= cfg_threshold;
    frame_mirror    <= cfg_mirror;
    frame_spare     <= cfg_spare;
  end

  // Open frame, so that stray samples outside a frame wake nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (valid_q) begin
      if (last_q) begin
        open_q <= 1'b0;
      end else if (first_q) begin
        open_q <= 1'b1;
      end
    end
  end

  assign sample_valid = valid_q && (first_q || open_q);
  assign sample_first = valid_q && first_q;

endmodule
