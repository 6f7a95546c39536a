// ============================================================================
// top_stat_cross.sv : counter copies from the core to the fabric
// ============================================================================
module top_stat_cross (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        core_settled,
  // core side
  input  logic [15:0] stat_chirps,
  input  logic [15:0] stat_errors,
  // fabric side
  output logic [15:0] chirp_count,
  output logic [15:0] error_count
);

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic        send_req;
  logic        send_ack_sync;
  logic        send_load;
  logic        send_gclk;
  logic [15:0] send_chirps;
  logic [15:0] send_errors;

  assign send_load = core_settled && !send_req && !send_ack_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_req <= 1'b0;
    end else if (send_load) begin
      send_req <= 1'b1;
    end else if (send_ack_sync) begin
      send_req <= 1'b0;
    end
  end

  // Sample registers
  rp_clock_gate u_send_gate (
    .clk     (clk),
    .enable  (send_load),
    .scan_en (scan_en),
    .gclk    (send_gclk)
  );

  always_ff @(posedge send_gclk) begin
    send_chirps <= stat_chirps;
    send_errors <= stat_errors;
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic take_req_sync;
  logic take_seen;
  logic take_load;
  logic take_gclk;

  rp_sync2 u_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (send_req),
    .q     (take_req_sync)
  );

  assign take_load = take_req_sync && !take_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      take_seen <= 1'b0;
    end else begin
      take_seen <= take_req_sync;
    end
  end

  // The synchronized request is returned as the acknowledge, one cycle
  // ahead of the capture, to keep the copy within its latency budget.
  // The source holds the data until the acknowledge has fallen again.
  rp_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (take_req_sync),
    .q     (send_ack_sync)
  );

  // CHIRP_COUNT and ERROR_COUNT
  rp_clock_gate u_take_gate (
    .clk     (hclk),
    .enable  (take_load),
    .scan_en (scan_en),
    .gclk    (take_gclk)
  );

  always_ff @(posedge take_gclk or negedge hresetn) begin
    if (!hresetn) begin
      chirp_count <= 16'd0;
      error_count <= 16'd0;
    end else begin
      chirp_count <= send_chirps;
      error_count <= send_errors;
    end
  end

endmodule
