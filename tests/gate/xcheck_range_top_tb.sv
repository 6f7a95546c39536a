// ============================================================================
// xcheck_range_top_tb.sv : unknown outputs of the top after reset
// ============================================================================
`timescale 1ns/10ps

module xcheck_range_top_tb;
  import rp_pkg::SCAN_CHAINS;

  localparam realtime CLK_PERIOD    = 6.25ns;
  localparam realtime HCLK_PERIOD   = 20ns;
  localparam realtime HCLK_OFFSET   = 3.1ns;
  localparam int      CORE_RESET    = 8;
  localparam int      FABRIC_RESET  = 2;
  localparam int      BEATS         = 512;
  localparam int      RESULTS       = 8;
  localparam int      RESULT_WAIT   = 2500;
  localparam realtime TIMEOUT       = 60us;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [31:0] ID_VALUE    = 32'h5250_0001;

  logic                   clk  = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_n;
  logic                   hresetn;
  logic                   smp_valid;
  logic                   smp_ready;
  logic [95:0]            smp_data;
  logic                   chirp_first;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   hsel;
  logic [11:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [31:0]            hwdata;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Functional mode, a single slave on the bus, results always taken
  range_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .chirp_first (chirp_first),
    .chirp_down  (1'b0),
    .chirp_new   (1'b1),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (res_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'd2),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output monitors
  // --------------------------------------------------------------------------
  // Each domain's outputs are checked on every falling edge of its clock
  // after its reset has been released. res_data and hrdata are left to the
  // transfers that define them, and the window is never written, so result
  // data stay undefined here.
  logic    core_checked   = 1'b0;
  logic    fabric_checked = 1'b0;
  int      smp_ready_unknown = 0;
  int      res_valid_unknown = 0;
  int      hreadyout_unknown = 0;
  int      hresp_unknown     = 0;
  int      hrdata_unknown    = 0;
  int      scan_out_unknown  = 0;
  int      results           = 0;
  realtime scan_out_known;

  always @(negedge clk) begin
    if (core_checked) begin
      smp_ready_unknown += $isunknown(smp_ready);
      res_valid_unknown += $isunknown(res_valid);
      results           += res_valid === 1'b1;
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
        scan_out_known = $realtime;
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      hreadyout_unknown += $isunknown(hreadyout);
      hresp_unknown     += $isunknown(hresp);
    end
  end

  // --------------------------------------------------------------------------
  // Bus transfer
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge. A phase ends at the rising edge that
  // follows a falling edge with hreadyout high.
  task automatic bus_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    read_data = hrdata;
    if (hresp !== 1'b0) begin
      $display("%t: ERROR response at 0x%h", $realtime, address);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [31:0] id_read;
  logic [31:0] read_data;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    smp_valid   = 1'b0;
    smp_data    = '0;
    chirp_first = 1'b0;
    hsel        = 1'b0;
    haddr       = '0;
    htrans      = 2'b00;
    hwrite      = 1'b0;
    hwdata      = '0;
  end

  // A bus or input that never gets ready ends the run
  initial begin
    #(TIMEOUT);
    $error("XCHECK FAIL: no progress after %t, smp_ready %b hreadyout %b",
           $realtime, smp_ready, hreadyout);
    $finish;
  end

  // Both resets at their shortest, from the start of the run
  initial begin
    repeat (FABRIC_RESET) @(posedge hclk);
    @(negedge hclk);
    hresetn        = 1'b1;
    fabric_checked = 1'b1;
  end

  initial begin
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n        = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    wait (rst_n && hresetn);

    // Identification register, defined from the fabric reset on
    bus_transfer(1'b0, ADDR_ID, '0, id_read);
    hrdata_unknown += $isunknown(id_read);

    // Enable, then wait for the set to reach the core
    bus_transfer(1'b1, ADDR_CTRL, 32'h1, read_data);
    for (int poll = 0; poll < 50; poll++) begin
      bus_transfer(1'b0, ADDR_STATUS, '0, read_data);
      hrdata_unknown += $isunknown(read_data);
      if (read_data[1:0] === 2'b00) begin
        break;
      end
    end

    // One chirp of known samples
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      smp_valid   = 1'b1;
      chirp_first = beat == 0;
      for (int lane = 0; lane < 4; lane++) begin
        smp_data[24 * lane +: 24] = {12'((beat * 7 + lane * 13) % 800 - 400),
                                     12'((beat * 5 + lane * 3) % 600 - 300)};
      end
      while (smp_ready !== 1'b1) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    smp_valid   = 1'b0;
    chirp_first = 1'b0;

    for (int wait_cycle = 0; wait_cycle < RESULT_WAIT && results < RESULTS; wait_cycle++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    // Verdict
    if (scan_out_unknown) begin
      $display("note: scan_out unknown in %0d clk cycles after reset, until %t",
               scan_out_unknown, scan_out_known);
    end
    if (smp_ready_unknown || res_valid_unknown || hreadyout_unknown || hresp_unknown ||
        hrdata_unknown) begin
      $error("XCHECK FAIL: unknown cycles smp_ready %0d res_valid %0d hreadyout %0d hresp %0d hrdata %0d",
             smp_ready_unknown, res_valid_unknown, hreadyout_unknown, hresp_unknown,
             hrdata_unknown);
    end else if (id_read !== ID_VALUE) begin
      $error("XCHECK FAIL: ID reads 0x%h", id_read);
    end else if (results != RESULTS) begin
      $error("XCHECK FAIL: %0d results for one chirp", results);
    end else begin
      $display("XCHECK PASS: control outputs known from reset release, %0d results",
               results);
    end
    $finish;
  end

endmodule
