// ============================================================================
// top_queue_equiv.sv : one-hot result queue against its binary form
// ============================================================================
module top_queue_equiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        res_ready
);

  localparam int DEPTH = 16;

  // Queue in both forms
  logic        select_valid, binary_valid;
  logic [63:0] select_data,  binary_data;
  logic        select_taken, binary_taken;

  top_result_fifo u_select (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .res_valid (select_valid),
    .res_ready (res_ready),
    .res_data  (select_data),
    .taken     (select_taken)
  );

  top_result_fifo_binary u_binary (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .res_valid (binary_valid),
    .res_ready (res_ready),
    .res_data  (binary_data),
    .taken     (binary_taken)
  );

  // Entries written and pops since the last reset
  // The entries and the output data have no reset, so both forms hold
  // unknown words until they are written after the reset.
  logic             reset_seen_q = 1'b0;
  logic             popped_q;
  logic [DEPTH-1:0] written_q;

  always_ff @(negedge rst_n) begin
    reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_q  <= 1'b0;
      written_q <= '0;
    end else begin
      popped_q  <= popped_q || u_binary.pop;
      written_q <= written_q | u_binary.entry_load;
    end
  end

  // Outputs
  always_comb begin
    if (reset_seen_q) begin
      assert (select_valid == binary_valid);
      assert (select_taken == binary_taken);
      assert (!binary_valid || popped_q);
      if (popped_q) assert (select_data == binary_data);
    end
  end

  // Pointers, count and entries
  // Every entry from the read pointer up to the count has been written
  // since the reset, and a written entry holds the same word in both forms.
  always_comb begin
    if (reset_seen_q) begin
      assert (u_select.read_select == DEPTH'(1) << u_binary.read_pointer);
      assert (u_select.write_pointer == u_binary.write_pointer);
      assert (u_select.count == u_binary.count);
      assert (u_binary.write_pointer == u_binary.read_pointer + u_binary.count[3:0]);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [3:0] offset;

    assign offset = 4'(i) - u_binary.read_pointer;

    always_comb begin
      if (reset_seen_q) begin
        if (u_binary.count > 5'(offset)) assert (written_q[i]);
        if (written_q[i]) assert (u_select.entry[i] == u_binary.entry[i]);
      end
    end
  end

endmodule
