// ============================================================================
// eng_cfg_queue.sv : two-entry per-frame configuration queue
// ============================================================================
module eng_cfg_queue
  import rp_pkg::MAG_W;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [2:0]        push_pixel,
  input  logic              push_down,
  input  logic [MAG_W-1:0]  push_threshold,
  input  logic              push_mirror,
  input  logic [3:0]        push_spare,
  input  logic              pop,
  output logic [2:0]        head_pixel,
  output logic              head_down,
  output logic [MAG_W-1:0]  head_threshold,
  output logic              head_mirror,
  output logic [3:0]        head_spare
);

  localparam int ENTRY_W = MAG_W + 9;

  logic [ENTRY_W-1:0] entry_q [2];
  logic               wr_ptr_q;
  logic               rd_ptr_q;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= 1'b0;
      rd_ptr_q <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr_q <= ~wr_ptr_q;
      end
      if (pop) begin
        rd_ptr_q <= ~rd_ptr_q;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[wr_ptr_q] <= {push_pixel, push_down, push_threshold, push_mirror, push_spare};
    end
  end

  assign {head_pixel, head_down, head_threshold, head_mirror, head_spare} = entry_q[rd_ptr_q];

endmodule
