// ============================================================================
// top_fabric.sv : fabric clock domain and its clock crossings
// ============================================================================
module top_fabric
  import rp_pkg::*;
(
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             clk,
  input  logic             core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             scan_en,
  // AHB-Lite slave
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,
  // configuration set, clk domain
  output logic             cfg_valid,
  output logic             cfg_enable,
  output logic             cfg_mirror,
  output logic [3:0]       cfg_spare,
  output logic [MAG_W-1:0] cfg_threshold,
  // window access, clk domain
  output logic             win_req,
  output logic             win_write,
  output logic [7:0]       win_addr,
  output logic [15:0]      win_wdata,
  input  logic             win_done,
  input  logic [15:0]      win_rdata,
  // counters, clk domain
  input  logic [15:0]      stat_chirps,
  input  logic [15:0]      stat_errors
);

  // ==========================================================================
  // Core reset seen from the fabric
  // ==========================================================================

  // The flag is set by the reset itself, so the synchronizer input comes
  // from a flop and reads 0 after a fabric reset while the core runs.
  logic core_held;
  logic core_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_held <= 1'b1;
    end else begin
      core_held <= 1'b0;
    end
  end

  rp_sync2 u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_held),
    .q     (core_reset)
  );

  // ==========================================================================
  // Hold-off after each reset
  // ==========================================================================

  logic fabric_settled;
  logic core_settled;

  top_fab_settle u_fabric_settle (
    .clk     (hclk),
    .rst_n   (hresetn),
    .settled (fabric_settled)
  );

  top_fab_settle u_core_settle (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .settled (core_settled)
  );

  // ==========================================================================
  // Bus slave and registers
  // ==========================================================================

  logic             reg_written;
  logic             reg_enable;
  logic             reg_mirror;
  logic [3:0]       reg_spare;
  logic [MAG_W-1:0] reg_threshold;
  logic             cfg_pending;
  logic             cfg_busy;
  logic [15:0]      chirp_count;
  logic [15:0]      error_count;
  logic             win_idle;
  logic             win_cfg_clear;
  logic             win_read_done;
  logic [15:0]      win_read_data;
  logic             win_load;
  logic             win_load_write;
  logic [7:0]       win_load_addr;
  logic [15:0]      win_load_wdata;

  top_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .core_reset     (core_reset),
    .cfg_busy       (cfg_busy),
    .chirp_count    (chirp_count),
    .error_count    (error_count),
    .reg_written    (reg_written),
    .reg_enable     (reg_enable),
    .reg_mirror     (reg_mirror),
    .reg_spare      (reg_spare),
    .reg_threshold  (reg_threshold),
    .win_idle       (win_idle),
    .win_read_done  (win_read_done),
    .win_read_data  (win_read_data),
    .win_load       (win_load),
    .win_load_write (win_load_write),
    .win_load_addr  (win_load_addr),
    .win_load_wdata (win_load_wdata)
  );

  // ==========================================================================
  // Clock crossings
  // ==========================================================================

  top_cfg_cross u_cfg_cross (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .settled       (fabric_settled),
    .core_reset    (core_reset),
    .window_clear  (win_cfg_clear),
    .reg_written   (reg_written),
    .reg_enable    (reg_enable),
    .reg_mirror    (reg_mirror),
    .reg_spare     (reg_spare),
    .reg_threshold (reg_threshold),
    .pending       (cfg_pending),
    .busy          (cfg_busy),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_mirror    (cfg_mirror),
    .cfg_spare     (cfg_spare),
    .cfg_threshold (cfg_threshold)
  );

  top_win_cross u_win_cross (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .settled     (fabric_settled),
    .core_reset  (core_reset),
    .cfg_pending (cfg_pending),
    .load        (win_load),
    .load_write  (win_load_write),
    .load_addr   (win_load_addr),
    .load_wdata  (win_load_wdata),
    .idle        (win_idle),
    .cfg_clear   (win_cfg_clear),
    .read_done   (win_read_done),
    .read_data   (win_read_data),
    .win_req     (win_req),
    .win_write   (win_write),
    .win_addr    (win_addr),
    .win_wdata   (win_wdata),
    .win_done    (win_done),
    .win_rdata   (win_rdata)
  );

  top_stat_cross u_stat_cross (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .core_settled (core_settled),
    .stat_chirps  (stat_chirps),
    .stat_errors  (stat_errors),
    .chirp_count  (chirp_count),
    .error_count  (error_count)
  );

endmodule
