// ============================================================================
// delay_line_equiv.sv : lane delay line against the shift register
// ============================================================================
module delay_line_equiv #(
  parameter int DEPTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2*rp_pkg::W-1:0]   in_data
);

  logic [2*rp_pkg::W-1:0] lanes_out;
  logic [2*rp_pkg::W-1:0] shift_out;

  eng_delay_reg #(
    .DEPTH (DEPTH)
  ) u_lanes (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_data  (in_data),
    .out_data (lanes_out)
  );

  eng_delay_shift #(
    .DEPTH (DEPTH)
  ) u_shift (
    .clk      (clk),
    .in_data  (in_data),
    .out_data (shift_out)
  );

  // Cycles since reset release
  // Both lines run from their unknown state until the first reset, which
  // may also be a pulse between clock edges.
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               reset_seen_q = 1'b0;
  logic [COUNT_W-1:0] count_q;

  always_ff @(negedge rst_n) begin
    reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (count_q != COUNT_W'(DEPTH)) begin
      count_q <= count_q + 1'b1;
    end
  end

  // Lane contents
  // These internal checks make the output check inductive within a few
  // steps. Word back + word * LANES of the shift register entered
  // back + word * LANES + 1 edges ago, and must equal word 'word' of the
  // lane that shifted back + 1 edges ago.
  localparam int LANES  = (DEPTH >= 16) ? 4 : (DEPTH >= 4) ? 2 : 1;
  localparam int LENGTH = DEPTH / LANES;

  if (LANES == 1) begin : g_shift_check

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      always_comb begin
        if (reset_seen_q && count_q > COUNT_W'(word)) begin
          assert (u_lanes.g_shift.line_q[word] == u_shift.line_q[word]);
        end
      end
    end

  end else begin : g_lane_check

    localparam int PHASE_W = $clog2(LANES);

    logic [PHASE_W-1:0]     phase;
    logic [LANES-1:0]       enable_latch;
    logic [2*rp_pkg::W-1:0] lane_word [LANES][LENGTH];

    assign phase = u_lanes.g_lanes.phase_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign enable_latch[lane] = u_lanes.g_lanes.g_lane[lane].u_clock_gate.u_cell.enable_latch;
      for (genvar word = 0; word < LENGTH; word++) begin : g_word
        assign lane_word[lane][word] = u_lanes.g_lanes.g_lane[lane].lane_q[word];
      end
    end

    // Gate latches
    // While the clock is high after an edge, the latches still hold the
    // enables of the phase before that edge.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_latch
      always_comb begin
        if (!clk) begin
          assert (enable_latch[lane] == (phase == PHASE_W'(lane)));
        end
        if (clk && reset_seen_q && count_q != '0) begin
          assert (enable_latch[lane] == (phase == PHASE_W'(lane + 1)));
        end
      end
    end

    // Words in lanes
    for (genvar back = 0; back < LANES; back++) begin : g_back
      for (genvar word = 0; word < LENGTH; word++) begin : g_word
        always_comb begin
          if (reset_seen_q && count_q > COUNT_W'(back + word * LANES)) begin
            assert (lane_word[PHASE_W'(phase - back - 1)][word] == u_shift.line_q[back + word * LANES]);
          end
        end
      end
    end

  end

  // Output check
  always_comb begin
    if (reset_seen_q && count_q == COUNT_W'(DEPTH)) begin
      assert (lanes_out == shift_out);
    end
    cover (reset_seen_q && count_q == COUNT_W'(DEPTH));
  end

endmodule
