// ============================================================================
// top_pairing.sv : up/down peak pairing and result words
// ============================================================================
module top_pairing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      slot_valid,
  input  logic [3:0][2:0] slot_pixel,
  input  logic [3:0][1:0] slot_count,
  input  logic [3:0][7:0] slot_bin0,
  input  logic [3:0][7:0] slot_bin1,
  output logic [3:0]      slot_consume,
  input  logic            attr_push,
  input  logic            attr_down,
  input  logic            attr_new,
  input  logic            attr_break,
  input  logic [3:0]      attr_sequence,
  output logic            result_valid,
  output logic [63:0]     result_data
);

  // ==========================================================================
  // Chirp attribute queue
  // ==========================================================================
  // A chirp is read while the one before is still in the engines, so two
  // entries cover every chirp between read start and its last result.
  logic [1:0]      queue_down;
  logic [1:0]      queue_new;
  logic [1:0]      queue_break;
  logic [1:0][3:0] queue_sequence;
  logic            queue_write;
  logic            queue_read;
  logic [1:0]      queue_count;
  logic            queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_down <= 2'b00;
      queue_new <= 2'b00;
      queue_break <= 2'b00;
      queue_sequence <= '0;
    end else if (attr_push) begin
      queue_down[queue_write] <= attr_down;
      queue_new[queue_write] <= attr_new;
      queue_break[queue_write] <= attr_break;
      queue_sequence[queue_write] <= attr_sequence;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (attr_push) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + {1'b0, attr_push} - {1'b0, queue_pop};
    end
  end

  // ==========================================================================
  // Reports in pixel order
  // ==========================================================================
  logic [2:0] pixel;
  logic [1:0] slot;
  logic       take;

  assign slot = pixel[1:0];
  assign take = slot_valid[slot] && queue_count != 2'd0;
  assign queue_pop = take && pixel == 3'd7;

  always_comb begin
    slot_consume = 4'b0000;
    slot_consume[slot] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= 3'd0;
    end else if (take) begin
      pixel <= pixel + 3'd1;
    end
  end

  // ==========================================================================
  // History table
  // ==========================================================================
  logic [7:0]      history_valid;
  logic [7:0]      history_down;
  logic [7:0][1:0] history_count;
  logic [7:0][7:0] history_bin0;
  logic [7:0][7:0] history_bin1;
  logic [7:0]      history_load;
  logic [7:0]      history_clk;

  // Valid bits are cleared only by reset. A disable or a dropped chirp
  // marks the next chirp instead, which then starts a new history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 8'd0;
    end else begin
      history_valid <= history_valid | history_load;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_history
    assign history_load[p] = take && pixel == p;

    rp_clock_gate u_gate_history (
      .clk     (clk),
      .enable  (history_load[p]),
      .scan_en (scan_en),
      .gclk    (history_clk[p])
    );

    logic       entry_down;
    logic [1:0] entry_count;
    logic [7:0] entry_bin0;
    logic [7:0] entry_bin1;

    always_ff @(posedge history_clk[p]) begin
      entry_down <= queue_down[queue_read];
      entry_count <= slot_count[slot];
      entry_bin0 <= slot_bin0[slot];
      entry_bin1 <= slot_bin1[slot];
    end

    assign history_down[p] = entry_down;
    assign history_count[p] = entry_count;
    assign history_bin0[p] = entry_bin0;
    assign history_bin1[p] = entry_bin1;
  end

  // ==========================================================================
  // Current and previous chirp of the pixel
  // ==========================================================================
  logic       current_valid;
  logic [2:0] current_pixel;
  logic       current_down;
  logic       current_new;
  logic       current_break;
  logic [3:0] current_sequence;
  logic [1:0] current_count;
  logic [7:0] current_bin0;
  logic [7:0] current_bin1;
  logic       previous_valid;
  logic       previous_down;
  logic [1:0] previous_count;
  logic [7:0] previous_bin0;
  logic [7:0] previous_bin1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    current_pixel <= pixel;
    current_down <= queue_down[queue_read];
    current_new <= queue_new[queue_read];
    current_break <= queue_break[queue_read];
    current_sequence <= queue_sequence[queue_read];
    current_count <= slot_count[slot];
    current_bin0 <= slot_bin0[slot];
    current_bin1 <= slot_bin1[slot];
    previous_valid <= history_valid[pixel];
    previous_down <= history_down[pixel];
    previous_count <= history_count[pixel];
    previous_bin0 <= history_bin0[pixel];
    previous_bin1 <= history_bin1[pixel];
  end

  // ==========================================================================
  // Range and Doppler
  // ==========================================================================
  logic       paired;
  logic [1:0] pairs;
  logic [7:0] up0;
  logic [7:0] up1;
  logic [7:0] down0;
  logic [7:0] down1;
  logic [8:0] range0;
  logic [8:0] range1;
  logic [8:0] doppler0;
  logic [8:0] doppler1;
  logic       valid0;
  logic       valid1;

  assign paired = previous_valid && !current_break && !current_new && previous_down != current_down;
  assign pairs = !paired ? 2'd0 : (current_count < previous_count ? current_count : previous_count);
  assign valid0 = pairs >= 2'd1;
  assign valid1 = pairs >= 2'd2;

  assign up0 = current_down ? previous_bin0 : current_bin0;
  assign up1 = current_down ? previous_bin1 : current_bin1;
  assign down0 = current_down ? current_bin0 : previous_bin0;
  assign down1 = current_down ? current_bin1 : previous_bin1;

  // Bins are signed, 128 to 255 stand for -128 to -1
  assign range0 = {up0[7], up0} + {down0[7], down0};
  assign range1 = {up1[7], up1} + {down1[7], down1};
  assign doppler0 = {down0[7], down0} - {up0[7], up0};
  assign doppler1 = {down1[7], down1} - {up1[7], up1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= {
      current_pixel,
      current_down,
      current_count,
      current_sequence,
      current_bin0,
      current_bin1,
      valid0,
      valid0 ? range0 : 9'd0,
      valid0 ? doppler0 : 9'd0,
      valid1,
      valid1 ? range1 : 9'd0,
      valid1 ? doppler1 : 9'd0
    };
  end

endmodule
