// ============================================================================
// top_cfg_cross.sv : configuration set hand-over to the core
// ============================================================================
module top_cfg_cross
  import rp_pkg::MAG_W;
(
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  // fabric side
  input  logic             settled,
  input  logic             core_reset,
  input  logic             window_clear,
  input  logic             reg_written,
  input  logic             reg_enable,
  input  logic             reg_mirror,
  input  logic [3:0]       reg_spare,
  input  logic [MAG_W-1:0] reg_threshold,
  output logic             pending,
  output logic             busy,
  // core side
  output logic             cfg_valid,
  output logic             cfg_enable,
  output logic             cfg_mirror,
  output logic [3:0]       cfg_spare,
  output logic [MAG_W-1:0] cfg_threshold
);

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic             send_req;
  logic             send_ack_sync;
  logic             core_valid_sync;
  logic             core_reset_seen;
  logic             send_idle;
  logic             send_start;
  logic             core_asks;
  logic             send_gclk;
  logic             send_enable;
  logic             send_mirror;
  logic [3:0]       send_spare;
  logic [MAG_W-1:0] send_threshold;

  rp_sync2 u_valid_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_valid),
    .q     (core_valid_sync)
  );

  // No set is sent while the core is in reset, so the first set that the
  // core takes after its release is copied from the registers at or after
  // the release.
  assign send_idle = !send_req && !send_ack_sync;
  assign send_start = pending && send_idle && settled && window_clear && !core_reset;
  assign core_asks = send_idle && !core_valid_sync;

  // Send request
  // A set still in flight when the core reset is seen may reach the core
  // ahead of a posted window write, so the rising edge of core_reset
  // queues one more set behind that write.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending         <= 1'b1;
      send_req        <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_reset;

      if (reg_written || (core_reset && !core_reset_seen)) begin
        pending <= 1'b1;
      end else if (send_start) begin
        pending <= 1'b0;
      end else if (core_asks) begin
        pending <= 1'b1;
      end

      if (send_start) begin
        send_req <= 1'b1;
      end else if (send_ack_sync) begin
        send_req <= 1'b0;
      end
    end
  end

  assign busy = pending || !send_idle;

  // Set snapshot
  rp_clock_gate u_send_gate (
    .clk     (hclk),
    .enable  (send_start),
    .scan_en (scan_en),
    .gclk    (send_gclk)
  );

  always_ff @(posedge send_gclk) begin
    send_enable    <= reg_enable;
    send_mirror    <= reg_mirror;
    send_spare     <= reg_spare;
    send_threshold <= reg_threshold;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic take_req_sync;
  logic take_filled;
  logic take_seen;
  logic take_load;
  logic take_gclk;

  rp_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (send_req),
    .q     (take_req_sync)
  );

  // take_filled rises with the first request sample taken after the
  // release. A request that is already high then was raised before the
  // release and holds an older set: it is acknowledged without a load, and
  // as cfg_valid stays 0 the core asks for the set again.
  rp_sync2 u_fill_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (take_filled)
  );

  assign take_load = take_req_sync && !take_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      take_seen <= 1'b1;
      cfg_valid <= 1'b0;
    end else begin
      take_seen <= take_req_sync || !take_filled;
      if (take_load) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // The synchronized request is the acknowledge. A core reset between it
  // and the capture clears cfg_valid, so the core asks for the set again.
  rp_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (take_req_sync),
    .q     (send_ack_sync)
  );

  // Core copy of the set
  rp_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take_load),
    .scan_en (scan_en),
    .gclk    (take_gclk)
  );

  always_ff @(posedge take_gclk) begin
    cfg_enable    <= send_enable;
    cfg_mirror    <= send_mirror;
    cfg_spare     <= send_spare;
    cfg_threshold <= send_threshold;
  end

endmodule
