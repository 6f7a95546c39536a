// ============================================================================
// range_top.sv : range processor top level
// ============================================================================
module range_top import rp_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [95:0]            smp_data,
  input  logic                   chirp_first,
  input  logic                   chirp_down,
  input  logic                   chirp_new,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // Assertion is synchronous too, so no SRAM pin moves between clock edges
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET

  rp_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // ==========================================================================
  // Configuration and status fabric
  // ==========================================================================
  logic             cfg_valid;
  logic             cfg_enable;
  logic             cfg_mirror;
  logic [3:0]       cfg_spare;
  logic [MAG_W-1:0] cfg_threshold;
  logic             win_req;
  logic             win_write;
  logic [7:0]       win_addr;
  logic [15:0]      win_wdata;
  logic             win_done;
  logic [15:0]      win_rdata;
  logic [15:0]      chirp_count;
  logic [15:0]      error_count;

  top_fabric u_fabric (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_mirror    (cfg_mirror),
    .cfg_spare     (cfg_spare),
    .cfg_threshold (cfg_threshold),
    .win_req       (win_req),
    .win_write     (win_write),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_done      (win_done),
    .win_rdata     (win_rdata),
    .stat_chirps   (chirp_count),
    .stat_errors   (error_count)
  );

  // ==========================================================================
  // Beat input and writer
  // ==========================================================================
  logic             enable;
  logic             read_active;
  logic             read_set;
  logic             read_release;
  logic [1:0]       set_full;
  logic [1:0]       set_down;
  logic [1:0]       set_new;
  logic [1:0]       set_break;
  logic             wr_valid;
  logic             wr_set;
  logic [7:0]       wr_addr;
  logic [3:0][47:0] wr_data;

  top_writer u_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .chirp_first  (chirp_first),
    .chirp_down   (chirp_down),
    .chirp_new    (chirp_new),
    .cfg_valid    (cfg_valid),
    .cfg_enable   (cfg_enable),
    .enable       (enable),
    .read_active  (read_active),
    .read_set     (read_set),
    .read_release (read_release),
    .set_full     (set_full),
    .set_down     (set_down),
    .set_new      (set_new),
    .set_break    (set_break),
    .wr_valid     (wr_valid),
    .wr_set       (wr_set),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .error_count  (error_count)
  );

  // Write data runs east along the north row (banks 0, 1) and the south
  // row (banks 2, 3)
  logic [1:0]            row_valid;
  logic [1:0]            row_set;
  logic [1:0][7:0]       row_addr;
  logic [1:0][1:0][47:0] row_data;

  top_write_row u_write_north (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_valid),
    .in_set    (wr_set),
    .in_addr   (wr_addr),
    .in_data   (wr_data[1:0]),
    .out_valid (row_valid[0]),
    .out_set   (row_set[0]),
    .out_addr  (row_addr[0]),
    .out_data  (row_data[0])
  );

  top_write_row u_write_south (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_valid),
    .in_set    (wr_set),
    .in_addr   (wr_addr),
    .in_data   (wr_data[3:2]),
    .out_valid (row_valid[1]),
    .out_set   (row_set[1]),
    .out_addr  (row_addr[1]),
    .out_data  (row_data[1])
  );

  // ==========================================================================
  // Reader and window
  // ==========================================================================
  logic             result_taken;
  logic [MAG_W-1:0] chirp_threshold;
  logic             chirp_mirror;
  logic [3:0]       chirp_spare;
  logic             window_enable;
  logic             window_write;
  logic [7:0]       window_addr;
  logic [15:0]      window_din;
  logic [15:0]      window_dout;
  logic             bank_rd_valid;
  logic             bank_rd_set;
  logic [7:0]       bank_rd_addr;
  logic             issue_valid;
  logic [8:0]       issue_index;
  logic             issue_set;
  logic             issue_down;
  logic [15:0]      feed_coef;
  logic             attr_push;
  logic             attr_down;
  logic             attr_new;
  logic             attr_break;
  logic [3:0]       attr_sequence;

  top_reader u_reader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .set_full        (set_full),
    .set_down        (set_down),
    .set_new         (set_new),
    .set_break       (set_break),
    .read_active     (read_active),
    .read_set        (read_set),
    .read_release    (read_release),
    .result_taken    (result_taken),
    .cfg_threshold   (cfg_threshold),
    .cfg_mirror      (cfg_mirror),
    .cfg_spare       (cfg_spare),
    .chirp_threshold (chirp_threshold),
    .chirp_mirror    (chirp_mirror),
    .chirp_spare     (chirp_spare),
    .win_req         (win_req),
    .win_write       (win_write),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_done        (win_done),
    .win_rdata       (win_rdata),
    .window_enable   (window_enable),
    .window_write    (window_write),
    .window_addr     (window_addr),
    .window_din      (window_din),
    .window_dout     (window_dout),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_set     (bank_rd_set),
    .bank_rd_addr    (bank_rd_addr),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_set       (issue_set),
    .issue_down      (issue_down),
    .feed_coef       (feed_coef),
    .attr_push       (attr_push),
    .attr_down       (attr_down),
    .attr_new        (attr_new),
    .attr_break      (attr_break),
    .attr_sequence   (attr_sequence),
    .chirp_count     (chirp_count)
  );

  top_sram_window u_window (
    .clk     (clk),
    .enable  (window_enable),
    .write   (window_write),
    .addr    (window_addr),
    .wr_data (window_din),
    .rd_data (window_dout)
  );

  // ==========================================================================
  // Corner-turn banks
  // ==========================================================================
  logic [3:0]       a_enable;
  logic [3:0]       a_write;
  logic [3:0][7:0]  a_addr;
  logic [3:0]       b_enable;
  logic [3:0]       b_write;
  logic [3:0][7:0]  b_addr;
  logic [3:0][47:0] bank_din;
  logic [3:0][47:0] a_dout;
  logic [3:0][47:0] b_dout;
  logic [3:0][47:0] a_capture;
  logic [3:0][47:0] b_capture;

  top_bank_port u_bank_port_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (row_valid[0]),
    .wr_set    (row_set[0]),
    .wr_addr   (row_addr[0]),
    .wr_data   (row_data[0][0]),
    .rd_valid  (bank_rd_valid),
    .rd_set    (bank_rd_set),
    .rd_addr   (bank_rd_addr),
    .a_enable  (a_enable[0]),
    .a_write   (a_write[0]),
    .a_addr    (a_addr[0]),
    .b_enable  (b_enable[0]),
    .b_write   (b_write[0]),
    .b_addr    (b_addr[0]),
    .din       (bank_din[0]),
    .a_dout    (a_dout[0]),
    .b_dout    (b_dout[0]),
    .a_capture (a_capture[0]),
    .b_capture (b_capture[0])
  );

  top_bank_port u_bank_port_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (row_valid[0]),
    .wr_set    (row_set[0]),
    .wr_addr   (row_addr[0]),
    .wr_data   (row_data[0][1]),
    .rd_valid  (bank_rd_valid),
    .rd_set    (bank_rd_set),
    .rd_addr   (bank_rd_addr),
    .a_enable  (a_enable[1]),
    .a_write   (a_write[1]),
    .a_addr    (a_addr[1]),
    .b_enable  (b_enable[1]),
    .b_write   (b_write[1]),
    .b_addr    (b_addr[1]),
    .din       (bank_din[1]),
    .a_dout    (a_dout[1]),
    .b_dout    (b_dout[1]),
    .a_capture (a_capture[1]),
    .b_capture (b_capture[1])
  );

  top_bank_port u_bank_port_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (row_valid[1]),
    .wr_set    (row_set[1]),
    .wr_addr   (row_addr[1]),
    .wr_data   (row_data[1][0]),
    .rd_valid  (bank_rd_valid),
    .rd_set    (bank_rd_set),
    .rd_addr   (bank_rd_addr),
    .a_enable  (a_enable[2]),
    .a_write   (a_write[2]),
    .a_addr    (a_addr[2]),
    .b_enable  (b_enable[2]),
    .b_write   (b_write[2]),
    .b_addr    (b_addr[2]),
    .din       (bank_din[2]),
    .a_dout    (a_dout[2]),
    .b_dout    (b_dout[2]),
    .a_capture (a_capture[2]),
    .b_capture (b_capture[2])
  );

  top_bank_port u_bank_port_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (row_valid[1]),
    .wr_set    (row_set[1]),
    .wr_addr   (row_addr[1]),
    .wr_data   (row_data[1][1]),
    .rd_valid  (bank_rd_valid),
    .rd_set    (bank_rd_set),
    .rd_addr   (bank_rd_addr),
    .a_enable  (a_enable[3]),
    .a_write   (a_write[3]),
    .a_addr    (a_addr[3]),
    .b_enable  (b_enable[3]),
    .b_write   (b_write[3]),
    .b_addr    (b_addr[3]),
    .din       (bank_din[3]),
    .a_dout    (a_dout[3]),
    .b_dout    (b_dout[3]),
    .a_capture (a_capture[3]),
    .b_capture (b_capture[3])
  );

  top_sram_bank u_bank_a0 (
    .clk     (clk),
    .enable  (a_enable[0]),
    .write   (a_write[0]),
    .addr    (a_addr[0]),
    .wr_data (bank_din[0]),
    .rd_data (a_dout[0])
  );

  top_sram_bank u_bank_a1 (
    .clk     (clk),
    .enable  (a_enable[1]),
    .write   (a_write[1]),
    .addr    (a_addr[1]),
    .wr_data (bank_din[1]),
    .rd_data (a_dout[1])
  );

  top_sram_bank u_bank_a2 (
    .clk     (clk),
    .enable  (a_enable[2]),
    .write   (a_write[2]),
    .addr    (a_addr[2]),
    .wr_data (bank_din[2]),
    .rd_data (a_dout[2])
  );

  top_sram_bank u_bank_a3 (
    .clk     (clk),
    .enable  (a_enable[3]),
    .write   (a_write[3]),
    .addr    (a_addr[3]),
    .wr_data (bank_din[3]),
    .rd_data (a_dout[3])
  );

  top_sram_bank u_bank_b0 (
    .clk     (clk),
    .enable  (b_enable[0]),
    .write   (b_write[0]),
    .addr    (b_addr[0]),
    .wr_data (bank_din[0]),
    .rd_data (b_dout[0])
  );

  top_sram_bank u_bank_b1 (
    .clk     (clk),
    .enable  (b_enable[1]),
    .write   (b_write[1]),
    .addr    (b_addr[1]),
    .wr_data (bank_din[1]),
    .rd_data (b_dout[1])
  );

  top_sram_bank u_bank_b2 (
    .clk     (clk),
    .enable  (b_enable[2]),
    .write   (b_write[2]),
    .addr    (b_addr[2]),
    .wr_data (bank_din[2]),
    .rd_data (b_dout[2])
  );

  top_sram_bank u_bank_b3 (
    .clk     (clk),
    .enable  (b_enable[3]),
    .write   (b_write[3]),
    .addr    (b_addr[3]),
    .wr_data (bank_din[3]),
    .rd_data (b_dout[3])
  );

  // ==========================================================================
  // Engines
  // ==========================================================================
  logic [3:0]            in_valid;
  logic [3:0]            in_first;
  logic [3:0]            in_last;
  logic [3:0][2:0]       in_pixel;
  logic [3:0]            in_down;
  logic [3:0][11:0]      in_re;
  logic [3:0][11:0]      in_im;
  logic [3:0][15:0]      in_coef;
  logic [3:0][MAG_W-1:0] engine_threshold;
  logic [3:0]            engine_mirror;
  logic [3:0][3:0]       engine_spare;
  logic [3:0]            pk_valid;
  logic [3:0][2:0]       pk_pixel;
  logic [3:0][1:0]       pk_count;
  logic [3:0][7:0]       pk_bin0;
  logic [3:0][7:0]       pk_bin1;

  // The result word carries neither the magnitudes nor the engine's copy
  // of the direction, which the chirp attributes already hold
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]            pk_down;
  logic [3:0][MAG_W-1:0] pk_mag0;
  logic [3:0][MAG_W-1:0] pk_mag1;
  // verilator lint_on UNUSEDSIGNAL

  // Read pipeline's last stage, one copy beside each engine feed
  logic [3:0]       feed_valid;
  logic [3:0][8:0]  feed_index;
  logic [3:0]       feed_set;
  logic [3:0]       feed_down;

  top_feed_stage u_feed_stage_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_index (issue_index),
    .issue_set   (issue_set),
    .issue_down  (issue_down),
    .feed_valid  (feed_valid[0]),
    .feed_index  (feed_index[0]),
    .feed_set    (feed_set[0]),
    .feed_down   (feed_down[0])
  );

  top_feed_stage u_feed_stage_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_index (issue_index),
    .issue_set   (issue_set),
    .issue_down  (issue_down),
    .feed_valid  (feed_valid[1]),
    .feed_index  (feed_index[1]),
    .feed_set    (feed_set[1]),
    .feed_down   (feed_down[1])
  );

  top_feed_stage u_feed_stage_2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_index (issue_index),
    .issue_set   (issue_set),
    .issue_down  (issue_down),
    .feed_valid  (feed_valid[2]),
    .feed_index  (feed_index[2]),
    .feed_set    (feed_set[2]),
    .feed_down   (feed_down[2])
  );

  top_feed_stage u_feed_stage_3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_index (issue_index),
    .issue_set   (issue_set),
    .issue_down  (issue_down),
    .feed_valid  (feed_valid[3]),
    .feed_index  (feed_index[3]),
    .feed_set    (feed_set[3]),
    .feed_down   (feed_down[3])
  );

  top_engine_feed u_feed_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .engine          (2'd0),
    .feed_valid      (feed_valid[0]),
    .feed_index      (feed_index[0]),
    .feed_set        (feed_set[0]),
    .feed_down       (feed_down[0]),
    .feed_coef       (feed_coef),
    .a_capture       (a_capture[0]),
    .b_capture       (b_capture[0]),
    .chirp_threshold (chirp_threshold),
    .chirp_mirror    (chirp_mirror),
    .chirp_spare     (chirp_spare),
    .in_valid        (in_valid[0]),
    .in_first        (in_first[0]),
    .in_last         (in_last[0]),
    .in_pixel        (in_pixel[0]),
    .in_down         (in_down[0]),
    .in_re           (in_re[0]),
    .in_im           (in_im[0]),
    .in_coef         (in_coef[0]),
    .cfg_threshold   (engine_threshold[0]),
    .cfg_mirror      (engine_mirror[0]),
    .cfg_spare       (engine_spare[0])
  );

  top_engine_feed u_feed_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .engine          (2'd1),
    .feed_valid      (feed_valid[1]),
    .feed_index      (feed_index[1]),
    .feed_set        (feed_set[1]),
    .feed_down       (feed_down[1]),
    .feed_coef       (feed_coef),
    .a_capture       (a_capture[1]),
    .b_capture       (b_capture[1]),
    .chirp_threshold (chirp_threshold),
    .chirp_mirror    (chirp_mirror),
    .chirp_spare     (chirp_spare),
    .in_valid        (in_valid[1]),
    .in_first        (in_first[1]),
    .in_last         (in_last[1]),
    .in_pixel        (in_pixel[1]),
    .in_down         (in_down[1]),
    .in_re           (in_re[1]),
    .in_im           (in_im[1]),
    .in_coef         (in_coef[1]),
    .cfg_threshold   (engine_threshold[1]),
    .cfg_mirror      (engine_mirror[1]),
    .cfg_spare       (engine_spare[1])
  );

  top_engine_feed u_feed_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .engine          (2'd2),
    .feed_valid      (feed_valid[2]),
    .feed_index      (feed_index[2]),
    .feed_set        (feed_set[2]),
    .feed_down       (feed_down[2]),
    .feed_coef       (feed_coef),
    .a_capture       (a_capture[2]),
    .b_capture       (b_capture[2]),
    .chirp_threshold (chirp_threshold),
    .chirp_mirror    (chirp_mirror),
    .chirp_spare     (chirp_spare),
    .in_valid        (in_valid[2]),
    .in_first        (in_first[2]),
    .in_last         (in_last[2]),
    .in_pixel        (in_pixel[2]),
    .in_down         (in_down[2]),
    .in_re           (in_re[2]),
    .in_im           (in_im[2]),
    .in_coef         (in_coef[2]),
    .cfg_threshold   (engine_threshold[2]),
    .cfg_mirror      (engine_mirror[2]),
    .cfg_spare       (engine_spare[2])
  );

  top_engine_feed u_feed_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .engine          (2'd3),
    .feed_valid      (feed_valid[3]),
    .feed_index      (feed_index[3]),
    .feed_set        (feed_set[3]),
    .feed_down       (feed_down[3]),
    .feed_coef       (feed_coef),
    .a_capture       (a_capture[3]),
    .b_capture       (b_capture[3]),
    .chirp_threshold (chirp_threshold),
    .chirp_mirror    (chirp_mirror),
    .chirp_spare     (chirp_spare),
    .in_valid        (in_valid[3]),
    .in_first        (in_first[3]),
    .in_last         (in_last[3]),
    .in_pixel        (in_pixel[3]),
    .in_down         (in_down[3]),
    .in_re           (in_re[3]),
    .in_im           (in_im[3]),
    .in_coef         (in_coef[3]),
    .cfg_threshold   (engine_threshold[3]),
    .cfg_mirror      (engine_mirror[3]),
    .cfg_spare       (engine_spare[3])
  );

  fft_engine u_engine_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid[0]),
    .in_first      (in_first[0]),
    .in_last       (in_last[0]),
    .in_pixel      (in_pixel[0]),
    .in_down       (in_down[0]),
    .in_re         (in_re[0]),
    .in_im         (in_im[0]),
    .in_coef       (in_coef[0]),
    .cfg_threshold (engine_threshold[0]),
    .cfg_mirror    (engine_mirror[0]),
    .cfg_spare     (engine_spare[0]),
    .pk_valid      (pk_valid[0]),
    .pk_pixel      (pk_pixel[0]),
    .pk_down       (pk_down[0]),
    .pk_count      (pk_count[0]),
    .pk_bin0       (pk_bin0[0]),
    .pk_mag0       (pk_mag0[0]),
    .pk_bin1       (pk_bin1[0]),
    .pk_mag1       (pk_mag1[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  fft_engine u_engine_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid[1]),
    .in_first      (in_first[1]),
    .in_last       (in_last[1]),
    .in_pixel      (in_pixel[1]),
    .in_down       (in_down[1]),
    .in_re         (in_re[1]),
    .in_im         (in_im[1]),
    .in_coef       (in_coef[1]),
    .cfg_threshold (engine_threshold[1]),
    .cfg_mirror    (engine_mirror[1]),
    .cfg_spare     (engine_spare[1]),
    .pk_valid      (pk_valid[1]),
    .pk_pixel      (pk_pixel[1]),
    .pk_down       (pk_down[1]),
    .pk_count      (pk_count[1]),
    .pk_bin0       (pk_bin0[1]),
    .pk_mag0       (pk_mag0[1]),
    .pk_bin1       (pk_bin1[1]),
    .pk_mag1       (pk_mag1[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  fft_engine u_engine_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid[2]),
    .in_first      (in_first[2]),
    .in_last       (in_last[2]),
    .in_pixel      (in_pixel[2]),
    .in_down       (in_down[2]),
    .in_re         (in_re[2]),
    .in_im         (in_im[2]),
    .in_coef       (in_coef[2]),
    .cfg_threshold (engine_threshold[2]),
    .cfg_mirror    (engine_mirror[2]),
    .cfg_spare     (engine_spare[2]),
    .pk_valid      (pk_valid[2]),
    .pk_pixel      (pk_pixel[2]),
    .pk_down       (pk_down[2]),
    .pk_count      (pk_count[2]),
    .pk_bin0       (pk_bin0[2]),
    .pk_mag0       (pk_mag0[2]),
    .pk_bin1       (pk_bin1[2]),
    .pk_mag1       (pk_mag1[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  fft_engine u_engine_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid[3]),
    .in_first      (in_first[3]),
    .in_last       (in_last[3]),
    .in_pixel      (in_pixel[3]),
    .in_down       (in_down[3]),
    .in_re         (in_re[3]),
    .in_im         (in_im[3]),
    .in_coef       (in_coef[3]),
    .cfg_threshold (engine_threshold[3]),
    .cfg_mirror    (engine_mirror[3]),
    .cfg_spare     (engine_spare[3]),
    .pk_valid      (pk_valid[3]),
    .pk_pixel      (pk_pixel[3]),
    .pk_down       (pk_down[3]),
    .pk_count      (pk_count[3]),
    .pk_bin0       (pk_bin0[3]),
    .pk_mag0       (pk_mag0[3]),
    .pk_bin1       (pk_bin1[3]),
    .pk_mag1       (pk_mag1[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1:4*ENGINE_CHAINS] = '0;

  // ==========================================================================
  // Peak reports, pairing and results
  // ==========================================================================
  logic [3:0]       slot_valid;
  logic [3:0][2:0]  slot_pixel;
  logic [3:0][1:0]  slot_count;
  logic [3:0][7:0]  slot_bin0;
  logic [3:0][7:0]  slot_bin1;
  logic [3:0]       slot_consume;
  logic             result_valid;
  logic [63:0]      result_data;

  top_peak_capture u_peak_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pk_valid   (pk_valid[0]),
    .pk_pixel   (pk_pixel[0]),
    .pk_count   (pk_count[0]),
    .pk_bin0    (pk_bin0[0]),
    .pk_bin1    (pk_bin1[0]),
    .consume    (slot_consume[0]),
    .slot_valid (slot_valid[0]),
    .slot_pixel (slot_pixel[0]),
    .slot_count (slot_count[0]),
    .slot_bin0  (slot_bin0[0]),
    .slot_bin1  (slot_bin1[0])
  );

  top_peak_capture u_peak_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pk_valid   (pk_valid[1]),
    .pk_pixel   (pk_pixel[1]),
    .pk_count   (pk_count[1]),
    .pk_bin0    (pk_bin0[1]),
    .pk_bin1    (pk_bin1[1]),
    .consume    (slot_consume[1]),
    .slot_valid (slot_valid[1]),
    .slot_pixel (slot_pixel[1]),
    .slot_count (slot_count[1]),
    .slot_bin0  (slot_bin0[1]),
    .slot_bin1  (slot_bin1[1])
  );

  top_peak_capture u_peak_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pk_valid   (pk_valid[2]),
    .pk_pixel   (pk_pixel[2]),
    .pk_count   (pk_count[2]),
    .pk_bin0    (pk_bin0[2]),
    .pk_bin1    (pk_bin1[2]),
    .consume    (slot_consume[2]),
    .slot_valid (slot_valid[2]),
    .slot_pixel (slot_pixel[2]),
    .slot_count (slot_count[2]),
    .slot_bin0  (slot_bin0[2]),
    .slot_bin1  (slot_bin1[2])
  );

  top_peak_capture u_peak_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pk_valid   (pk_valid[3]),
    .pk_pixel   (pk_pixel[3]),
    .pk_count   (pk_count[3]),
    .pk_bin0    (pk_bin0[3]),
    .pk_bin1    (pk_bin1[3]),
    .consume    (slot_consume[3]),
    .slot_valid (slot_valid[3]),
    .slot_pixel (slot_pixel[3]),
    .slot_count (slot_count[3]),
    .slot_bin0  (slot_bin0[3]),
    .slot_bin1  (slot_bin1[3])
  );

  top_pairing u_pairing (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_pixel    (slot_pixel),
    .slot_count    (slot_count),
    .slot_bin0     (slot_bin0),
    .slot_bin1     (slot_bin1),
    .slot_consume  (slot_consume),
    .attr_push     (attr_push),
    .attr_down     (attr_down),
    .attr_new      (attr_new),
    .attr_break    (attr_break),
    .attr_sequence (attr_sequence),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

  top_result_fifo u_result_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (result_valid),
    .in_data   (result_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .taken     (result_taken)
  );

endmodule
