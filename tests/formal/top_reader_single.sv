// ============================================================================
// top_reader_single.sv : single feed stage of release 1.1, for the proofs
// ============================================================================
module top_reader_single import rp_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [1:0]       set_full,
  input  logic [1:0]       set_down,
  input  logic [1:0]       set_new,
  input  logic [1:0]       set_break,
  output logic             read_active,
  output logic             read_set,
  output logic             read_release,
  input  logic             result_taken,
  input  logic [MAG_W-1:0] cfg_threshold,
  input  logic             cfg_mirror,
  input  logic [3:0]       cfg_spare,
  output logic [MAG_W-1:0] chirp_threshold,
  output logic             chirp_mirror,
  output logic [3:0]       chirp_spare,
  input  logic             win_req,
  input  logic             win_write,
  input  logic [7:0]       win_addr,
  input  logic [15:0]      win_wdata,
  output logic             win_done,
  output logic [15:0]      win_rdata,
  output logic             window_enable,
  output logic             window_write,
  output logic [7:0]       window_addr,
  output logic [15:0]      window_din,
  input  logic [15:0]      window_dout,
  output logic             bank_rd_valid,
  output logic             bank_rd_set,
  output logic [7:0]       bank_rd_addr,
  output logic             feed_valid,
  output logic [8:0]       feed_index,
  output logic             feed_set,
  output logic             feed_down,
  output logic [15:0]      feed_coef,
  output logic             attr_push,
  output logic             attr_down,
  output logic             attr_new,
  output logic             attr_break,
  output logic [3:0]       attr_sequence,
  output logic [15:0]      chirp_count
);

  // ==========================================================================
  // Chirp start
  // ==========================================================================
  logic [8:0] read_index;
  logic       read_down;
  logic [4:0] reserved;
  logic       last;
  logic       next_set;
  logic       room;
  logic       start;

  // The last read cycle is known one cycle ahead, which keeps the index
  // compare out of the start decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 1'b0;
    end else begin
      last <= read_active && !last && read_index == 9'd510;
    end
  end

  assign read_release = last;
  assign next_set = last ? ~read_set : read_set;

  // Room for this chirp's eight results on top of every result not yet sent
  assign room = reserved <= 5'd8;

  // No chirp starts while a window access waits, so that the access is
  // served within one chirp read.
  assign start = (!read_active || last) && enable && set_full[next_set] && !win_req && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= 9'd0;
      read_set <= 1'b0;
      read_down <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_index <= 9'd0;
      read_set <= next_set;
      read_down <= set_down[next_set];
    end else if (last) begin
      read_active <= 1'b0;
      read_index <= 9'd0;
      read_set <= next_set;
    end else if (read_active) begin
      read_index <= read_index + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + (start ? 5'd8 : 5'd0) - (result_taken ? 5'd1 : 5'd0);
    end
  end

  // Counted one cycle after the start, from the registered push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_count <= 16'd0;
    end else if (attr_push) begin
      chirp_count <= chirp_count + 16'd1;
    end
  end

  // Configuration of the chirp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_threshold <= '0;
      chirp_mirror <= 1'b0;
      chirp_spare <= 4'd0;
    end else if (start) begin
      chirp_threshold <= cfg_threshold;
      chirp_mirror <= cfg_mirror;
      chirp_spare <= cfg_spare;
    end
  end

  // Chirp attributes for the pairing unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr_push <= 1'b0;
      attr_down <= 1'b0;
      attr_new <= 1'b0;
      attr_break <= 1'b0;
      attr_sequence <= 4'd0;
    end else begin
      attr_push <= start;
      attr_down <= set_down[next_set];
      attr_new <= set_new[next_set];
      attr_break <= set_break[next_set];
      attr_sequence <= chirp_count[3:0];
    end
  end

  // ==========================================================================
  // Window macro
  // ==========================================================================
  logic       access_issue;
  logic [1:0] access_stage;
  logic [15:0] window_capture;

  // The request is still high in the done cycle, so it is taken again only
  // after win_done has fallen.
  assign access_issue = win_req && !read_active && access_stage == 2'b00 && !win_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
      window_write <= 1'b0;
      window_addr <= 8'd0;
    end else begin
      window_enable <= read_active || access_issue;
      window_write <= !read_active && access_issue && win_write;
      window_addr <= read_active ? read_index[7:0] : win_addr;
    end
  end

  always_ff @(posedge clk) begin
    window_din <= win_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 2'b00;
      win_done <= 1'b0;
    end else begin
      access_stage <= {access_stage[0], access_issue};
      win_done <= access_stage[1];
    end
  end

  // Window capture right behind the macro, then the coefficient register
  always_ff @(posedge clk) begin
    window_capture <= window_dout;
    feed_coef <= window_capture;
  end

  assign win_rdata = window_capture;

  // ==========================================================================
  // Bank read pipeline
  // ==========================================================================
  // Stage 1 loads the bank pin registers, stage 2 is the macro access,
  // stage 3 the capture and stage 4 drives the engine feed registers. The
  // window runs one cycle ahead, so its coefficient meets the sample.
  logic       stage1_valid;
  logic [8:0] stage1_index;
  logic       stage1_set;
  logic       stage1_down;
  logic       stage2_valid;
  logic [8:0] stage2_index;
  logic       stage2_set;
  logic       stage2_down;
  logic       stage3_valid;
  logic [8:0] stage3_index;
  logic       stage3_set;
  logic       stage3_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_index <= 9'd0;
      stage1_set <= 1'b0;
      stage1_down <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_index <= 9'd0;
      stage2_set <= 1'b0;
      stage2_down <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_index <= 9'd0;
      stage3_set <= 1'b0;
      stage3_down <= 1'b0;
      feed_valid <= 1'b0;
      feed_index <= 9'd0;
      feed_set <= 1'b0;
      feed_down <= 1'b0;
    end else begin
      stage1_valid <= read_active;
      stage1_index <= read_index;
      stage1_set <= read_set;
      stage1_down <= read_down;
      stage2_valid <= stage1_valid;
      stage2_index <= stage1_index;
      stage2_set <= stage1_set;
      stage2_down <= stage1_down;
      stage3_valid <= stage2_valid;
      stage3_index <= stage2_index;
      stage3_set <= stage2_set;
      stage3_down <= stage2_down;
      feed_valid <= stage3_valid;
      feed_index <= stage3_index;
      feed_set <= stage3_set;
      feed_down <= stage3_down;
    end
  end

  // One bank word holds two time indexes, so every second cycle reads
  assign bank_rd_valid = stage1_valid && !stage1_index[0];
  assign bank_rd_set = stage1_set;
  assign bank_rd_addr = {stage1_index[8], stage1_index[7:1]};

endmodule
