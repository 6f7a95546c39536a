// ============================================================================
// eng_delay_sram.sv : macro delay line of a butterfly
// ============================================================================
module eng_delay_sram #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2*rp_pkg::W-1:0]   in_data,
  output logic [2*rp_pkg::W-1:0]   out_data
);

  localparam int ADDR_W = $clog2(DEPTH);

  // A word spends one cycle in the write register, and a read takes the
  // address register, the access and the capture register. The read
  // address therefore runs this far ahead of the write address.
  localparam int READ_LEAD = 3;

  logic                   enable_q;
  logic [ADDR_W-1:0]      wr_addr_q;
  logic [ADDR_W-1:0]      rd_addr_q;
  logic [2*rp_pkg::W-1:0] wr_data_q;
  logic [31:0]            rd_data;
  logic [2*rp_pkg::W-1:0] capture_q;

  // Macro pins straight from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      wr_addr_q <= '0;
      rd_addr_q <= ADDR_W'(READ_LEAD);
    end else begin
      enable_q  <= 1'b1;
      wr_addr_q <= wr_addr_q + 1'b1;
      rd_addr_q <= rd_addr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    wr_data_q <= in_data;
  end

  eng_sram_delay u_sram (
    .clk     (clk),
    .wr_en   (enable_q),
    .wr_addr (8'(wr_addr_q)),
    .wr_data (32'(wr_data_q)),
    .rd_en   (enable_q),
    .rd_addr (8'(rd_addr_q)),
    .rd_data (rd_data)
  );

  // Read data goes to the capture register alone, because the access
  // leaves little more than a nanosecond of the cycle.
  always_ff @(posedge clk) begin
    capture_q <= rd_data[2*rp_pkg::W-1:0];
  end

  assign out_data = capture_q;

endmodule
