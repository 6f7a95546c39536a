// ============================================================================
// top_win_cross.sv : posted window access hand-over to the core
// ============================================================================
module top_win_cross (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // fabric side
  input  logic        settled,
  input  logic        core_reset,
  input  logic        cfg_pending,
  input  logic        load,
  input  logic        load_write,
  input  logic [7:0]  load_addr,
  input  logic [15:0] load_wdata,
  output logic        idle,
  output logic        cfg_clear,
  output logic        read_done,
  output logic [15:0] read_data,
  // core side
  output logic        win_req,
  output logic        win_write,
  output logic [7:0]  win_addr,
  output logic [15:0] win_wdata,
  input  logic        win_done,
  input  logic [15:0] win_rdata
);

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_POSTED,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  send_state_t state;
  logic        send_req;
  logic        send_ack_sync;
  logic        behind_cfg;
  logic        send_start;
  logic        send_gclk;
  logic        buffer_write;
  logic [7:0]  buffer_addr;
  logic [15:0] buffer_wdata;
  logic        read_gclk;
  logic [15:0] core_rdata;

  // An access posted while a configuration set is pending waits for that
  // set, and one posted earlier goes first, so both keep program order.
  assign send_start = (state == SEND_POSTED) && settled && !send_ack_sync && !(cfg_pending && behind_cfg);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state    <= SEND_IDLE;
      send_req <= 1'b0;
    end else begin
      case (state)
        SEND_IDLE: begin
          if (load) begin
            state <= SEND_POSTED;
          end
        end
        SEND_POSTED: begin
          if (send_start) begin
            state    <= SEND_REQUEST;
            send_req <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          if (send_ack_sync) begin
            state    <= SEND_RELEASE;
            send_req <= 1'b0;
          end
        end
        default: begin
          if (!send_ack_sync) begin
            state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Program order against the configuration set
  // After a core reset the posted access always goes first, as the core
  // asks for the set only once the access is done.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      behind_cfg <= 1'b0;
    end else if (load) begin
      behind_cfg <= cfg_pending;
    end else if (core_reset || !cfg_pending) begin
      behind_cfg <= 1'b0;
    end
  end

  assign idle = (state == SEND_IDLE);
  assign cfg_clear = idle || ((state == SEND_POSTED) && behind_cfg);
  assign read_done = (state == SEND_REQUEST) && send_ack_sync && !buffer_write;

  // Posted buffer
  rp_clock_gate u_send_gate (
    .clk     (hclk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (send_gclk)
  );

  always_ff @(posedge send_gclk) begin
    buffer_write <= load_write;
    buffer_addr  <= load_addr;
    buffer_wdata <= load_wdata;
  end

  // Read data
  rp_clock_gate u_read_gate (
    .clk     (hclk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data <= core_rdata;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic take_req_sync;
  logic take_ack;
  logic take_dropped;
  logic take_load;
  logic take_gclk;
  logic return_load;
  logic return_gclk;

  rp_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (send_req),
    .q     (take_req_sync)
  );

  assign take_load = take_req_sync && !win_req && !take_ack;

  // Access and acknowledge
  // The core finishes an access even when the request falls first, which
  // only a fabric reset can cause. Such an access is not acknowledged,
  // so the acknowledge never answers a later request that was not taken.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_req      <= 1'b0;
      take_ack     <= 1'b0;
      take_dropped <= 1'b0;
    end else if (take_load) begin
      win_req      <= 1'b1;
      take_dropped <= 1'b0;
    end else if (win_req) begin
      if (win_done) begin
        win_req  <= 1'b0;
        take_ack <= take_req_sync && !take_dropped;
      end else if (!take_req_sync) begin
        take_dropped <= 1'b1;
      end
    end else if (!take_req_sync) begin
      take_ack <= 1'b0;
    end
  end

  rp_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (take_ack),
    .q     (send_ack_sync)
  );

  // Access registers
  rp_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take_load),
    .scan_en (scan_en),
    .gclk    (take_gclk)
  );

  always_ff @(posedge take_gclk) begin
    win_write <= buffer_write;
    win_addr  <= buffer_addr;
    win_wdata <= buffer_wdata;
  end

  // Returned word
  assign return_load = win_req && win_done && !win_write;

  rp_clock_gate u_return_gate (
    .clk     (clk),
    .enable  (return_load),
    .scan_en (scan_en),
    .gclk    (return_gclk)
  );

  always_ff @(posedge return_gclk) begin
    core_rdata <= win_rdata;
  end

endmodule
