// ============================================================================
// top_result_fifo_binary.sv : binary pointer of release 1.1, for the proofs
// ============================================================================
module top_result_fifo_binary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        taken
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][63:0] entry;
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0]       entry_clk;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic                   output_free;
  logic                   pop;

  // ==========================================================================
  // Storage
  // ==========================================================================
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = in_valid && write_pointer == i;

    rp_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  assign output_free = !res_valid || res_ready;
  assign pop = output_free && count != 5'd0;

  // Both neighbours of the count are ready before res_ready arrives, which
  // then only selects one of them
  logic [4:0] count_up;
  logic [4:0] count_down;
  logic [4:0] count_next;

  assign count_up = count + 5'd1;
  assign count_down = count - 5'd1;

  always_comb begin
    case ({in_valid, pop})
      2'b10:   count_next = count_up;
      2'b01:   count_next = count_down;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (output_free) begin
        res_valid <= count != 5'd0;
      end
      taken <= res_valid && res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= entry[read_pointer];
    end
  end

endmodule
