// ============================================================================
// top_gates_hold.sv : gated top registers load only when enabled
// ============================================================================
module top_gates_hold import rp_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_valid,
  input  logic             wr_set,
  input  logic [7:0]       wr_addr,
  input  logic [47:0]      wr_data,
  input  logic             rd_valid,
  input  logic             rd_set,
  input  logic [7:0]       rd_addr,
  input  logic [47:0]      a_dout,
  input  logic [47:0]      b_dout,
  input  logic [1:0][47:0] row_data,
  input  logic             feed_valid,
  input  logic [8:0]       feed_index,
  input  logic             feed_set,
  input  logic [15:0]      feed_coef
);

  logic             a_enable;
  logic             a_write;
  logic             b_enable;
  logic             b_write;
  logic [47:0]      din;
  logic [47:0]      a_capture;
  logic [47:0]      b_capture;
  logic [1:0][47:0] out_data;
  logic [11:0]      in_re;
  logic [11:0]      in_im;
  logic [15:0]      in_coef;

  // verilator lint_off PINCONNECTEMPTY
  top_bank_port u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_valid  (wr_valid),
    .wr_set    (wr_set),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_set    (rd_set),
    .rd_addr   (rd_addr),
    .a_enable  (a_enable),
    .a_write   (a_write),
    .a_addr    (),
    .b_enable  (b_enable),
    .b_write   (b_write),
    .b_addr    (),
    .din       (din),
    .a_dout    (a_dout),
    .b_dout    (b_dout),
    .a_capture (a_capture),
    .b_capture (b_capture)
  );

  top_write_row u_row (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (wr_valid),
    .in_set    (wr_set),
    .in_addr   (wr_addr),
    .in_data   (row_data),
    .out_valid (),
    .out_set   (),
    .out_addr  (),
    .out_data  (out_data)
  );

  top_engine_feed u_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .engine          (2'd1),
    .feed_valid      (feed_valid),
    .feed_index      (feed_index),
    .feed_set        (feed_set),
    .feed_down       (1'b0),
    .feed_coef       (feed_coef),
    .a_capture       (a_dout),
    .b_capture       (b_dout),
    .chirp_threshold ('0),
    .chirp_mirror    (1'b0),
    .chirp_spare     (4'd0),
    .in_valid        (),
    .in_first        (),
    .in_last         (),
    .in_pixel        (),
    .in_down         (),
    .in_re           (in_re),
    .in_im           (in_im),
    .in_coef         (in_coef),
    .cfg_threshold   (),
    .cfg_mirror      (),
    .cfg_spare       ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Values and enables before each edge
  // A capture may load only at the edge after a cycle in which its
  // macro's pins read, whatever the macro's output does, so its check
  // needs two edges of history.
  logic [1:0]       edges_q = 2'd0;
  logic             write_q;
  logic             feed_q;
  logic             a_read_q;
  logic             b_read_q;
  logic             a_allowed_q;
  logic             b_allowed_q;
  logic [47:0]      din_q;
  logic [47:0]      a_capture_q;
  logic [47:0]      b_capture_q;
  logic [1:0][47:0] out_data_q;
  logic [39:0]      sample_q;

  always_ff @(posedge clk) begin
    edges_q     <= (edges_q == 2'd0) ? 2'd1 : 2'd2;
    write_q     <= wr_valid;
    feed_q      <= feed_valid;
    a_read_q    <= a_enable && !a_write;
    b_read_q    <= b_enable && !b_write;
    a_allowed_q <= a_read_q;
    b_allowed_q <= b_read_q;
    din_q       <= din;
    a_capture_q <= a_capture;
    b_capture_q <= b_capture;
    out_data_q  <= out_data;
    sample_q    <= {in_re, in_im, in_coef};
  end

  // A read flag is set only by a read of the pins at the same edge, and a
  // reset only clears it
  always_comb begin
    assert (edges_q != 2'd3);
    if (edges_q != 2'd0) begin
      assert (!u_port.a_fetch || a_read_q);
      assert (!u_port.b_fetch || b_read_q);
      if (!write_q) assert (din == din_q);
      if (!write_q) assert (out_data == out_data_q);
      if (!feed_q) assert ({in_re, in_im, in_coef} == sample_q);
    end
    if (edges_q == 2'd2) begin
      if (!a_allowed_q) assert (a_capture == a_capture_q);
      if (!b_allowed_q) assert (b_capture == b_capture_q);
    end
  end

endmodule
