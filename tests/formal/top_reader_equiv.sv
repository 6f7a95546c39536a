// ============================================================================
// top_reader_equiv.sv : range_top's feed stages against the single stage
// ============================================================================
module top_reader_equiv import rp_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   smp_valid,
  input  logic [95:0]            smp_data,
  input  logic                   chirp_first,
  input  logic                   chirp_down,
  input  logic                   chirp_new,
  input  logic                   res_ready,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  // Read pipeline in range_top
  // The job cuts out every other block of the top, so the reader's inputs
  // and the core reset are free in every step.
  // verilator lint_off PINCONNECTEMPTY
  range_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (),
    .smp_data    (smp_data),
    .chirp_first (chirp_first),
    .chirp_down  (chirp_down),
    .chirp_new   (chirp_new),
    .res_valid   (),
    .res_ready   (res_ready),
    .res_data    (),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (),
    .hrdata      (),
    .hresp       (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Reader of release 1.1 on the same inputs
  logic             single_read_active;
  logic             single_read_set;
  logic             single_read_release;
  logic [MAG_W-1:0] single_chirp_threshold;
  logic             single_chirp_mirror;
  logic [3:0]       single_chirp_spare;
  logic             single_win_done;
  logic [15:0]      single_win_rdata;
  logic             single_window_enable;
  logic             single_window_write;
  logic [7:0]       single_window_addr;
  logic [15:0]      single_window_din;
  logic             single_bank_rd_valid;
  logic             single_bank_rd_set;
  logic [7:0]       single_bank_rd_addr;
  logic             single_feed_valid;
  logic [8:0]       single_feed_index;
  logic             single_feed_set;
  logic             single_feed_down;
  logic [15:0]      single_feed_coef;
  logic             single_attr_push;
  logic             single_attr_down;
  logic             single_attr_new;
  logic             single_attr_break;
  logic [3:0]       single_attr_sequence;
  logic [15:0]      single_chirp_count;

  top_reader_single u_single (
    .clk             (u_top.u_reader.clk),
    .rst_n           (u_top.u_reader.rst_n),
    .enable          (u_top.u_reader.enable),
    .set_full        (u_top.u_reader.set_full),
    .set_down        (u_top.u_reader.set_down),
    .set_new         (u_top.u_reader.set_new),
    .set_break       (u_top.u_reader.set_break),
    .read_active     (single_read_active),
    .read_set        (single_read_set),
    .read_release    (single_read_release),
    .result_taken    (u_top.u_reader.result_taken),
    .cfg_threshold   (u_top.u_reader.cfg_threshold),
    .cfg_mirror      (u_top.u_reader.cfg_mirror),
    .cfg_spare       (u_top.u_reader.cfg_spare),
    .chirp_threshold (single_chirp_threshold),
    .chirp_mirror    (single_chirp_mirror),
    .chirp_spare     (single_chirp_spare),
    .win_req         (u_top.u_reader.win_req),
    .win_write       (u_top.u_reader.win_write),
    .win_addr        (u_top.u_reader.win_addr),
    .win_wdata       (u_top.u_reader.win_wdata),
    .win_done        (single_win_done),
    .win_rdata       (single_win_rdata),
    .window_enable   (single_window_enable),
    .window_write    (single_window_write),
    .window_addr     (single_window_addr),
    .window_din      (single_window_din),
    .window_dout     (u_top.u_reader.window_dout),
    .bank_rd_valid   (single_bank_rd_valid),
    .bank_rd_set     (single_bank_rd_set),
    .bank_rd_addr    (single_bank_rd_addr),
    .feed_valid      (single_feed_valid),
    .feed_index      (single_feed_index),
    .feed_set        (single_feed_set),
    .feed_down       (single_feed_down),
    .feed_coef       (single_feed_coef),
    .attr_push       (single_attr_push),
    .attr_down       (single_attr_down),
    .attr_new        (single_attr_new),
    .attr_break      (single_attr_break),
    .attr_sequence   (single_attr_sequence),
    .chirp_count     (single_chirp_count)
  );

  // Edges since the last reset
  // The window data, its capture and the coefficient have no reset and
  // follow their inputs one and two edges later.
  logic       core_rst_n;
  logic       reset_seen_q = 1'b0;
  logic [1:0] edges_q;

  assign core_rst_n = u_top.u_reader.rst_n;

  always_ff @(negedge core_rst_n) begin
    reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edges_q <= 2'd0;
    end else if (edges_q != 2'd2) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  // Inputs of the four engine feeds
  logic [11:0] feed_0, feed_1, feed_2, feed_3, single_feed;

  assign feed_0 = {u_top.u_feed_0.feed_valid, u_top.u_feed_0.feed_index, u_top.u_feed_0.feed_set, u_top.u_feed_0.feed_down};
  assign feed_1 = {u_top.u_feed_1.feed_valid, u_top.u_feed_1.feed_index, u_top.u_feed_1.feed_set, u_top.u_feed_1.feed_down};
  assign feed_2 = {u_top.u_feed_2.feed_valid, u_top.u_feed_2.feed_index, u_top.u_feed_2.feed_set, u_top.u_feed_2.feed_down};
  assign feed_3 = {u_top.u_feed_3.feed_valid, u_top.u_feed_3.feed_index, u_top.u_feed_3.feed_set, u_top.u_feed_3.feed_down};
  assign single_feed = {single_feed_valid, single_feed_index, single_feed_set, single_feed_down};

  always_comb begin
    if (reset_seen_q) begin
      assert (feed_0 == single_feed);
      assert (feed_1 == single_feed);
      assert (feed_2 == single_feed);
      assert (feed_3 == single_feed);
    end
  end

  // Other reader outputs
  always_comb begin
    if (reset_seen_q) begin
      assert (u_top.u_reader.read_active == single_read_active && u_top.u_reader.read_set == single_read_set);
      assert (u_top.u_reader.read_release == single_read_release);
      assert ({u_top.u_reader.chirp_threshold, u_top.u_reader.chirp_mirror, u_top.u_reader.chirp_spare}
              == {single_chirp_threshold, single_chirp_mirror, single_chirp_spare});
      assert (u_top.u_reader.win_done == single_win_done);
      assert ({u_top.u_reader.window_enable, u_top.u_reader.window_write, u_top.u_reader.window_addr}
              == {single_window_enable, single_window_write, single_window_addr});
      assert ({u_top.u_reader.bank_rd_valid, u_top.u_reader.bank_rd_set, u_top.u_reader.bank_rd_addr}
              == {single_bank_rd_valid, single_bank_rd_set, single_bank_rd_addr});
      assert ({u_top.u_reader.attr_push, u_top.u_reader.attr_down, u_top.u_reader.attr_new,
               u_top.u_reader.attr_break, u_top.u_reader.attr_sequence}
              == {single_attr_push, single_attr_down, single_attr_new, single_attr_break, single_attr_sequence});
      assert (u_top.u_reader.chirp_count == single_chirp_count);
    end
    if (reset_seen_q && edges_q != 2'd0) begin
      assert (u_top.u_reader.window_din == single_window_din);
      assert (u_top.u_reader.win_rdata == single_win_rdata);
    end
    if (reset_seen_q && edges_q == 2'd2) begin
      assert (u_top.u_reader.feed_coef == single_feed_coef);
    end
  end

  // Registers without an output
  // The two readers differ only in the last stage, so the state behind
  // every other output is the same in both. Asserting it makes the output
  // checks inductive.
  always_comb begin
    if (reset_seen_q) begin
      assert (u_top.u_reader.read_index == u_single.read_index);
      assert (u_top.u_reader.read_down == u_single.read_down);
      assert (u_top.u_reader.reserved == u_single.reserved);
      assert (u_top.u_reader.access_stage == u_single.access_stage);
      assert ({u_top.u_reader.stage1_valid, u_top.u_reader.stage1_index,
               u_top.u_reader.stage1_set, u_top.u_reader.stage1_down}
              == {u_single.stage1_valid, u_single.stage1_index, u_single.stage1_set, u_single.stage1_down});
      assert ({u_top.u_reader.stage2_valid, u_top.u_reader.stage2_index,
               u_top.u_reader.stage2_set, u_top.u_reader.stage2_down}
              == {u_single.stage2_valid, u_single.stage2_index, u_single.stage2_set, u_single.stage2_down});
      assert ({u_top.u_reader.stage3_valid, u_top.u_reader.stage3_index,
               u_top.u_reader.stage3_set, u_top.u_reader.stage3_down}
              == {u_single.stage3_valid, u_single.stage3_index, u_single.stage3_set, u_single.stage3_down});
    end
  end

endmodule
