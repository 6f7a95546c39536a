// ============================================================================
// top_writer.sv : beat input, framing and corner-turn writer
// ============================================================================
module top_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [95:0]      smp_data,
  input  logic             chirp_first,
  input  logic             chirp_down,
  input  logic             chirp_new,
  input  logic             cfg_valid,
  input  logic             cfg_enable,
  output logic             enable,
  input  logic             read_active,
  input  logic             read_set,
  input  logic             read_release,
  output logic [1:0]       set_full,
  output logic [1:0]       set_down,
  output logic [1:0]       set_new,
  output logic [1:0]       set_break,
  output logic             wr_valid,
  output logic             wr_set,
  output logic [7:0]       wr_addr,
  output logic [3:0][47:0] wr_data,
  output logic [15:0]      error_count
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    WRITING = 2'd1,
    DISCARD = 2'd2
  } frame_state_t;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic        beat_valid;
  logic [95:0] beat_data;
  logic        beat_first;
  logic        beat_down;
  logic        beat_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_down <= 1'b0;
      beat_new <= 1'b0;
    end else begin
      beat_valid <= smp_valid && smp_ready;
      beat_first <= chirp_first;
      beat_down <= chirp_down;
      beat_new <= chirp_new;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= smp_data;
  end

  // Core enable
  logic enable_next;

  assign enable_next = cfg_valid && cfg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================
  frame_state_t state;
  frame_state_t state_next;
  logic [8:0]   count;
  logic [8:0]   count_next;
  logic         write_set;
  logic         write_set_next;
  logic         live;
  logic         store;
  logic         drop;
  logic         stray;
  logic         complete;
  logic [8:0]   beat_index;

  assign live = beat_valid && enable;
  assign store = live && (beat_first || state == WRITING);
  assign drop = live && beat_first && state == WRITING;
  assign stray = live && !beat_first && state == IDLE;
  assign complete = store && !beat_first && count == 9'd511;
  assign beat_index = beat_first ? 9'd0 : count;

  // While disabled the writer drops its chirp and points at the set that
  // the reader will take next
  always_comb begin
    state_next = state;
    count_next = count;
    write_set_next = write_set;
    if (!enable) begin
      state_next = IDLE;
      count_next = 9'd0;
      write_set_next = read_set ^ read_active;
    end else if (beat_valid) begin
      if (beat_first) begin
        state_next = WRITING;
        count_next = 9'd1;
      end else if (state == WRITING) begin
        count_next = count + 9'd1;
        if (count == 9'd511) begin
          state_next = IDLE;
          write_set_next = ~write_set;
        end
      end else if (state == IDLE) begin
        state_next = DISCARD;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 9'd0;
      write_set <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      write_set <= write_set_next;
    end
  end

  // ==========================================================================
  // Input ready
  // ==========================================================================
  // The beat accepted in this cycle may be the last of a chirp, and then the
  // next cycle must already be refused when no set is free. Only smp_valid
  // and chirp_first of the port enter this decision.
  logic near_complete;
  logic completing;
  logic ready_next;

  assign near_complete = state_next == WRITING && count_next == 9'd511;
  assign completing = smp_valid && smp_ready && !chirp_first && near_complete;

  always_comb begin
    if (!enable_next) begin
      ready_next = 1'b1;
    end else if (state_next == WRITING) begin
      ready_next = !completing || !set_full[~write_set_next];
    end else begin
      ready_next = !set_full[write_set_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Set state
  // ==========================================================================
  logic current_down;
  logic current_new;
  logic break_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_down <= 1'b0;
      current_new <= 1'b0;
    end else if (live && beat_first) begin
      current_down <= beat_down;
      current_new <= beat_new;
    end
  end

  // Pairing history break, handed to the next chirp that completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_pending <= 1'b1;
    end else if (!enable || drop) begin
      break_pending <= 1'b1;
    end else if (complete) begin
      break_pending <= 1'b0;
    end
  end

  // A full set is discarded on disable unless the reader is on it
  for (genvar s = 0; s < 2; s++) begin : g_set
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_full[s] <= 1'b0;
      end else if (!enable) begin
        set_full[s] <= set_full[s] && read_active && read_set == s && !read_release;
      end else if (complete && write_set == s) begin
        set_full[s] <= 1'b1;
      end else if (read_release && read_set == s) begin
        set_full[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_down[s] <= 1'b0;
        set_new[s] <= 1'b0;
        set_break[s] <= 1'b0;
      end else if (complete && write_set == s) begin
        set_down[s] <= current_down;
        set_new[s] <= current_new;
        set_break[s] <= break_pending;
      end
    end
  end

  // Framing errors, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else if ((drop || stray) && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // ==========================================================================
  // Staging of the even time index
  // ==========================================================================
  logic        hold_low_load;
  logic        hold_high_load;
  logic        hold_low_clk;
  logic        hold_high_clk;
  logic [95:0] held_low;
  logic [95:0] held_high;
  logic [95:0] held;

  assign hold_low_load = store && beat_index[1:0] == 2'b00;
  assign hold_high_load = store && beat_index[1:0] == 2'b01;

  rp_clock_gate u_gate_hold_low (
    .clk     (clk),
    .enable  (hold_low_load),
    .scan_en (scan_en),
    .gclk    (hold_low_clk)
  );

  rp_clock_gate u_gate_hold_high (
    .clk     (clk),
    .enable  (hold_high_load),
    .scan_en (scan_en),
    .gclk    (hold_high_clk)
  );

  always_ff @(posedge hold_low_clk) begin
    held_low <= beat_data;
  end

  always_ff @(posedge hold_high_clk) begin
    held_high <= beat_data;
  end

  assign held = beat_index[0] ? held_high : held_low;

  // ==========================================================================
  // Bank words of the odd time index
  // ==========================================================================
  logic write;
  logic write_clk;

  assign write = store && beat_index[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_set <= 1'b0;
      wr_addr <= 8'd0;
    end else begin
      wr_valid <= write;
      wr_set <= write_set;
      wr_addr <= {beat_index[0], beat_index[8:2]};
    end
  end

  rp_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_lane
    always_ff @(posedge write_clk) begin
      wr_data[j] <= {held[24*j+23 -: 24], beat_data[24*j+23 -: 24]};
    end
  end

endmodule
