// ============================================================================
// top_gates_equiv.sv : gated top registers against their free-running form
// ============================================================================
module top_gates_equiv import rp_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_valid,
  input  logic             wr_set,
  input  logic [7:0]       wr_addr,
  input  logic [47:0]      wr_data,
  input  logic             rd_valid,
  input  logic             rd_set,
  input  logic [7:0]       rd_addr,
  input  logic [47:0]      a_word,
  input  logic [47:0]      b_word,
  input  logic [1:0][47:0] row_data,
  input  logic             feed_valid,
  input  logic [8:0]       feed_index,
  input  logic             feed_set,
  input  logic [15:0]      feed_coef,
  input  logic [47:0]      a_feed,
  input  logic [47:0]      b_feed
);

  // Bank pair in both forms
  // Each form drives its own copy of the macros' outputs, which change
  // only at an edge that performs a read, as the SRAM does.
  logic        gated_a_enable, free_a_enable;
  logic        gated_a_write,  free_a_write;
  logic [7:0]  gated_a_addr,   free_a_addr;
  logic        gated_b_enable, free_b_enable;
  logic        gated_b_write,  free_b_write;
  logic [7:0]  gated_b_addr,   free_b_addr;
  logic [47:0] gated_din,      free_din;
  logic [47:0] gated_a_dout,   free_a_dout;
  logic [47:0] gated_b_dout,   free_b_dout;
  logic [47:0] gated_a_capture, free_a_capture;
  logic [47:0] gated_b_capture, free_b_capture;

  top_bank_port u_gated_port (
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
    .a_enable  (gated_a_enable),
    .a_write   (gated_a_write),
    .a_addr    (gated_a_addr),
    .b_enable  (gated_b_enable),
    .b_write   (gated_b_write),
    .b_addr    (gated_b_addr),
    .din       (gated_din),
    .a_dout    (gated_a_dout),
    .b_dout    (gated_b_dout),
    .a_capture (gated_a_capture),
    .b_capture (gated_b_capture)
  );

  top_bank_port_free u_free_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (wr_valid),
    .wr_set    (wr_set),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_set    (rd_set),
    .rd_addr   (rd_addr),
    .a_enable  (free_a_enable),
    .a_write   (free_a_write),
    .a_addr    (free_a_addr),
    .b_enable  (free_b_enable),
    .b_write   (free_b_write),
    .b_addr    (free_b_addr),
    .din       (free_din),
    .a_dout    (free_a_dout),
    .b_dout    (free_b_dout),
    .a_capture (free_a_capture),
    .b_capture (free_b_capture)
  );

  always_ff @(posedge clk) begin
    if (gated_a_enable && !gated_a_write) gated_a_dout <= a_word;
    if (gated_b_enable && !gated_b_write) gated_b_dout <= b_word;
    if (free_a_enable && !free_a_write) free_a_dout <= a_word;
    if (free_b_enable && !free_b_write) free_b_dout <= b_word;
  end

  // Bank row in both forms
  logic             gated_row_valid, free_row_valid;
  logic [1:0][47:0] gated_row_data,  free_row_data;

  // verilator lint_off PINCONNECTEMPTY
  top_write_row u_gated_row (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (wr_valid),
    .in_set    (wr_set),
    .in_addr   (wr_addr),
    .in_data   (row_data),
    .out_valid (gated_row_valid),
    .out_set   (),
    .out_addr  (),
    .out_data  (gated_row_data)
  );

  top_write_row_free u_free_row (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (wr_valid),
    .in_set    (wr_set),
    .in_addr   (wr_addr),
    .in_data   (row_data),
    .out_valid (free_row_valid),
    .out_set   (),
    .out_addr  (),
    .out_data  (free_row_data)
  );

  // Engine feed in both forms
  logic        gated_in_valid, free_in_valid;
  logic [11:0] gated_in_re,    free_in_re;
  logic [11:0] gated_in_im,    free_in_im;
  logic [15:0] gated_in_coef,  free_in_coef;

  top_engine_feed u_gated_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .engine          (2'd2),
    .feed_valid      (feed_valid),
    .feed_index      (feed_index),
    .feed_set        (feed_set),
    .feed_down       (1'b0),
    .feed_coef       (feed_coef),
    .a_capture       (a_feed),
    .b_capture       (b_feed),
    .chirp_threshold ('0),
    .chirp_mirror    (1'b0),
    .chirp_spare     (4'd0),
    .in_valid        (gated_in_valid),
    .in_first        (),
    .in_last         (),
    .in_pixel        (),
    .in_down         (),
    .in_re           (gated_in_re),
    .in_im           (gated_in_im),
    .in_coef         (gated_in_coef),
    .cfg_threshold   (),
    .cfg_mirror      (),
    .cfg_spare       ()
  );

  top_engine_feed_free u_free_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .engine          (2'd2),
    .feed_valid      (feed_valid),
    .feed_index      (feed_index),
    .feed_set        (feed_set),
    .feed_down       (1'b0),
    .feed_coef       (feed_coef),
    .a_capture       (a_feed),
    .b_capture       (b_feed),
    .chirp_threshold ('0),
    .chirp_mirror    (1'b0),
    .chirp_spare     (4'd0),
    .in_valid        (free_in_valid),
    .in_first        (),
    .in_last         (),
    .in_pixel        (),
    .in_down         (),
    .in_re           (free_in_re),
    .in_im           (free_in_im),
    .in_coef         (free_in_coef),
    .cfg_threshold   (),
    .cfg_mirror      (),
    .cfg_spare       ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Edges since the last reset
  // Both forms run from their unknown state until the first reset, which
  // may also be a pulse between clock edges. A capture is compared once
  // its macro has been read after that reset.
  logic reset_seen_q = 1'b0;
  logic edge_q;
  logic a_read_q;
  logic b_read_q;

  always_ff @(negedge rst_n) begin
    reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_q   <= 1'b0;
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      edge_q   <= 1'b1;
      a_read_q <= a_read_q || u_gated_port.a_fetch;
      b_read_q <= b_read_q || u_gated_port.b_fetch;
    end
  end

  // Use of each register
  // The macros take the write data with a write on their pins, the banks
  // take a row's data with out_valid, and the engine its sample with
  // in_valid. The pin registers, flags and macro outputs of both forms
  // agree as well, which makes the claims inductive.
  always_comb begin
    if (reset_seen_q && rst_n) begin
      assert (gated_a_enable == free_a_enable && gated_a_write == free_a_write && gated_a_addr == free_a_addr);
      assert (gated_b_enable == free_b_enable && gated_b_write == free_b_write && gated_b_addr == free_b_addr);
      assert (gated_row_valid == free_row_valid);
      assert (gated_in_valid == free_in_valid);
      if (gated_a_write || gated_b_write) assert (gated_din == free_din);
      if (gated_row_valid) assert (gated_row_data == free_row_data);
      if (gated_in_valid) assert ({gated_in_re, gated_in_im, gated_in_coef} == {free_in_re, free_in_im, free_in_coef});
    end
    if (reset_seen_q && rst_n) begin
      assert (edge_q || !(a_read_q || b_read_q));
      if (u_gated_port.a_fetch) assert (gated_a_dout == free_a_dout);
      if (u_gated_port.b_fetch) assert (gated_b_dout == free_b_dout);
    end
    if (reset_seen_q && rst_n && a_read_q) begin
      assert (gated_a_dout == free_a_dout);
      assert (free_a_capture == free_a_dout || u_gated_port.a_fetch);
      assert (gated_a_capture == free_a_capture);
    end
    if (reset_seen_q && rst_n && b_read_q) begin
      assert (gated_b_dout == free_b_dout);
      assert (free_b_capture == free_b_dout || u_gated_port.b_fetch);
      assert (gated_b_capture == free_b_capture);
    end
  end

endmodule
