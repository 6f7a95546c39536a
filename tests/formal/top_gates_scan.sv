// ============================================================================
// top_gates_scan.sv : every gated top register clocked in scan shift
// ============================================================================
module top_gates_scan import rp_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_valid,
  input  logic             wr_set,
  input  logic             rd_valid,
  input  logic             rd_set,
  input  logic             feed_valid
);

  // verilator lint_off PINCONNECTEMPTY
  top_bank_port u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b1),
    .wr_valid  (wr_valid),
    .wr_set    (wr_set),
    .wr_addr   (8'd0),
    .wr_data   ('0),
    .rd_valid  (rd_valid),
    .rd_set    (rd_set),
    .rd_addr   (8'd0),
    .a_enable  (),
    .a_write   (),
    .a_addr    (),
    .b_enable  (),
    .b_write   (),
    .b_addr    (),
    .din       (),
    .a_dout    ('0),
    .b_dout    ('0),
    .a_capture (),
    .b_capture ()
  );

  top_write_row u_row (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b1),
    .in_valid  (wr_valid),
    .in_set    (wr_set),
    .in_addr   (8'd0),
    .in_data   ('0),
    .out_valid (),
    .out_set   (),
    .out_addr  (),
    .out_data  ()
  );

  top_engine_feed u_feed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b1),
    .engine          (2'd3),
    .feed_valid      (feed_valid),
    .feed_index      (9'd0),
    .feed_set        (1'b0),
    .feed_down       (1'b0),
    .feed_coef       (16'd0),
    .a_capture       ('0),
    .b_capture       ('0),
    .chirp_threshold ('0),
    .chirp_mirror    (1'b0),
    .chirp_spare     (4'd0),
    .in_valid        (),
    .in_first        (),
    .in_last         (),
    .in_pixel        (),
    .in_down         (),
    .in_re           (),
    .in_im           (),
    .in_coef         (),
    .cfg_threshold   (),
    .cfg_mirror      (),
    .cfg_spare       ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Gate latches open
  // The latches take the scan enable in the first low phase of the clock,
  // so the check starts there.
  logic low_seen_q = 1'b0;

  always_ff @(negedge clk) begin
    low_seen_q <= 1'b1;
  end

  always_comb begin
    if (low_seen_q) begin
      assert (u_port.din_clk == clk);
      assert (u_port.a_capture_clk == clk);
      assert (u_port.b_capture_clk == clk);
      assert (u_row.data_clk == clk);
      assert (u_feed.sample_clk == clk);
    end
  end

endmodule
