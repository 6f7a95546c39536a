// ============================================================================
// top_ahb_slave.sv : AHB-Lite slave and fabric registers
// ============================================================================
module top_ahb_slave
  import rp_pkg::MAG_W;
(
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  // AHB-Lite slave
  input  logic             hsel,
  input  logic [11:0]      haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,
  // registers
  input  logic             core_reset,
  input  logic             cfg_busy,
  input  logic [15:0]      chirp_count,
  input  logic [15:0]      error_count,
  output logic             reg_written,
  output logic             reg_enable,
  output logic             reg_mirror,
  output logic [3:0]       reg_spare,
  output logic [MAG_W-1:0] reg_threshold,
  // window
  input  logic             win_idle,
  input  logic             win_read_done,
  input  logic [15:0]      win_read_data,
  output logic             win_load,
  output logic             win_load_write,
  output logic [7:0]       win_load_addr,
  output logic [15:0]      win_load_wdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h5250_0001;

  localparam logic [2:0] REG_ID          = 3'd0;
  localparam logic [2:0] REG_CTRL        = 3'd1;
  localparam logic [2:0] REG_THRESHOLD   = 3'd2;
  localparam logic [2:0] REG_STATUS      = 3'd3;
  localparam logic [2:0] REG_CHIRP_COUNT = 3'd4;
  localparam logic [2:0] REG_ERROR_COUNT = 3'd5;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  // Data phase of the transfer in flight
  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_REG_READ,
    PHASE_REG_WRITE,
    PHASE_WIN_POST,
    PHASE_WIN_WAIT,
    PHASE_WIN_READ,
    PHASE_ERROR,
    PHASE_ERROR_END
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        accept;
  logic        size_ok;
  logic        is_window;
  logic        is_register;
  logic        is_writable;
  logic        window_free;
  phase_t      decoded;
  logic [2:0]  data_index;
  logic        data_write;
  logic [7:0]  data_addr;
  logic        read_issued;
  logic        read_issue;
  logic        write_issue;

  assign accept = hsel && htrans[1] && hready;
  assign size_ok = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign is_window = (haddr[11:10] == 2'b01);
  assign is_register = (haddr[11:5] == 7'd0) && (haddr[4:2] <= REG_ERROR_COUNT);
  assign is_writable = (haddr[4:2] == REG_CTRL) || (haddr[4:2] == REG_THRESHOLD);

  // A window write posted in the data phase now ending fills the buffer
  // at this edge, so the next one cannot be posted without waiting.
  assign window_free = win_idle && (phase != PHASE_WIN_POST);

  always_comb begin
    if (!size_ok) begin
      decoded = PHASE_ERROR;
    end else if (is_window) begin
      if (core_reset) begin
        decoded = PHASE_ERROR;
      end else if (hwrite && window_free) begin
        decoded = PHASE_WIN_POST;
      end else begin
        decoded = PHASE_WIN_WAIT;
      end
    end else if (!is_register) begin
      decoded = PHASE_ERROR;
    end else if (hwrite) begin
      decoded = is_writable ? PHASE_REG_WRITE : PHASE_ERROR;
    end else begin
      decoded = PHASE_REG_READ;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  assign write_issue = (phase == PHASE_WIN_WAIT) && data_write && !core_reset && win_idle;
  assign read_issue = (phase == PHASE_WIN_WAIT) && !data_write && !core_reset && win_idle && !read_issued;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_ERROR: begin
        phase_next = PHASE_ERROR_END;
      end
      PHASE_WIN_WAIT: begin
        if (core_reset) begin
          phase_next = PHASE_ERROR;
        end else if (write_issue) begin
          phase_next = PHASE_NONE;
        end else if (read_issued && win_read_done) begin
          phase_next = PHASE_WIN_READ;
        end
      end
      default: begin
        if (accept) begin
          phase_next = decoded;
        end else begin
          phase_next = PHASE_NONE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase       <= PHASE_NONE;
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      data_index  <= 3'd0;
      data_write  <= 1'b0;
      data_addr   <= 8'd0;
      read_issued <= 1'b0;
    end else begin
      phase     <= phase_next;
      hreadyout <= (phase_next != PHASE_WIN_WAIT) && (phase_next != PHASE_ERROR);
      hresp     <= (phase_next == PHASE_ERROR) || (phase_next == PHASE_ERROR_END);

      if (accept && hreadyout) begin
        data_index <= haddr[4:2];
        data_write <= hwrite;
        data_addr  <= haddr[9:2];
      end

      if (phase_next != PHASE_WIN_WAIT) begin
        read_issued <= 1'b0;
      end else if (read_issue) begin
        read_issued <= 1'b1;
      end
    end
  end

  // Window buffer load
  assign win_load = (phase == PHASE_WIN_POST) || write_issue || read_issue;
  assign win_load_write = data_write;
  assign win_load_addr = data_addr;
  assign win_load_wdata = hwdata[15:0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic threshold_write;
  logic threshold_gclk;

  assign reg_written = (phase == PHASE_REG_WRITE);
  assign threshold_write = reg_written && (data_index == REG_THRESHOLD);

  // CTRL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_enable <= 1'b0;
      reg_mirror <= 1'b0;
      reg_spare  <= 4'd0;
    end else if (reg_written && (data_index == REG_CTRL)) begin
      reg_enable <= hwdata[0];
      reg_mirror <= hwdata[1];
      reg_spare  <= hwdata[11:8];
    end
  end

  // THRESHOLD
  rp_clock_gate u_threshold_gate (
    .clk     (hclk),
    .enable  (threshold_write),
    .scan_en (scan_en),
    .gclk    (threshold_gclk)
  );

  always_ff @(posedge threshold_gclk or negedge hresetn) begin
    if (!hresetn) begin
      reg_threshold <= '0;
    end else begin
      reg_threshold <= hwdata[MAG_W-1:0];
    end
  end

  // Read data
  always_comb begin
    hrdata = 32'd0;
    if (phase == PHASE_WIN_READ) begin
      hrdata[15:0] = win_read_data;
    end else if (phase == PHASE_REG_READ) begin
      case (data_index)
        REG_ID: begin
          hrdata = ID_VALUE;
        end
        REG_CTRL: begin
          hrdata[0]    = reg_enable;
          hrdata[1]    = reg_mirror;
          hrdata[11:8] = reg_spare;
        end
        REG_THRESHOLD: begin
          hrdata[MAG_W-1:0] = reg_threshold;
        end
        REG_STATUS: begin
          hrdata[0] = core_reset;
          hrdata[1] = cfg_busy;
          hrdata[2] = !win_idle;
        end
        REG_CHIRP_COUNT: begin
          hrdata[15:0] = chirp_count;
        end
        REG_ERROR_COUNT: begin
          hrdata[15:0] = error_count;
        end
        default: begin
          hrdata = 32'd0;
        end
      endcase
    end
  end

endmodule
