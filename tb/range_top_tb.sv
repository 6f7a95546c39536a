// ============================================================================
// range_top_tb.sv : self-checking top-level bench of the range processor
// ============================================================================
`timescale 1ns/1ps

module range_top_tb;
  import range_top_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE  = 3.1;
  localparam real HRESET_SKEW = 1.0;
  localparam real HDRIVE_SKEW = 2.0;

  real clk_period  = 7.2727;
  real clk_drive   = 1.0;
  bit  clk_stopped = 1'b0;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.4f ns", clk_period);
    clk_drive = clk_period * 0.15;
    forever begin
      #(clk_period / 2.0);
      if (clk || !clk_stopped)
        clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_n       = 1'b1;
  logic        hresetn     = 1'b1;
  logic        smp_valid   = 1'b0;
  logic        smp_ready;
  logic [95:0] smp_data    = '0;
  logic        chirp_first = 1'b0;
  logic        chirp_down  = 1'b0;
  logic        chirp_new   = 1'b0;
  logic        res_valid;
  logic        res_ready   = 1'b0;
  logic [63:0] res_data;
  logic        hsel        = 1'b0;
  logic [11:0] haddr       = '0;
  logic [1:0]  htrans      = HTRANS_IDLE;
  logic        hwrite      = 1'b0;
  logic [2:0]  hsize       = 3'd2;
  logic [31:0] hwdata      = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [21:0] scan_out;
  logic        test_mode   = 1'b0;

  // Another slave on the bus owns the data phase while other_active is set.
  logic        other_active = 1'b0;
  logic        other_ready  = 1'b1;

  assign hready = other_active ? other_ready : hreadyout;

  range_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .chirp_first (chirp_first),
    .chirp_down  (chirp_down),
    .chirp_new   (chirp_new),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (22'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state and error reporting
  // ==========================================================================
  string   test_name   = "workload";
  string   case_dir    = "eco/cases";
  int      seed        = 1;
  int      error_count = 0;
  bit      checks_on   = 1'b0;
  longint  cycle       = 0;
  longint  hcycle      = 0;

  always @(posedge clk)  cycle  <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t ns cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Stop early once a run has clearly failed, to keep failing runs short.
  always @(posedge clk)
    if (error_count >= 10) begin
      $display("too many errors, stopping");
      finish_run();
    end

  // ==========================================================================
  // Case storage
  // ==========================================================================
  string       slot_name       [MAX_SLOTS];
  int          slot_chirps     [MAX_SLOTS];
  logic [MAG_BITS-1:0] slot_threshold  [MAX_SLOTS];
  bit          slot_mirror     [MAX_SLOTS];
  logic [15:0] slot_window     [MAX_SLOTS][BINS];
  logic [99:0] slot_beats      [MAX_SLOTS][SLOT_BEATS];
  logic [31:0] slot_mags       [MAX_SLOTS][SLOT_MAGS];
  logic [63:0] slot_results    [MAX_SLOTS][SLOT_RESULTS];
  logic [3:0]  slot_spare      [MAX_SLOTS][MAX_CHIRPS];
  int          slot_count      = 0;

  logic [31:0] load_params  [4];
  logic [15:0] load_window  [BINS];
  logic [99:0] load_beats   [SLOT_BEATS];
  logic [31:0] load_mags    [SLOT_MAGS];
  logic [63:0] load_results [SLOT_RESULTS];
  logic [3:0]  load_spare   [MAX_CHIRPS];

  function automatic int load_case(input string name);
    int slot;
    for (int s = 0; s < slot_count; s++)
      if (slot_name[s] == name)
        return s;
    slot = slot_count++;
    foreach (load_params[i])  load_params[i]  = 'x;
    foreach (load_beats[i])   load_beats[i]   = 'x;
    foreach (load_results[i]) load_results[i] = 'x;
    foreach (load_spare[i])   load_spare[i]   = 'x;
    $readmemh({case_dir, "/", name, ".spare.hex"},   load_spare);
    $readmemh({case_dir, "/", name, ".params.hex"},  load_params);
    $readmemh({case_dir, "/", name, ".window.hex"},  load_window);
    $readmemh({case_dir, "/", name, ".beats.hex"},   load_beats);
    $readmemh({case_dir, "/", name, ".mags.hex"},    load_mags);
    $readmemh({case_dir, "/", name, ".results.hex"}, load_results);
    if ($isunknown(load_params[0]) || load_params[0] == 0 || load_params[0] > MAX_CHIRPS) begin
      fail($sformatf("case %s: bad or missing parameter file", name));
      slot_chirps[slot] = 0;
    end else begin
      slot_chirps[slot] = int'(load_params[0]);
    end
    if (load_params[3] != 32'(slot_chirps[slot] * PIXELS))
      fail($sformatf("case %s: result count %0d does not match %0d chirps", name,
                     load_params[3], slot_chirps[slot]));
    if ($isunknown(load_beats[slot_chirps[slot] * CHIRP_BEATS - 1]))
      fail($sformatf("case %s: beat file too short", name));
    if ($isunknown(load_results[slot_chirps[slot] * PIXELS - 1]))
      fail($sformatf("case %s: result file too short", name));
    if ($isunknown(load_spare[slot_chirps[slot] - 1]))
      fail($sformatf("case %s: spare file too short", name));
    slot_spare[slot] = load_spare;
    slot_name[slot]      = name;
    slot_threshold[slot] = load_params[1][MAG_BITS-1:0];
    slot_mirror[slot]    = load_params[2][0];
    slot_window[slot]    = load_window;
    for (int i = 0; i < slot_chirps[slot] * CHIRP_BEATS; i++)
      slot_beats[slot][i] = load_beats[i];
    for (int i = 0; i < slot_chirps[slot] * PIXELS * BINS; i++)
      slot_mags[slot][i] = load_mags[i];
    for (int i = 0; i < slot_chirps[slot] * PIXELS; i++)
      slot_results[slot][i] = load_results[i];
    note($sformatf("case %s: %0d chirps, threshold 0x%0h, mirror %0d", name,
                   slot_chirps[slot], slot_threshold[slot], slot_mirror[slot]));
    return slot;
  endfunction

  function automatic bit chirp_is_down(input int slot, input int index);
    return slot_beats[slot][index * CHIRP_BEATS][97];
  endfunction

  function automatic bit chirp_is_new(input int slot, input int index);
    return slot_beats[slot][index * CHIRP_BEATS][98];
  endfunction

  function automatic logic [MAG_BITS-1:0] bin_mag(input int slot, input int index, input int pixel,
                                          input int bin);
    return slot_mags[slot][(index * PIXELS + pixel) * BINS + bin][MAG_BITS-1:0];
  endfunction

  // Magnitude of the rank-th strongest bin of one pixel (rank 0 or 1).
  function automatic logic [MAG_BITS-1:0] peak_mag(input int slot, input int index, input int pixel,
                                           input int rank);
    logic [MAG_BITS-1:0] best0 = '0;
    logic [MAG_BITS-1:0] best1 = '0;
    for (int k = 0; k < BINS; k++) begin
      logic [MAG_BITS-1:0] mag = bin_mag(slot, index, pixel, k);
      if (mag > best0) begin
        best1 = best0;
        best0 = mag;
      end else if (mag > best1) begin
        best1 = mag;
      end
    end
    return (rank == 0) ? best0 : best1;
  endfunction

  // ==========================================================================
  // Chirp table
  // ==========================================================================
  typedef struct {
    int          slot;
    int          index;
    bit          wanted;
    bit          live;
    int          file_index;
    logic [MAG_BITS-1:0] threshold;
    bit          mirror;
    logic [3:0]  spare;
    longint      start_cycle;
    longint      last_cycle;
    int          beats_taken;
  } chirp_t;

  chirp_t chirps [$];

  // Bench view of the configuration that the core holds.
  logic [MAG_BITS-1:0] cur_threshold = '0;
  bit          cur_mirror    = 1'b0;
  logic [3:0]  cur_spare     = 4'd0;
  bit          core_ready    = 1'b0;

  // ==========================================================================
  // Input driver
  // ==========================================================================
  typedef struct {
    logic [95:0] data;
    bit          first;
    bit          down;
    bit          chirp_new;
    int          idle_before;
    int          tag;
    int          beat;
    int          hold;
    bit          clear_history;
  } beat_t;

  beat_t  beat_q [$];
  bit     hold_open [int];
  bit     beat_present = 1'b0;
  bit     beat_fired   = 1'b0;
  beat_t  beat_cur;
  int     gap_percent  = 0;
  longint last_accept_cycle = 0;

  // Writer state as seen from the port
  bit     writing      = 1'b0;
  int     write_beats  = 0;
  int     pending_chirps = 0;

  function automatic int queue_chirp(input int slot, input int index, input int idle_first,
                                     input bit wanted = 1'b1, input int file_index = -1,
                                     input int hold = -1, input int beats = CHIRP_BEATS,
                                     input bit clear_history = 1'b0);
    chirp_t entry;
    int     tag;
    entry = '{slot: slot, index: index, wanted: wanted, live: 1'b0, file_index: file_index,
              threshold: '0, mirror: 1'b0, spare: 4'd0, start_cycle: -1, last_cycle: -1,
              beats_taken: 0};
    tag = chirps.size();
    chirps.push_back(entry);
    for (int k = 0; k < beats; k++) begin
      logic [99:0] word;
      beat_t       item;
      word = slot_beats[slot][index * CHIRP_BEATS + k];
      item.data          = word[95:0];
      item.first         = word[96];
      item.down          = word[97];
      item.chirp_new     = word[98];
      item.idle_before   = (k == 0) ? idle_first : random_gap();
      item.tag           = tag;
      item.beat          = k;
      item.hold          = (k == CHIRP_BEATS - 1) ? hold : -1;
      item.clear_history = (k == 0) && clear_history;
      beat_q.push_back(item);
    end
    return tag;
  endfunction

  function automatic void queue_strays(input int count, input int idle_first);
    for (int k = 0; k < count; k++) begin
      beat_t item;
      item.data          = {$urandom, $urandom, $urandom};
      item.first         = 1'b0;
      item.down          = $urandom_range(1, 0);
      item.chirp_new     = $urandom_range(1, 0);
      item.idle_before   = (k == 0) ? idle_first : random_gap();
      item.tag           = -1;
      item.beat          = k;
      item.hold          = -1;
      item.clear_history = 1'b0;
      beat_q.push_back(item);
    end
  endfunction

  // Back-to-back chirp_first beats, each dropping the chirp that the one
  // before it started
  function automatic void queue_firsts(input int count);
    for (int k = 0; k < count; k++) begin
      beat_t item;
      item.data          = {$urandom, $urandom, $urandom};
      item.first         = 1'b1;
      item.down          = $urandom_range(1, 0);
      item.chirp_new     = $urandom_range(1, 0);
      item.idle_before   = 0;
      item.tag           = -1;
      item.beat          = 0;
      item.hold          = -1;
      item.clear_history = 1'b0;
      beat_q.push_back(item);
    end
  endfunction

  function automatic int random_gap();
    if (gap_percent == 0 || $urandom_range(99, 0) >= gap_percent)
      return 0;
    if ($urandom_range(19, 0) == 0)
      return $urandom_range(60, 10);
    return $urandom_range(3, 1);
  endfunction

  initial begin : input_driver
    int idle_left;
    idle_left = 0;
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (beat_present && beat_fired)
        beat_present = 1'b0;
      if (!beat_present && beat_q.size() > 0) begin
        beat_cur     = beat_q.pop_front();
        beat_present = 1'b1;
        idle_left    = beat_cur.idle_before;
      end
      if (beat_present && idle_left == 0 &&
          (beat_cur.hold < 0 || hold_open.exists(beat_cur.hold))) begin
        smp_valid   = 1'b1;
        smp_data    = beat_cur.data;
        chirp_first = beat_cur.first;
        chirp_down  = beat_cur.down;
        chirp_new   = beat_cur.chirp_new;
      end else begin
        if (beat_present && idle_left > 0)
          idle_left--;
        // Junk on idle cycles: the flags belong to a beat only when it moves.
        smp_valid   = 1'b0;
        smp_data    = {$urandom, $urandom, $urandom};
        chirp_first = $urandom_range(1, 0);
        chirp_down  = $urandom_range(1, 0);
        chirp_new   = $urandom_range(1, 0);
      end
    end
  end

  function automatic bit input_idle();
    return beat_q.size() == 0 && !beat_present;
  endfunction

  // ==========================================================================
  // Result ready driver
  // ==========================================================================
  int ready_percent = 100;
  int stall_left    = 0;
  bit stall_random  = 1'b0;
  bit ready_hold    = 1'b0;

  initial begin : ready_driver
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (ready_hold) begin
        res_ready = 1'b0;
      end else if (stall_left > 0) begin
        stall_left--;
        res_ready = 1'b0;
      end else begin
        if (stall_random && $urandom_range(399, 0) == 0)
          stall_left = $urandom_range(1500, 200);
        res_ready = ($urandom_range(99, 0) < ready_percent);
      end
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // sb_q holds chirp tags in read order; -1 marks a history clear.
  int          sb_q [$];
  history_t    history [PIXELS];
  logic [63:0] sb_expect [PIXELS];
  int          sb_tag       = -1;
  int          sb_beat      = 0;
  int          sb_sequence  = 0;
  int          chirps_read  = 0;
  int          results_seen = 0;
  longint      worst_latency = 0;
  longint      last_result_cycle = 0;
  bit          file_check   = 1'b1;
  bit          history_spare_ok = 1'b1;
  logic [63:0] result_log [$];

  // A result matches its case file only while this chirp and the one that
  // it pairs with have the K of the file.
  function automatic void clear_history();
    history_spare_ok = 1'b1;
    foreach (history[p])
      history[p] = '{valid: 1'b0, down: 1'b0, peaks: '{count: 0, bin0: 8'd0, bin1: 8'd0}};
  endfunction

  function automatic void predict_chirp(input int tag);
    chirp_t      entry;
    bit          down;
    bit          is_new;
    bit          spare_ok;
    entry    = chirps[tag];
    down     = chirp_is_down(entry.slot, entry.index);
    is_new   = chirp_is_new(entry.slot, entry.index);
    spare_ok = entry.file_index < 0 || entry.spare == slot_spare[entry.slot][entry.file_index];
    for (int p = 0; p < PIXELS; p++) begin
      pixel_mags_t mags;
      peaks_t      peaks;
      for (int k = 0; k < BINS; k++)
        mags[k] = slot_mags[entry.slot][(entry.index * PIXELS + p) * BINS + k];
      peaks        = find_peaks(mags, entry.threshold, down == entry.mirror, entry.spare);
      sb_expect[p] = make_result(p, down, is_new, sb_sequence % 16, peaks, history[p]);
      history[p]   = '{valid: 1'b1, down: down, peaks: peaks};
      if (file_check && entry.file_index >= 0 && spare_ok && history_spare_ok) begin
        logic [63:0] from_file;
        from_file        = slot_results[entry.slot][entry.file_index * PIXELS + p];
        from_file[57:54] = 4'(sb_sequence);
        if (from_file !== sb_expect[p])
          fail($sformatf("bench prediction differs from case %s chirp %0d pixel %0d\n  bench %016h %s\n  file  %016h %s",
                         slot_name[entry.slot], entry.file_index, p,
                         sb_expect[p], describe_result(sb_expect[p]),
                         from_file, describe_result(from_file)));
      end
    end
    history_spare_ok = spare_ok;
    sb_sequence++;
  endfunction

  function automatic void take_result(input logic [63:0] word, input longint when);
    results_seen++;
    last_result_cycle = when;
    result_log.push_back(word);
    if (sb_beat == 0) begin
      while (sb_q.size() > 0 && sb_q[0] < 0) begin
        void'(sb_q.pop_front());
        clear_history();
      end
      if (sb_q.size() == 0) begin
        fail($sformatf("unexpected result %016h %s", word, describe_result(word)));
        return;
      end
      sb_tag = sb_q.pop_front();
      predict_chirp(sb_tag);
    end
    if (word !== sb_expect[sb_beat])
      fail($sformatf("result mismatch, chirp %0d (case %s chirp %0d) pixel %0d\n  got    %016h %s\n  wanted %016h %s",
                     sb_tag, slot_name[chirps[sb_tag].slot], chirps[sb_tag].index, sb_beat,
                     word, describe_result(word),
                     sb_expect[sb_beat], describe_result(sb_expect[sb_beat])));
    sb_beat++;
    if (sb_beat == PIXELS) begin
      longint latency = when - chirps[sb_tag].last_cycle;
      if (latency > worst_latency)
        worst_latency = latency;
      sb_beat = 0;
      chirps_read++;
      pending_chirps--;
    end
  endfunction

  // Drop every chirp not yet read, after the core discarded its full sets.
  function automatic void sb_flush(input bit allow_partial = 1'b0);
    if (sb_beat != 0 && !allow_partial)
      fail($sformatf("chirp %0d stopped after %0d of 8 results", sb_tag, sb_beat));
    sb_beat = 0;
    sb_q.delete();
    clear_history();
    pending_chirps = 0;
    writing        = 1'b0;
    foreach (chirps[t])
      chirps[t].live = 1'b0;
  endfunction

  function automatic void sb_core_reset();
    sb_flush(1'b1);
    sb_beat     = 0;
    sb_sequence = 0;
  endfunction

  function automatic bit sb_idle();
    foreach (sb_q[i])
      if (sb_q[i] >= 0)
        return 1'b0;
    return sb_beat == 0;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  int     rst_low_samples  = 0;
  int     rst_high_samples = 100;
  bit     res_hold_valid   = 1'b0;
  logic [63:0] res_hold_data;
  bit     saw_input_stall  = 1'b0;
  bit     disabled_known   = 1'b0;

  always @(negedge clk) begin : port_monitor
    longint when;
    int     tag;

    // Beat taken at the next edge
    beat_fired = smp_valid && smp_ready;
    if (beat_fired && beat_present) begin
      when              = cycle + 1;
      last_accept_cycle = when;
      if (beat_cur.first) begin
        writing     = 1'b1;
        write_beats = 0;
      end
      if (beat_cur.clear_history && core_ready)
        sb_q.push_back(-1);
      if (writing)
        write_beats++;
      if (write_beats == CHIRP_BEATS)
        writing = 1'b0;
      if (beat_cur.tag >= 0) begin
        tag = beat_cur.tag;
        chirps[tag].beats_taken++;
        if (beat_cur.beat == 0) begin
          chirps[tag].start_cycle = when;
          chirps[tag].live        = core_ready;
        end
        if (beat_cur.beat == CHIRP_BEATS - 1) begin
          chirps[tag].last_cycle = when;
          chirps[tag].threshold  = cur_threshold;
          chirps[tag].mirror     = cur_mirror;
          chirps[tag].spare      = cur_spare;
          if (chirps[tag].live && chirps[tag].wanted) begin
            sb_q.push_back(tag);
            pending_chirps++;
          end
        end
      end
    end

    // Result taken at the next edge
    if (checks_on && res_valid && res_ready && rst_low_samples == 0)
      take_result(res_data, cycle + 1);

    // Core reset bookkeeping: the reset acts two edges after rst_n falls.
    if (!rst_n) begin
      rst_low_samples++;
      rst_high_samples = 0;
      if (rst_low_samples == 2 && checks_on)
        sb_core_reset();
    end else begin
      rst_low_samples = 0;
      rst_high_samples++;
    end

    if (checks_on) begin
      if (rst_low_samples >= 3)
        assert (!smp_ready && !res_valid)
        else fail($sformatf("smp_ready %0b res_valid %0b during core reset", smp_ready, res_valid));

      if (rst_high_samples >= 4) begin
        assert (!$isunknown({smp_ready, res_valid}))
        else fail("smp_ready or res_valid unknown");
        if (res_valid)
          assert (!$isunknown(res_data)) else fail("res_data unknown while valid");
      end

      // The input may only stall between chirps with both sets holding chirps.
      if (rst_high_samples >= 4 && !smp_ready) begin
        if (smp_valid)
          saw_input_stall = 1'b1;
        assert (!writing)
        else fail($sformatf("smp_ready low inside a chirp after %0d beats", write_beats));
        assert (pending_chirps >= 2)
        else fail($sformatf("smp_ready low with %0d complete chirps outstanding", pending_chirps));
        assert (!disabled_known)
        else fail("smp_ready low while the core is disabled");
      end
    end
  end

  // Held results stay put until taken
  property result_held;
    @(posedge clk) disable iff (!checks_on || !rst_n)
      (res_valid && !res_ready) |=> (res_valid && $stable(res_data));
  endproperty

  assert property (result_held)
  else fail("res_valid fell or res_data changed while res_ready was low");

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
  } ahb_req_t;

  ahb_req_t    ahb_q    [$];
  int          ahb_q_id [$];
  bit          ahb_done    [int];
  bit          ahb_error   [int];
  bit          ahb_aborted [int];
  logic [31:0] ahb_rdata   [int];
  int          ahb_waits   [int];
  int          ahb_next_id = 0;

  logic        bus_ready_s = 1'b1;
  logic        hresp_s     = 1'b0;
  logic [31:0] hrdata_s    = '0;

  always @(negedge hclk) begin
    bus_ready_s = hready;
    hresp_s     = hresp;
    hrdata_s    = hrdata;
  end

  function automatic int ahb_post(input bit write, input logic [11:0] addr,
                                  input logic [31:0] wdata = '0,
                                  input logic [2:0] size = 3'd2,
                                  input logic [1:0] trans = HTRANS_NONSEQ,
                                  input bit sel = 1'b1, input int other_waits = 0);
    ahb_req_t req;
    int       id;
    req = '{sel: sel, trans: trans, write: write, addr: addr, size: size, wdata: wdata,
            other_waits: other_waits};
    id  = ahb_next_id++;
    ahb_done[id] = 1'b0;
    ahb_q.push_back(req);
    ahb_q_id.push_back(id);
    return id;
  endfunction

  task automatic ahb_wait(input int id);
    while (!ahb_done[id])
      @(posedge hclk);
  endtask

  initial begin : ahb_master
    bit       a_valid;
    bit       d_valid;
    ahb_req_t a_req;
    ahb_req_t d_req;
    int       a_id;
    int       d_id;
    int       d_wait;
    a_valid = 1'b0;
    d_valid = 1'b0;
    d_wait  = 0;
    forever begin
      @(posedge hclk);
      #(HDRIVE_SKEW);
      if (!hresetn) begin
        if (a_valid) begin
          ahb_aborted[a_id] = 1'b1;
          ahb_done[a_id]    = 1'b1;
        end
        if (d_valid) begin
          ahb_aborted[d_id] = 1'b1;
          ahb_done[d_id]    = 1'b1;
        end
        a_valid      = 1'b0;
        d_valid      = 1'b0;
        hsel         = 1'b0;
        htrans       = HTRANS_IDLE;
        other_active = 1'b0;
        other_ready  = 1'b1;
        continue;
      end
      if (bus_ready_s) begin
        if (d_valid) begin
          ahb_error[d_id]   = hresp_s;
          ahb_rdata[d_id]   = hrdata_s;
          ahb_waits[d_id]   = d_wait;
          ahb_aborted[d_id] = 1'b0;
          ahb_done[d_id]    = 1'b1;
        end
        d_valid = a_valid;
        d_req   = a_req;
        d_id    = a_id;
        d_wait  = 0;
        a_valid = 1'b0;
        if (ahb_q.size() > 0) begin
          a_req   = ahb_q.pop_front();
          a_id    = ahb_q_id.pop_front();
          a_valid = 1'b1;
        end
      end else if (d_valid) begin
        d_wait++;
      end
      if (a_valid) begin
        hsel   = a_req.sel;
        htrans = a_req.trans;
        haddr  = a_req.addr;
        hwrite = a_req.write;
        hsize  = a_req.size;
      end else begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        haddr  = 12'($urandom);
        hwrite = $urandom_range(1, 0);
        hsize  = 3'($urandom);
      end
      hwdata       = (d_valid && d_req.write) ? d_req.wdata : $urandom;
      other_active = d_valid && !d_req.sel;
      other_ready  = !other_active || (d_wait >= d_req.other_waits);
    end
  end

  // ==========================================================================
  // AHB-Lite response monitor
  // ==========================================================================
  int  hreset_edges   = 0;
  bit  prev_error_one = 1'b0;
  int  hready_low_run = 0;

  always @(posedge hclk)
    hreset_edges <= hresetn ? 0 : hreset_edges + 1;

  always @(negedge hclk) begin
    if (!hresetn) begin
      if (hreset_edges >= 1) begin
        assert (hreadyout === 1'b1 && hresp === 1'b0)
        else fail($sformatf("hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
      end
      prev_error_one = 1'b0;
      hready_low_run = 0;
    end else if (checks_on) begin
      assert (!$isunknown({hreadyout, hresp})) else fail("hreadyout or hresp unknown");
      if (prev_error_one)
        assert (hresp === 1'b1 && hreadyout === 1'b1)
        else fail("ERROR response not completed in its second cycle");
      if (hresp === 1'b1 && hreadyout === 1'b1)
        assert (prev_error_one) else fail("ERROR response without its first cycle");
      prev_error_one = (hresp === 1'b1 && hreadyout === 1'b0);
      hready_low_run = hreadyout ? 0 : hready_low_run + 1;
      if (hready_low_run == 2000)
        fail("hreadyout low for 2000 hclk cycles, bus hung");
    end
  end

  // ==========================================================================
  // Register access helpers
  // ==========================================================================
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data,
                           output bit error, output int waits);
    int id = ahb_post(1'b1, addr, data);
    ahb_wait(id);
    error = ahb_error[id];
    waits = ahb_waits[id];
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data,
                          output bit error, output int waits);
    int id = ahb_post(1'b0, addr);
    ahb_wait(id);
    data  = ahb_rdata[id];
    error = ahb_error[id];
    waits = ahb_waits[id];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    int waits;
    ahb_write(addr, data, error, waits);
    if (error || waits != 0)
      fail($sformatf("register write 0x%03h: error %0b, %0d wait states", addr, error, waits));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    ahb_read(addr, data, error, waits);
    if (error || waits != 0)
      fail($sformatf("register read 0x%03h: error %0b, %0d wait states", addr, error, waits));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] wanted,
                           input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== wanted)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, wanted));
  endtask

  task automatic status_wait(input int bit_index, input bit value, input int limit = 3000);
    logic [31:0] status;
    int          polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < limit);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d did not reach %0b", bit_index, value));
  endtask

  task automatic window_write(input int t, input logic [15:0] value, output int waits);
    bit error;
    ahb_write(ADDR_WINDOW + 12'(t * 4), {16'($urandom), value}, error, waits);
    if (error)
      fail($sformatf("window write %0d: ERROR", t));
  endtask

  task automatic window_read(input int t, output logic [15:0] value, output int waits);
    logic [31:0] data;
    bit          error;
    ahb_read(ADDR_WINDOW + 12'(t * 4), data, error, waits);
    if (error)
      fail($sformatf("window read %0d: ERROR", t));
    if (data[31:16] !== 16'd0)
      fail($sformatf("window read %0d: upper bits 0x%04h", t, data[31:16]));
    value = data[15:0];
  endtask

  task automatic window_check(input int t, input logic [15:0] wanted);
    logic [15:0] value;
    int          waits;
    window_read(t, value, waits);
    if (value !== wanted)
      fail($sformatf("WINDOW[%0d] reads 0x%04h, expected 0x%04h", t, value, wanted));
  endtask

  // Back-to-back posted writes of a whole window
  logic [15:0] loaded_window [BINS];
  bit          window_known = 1'b0;

  task automatic window_load(input int slot);
    int last_id;
    if (window_known && loaded_window == slot_window[slot])
      return;
    for (int t = 0; t < BINS; t++)
      last_id = ahb_post(1'b1, ADDR_WINDOW + 12'(t * 4), {16'($urandom), slot_window[slot][t]});
    ahb_wait(last_id);
    for (int id = last_id - BINS + 1; id <= last_id; id++)
      if (ahb_error[id])
        fail("window load: ERROR response");
    status_wait(STATUS_WINDOW_BUSY, 1'b0);
    loaded_window = slot_window[slot];
    window_known  = 1'b1;
  endtask

  // Sends a configuration set and returns once the core holds it. Without a
  // spare value the blanking count stays as it is.
  task automatic set_config(input bit enable, input bit mirror, input logic [MAG_BITS-1:0] threshold,
                            input int spare = -1);
    logic [3:0] count;
    count = (spare < 0) ? cur_spare : 4'(spare);
    reg_write(ADDR_THRESHOLD, {4'($urandom), threshold});
    reg_write(ADDR_CTRL, {20'($urandom), count, 6'($urandom), mirror, enable});
    status_wait(STATUS_CFG_BUSY, 1'b0);
    cur_threshold  = threshold;
    cur_mirror     = mirror;
    cur_spare      = count;
    core_ready     = enable;
    disabled_known = !enable;
  endtask

  task automatic program_case(input int slot, input logic [MAG_BITS-1:0] threshold, input bit mirror);
    set_config(1'b0, mirror, threshold, slot_spare[slot][0]);
    window_load(slot);
    set_config(1'b1, mirror, threshold, slot_spare[slot][0]);
    sb_q.push_back(-1);
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(clk_drive);
    rst_n          = 1'b0;
    core_ready     = 1'b0;
    disabled_known = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_start();
    @(posedge clk);
    #(clk_drive);
    rst_n          = 1'b0;
    core_ready     = 1'b0;
    disabled_known = 1'b0;
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_start();
    @(posedge hclk);
    #(HRESET_SKEW);
    hresetn        = 1'b0;
    core_ready     = 1'b0;
    disabled_known = 1'b0;
  endtask

  // Released just after an hclk edge, as the bus does.
  task automatic fabric_reset_end();
    @(posedge hclk);
    #(HRESET_SKEW);
    hresetn       = 1'b1;
    cur_threshold = '0;
    cur_mirror    = 1'b0;
    cur_spare     = 4'd0;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    fabric_reset_start();
    repeat (cycles - 1) @(posedge hclk);
    fabric_reset_end();
  endtask

  // Waits until the core is out of reset and holds the fabric's set.
  task automatic core_settle();
    logic [31:0] status;
    int          quiet = 0;
    int          polls = 0;
    while (quiet < 2 && polls < 3000) begin
      reg_read(ADDR_STATUS, status);
      polls++;
      quiet = (status[1:0] == 2'b00) ? quiet + 1 : 0;
      if (quiet == 1)
        repeat (10) @(posedge hclk);
    end
    if (quiet < 2)
      fail($sformatf("core did not settle, STATUS 0x%08h", status));
  endtask

  // The resets start released and then fall, so that every asynchronously
  // reset flop sees an edge even where its clock is gated off or its
  // synchronizer starts at 0, as it can from a random start state.
  task automatic power_up();
    repeat (3) @(posedge clk);
    @(posedge hclk);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    repeat (2) @(posedge hclk);
    checks_on = 1'b1;
    fabric_reset_end();
    core_reset_end();
    core_settle();
    core_ready     = 1'b0;
    disabled_known = 1'b1;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Waits until every queued beat is taken and every expected result is out.
  task automatic drain(input int limit = 20000);
    longint start = cycle;
    while (!(input_idle() && sb_idle()) && cycle - start < limit)
      @(posedge clk);
    if (!input_idle())
      fail($sformatf("input stalled, %0d beats left", beat_q.size()));
    else if (!sb_idle())
      fail($sformatf("results missing: %0d chirps and %0d results of the current one",
                     sb_q.size(), sb_beat));
  endtask

  // Waits until no result has moved for the given number of cycles.
  task automatic quiesce(input int quiet = 1500);
    while (cycle - last_result_cycle < quiet || !input_idle())
      @(posedge clk);
  endtask

  task automatic wait_beat(input int tag, input int beat);
    while (chirps[tag].beats_taken <= beat)
      @(posedge clk);
  endtask

  task automatic check_counts(input int chirp_count, input int error_total, input string what);
    // Copies reach the fabric within 20 clk plus 4 hclk cycles.
    clk_wait(30);
    hclk_wait(6);
    reg_check(ADDR_CHIRP_COUNT, 32'(chirp_count & 16'hFFFF), {what, ", CHIRP_COUNT"});
    reg_check(ADDR_ERROR_COUNT, 32'(error_total), {what, ", ERROR_COUNT"});
  endtask

  // ==========================================================================
  // Shared test steps
  // ==========================================================================
  int stall_run = 0;

  always @(negedge clk)
    stall_run = (smp_valid && !smp_ready) ? stall_run + 1 : 0;

  // Drops every queued beat, for a reset in mid-chirp.
  function automatic void input_abort();
    beat_q.delete();
    beat_present = 1'b0;
    smp_valid    = 1'b0;
  endfunction

  function automatic logic [MAG_BITS-1:0] pick_threshold(input int slot, input int index);
    int pixel = $urandom_range(PIXELS - 1, 0);
    case ($urandom_range(6, 0))
      0:       return '0;
      1:       return THRESHOLD_MAX;
      2:       return peak_mag(slot, index, pixel, 0) - 1;
      3:       return peak_mag(slot, index, pixel, 0);
      4:       return peak_mag(slot, index, pixel, 1) - 1;
      5:       return peak_mag(slot, index, pixel, 1);
      default: return slot_threshold[slot];
    endcase
  endfunction

  function automatic int stored_chirps();
    int count = 0;
    foreach (chirps[t])
      if (chirps[t].last_cycle >= 0 && chirps[t].live && chirps[t].wanted)
        count++;
    return count;
  endfunction

  task automatic queue_case(input int slot, input int idle, input bit with_file);
    for (int c = 0; c < slot_chirps[slot]; c++)
      void'(queue_chirp(slot, c, (c == 0) ? 4 : idle, 1'b1, with_file ? c : -1));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int     slot;
    int     tags [$];
    int     count;
    longint interval;
    slot = load_case("workload");
    power_up();
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);
    for (int c = 0; c < slot_chirps[slot]; c++)
      tags.push_back(queue_chirp(slot, c, (c == 0) ? 0 : 704 - CHIRP_BEATS, 1'b1, c));
    drain();
    count    = tags.size();
    interval = (chirps[tags[count - 1]].start_cycle - chirps[tags[0]].start_cycle
                + (count - 1) / 2) / (count - 1);
    $display("FIGURE chirp_interval_cycles %0d", interval);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (interval > 704)
      fail($sformatf("chirp interval %0d cycles, more than 704", interval));
    if (worst_latency > 900)
      fail($sformatf("latency %0d cycles, more than 900", worst_latency));
    if (chirps_read != count)
      fail($sformatf("%0d chirps read of %0d", chirps_read, count));
    check_counts(count, 0, "workload");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    int slot;
    int tags [$];
    slot = load_case("sequences");
    power_up();
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);
    gap_percent   = 30;
    ready_percent = 70;
    stall_random  = 1'b1;
    for (int c = 0; c < slot_chirps[slot]; c++)
      tags.push_back(queue_chirp(slot, c, random_gap(), 1'b1, c));
    for (int c = 0; c < slot_chirps[slot]; c++)
      tags.push_back(queue_chirp(slot, c, random_gap(), 1'b1, -1));

    // One long stall so that both sets fill
    wait_beat(tags[2], CHIRP_BEATS - 1);
    ready_hold = 1'b1;
    clk_wait(3000);
    ready_hold = 1'b0;

    drain(80000);
    if (!saw_input_stall)
      fail("smp_ready never fell under result back-pressure");
    if (chirps_read != tags.size())
      fail($sformatf("%0d chirps read of %0d", chirps_read, tags.size()));
    stall_random  = 1'b0;
    ready_percent = 100;
    check_counts(tags.size(), 0, "backpressure");
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================
  task automatic run_config();
    int          slot;
    int          tags [$];
    int          write_wait_max = 0;
    int          read_wait_max  = 0;
    int          chirp_count;
    logic [31:0] data;
    slot = load_case("workload");
    power_up();
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);
    chirp_count = 10;
    for (int c = 0; c < chirp_count; c++)
      tags.push_back(queue_chirp(slot, c, (c == 0) ? 0 : 704 - CHIRP_BEATS, 1'b1, -1,
                                 (c == 0) ? -1 : c));

    // A new set for every chirp, sent after the chirp before it started its read.
    for (int c = 1; c < chirp_count; c++) begin
      logic [MAG_BITS-1:0] threshold;
      bit          mirror;
      logic [3:0]  spare;
      int          ids [$];
      int          spots [$];
      while (chirps[tags[c - 1]].last_cycle < 0)
        @(posedge clk);
      clk_wait(60);
      threshold = pick_threshold(slot, c);
      mirror    = $urandom_range(1, 0);
      spare     = 4'($urandom);
      reg_write(ADDR_THRESHOLD, {4'($urandom), threshold});
      reg_write(ADDR_CTRL, {20'($urandom), spare, 6'($urandom), mirror, 1'b1});
      reg_check(ADDR_THRESHOLD, {4'd0, threshold}, "THRESHOLD read back");
      reg_check(ADDR_CTRL, {20'd0, spare, 6'd0, mirror, 1'b1}, "CTRL read back");
      status_wait(STATUS_CFG_BUSY, 1'b0);
      cur_threshold = threshold;
      cur_mirror    = mirror;
      cur_spare     = spare;
      hold_open[c]  = 1'b1;
      note($sformatf("chirp %0d: threshold 0x%0h mirror %0d", c, threshold, mirror));

      // Window rewrite with unchanged values, and reads, during the read
      for (int i = 0; i < 4; i++) begin
        int t = (c * 37 + i * 61) % BINS;
        ids.push_back(ahb_post(1'b1, ADDR_WINDOW + 12'(t * 4), {16'd0, slot_window[slot][t]}));
        spots.push_back(t);
      end
      for (int i = 0; i < 2; i++) begin
        int t = (c * 53 + i * 17) % BINS;
        ids.push_back(ahb_post(1'b0, ADDR_WINDOW + 12'(t * 4)));
        spots.push_back(t);
      end
      ahb_wait(ids[ids.size() - 1]);
      foreach (ids[i]) begin
        if (ahb_error[ids[i]])
          fail($sformatf("window access %0d: ERROR during streaming", spots[i]));
        if (i < 4 && ahb_waits[ids[i]] > write_wait_max)
          write_wait_max = ahb_waits[ids[i]];
        if (i >= 4) begin
          if (ahb_waits[ids[i]] > read_wait_max)
            read_wait_max = ahb_waits[ids[i]];
          if (ahb_rdata[ids[i]] !== {16'd0, slot_window[slot][spots[i]]})
            fail($sformatf("WINDOW[%0d] read 0x%08h during streaming", spots[i],
                           ahb_rdata[ids[i]]));
        end
      end
      reg_read(ADDR_CHIRP_COUNT, data);
      if (data > c)
        fail($sformatf("CHIRP_COUNT %0d with %0d chirps stored", data, c));
      reg_check(ADDR_ERROR_COUNT, 0, "ERROR_COUNT during streaming");
      status_wait(STATUS_WINDOW_BUSY, 1'b0);
    end
    drain();

    // Window traffic at the highest input rate
    set_config(1'b1, slot_mirror[slot], slot_threshold[slot]);
    for (int c = 0; c < 4; c++)
      tags.push_back(queue_chirp(slot, c + 4, 0, 1'b1, -1));
    while (!input_idle()) begin
      int ids [3];
      int t = $urandom_range(BINS - 3, 0);
      ids[0] = ahb_post(1'b1, ADDR_WINDOW + 12'(t * 4), {16'd0, slot_window[slot][t]});
      ids[1] = ahb_post(1'b1, ADDR_WINDOW + 12'(t * 4 + 4), {16'd0, slot_window[slot][t + 1]});
      ids[2] = ahb_post(1'b0, ADDR_WINDOW + 12'(t * 4 + 8));
      ahb_wait(ids[2]);
      if (ahb_error[ids[0]] || ahb_error[ids[1]] || ahb_error[ids[2]])
        fail("window access: ERROR at full input rate");
      if (ahb_rdata[ids[2]] !== {16'd0, slot_window[slot][t + 2]})
        fail($sformatf("WINDOW[%0d] read 0x%08h at full input rate", t + 2, ahb_rdata[ids[2]]));
      for (int i = 0; i < 2; i++)
        if (ahb_waits[ids[i]] > write_wait_max)
          write_wait_max = ahb_waits[ids[i]];
      if (ahb_waits[ids[2]] > read_wait_max)
        read_wait_max = ahb_waits[ids[2]];
    end
    drain();
    $display("FIGURE window_write_wait_hclk %0d", write_wait_max);
    $display("FIGURE window_read_wait_hclk %0d", read_wait_max);
    if (write_wait_max > 200)
      fail($sformatf("window write waited %0d hclk cycles, more than 200", write_wait_max));
    if (read_wait_max > 400)
      fail($sformatf("window read waited %0d hclk cycles, more than 400", read_wait_max));
    if (write_wait_max == 0)
      fail("no window write met a full posted buffer");
    check_counts(tags.size(), 0, "config");
  endtask

  // ==========================================================================
  // Run: cases
  // ==========================================================================
  // Each chirp's K is sent by the steps of the Interface specification,
  // section 5.3, and the chirp's last beat waits for it. A stall of res_ready
  // from the last beat of chirp s-1 to the second last of chirp s+1 fills both
  // sets, so that chirps s and s+1 are read back to back. Bit s of the stall
  // mask asks for this.
  task automatic queue_case_spares(input int slot, input int idle, input int counted,
                                   input int stall_mask);
    int          tags [$];
    logic [31:0] count;
    for (int c = 0; c < slot_chirps[slot]; c++)
      tags.push_back(queue_chirp(slot, c, (c == 0) ? 4 : idle, 1'b1, c,
                                 (c == 0) ? -1 : chirps.size()));

    for (int s = 1; s + 1 < slot_chirps[slot]; s++)
      if (stall_mask[s])
        fork
          automatic int earlier = tags[s - 1];
          automatic int later   = tags[s + 1];
          begin
            wait_beat(earlier, CHIRP_BEATS - 1);
            ready_hold = 1'b1;
            wait_beat(later, CHIRP_BEATS - 2);
            ready_hold = 1'b0;
          end
        join_none

    for (int c = 1; c < slot_chirps[slot]; c++) begin
      do
        reg_read(ADDR_CHIRP_COUNT, count);
      while (count < 32'(counted + c));
      if (count != 32'(counted + c))
        fail($sformatf("case %s chirp %0d: read before its K was sent", slot_name[slot], c));
      reg_write(ADDR_CTRL, {20'($urandom), slot_spare[slot][c], 6'($urandom), cur_mirror, 1'b1});
      status_wait(STATUS_CFG_BUSY, 1'b0);
      hclk_wait(12);
      reg_read(ADDR_CHIRP_COUNT, count);
      if (count != 32'(counted + c))
        fail($sformatf("case %s chirp %0d: read before its K arrived", slot_name[slot], c));
      cur_spare          = slot_spare[slot][c];
      hold_open[tags[c]] = 1'b1;
    end
  endtask

  task automatic run_cases();
    string names [10] = '{"mirror0", "mirror1", "between", "threshold", "sequences",
                          "fullscale", "switch", "noise", "blanking", "blanking1"};
    int    total = 0;
    power_up();
    foreach (names[i]) begin
      int slot = load_case(names[i]);
      // The second blanking case comes through a core reset
      if (names[i] == "blanking1") begin
        core_reset_pulse(8);
        core_settle();
        total = 0;
      end
      program_case(slot, slot_threshold[slot], slot_mirror[slot]);
      gap_percent = (i % 2) ? 0 : 10;
      queue_case_spares(slot, (i % 2) ? 704 - CHIRP_BEATS : 0, total,
                        (i >= 8) ? 32'b101_0100 : 0);
      drain();
      total += slot_chirps[slot];
      if (names[i] == "threshold") begin
        logic [MAG_BITS-1:0] levels [4];
        levels[0] = THRESHOLD_MAX;
        levels[1] = peak_mag(slot, 0, 0, 0) - 1;
        levels[2] = peak_mag(slot, 0, 0, 0);
        levels[3] = peak_mag(slot, 1, 3, 1) - 1;
        foreach (levels[l]) begin
          set_config(1'b1, slot_mirror[slot], levels[l]);
          queue_case(slot, 0, 1'b0);
          drain();
          total += slot_chirps[slot];
        end
      end
    end
    gap_percent = 0;
    check_counts(total, 0, "cases");
  endtask

  // ==========================================================================
  // Run: magnitude
  // ==========================================================================
  // All pixels of a probe chirp carry the same samples, so a threshold at
  // one of its peak magnitudes, and one below, checks that magnitude exactly
  // in every engine and frame.
  task automatic run_magnitude();
    int                  slot;
    int                  total = 0;
    logic [MAG_BITS-1:0] levels [4];
    slot = load_case("probe");
    power_up();
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);
    for (int chirp = 0; chirp < slot_chirps[slot]; chirp++) begin
      levels[0] = peak_mag(slot, chirp, 0, 0) - 1;
      levels[1] = peak_mag(slot, chirp, 0, 0);
      levels[2] = peak_mag(slot, chirp, 0, 1) - 1;
      levels[3] = peak_mag(slot, chirp, 0, 1);
      foreach (levels[l]) begin
        set_config(1'b1, slot_mirror[slot], levels[l]);
        void'(queue_chirp(slot, chirp, 0));
        drain();
        total++;
      end
    end
    check_counts(total, 0, "magnitude");
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================
  task automatic run_framing();
    int slot;
    int errors = 0;
    int total  = 0;
    slot = load_case("workload");
    power_up();
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);
    gap_percent = 15;

    // Beats before any chirp_first
    queue_strays(40, 0);
    errors++;
    void'(queue_chirp(slot, 0, 3));
    total++;

    // chirp_first inside a chirp drops it and clears the pairing history
    void'(queue_chirp(slot, 1, 5, 1'b0, -1, -1, 300));
    void'(queue_chirp(slot, 3, 0, 1'b1, -1, -1, CHIRP_BEATS, 1'b1));
    errors++;
    total++;

    // A run of stray beats after a complete chirp
    queue_strays(5, 4);
    errors++;
    void'(queue_chirp(slot, 5, 2));
    total++;

    // Drops after 511 beats and after a single beat
    void'(queue_chirp(slot, 2, 0, 1'b0, -1, -1, CHIRP_BEATS - 1));
    void'(queue_chirp(slot, 4, 0, 1'b0, -1, -1, 1, 1'b1));
    errors++;
    void'(queue_chirp(slot, 6, 0, 1'b1, -1, -1, CHIRP_BEATS, 1'b1));
    errors++;
    void'(queue_chirp(slot, 7, 0));
    total += 2;

    // A 513th beat starts a stray run, which idle cycles do not end
    void'(queue_chirp(slot, 9, 3));
    queue_strays(1, 0);
    queue_strays(10, 50);
    queue_strays(10, 20);
    errors++;
    void'(queue_chirp(slot, 11, 0));
    void'(queue_chirp(slot, 8, 0));
    total += 3;

    drain(40000);
    if (chirps_read != total)
      fail($sformatf("%0d chirps read, expected %0d", chirps_read, total));
    gap_percent = 0;
    check_counts(total, errors, "framing");

    // ERROR_COUNT one below its maximum. A train of n chirp_first beats and
    // the chirp after it add n errors.
    queue_firsts(16'hFFFE - errors);
    void'(queue_chirp(slot, 0, 0, 1'b1, -1, -1, CHIRP_BEATS, 1'b1));
    errors = 16'hFFFE;
    total++;
    drain(80000);
    check_counts(total, errors, "one error below saturation");

    // At the maximum, then held there by drops and a stray run
    void'(queue_chirp(slot, 1, 0, 1'b0, -1, -1, 200));
    void'(queue_chirp(slot, 2, 0, 1'b1, -1, -1, CHIRP_BEATS, 1'b1));
    total++;
    drain();
    check_counts(total, 16'hFFFF, "saturated");
    queue_strays(30, 0);
    queue_firsts(5);
    void'(queue_chirp(slot, 3, 0, 1'b1, -1, -1, CHIRP_BEATS, 1'b1));
    total++;
    drain();
    if (chirps_read != total)
      fail($sformatf("%0d chirps read, expected %0d", chirps_read, total));
    check_counts(total, 16'hFFFF, "held at saturation");

    // The core reset clears it
    core_reset_pulse(8);
    core_settle();
    check_counts(0, 0, "after a core reset at saturation");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  task automatic run_core_reset();
    int          slot;
    int          tags [$];
    int          id_read;
    int          id_window;
    logic [15:0] value;
    int          waits;
    bit          error;
    logic [MAG_BITS-1:0] threshold;
    slot      = load_case("workload");
    threshold = peak_mag(slot, 0, 2, 1);
    power_up();
    program_case(slot, threshold, 1'b1);

    // Reset during input, with a chirp being read and results on their way
    tags.push_back(queue_chirp(slot, 0, 0));
    tags.push_back(queue_chirp(slot, 1, 704 - CHIRP_BEATS));
    tags.push_back(queue_chirp(slot, 2, 704 - CHIRP_BEATS));
    wait_beat(tags[2], 200);
    core_reset_start();
    input_abort();
    clk_wait(7);
    core_reset_end();
    core_settle();
    core_ready = 1'b1;
    if (chirps_read != 1)
      fail($sformatf("%0d chirps completed before the first reset, expected 1", chirps_read));
    check_counts(0, 0, "after a reset during input");

    // Reset while a chirp is read
    tags.push_back(queue_chirp(slot, 3, 0));
    while (chirps[tags[3]].last_cycle < 0)
      @(posedge clk);
    clk_wait(100);
    core_reset_pulse(20);
    core_settle();
    core_ready = 1'b1;

    // Reset while results leave
    ready_hold = 1'b1;
    tags.push_back(queue_chirp(slot, 4, 0));
    tags.push_back(queue_chirp(slot, 5, 0));
    while (chirps[tags[5]].last_cycle < 0)
      @(posedge clk);
    clk_wait(1000);
    ready_hold = 1'b0;
    while (results_seen % PIXELS != 5)
      @(posedge clk);
    core_reset_pulse(8);
    core_settle();
    core_ready = 1'b1;
    tags.push_back(queue_chirp(slot, 6, 0));
    tags.push_back(queue_chirp(slot, 7, 0));
    drain();
    check_counts(2, 0, "after a reset during output");

    // Long reset: window accesses get ERROR and change nothing
    core_reset_start();
    input_abort();
    status_wait(STATUS_CORE_RESET, 1'b1);
    begin
      int ids [4];
      ids[0] = ahb_post(1'b1, ADDR_WINDOW + 12'd40, 32'h0000_1234);
      ids[1] = ahb_post(1'b1, ADDR_WINDOW + 12'd44, 32'h0000_4321);
      ids[2] = ahb_post(1'b1, ADDR_WINDOW + 12'd48, 32'h0000_5555);
      ids[3] = ahb_post(1'b0, ADDR_WINDOW + 12'd40);
      ahb_wait(ids[3]);
      foreach (ids[i])
        if (!ahb_error[ids[i]])
          fail($sformatf("window access %0d during core reset: no ERROR", i));
    end
    reg_write(ADDR_THRESHOLD, {4'd0, threshold});
    begin
      logic [31:0] status;
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_CORE_RESET] !== 1'b1 || status[STATUS_WINDOW_BUSY] !== 1'b0)
        fail($sformatf("STATUS 0x%08h during core reset", status));
      if (status[STATUS_CFG_BUSY] !== 1'b1)
        fail("cfg_busy low after a write while the core is in reset");
    end

    // A beat and AHB accesses in the first cycle after the release. The beat
    // must be discarded, since the core waits for its set.
    void'(queue_chirp(slot, 8, 0, 1'b0, -1, -1, 1));
    clk_wait(40);
    core_reset_end();
    id_read   = ahb_post(1'b0, ADDR_THRESHOLD);
    id_window = ahb_post(1'b1, ADDR_WINDOW + 12'd20, {16'd0, ~slot_window[slot][5]});
    ahb_wait(id_window);
    if (ahb_error[id_read] || ahb_rdata[id_read] !== {4'd0, threshold})
      fail($sformatf("THRESHOLD read in the first cycle after core reset: error %0b data 0x%08h",
                     ahb_error[id_read], ahb_rdata[id_read]));
    core_settle();
    core_ready = 1'b1;
    window_read(5, value, waits);
    if (value !== (ahb_error[id_window] ? slot_window[slot][5] : ~slot_window[slot][5]))
      fail($sformatf("window write in the first cycle after core reset: error %0b, reads 0x%04h",
                     ahb_error[id_window], value));
    window_write(5, slot_window[slot][5], waits);
    for (int t = 10; t < 13; t++)
      window_check(t, slot_window[slot][t]);
    tags.push_back(queue_chirp(slot, 9, 0));
    tags.push_back(queue_chirp(slot, 10, 0));
    drain();
    check_counts(2, 0, "after the first-cycle accesses");

    // A window write posted as the core reset starts is done after it
    window_write(128, 16'd0, waits);
    status_wait(STATUS_WINDOW_BUSY, 1'b0);
    threshold = peak_mag(slot, 11, 0, 0) - 1;
    set_config(1'b1, 1'b1, threshold);
    id_window = ahb_post(1'b1, ADDR_WINDOW + 12'd512, {16'd0, slot_window[slot][128]});
    ahb_wait(id_window);
    core_reset_pulse(8);
    if (ahb_error[id_window])
      fail("window write before core reset: ERROR");
    core_settle();
    core_ready = 1'b1;
    tags.push_back(queue_chirp(slot, 11, 0));
    drain();
    window_check(128, slot_window[slot][128]);
    check_counts(1, 0, "after the posted write");
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================
  task automatic run_fabric_reset();
    int          slot;
    int          tags [$];
    int          ids [$];
    int          read_before;
    int          stored;
    int          waits;
    logic [15:0] value;
    logic [MAG_BITS-1:0] threshold;
    slot      = load_case("workload");
    threshold = peak_mag(slot, 1, 4, 1);
    power_up();
    program_case(slot, threshold, 1'b1);

    // Chirps U, D, U, U, U so that pairing near the reset has one outcome
    tags.push_back(queue_chirp(slot, 0, 0));
    tags.push_back(queue_chirp(slot, 1, 704 - CHIRP_BEATS));
    tags.push_back(queue_chirp(slot, 2, 704 - CHIRP_BEATS));
    tags.push_back(queue_chirp(slot, 4, 704 - CHIRP_BEATS));
    tags.push_back(queue_chirp(slot, 6, 704 - CHIRP_BEATS));
    tags.push_back(queue_chirp(slot, 8, 704 - CHIRP_BEATS));
    wait_beat(tags[4], 200);

    // Minimum reset, then a write and reads from the first cycle on
    fabric_reset_start();
    stored = stored_chirps();
    ids.push_back(ahb_post(1'b1, ADDR_THRESHOLD, 32'h0123_4567));
    ids.push_back(ahb_post(1'b0, ADDR_THRESHOLD));
    ids.push_back(ahb_post(1'b0, ADDR_CTRL));
    ids.push_back(ahb_post(1'b0, ADDR_ID));
    hclk_wait(1);
    fabric_reset_end();
    ahb_wait(ids[3]);
    foreach (ids[i])
      if (ahb_error[ids[i]] || ahb_waits[ids[i]] != 0)
        fail($sformatf("access %0d after fabric reset: error %0b, %0d wait states", i,
                       ahb_error[ids[i]], ahb_waits[ids[i]]));
    if (ahb_rdata[ids[1]] !== (32'h0123_4567 & THRESHOLD_MASK))
      fail($sformatf("THRESHOLD written in the first cycle reads 0x%08h", ahb_rdata[ids[1]]));
    if (ahb_rdata[ids[2]] !== 32'h0)
      fail($sformatf("CTRL after fabric reset reads 0x%08h", ahb_rdata[ids[2]]));
    if (ahb_rdata[ids[3]] !== ID_VALUE)
      fail($sformatf("ID after fabric reset reads 0x%08h", ahb_rdata[ids[3]]));
    status_wait(STATUS_CFG_BUSY, 1'b0);
    disabled_known = 1'b1;

    // The core finishes the chirp being read and drops the rest
    quiesce();
    if (chirps_read > stored)
      fail($sformatf("%0d chirps read after the fabric reset, only %0d stored", chirps_read,
                     stored));
    note($sformatf("fabric reset: %0d of %0d stored chirps read", chirps_read, stored));
    read_before = chirps_read;
    sb_flush();
    check_counts(read_before, 0, "after fabric reset");
    for (int t = 0; t < BINS; t += 51)
      window_check(t, slot_window[slot][t]);

    // Re-enable: the first chirp has no partner
    threshold = peak_mag(slot, 3, 6, 0) - 1;
    set_config(1'b1, 1'b0, threshold);
    tags.push_back(queue_chirp(slot, 3, 0));
    tags.push_back(queue_chirp(slot, 10, 0));
    tags.push_back(queue_chirp(slot, 5, 0));
    drain();

    // A read in the first cycle after a reset while idle
    fabric_reset_start();
    ids.delete();
    ids.push_back(ahb_post(1'b0, ADDR_CTRL));
    ids.push_back(ahb_post(1'b0, ADDR_THRESHOLD));
    hclk_wait(1);
    fabric_reset_end();
    ahb_wait(ids[1]);
    if (ahb_error[ids[0]] || ahb_rdata[ids[0]] !== 32'h0 || ahb_rdata[ids[1]] !== 32'h0)
      fail($sformatf("reads in the first cycle after fabric reset: 0x%08h 0x%08h",
                     ahb_rdata[ids[0]], ahb_rdata[ids[1]]));
    status_wait(STATUS_CFG_BUSY, 1'b0);
    disabled_known = 1'b1;

    // Posted window write and waiting read cut by a fabric reset
    set_config(1'b1, 1'b0, threshold);
    sb_q.push_back(-1);
    tags.push_back(queue_chirp(slot, 8, 0));
    tags.push_back(queue_chirp(slot, 10, 0));
    wait_beat(tags[tags.size() - 1], 100);
    begin
      int id_write;
      int id_read;
      id_write = ahb_post(1'b1, ADDR_WINDOW + 12'd308, 32'h0000_BEEF);
      id_read  = ahb_post(1'b0, ADDR_WINDOW + 12'd312);
      hclk_wait(4);
      fabric_reset_pulse(2);
      ahb_wait(id_read);
      if (!ahb_done[id_write] || ahb_error[id_write])
        fail("posted window write before fabric reset not answered with OKAY");
    end
    status_wait(STATUS_CFG_BUSY, 1'b0);
    disabled_known = 1'b1;
    quiesce();
    sb_flush();
    window_read(77, value, waits);
    if (value !== 16'hBEEF && value !== slot_window[slot][77])
      fail($sformatf("WINDOW[77] reads 0x%04h after a cut write", value));
    window_write(77, slot_window[slot][77], waits);
    window_check(78, slot_window[slot][78]);

    // Back to normal operation
    set_config(1'b1, 1'b1, slot_threshold[slot]);
    tags.push_back(queue_chirp(slot, 0, 0));
    tags.push_back(queue_chirp(slot, 1, 0));
    drain();
    check_counts(chirps_read, 0, "fabric_reset end");
  endtask

  // ==========================================================================
  // Run: reset_sweep
  // ==========================================================================
  // kind 0: core reset alone, offsets in clk cycles
  // kind 1: fabric reset alone, kind 2: both, offsets in hclk cycles
  // kind 3: fabric reset inside a core reset, offsets in clk cycles
  // kind 4: core reset inside a fabric reset, offsets in clk cycles
  localparam int SWEEP_KINDS = 5;

  function automatic bit kind_in_clk(input int kind);
    return kind == 0 || kind >= 3;
  endfunction

  function automatic bit kind_has_core(input int kind);
    return kind != 1;
  endfunction

  function automatic bit kind_has_fabric(input int kind);
    return kind != 0;
  endfunction

  task automatic sweep_reset(input int kind, input int offset);
    if (kind_in_clk(kind))
      clk_wait(offset);
    else
      hclk_wait(offset);
    case (kind)
      0: core_reset_pulse(8);
      1: fabric_reset_pulse(2);
      2: fork
           core_reset_pulse(8);
           fabric_reset_pulse(2);
         join
      3: begin
        // The core reset ends after its 8 cycles, or on the first clk edge
        // after the fabric release when that comes later.
        core_reset_start();
        fork
          fabric_reset_pulse(2);
          clk_wait(7);
        join
        core_reset_end();
      end
      default: begin
        fabric_reset_start();
        core_reset_pulse(8);
        fabric_reset_end();
      end
    endcase
  endtask

  // Every STATUS read from the hand-over on, one per hclk cycle
  task automatic status_trace(input int count, ref int ids [$]);
    ids.delete();
    for (int i = 0; i < count; i++)
      ids.push_back(ahb_post(1'b0, ADDR_STATUS));
  endtask

  // Once the core reset is seen, a posted window write goes first and the
  // set follows it, so cfg_busy must stay up while window_busy is. The
  // read that first shows the reset is skipped, because the fabric queues
  // the set one cycle after it.
  task automatic status_trace_check(ref int ids [$], input int offset);
    int seen = 0;
    ahb_wait(ids[ids.size() - 1]);
    foreach (ids[i]) begin
      logic [31:0] status = ahb_rdata[ids[i]];
      if (ahb_error[ids[i]])
        fail("STATUS read around a core reset: ERROR");
      if (seen > 0 && status[STATUS_WINDOW_BUSY] && !status[STATUS_CFG_BUSY]) begin
        fail($sformatf("offset %0d: STATUS 0x%08h %0d reads after the core reset, set sent before the posted window write",
                       offset, status, seen));
        break;
      end
      if (seen > 0 || status[STATUS_CORE_RESET])
        seen++;
    end
    if (seen == 0)
      fail($sformatf("offset %0d: STATUS never showed the core reset", offset));
  endtask

  task automatic run_reset_sweep();
    int          slot;
    int          span;
    int          waits;
    int          index = 0;
    int          total = 0;
    int          chirps_live = 0;
    int          errors_live = 0;
    longint      start;
    logic [31:0] status;
    slot = load_case("workload");
    power_up();
    program_case(slot, slot_threshold[slot], 1'b0);

    // Length of one configuration hand-over
    reg_write(ADDR_THRESHOLD, 32'd12345);
    start = hcycle;
    do
      reg_read(ADDR_STATUS, status);
    while (status[STATUS_CFG_BUSY] && hcycle - start < 200);
    span = int'(hcycle - start) + 3;
    $display("FIGURE config_handover_hclk %0d", span - 3);

    // Configuration hand-over cut by each reset at each offset. A core reset
    // alone is counted from the write's start, with an unchanged coefficient
    // posted behind the set. A fabric reset waits for the write to end,
    // because the bus would repeat a transfer that it cut.
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      int steps = (kind == 0) ? (span + 4) * 3 : kind_in_clk(kind) ? span * 3 : span;
      for (int offset = 0; offset < steps; offset++) begin
        logic [MAG_BITS-1:0] threshold;
        bit          mirror;
        bit          on_ctrl;
        int          id;
        int          trace [$];
        threshold = pick_threshold(slot, index % slot_chirps[slot]);
        mirror    = $urandom_range(1, 0);
        on_ctrl   = offset % 2;
        if (on_ctrl)
          reg_write(ADDR_THRESHOLD, {4'd0, threshold});
        else
          reg_write(ADDR_CTRL, {30'd0, mirror, 1'b1});
        status_wait(STATUS_CFG_BUSY, 1'b0);
        id = on_ctrl ? ahb_post(1'b1, ADDR_CTRL, {30'd0, mirror, 1'b1})
                     : ahb_post(1'b1, ADDR_THRESHOLD, {4'd0, threshold});
        if (kind == 0) begin
          int t = (offset * 11 + 5) % BINS;
          void'(ahb_post(1'b1, ADDR_WINDOW + 12'(t * 4), {16'($urandom), slot_window[slot][t]}));
          status_trace(80, trace);
          sweep_reset(kind, offset);
          status_trace_check(trace, offset);
        end else begin
          ahb_wait(id);
          sweep_reset(kind, offset);
        end
        core_settle();
        if (kind == 0) begin
          reg_check(ADDR_CTRL, {30'd0, mirror, 1'b1}, "CTRL after core reset");
          reg_check(ADDR_THRESHOLD, {4'd0, threshold}, "THRESHOLD after core reset");
          cur_threshold = threshold;
          cur_mirror    = mirror;
          cur_spare     = 4'd0;
          core_ready    = 1'b1;
        end else begin
          reg_check(ADDR_CTRL, 32'h0, "CTRL after fabric reset");
          reg_check(ADDR_THRESHOLD, 32'h0, "THRESHOLD after fabric reset");
          reg_check(ADDR_ID, ID_VALUE, "ID after fabric reset");
          disabled_known = 1'b1;
          sb_flush();
          // A chirp while disabled must vanish
          void'(queue_chirp(slot, (index + 1) % slot_chirps[slot], 0, 1'b0));
          while (!input_idle())
            @(posedge clk);
          if (kind_has_core(kind))
            check_counts(0, 0, $sformatf("kind %0d offset %0d", kind, offset));
          set_config(1'b1, mirror, threshold);
        end
        void'(queue_chirp(slot, index % slot_chirps[slot], 0));
        drain();
        index++;
      end
    end

    // Window write and read hand-overs cut by each reset at each offset
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      int steps = kind_in_clk(kind) ? span * 3 : span;
      for (int offset = 0; offset < steps; offset++) begin
        int          t = (offset * 29 + kind * 7 + 3) % BINS;
        logic [15:0] old_value;
        logic [15:0] new_value;
        logic [15:0] value;
        int          id;
        old_value = slot_window[slot][t];
        new_value = old_value ^ 16'hA5C3;
        id = ahb_post(1'b1, ADDR_WINDOW + 12'(t * 4), {16'd0, new_value});
        ahb_wait(id);
        if (ahb_error[id])
          fail("window write before the sweep reset: ERROR");
        sweep_reset(kind, offset);
        core_settle();
        window_read(t, value, waits);
        if (kind == 0 ? (value !== new_value)
                      : (value !== new_value && value !== old_value))
          fail($sformatf("kind %0d offset %0d: WINDOW[%0d] reads 0x%04h (old 0x%04h new 0x%04h)",
                         kind, offset, t, value, old_value, new_value));
        window_write(t, old_value, waits);

        // A waiting read cut by the reset: ERROR or the right value
        t  = (t + 101) % BINS;
        id = ahb_post(1'b0, ADDR_WINDOW + 12'(t * 4));
        sweep_reset(kind, offset);
        ahb_wait(id);
        if (!ahb_aborted[id] && !ahb_error[id] && ahb_rdata[id] !== {16'd0, slot_window[slot][t]})
          fail($sformatf("kind %0d offset %0d: cut WINDOW[%0d] read 0x%08h", kind, offset, t,
                         ahb_rdata[id]));
        core_settle();
        status_wait(STATUS_WINDOW_BUSY, 1'b0);
        if (kind_has_fabric(kind)) begin
          reg_check(ADDR_CTRL, 32'h0, "CTRL after fabric reset");
          reg_check(ADDR_THRESHOLD, 32'h0, "THRESHOLD after fabric reset");
        end
      end
    end

    // Counter copies cut by each reset at each offset from a change. Two
    // chirp_first beats give one error from the idle and the discard state,
    // and a stray beat one from the idle state that every reset leaves.
    check_counts(0, 0, "before the counter sweep");
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      int steps = kind_in_clk(kind) ? 32 : 12;
      for (int offset = 0; offset < steps; offset++) begin
        if (!core_ready)
          set_config(1'b1, slot_mirror[slot], slot_threshold[slot]);
        void'(queue_chirp(slot, 0, 0, 1'b0, -1, -1, 1));
        void'(queue_chirp(slot, 1, 0, 1'b0, -1, -1, 1));
        while (!input_idle())
          @(posedge clk);
        errors_live++;
        sweep_reset(kind, offset);
        core_settle();
        if (kind_has_core(kind)) begin
          chirps_live = 0;
          errors_live = 0;
        end
        if (kind_has_fabric(kind)) begin
          disabled_known = 1'b1;
          set_config(1'b1, slot_mirror[slot], slot_threshold[slot]);
        end
        core_ready = 1'b1;
        check_counts(chirps_live, errors_live,
                     $sformatf("kind %0d offset %0d, after the reset", kind, offset));
        queue_strays(1, 0);
        while (!input_idle())
          @(posedge clk);
        errors_live++;
        check_counts(chirps_live, errors_live,
                     $sformatf("kind %0d offset %0d, one error later", kind, offset));
      end
    end

    // Every coefficient back in place, and in use
    sb_flush();
    set_config(1'b1, slot_mirror[slot], slot_threshold[slot]);
    for (int t = 0; t < BINS; t += 17)
      window_check(t, slot_window[slot][t]);
    void'(queue_chirp(slot, 0, 0));
    void'(queue_chirp(slot, 1, 0));
    drain();
  endtask

  // ==========================================================================
  // Run: disable
  // ==========================================================================
  task automatic run_disable();
    int slot;
    int tags [$];
    int stored;
    int read_count;
    int last;
    slot = load_case("sequences");
    power_up();
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);

    // Both sets full and the reader held by the result FIFO
    ready_hold = 1'b1;
    for (int c = 0; c < slot_chirps[slot]; c++)
      tags.push_back(queue_chirp(slot, c, 0, 1'b1, c));
    while (stall_run < 1500 && !input_idle())
      @(posedge clk);
    if (stall_run < 1500)
      fail("input never stalled under result back-pressure");
    stored = stored_chirps();
    note($sformatf("stalled with %0d chirps stored", stored));
    set_config(1'b0, slot_mirror[slot], slot_threshold[slot]);
    ready_hold = 1'b0;
    quiesce();
    if (chirps_read != stored - 2)
      fail($sformatf("%0d chirps read after disable, expected %0d", chirps_read, stored - 2));
    read_count = chirps_read;
    last       = read_count - 1;
    sb_flush();
    input_abort();

    // Disabled: beats vanish without framing errors
    void'(queue_chirp(slot, 2, 5, 1'b0));
    queue_strays(20, 3);
    void'(queue_chirp(slot, 3, 0, 1'b0, -1, -1, 100));
    void'(queue_chirp(slot, 4, 0, 1'b0, -1, -1, 100));
    quiesce(600);
    check_counts(read_count, 0, "while disabled");

    // Re-enable: the history is gone
    set_config(1'b1, slot_mirror[slot], slot_threshold[slot]);
    for (int c = 0; c < slot_chirps[slot]; c++)
      if (chirp_is_down(slot, c) != chirp_is_down(slot, last)) begin
        void'(queue_chirp(slot, c, 7));
        break;
      end
    void'(queue_chirp(slot, last, 0));
    drain();
    read_count += 2;

    // Disable in mid-stream, around same-direction chirps
    tags.delete();
    tags.push_back(queue_chirp(slot, 2, 0));
    tags.push_back(queue_chirp(slot, 3, 0));
    tags.push_back(queue_chirp(slot, 4, 0));
    tags.push_back(queue_chirp(slot, 2, 0));
    tags.push_back(queue_chirp(slot, 3, 0));
    wait_beat(tags[2], 300);
    set_config(1'b0, slot_mirror[slot], slot_threshold[slot]);
    stored = stored_chirps();
    quiesce();
    if (chirps_read - read_count > 3)
      fail($sformatf("%0d chirps read after a disable with 3 stored", chirps_read - read_count));
    sb_flush();
    input_abort();
    read_count = chirps_read;

    // And once more enabled
    set_config(1'b1, 1'b1, slot_threshold[slot]);
    void'(queue_chirp(slot, 0, 0));
    void'(queue_chirp(slot, 2, 0));
    void'(queue_chirp(slot, 5, 0));
    drain();
    check_counts(read_count + 3, 0, "disable end");
  endtask

  // ==========================================================================
  // Run: clock_stop
  // ==========================================================================
  // Holds clk low, after its falling edge when it is high
  task automatic clock_hold();
    clk_stopped = 1'b1;
    if (clk)
      @(negedge clk);
  endtask

  // A pulse of rst_n with clk held on both of its edges. In test mode the
  // synchronizers pass rst_n straight through, so the pulse resets the core
  // without a clk edge. The port monitor samples on clk and never sees it,
  // so the scoreboard is reset here.
  task automatic held_clock_pulse(input bit into_test_mode);
    clock_hold();
    #(3 * clk_period);
    rst_n          = 1'b0;
    core_ready     = 1'b0;
    disabled_known = 1'b0;
    #(2 * clk_period);
    if (into_test_mode)
      test_mode = 1'b1;
    #(2 * clk_period);
    rst_n = 1'b1;
    sb_core_reset();
    rst_high_samples = 0;
    #(3 * clk_period);
    clk_stopped = 1'b0;
  endtask

  task automatic clock_stop_chirps(input int slot, input int first, input int count,
                                   input string what);
    int read_first = chirps_read;
    for (int c = 0; c < count; c++)
      void'(queue_chirp(slot, (first + c) % slot_chirps[slot], (c == 0) ? 0 : 704 - CHIRP_BEATS,
                        1'b1, (first == 0) ? c : -1));
    drain();
    if (chirps_read - read_first != count)
      fail($sformatf("%s: %0d chirps read of %0d", what, chirps_read - read_first, count));
  endtask

  task automatic run_clock_stop();
    int slot;
    int tag;
    int offsets [3] = '{40, 230, 420};
    slot = load_case("workload");

    // Functional start. The clock is held as both resets fall, runs the 8
    // cycles that the core reset needs, and is held again for the release.
    clk_stopped = 1'b1;
    #(4 * clk_period);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    hclk_wait(3);
    fabric_reset_end();
    clk_stopped = 1'b0;
    clk_wait(10);
    clock_hold();

    // The outputs are only defined once the clock has carried the reset
    // into the core, so the checks start here
    checks_on = 1'b1;
    #(20 * clk_period);
    rst_n = 1'b1;
    #(20 * clk_period);
    clk_stopped = 1'b0;
    core_settle();
    core_ready     = 1'b0;
    disabled_known = 1'b1;
    if (results_seen != 0)
      fail($sformatf("%0d results after the start", results_seen));
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);
    clock_stop_chirps(slot, 0, 4, "after the functional start");
    check_counts(4, 0, "after the functional start");

    // Test mode entered inside a reset with the clock held, so the core sees
    // a start without any clk edge in reset
    held_clock_pulse(1'b1);
    core_settle();
    core_ready = 1'b1;
    if (chirps_read != 4)
      fail($sformatf("%0d chirps read after the test mode start, expected 4", chirps_read));
    clock_stop_chirps(slot, 0, 4, "after the test mode start");
    check_counts(4, 0, "after the test mode start");

    // The same pulse inside a chirp read, while every engine feed is loaded.
    // The cut chirp gives no result, and the next one starts a new history.
    foreach (offsets[i]) begin
      int read_before;
      tag = queue_chirp(slot, 4 + i, 0, 1'b1, -1);
      while (chirps[tag].last_cycle < 0)
        @(posedge clk);
      clk_wait(offsets[i]);
      read_before = chirps_read;
      held_clock_pulse(1'b0);
      core_settle();
      core_ready = 1'b1;
      clk_wait(1500);
      if (chirps_read != read_before || results_seen % PIXELS != 0)
        fail($sformatf("offset %0d: results after the pulse cut the chirp read", offsets[i]));
      clock_stop_chirps(slot, 8 + i, 2, $sformatf("after the pulse at offset %0d", offsets[i]));
      check_counts(2, 0, $sformatf("after the pulse at offset %0d", offsets[i]));
    end
  endtask

  // ==========================================================================
  // Run: ahb_protocol
  // ==========================================================================
  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input string what);
    int id = ahb_post(write, addr, $urandom, size);
    ahb_wait(id);
    if (!ahb_error[id] || ahb_waits[id] != 1)
      fail($sformatf("%s 0x%03h size %0d: error %0b, %0d wait states", what, addr, size,
                     ahb_error[id], ahb_waits[id]));
  endtask

  task automatic run_ahb_protocol();
    logic [11:0] unmapped [$];
    logic [11:0] registers [6] = '{ADDR_ID, ADDR_CTRL, ADDR_THRESHOLD, ADDR_STATUS,
                                  ADDR_CHIRP_COUNT, ADDR_ERROR_COUNT};
    logic [15:0] pattern [BINS];
    int          ids [$];
    int          id;
    int          waits;
    logic [31:0] data;
    power_up();

    // Identifier and reset values
    reg_check(ADDR_ID,          ID_VALUE, "ID");
    reg_check(ADDR_CTRL,        32'h0,    "CTRL reset value");
    reg_check(ADDR_THRESHOLD,   32'h0,    "THRESHOLD reset value");
    reg_check(ADDR_STATUS,      32'h0,    "STATUS after reset");
    reg_check(ADDR_CHIRP_COUNT, 32'h0,    "CHIRP_COUNT reset value");
    reg_check(ADDR_ERROR_COUNT, 32'h0,    "ERROR_COUNT reset value");

    // Unused bits
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL, CTRL_MASK & 32'hFFFF_FFFE, "CTRL unused bits");
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_check(ADDR_THRESHOLD, THRESHOLD_MASK, "THRESHOLD unused bits");

    // Back-to-back: a read right after a write sees it, and the hand-over is busy
    ids.push_back(ahb_post(1'b1, ADDR_THRESHOLD, 32'h0ABC_DEF1));
    ids.push_back(ahb_post(1'b0, ADDR_THRESHOLD));
    ids.push_back(ahb_post(1'b0, ADDR_STATUS));
    ids.push_back(ahb_post(1'b1, ADDR_CTRL, 32'h0000_0502));
    ids.push_back(ahb_post(1'b0, ADDR_CTRL));
    ahb_wait(ids[4]);
    foreach (ids[i])
      if (ahb_error[ids[i]] || ahb_waits[ids[i]] != 0)
        fail($sformatf("back-to-back transfer %0d: error %0b, %0d waits", i, ahb_error[ids[i]],
                       ahb_waits[ids[i]]));
    if (ahb_rdata[ids[1]] !== (32'h0ABC_DEF1 & THRESHOLD_MASK))
      fail($sformatf("THRESHOLD read after write: 0x%08h", ahb_rdata[ids[1]]));
    if (ahb_rdata[ids[2]] !== 32'h2)
      fail($sformatf("STATUS right after a THRESHOLD write: 0x%08h, cfg_busy expected", ahb_rdata[ids[2]]));
    if (ahb_rdata[ids[4]] !== 32'h0000_0502)
      fail($sformatf("CTRL read after write: 0x%08h", ahb_rdata[ids[4]]));
    status_wait(STATUS_CFG_BUSY, 1'b0);

    // Sizes and alignment
    foreach (registers[r])
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          expect_error(1'b1, registers[r], 3'(size), "write with bad size");
          expect_error(1'b0, registers[r], 3'(size), "read with bad size");
        end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, ADDR_CTRL + 12'(offset), 3'd2, "misaligned write");
      expect_error(1'b0, ADDR_THRESHOLD + 12'(offset), 3'd2, "misaligned read");
      expect_error(1'b1, ADDR_WINDOW + 12'(offset), 3'd2, "misaligned window write");
      expect_error(1'b0, 12'h7FC + 12'(offset), 3'd2, "misaligned window read");
    end
    expect_error(1'b1, ADDR_WINDOW + 12'd8, 3'd1, "window write with bad size");
    expect_error(1'b0, ADDR_WINDOW + 12'd8, 3'd0, "window read with bad size");
    reg_check(ADDR_CTRL, 32'h0000_0502, "CTRL after refused writes");
    reg_check(ADDR_THRESHOLD, 32'h0ABC_DEF1 & THRESHOLD_MASK, "THRESHOLD after refused writes");

    // Unmapped space
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h200, 12'h3FC,
                 12'h800, 12'h804, 12'hA00, 12'hC00, 12'hFFC};
    for (int i = 0; i < 4; i++) begin
      unmapped.push_back(12'h018 + 12'($urandom_range(249, 0) * 4));
      unmapped.push_back(12'h800 + 12'($urandom_range(511, 0) * 4));
    end
    foreach (unmapped[i]) begin
      expect_error(1'b1, unmapped[i], 3'd2, "write to unmapped address");
      expect_error(1'b0, unmapped[i], 3'd2, "read of unmapped address");
    end

    // Read-only registers
    for (int r = 0; r < 6; r++)
      if (registers[r] != ADDR_CTRL && registers[r] != ADDR_THRESHOLD)
        expect_error(1'b1, registers[r], 3'd2, "write to read-only register");
    reg_check(ADDR_ID, ID_VALUE, "ID after write");
    reg_check(ADDR_CHIRP_COUNT, 32'h0, "CHIRP_COUNT after write");
    reg_check(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT after write");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after write");

    // IDLE and BUSY transfers, and SEQ
    ids.delete();
    ids.push_back(ahb_post(1'b1, ADDR_CTRL, 32'h1, 3'd2, HTRANS_IDLE));
    ids.push_back(ahb_post(1'b1, ADDR_THRESHOLD, 32'h7, 3'd2, HTRANS_BUSY));
    ids.push_back(ahb_post(1'b1, 12'h018, 32'h7, 3'd2, HTRANS_IDLE));
    ids.push_back(ahb_post(1'b0, 12'h800, 32'h7, 3'd0, HTRANS_BUSY));
    ids.push_back(ahb_post(1'b1, ADDR_THRESHOLD, 32'h0000_0055, 3'd2, HTRANS_SEQ));
    ids.push_back(ahb_post(1'b0, ADDR_THRESHOLD, 32'h0, 3'd2, HTRANS_SEQ));
    ahb_wait(ids[5]);
    foreach (ids[i])
      if (ahb_error[ids[i]] || ahb_waits[ids[i]] != 0)
        fail($sformatf("IDLE, BUSY or SEQ transfer %0d: error %0b, %0d waits", i,
                       ahb_error[ids[i]], ahb_waits[ids[i]]));
    if (ahb_rdata[ids[5]] !== 32'h55)
      fail($sformatf("SEQ read of THRESHOLD: 0x%08h", ahb_rdata[ids[5]]));
    reg_check(ADDR_CTRL, 32'h0000_0502, "CTRL after an IDLE write");

    // Another slave holds hready low while our address phase waits
    ids.delete();
    ids.push_back(ahb_post(1'b1, ADDR_CTRL, 32'h0000_0F03, 3'd2, HTRANS_NONSEQ, 1'b0, 4));
    ids.push_back(ahb_post(1'b1, ADDR_THRESHOLD, 32'h0000_0999));
    ids.push_back(ahb_post(1'b0, 12'h018, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b0, 3));
    ids.push_back(ahb_post(1'b0, ADDR_THRESHOLD));
    ids.push_back(ahb_post(1'b1, 12'h7FF, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b0, 2));
    ids.push_back(ahb_post(1'b0, ADDR_CTRL));
    ahb_wait(ids[5]);
    if (ahb_error[ids[1]] || ahb_error[ids[3]] || ahb_error[ids[5]])
      fail("transfer after another slave's wait states: ERROR");
    if (ahb_rdata[ids[3]] !== 32'h999)
      fail($sformatf("THRESHOLD written behind a waiting slave reads 0x%08h", ahb_rdata[ids[3]]));
    if (ahb_rdata[ids[5]] !== 32'h502)
      fail($sformatf("CTRL reads 0x%08h after a transfer to another slave", ahb_rdata[ids[5]]));

    // An ERROR followed at once by a good transfer
    ids.delete();
    ids.push_back(ahb_post(1'b1, 12'h020, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_THRESHOLD));
    ids.push_back(ahb_post(1'b0, 12'h024));
    ids.push_back(ahb_post(1'b1, 12'h028, 32'h0));
    ids.push_back(ahb_post(1'b0, ADDR_ID));
    ahb_wait(ids[4]);
    if (ahb_error[ids[1]] || ahb_rdata[ids[1]] !== 32'h999 || !ahb_error[ids[0]] ||
        !ahb_error[ids[2]] || !ahb_error[ids[3]] || ahb_error[ids[4]] ||
        ahb_rdata[ids[4]] !== ID_VALUE)
      fail("transfers around ERROR responses");

    // Window: posted write, write behind it, read behind both
    ids.delete();
    ids.push_back(ahb_post(1'b1, ADDR_WINDOW + 12'd16, 32'h0000_1111));
    ids.push_back(ahb_post(1'b1, ADDR_WINDOW + 12'd16, 32'h0000_2222));
    ids.push_back(ahb_post(1'b0, ADDR_WINDOW + 12'd16));
    ids.push_back(ahb_post(1'b1, ADDR_WINDOW + 12'd20, 32'h0000_3333));
    ids.push_back(ahb_post(1'b0, ADDR_STATUS));
    ahb_wait(ids[4]);
    if (ahb_rdata[ids[4]] !== 32'h4)
      fail($sformatf("STATUS right after a window write: 0x%08h, window_busy expected",
                     ahb_rdata[ids[4]]));
    status_wait(STATUS_WINDOW_BUSY, 1'b0);
    if (ahb_error[ids[0]] || ahb_waits[ids[0]] != 0)
      fail($sformatf("window write to an empty buffer: error %0b, %0d waits",
                     ahb_error[ids[0]], ahb_waits[ids[0]]));
    if (ahb_error[ids[1]] || ahb_waits[ids[1]] == 0)
      fail($sformatf("window write to a full buffer: error %0b, %0d waits",
                     ahb_error[ids[1]], ahb_waits[ids[1]]));
    if (ahb_error[ids[2]] || ahb_waits[ids[2]] == 0 || ahb_rdata[ids[2]] !== 32'h2222)
      fail($sformatf("window read behind writes: error %0b, %0d waits, data 0x%08h",
                     ahb_error[ids[2]], ahb_waits[ids[2]], ahb_rdata[ids[2]]));
    note($sformatf("window waits: write %0d, read %0d", ahb_waits[ids[1]], ahb_waits[ids[2]]));

    // Every window word
    foreach (pattern[t])
      pattern[t] = 16'($urandom);
    for (int t = 0; t < BINS; t++)
      id = ahb_post(1'b1, ADDR_WINDOW + 12'(t * 4), {16'($urandom), pattern[t]});
    ahb_wait(id);
    ids.delete();
    for (int t = 0; t < BINS; t++)
      ids.push_back(ahb_post(1'b0, ADDR_WINDOW + 12'(t * 4)));
    ahb_wait(ids[BINS - 1]);
    for (int t = 0; t < BINS; t++)
      if (ahb_error[ids[t]] || ahb_rdata[ids[t]] !== {16'd0, pattern[t]}) begin
        fail($sformatf("WINDOW[%0d] reads 0x%08h, written 0x%04h", t, ahb_rdata[ids[t]],
                       pattern[t]));
        break;
      end

    // Core reset: window refused, registers served
    core_reset_start();
    reg_check(ADDR_CTRL, 32'h0000_0502, "CTRL during core reset");
    status_wait(STATUS_CORE_RESET, 1'b1);
    expect_error(1'b1, ADDR_WINDOW + 12'd32, 3'd2, "window write during core reset");
    expect_error(1'b1, ADDR_WINDOW + 12'd36, 3'd2, "window write during core reset");
    expect_error(1'b0, ADDR_WINDOW + 12'd32, 3'd2, "window read during core reset");
    reg_write(ADDR_THRESHOLD, 32'h0000_0777);
    reg_check(ADDR_THRESHOLD, 32'h0000_0777, "THRESHOLD written during core reset");
    core_reset_end();
    core_settle();
    reg_check(ADDR_STATUS, 32'h0, "STATUS after core reset");
    window_check(8, pattern[8]);
    window_check(9, pattern[9]);
  endtask

  // ==========================================================================
  // Run: config_reset
  // ==========================================================================
  localparam real CFG_RESET_CLK_PERIOD = 6.25;
  localparam int  CFG_RESET_LOW        = 8;
  localparam int  CFG_RESET_LONG       = 16;
  localparam int  CFG_RESET_DELAYS     = 16;
  localparam int  CFG_RESET_OFFSETS    = 24;
  localparam int  CFG_RESET_BEATS      = 64;

  typedef struct {
    int      offset;
    realtime fall_at;
    realtime data_end;
    int      low_cycles;
  } reset_plan_t;

  // First rising hclk edge at or after time t. The small offset keeps an
  // edge that equals t from rounding to the next one.
  function automatic realtime hclk_rise_after(input realtime t);
    realtime first;
    first = HCLK_PHASE + HCLK_PERIOD / 2.0;
    return first + HCLK_PERIOD * $ceil((t - first) / HCLK_PERIOD - 1.0e-6);
  endfunction

  // Plan of a core reset that falls offset clk cycles after the edge at
  // edge_at and lasts low_cycles. The CTRL write that clears ENABLE ends its
  // data phase on the last hclk edge before the release, and never drives
  // its address before first_address. Where the bus is not free early
  // enough, the reset is held longer so that the write still lands inside it.
  function automatic reset_plan_t cfg_reset_plan(input realtime edge_at, input int offset,
                                                 input realtime first_address,
                                                 input int low_cycles);
    reset_plan_t plan;
    realtime     address_edge;
    plan.offset     = offset;
    plan.fall_at    = edge_at + offset * clk_period + clk_drive;
    plan.low_cycles = low_cycles;
    plan.data_end   = hclk_rise_after(plan.fall_at + plan.low_cycles * clk_period - HCLK_PERIOD);
    address_edge    = hclk_rise_after(first_address - HDRIVE_SKEW);
    if (plan.data_end < address_edge + 2 * HCLK_PERIOD)
      plan.data_end = address_edge + 2 * HCLK_PERIOD;
    while (plan.fall_at + plan.low_cycles * clk_period <= plan.data_end)
      plan.low_cycles++;
    return plan;
  endfunction

  // Reset side of a round: rst_n falls by the plan, and the beats are queued
  // so that the first one is driven delay cycles after the release.
  task automatic cfg_reset_drive(input reset_plan_t plan, input int delay);
    repeat (plan.offset) @(posedge clk);
    #(clk_drive);
    rst_n          = 1'b0;
    core_ready     = 1'b0;
    disabled_known = 1'b0;
    repeat (plan.low_cycles - 1) @(posedge clk);
    @(negedge clk);
    queue_strays(CFG_RESET_BEATS, delay);
    @(posedge clk);
    #(clk_drive);
    rst_n = 1'b1;
  endtask

  // Bus side of a round. The write is posted between two polls of the
  // master, so that its address goes out exactly two hclk cycles before the
  // planned end of its data phase.
  task automatic cfg_reset_clear(input reset_plan_t plan, input string what);
    realtime post_at;
    int      id;
    post_at = plan.data_end - 2 * HCLK_PERIOD - 8.0;
    if (post_at > $realtime)
      #(post_at - $realtime);
    id = ahb_post(1'b1, ADDR_CTRL, 32'h0);
    #(plan.data_end - HCLK_PERIOD - 1.0 - $realtime);
    if (!(hsel && htrans == HTRANS_NONSEQ && hwrite && haddr == ADDR_CTRL))
      fail($sformatf("%s: CTRL write not on the bus as planned", what));
    if (rst_n || plan.data_end >= plan.fall_at + plan.low_cycles * clk_period)
      fail($sformatf("%s: CTRL write does not end inside the core reset", what));
    ahb_wait(id);
    if (ahb_error[id] || ahb_waits[id] != 0)
      fail($sformatf("%s: CTRL write during core reset: error %0b, %0d wait states", what,
                     ahb_error[id], ahb_waits[id]));
  endtask

  // Runs one planned reset, then waits for the beats and the set and
  // returns ERROR_COUNT.
  task automatic cfg_reset_round(input reset_plan_t plan, input int delay, input string what,
                                 output logic [31:0] errors);
    fork
      cfg_reset_drive(plan, delay);
      cfg_reset_clear(plan, what);
    join
    while (!input_idle())
      @(posedge clk);
    status_wait(STATUS_CFG_BUSY, 1'b0);
    clk_wait(100);
    hclk_wait(10);
    reg_read(ADDR_ERROR_COUNT, errors);
    reg_check(ADDR_CTRL, 32'h0, {what, ", CTRL"});
  endtask

  // ENABLE = 1 fully handed over before the reset. The fall is placed so
  // that the CTRL write also starts its address phase inside it. A stale set
  // that the fabric might send for the reset leaves 60 ns or more after the
  // fall, later than the end of a reset of 8 cycles, so the reset is also
  // held for 16 cycles, where such a set would arrive ahead of the write.
  task automatic cfg_reset_settled(input int low_cycles, ref int failures);
    for (int delay = 0; delay < CFG_RESET_DELAYS; delay++) begin
      reset_plan_t plan;
      string       what;
      logic [31:0] errors;
      what = $sformatf("settled set, reset of %0d cycles, d %0d", low_cycles, delay);
      reg_write(ADDR_CTRL, 32'h1);
      status_wait(STATUS_CFG_BUSY, 1'b0);
      @(posedge clk);
      for (int offset = 0; offset < 16; offset++) begin
        plan = cfg_reset_plan($realtime, offset, $realtime + offset * clk_period + clk_drive,
                              low_cycles);
        if (plan.low_cycles == low_cycles)
          break;
      end
      cfg_reset_round(plan, delay, what, errors);
      if (errors !== 32'h0) begin
        note($sformatf("config_reset %s: ERROR_COUNT %0d, expected 0", what, errors));
        failures++;
      end
    end
  endtask

  // The reset falls while the set with ENABLE = 1 is on its way, offset clk
  // cycles after the address phase of its write.
  task automatic cfg_reset_in_flight(ref int failures);
    for (int offset = 0; offset < CFG_RESET_OFFSETS; offset++)
      for (int delay = 0; delay < CFG_RESET_DELAYS; delay++) begin
        reset_plan_t plan;
        string       what;
        logic [31:0] errors;
        realtime     address_edge;
        int          id;
        what = $sformatf("set in flight, offset %0d d %0d", offset, delay);
        reg_write(ADDR_CTRL, 32'h0);
        status_wait(STATUS_CFG_BUSY, 1'b0);
        @(posedge hclk);
        #(HDRIVE_SKEW + 0.1);
        id = ahb_post(1'b1, ADDR_CTRL, 32'h1);
        @(posedge hclk);
        address_edge = $realtime;
        #(HDRIVE_SKEW + 0.1);
        if (!(hsel && htrans == HTRANS_NONSEQ && hwrite && haddr == ADDR_CTRL))
          fail($sformatf("%s: CTRL write with ENABLE = 1 not on the bus as planned", what));
        @(posedge clk);
        plan = cfg_reset_plan($realtime, offset, address_edge + HCLK_PERIOD + HDRIVE_SKEW,
                              CFG_RESET_LOW);
        if (plan.low_cycles != CFG_RESET_LOW)
          note($sformatf("config_reset %s: core reset held %0d cycles for the bus",
                         what, plan.low_cycles));
        cfg_reset_round(plan, delay, what, errors);
        if (ahb_error[id])
          fail($sformatf("%s: CTRL write with ENABLE = 1: ERROR", what));
        if (errors !== 32'h0) begin
          note($sformatf("config_reset %s: ERROR_COUNT %0d, expected 0", what, errors));
          failures++;
        end
      end
  endtask

  // The hand-over race depends on the ratio of the clocks, so this run
  // sets clk to 6.25 ns whatever +period_ns gives.
  task automatic run_config_reset();
    int failures = 0;
    @(posedge clk);
    clk_period = CFG_RESET_CLK_PERIOD;
    clk_drive  = clk_period * 0.15;
    note($sformatf("config_reset: clk period %0.2f ns, hclk period %0.2f ns",
                   clk_period, HCLK_PERIOD));
    power_up();

    cfg_reset_settled(CFG_RESET_LOW, failures);
    cfg_reset_settled(CFG_RESET_LONG, failures);
    if (failures != 0)
      fail($sformatf("config_reset settled set: %0d of %0d rounds counted a framing error",
                     failures, 2 * CFG_RESET_DELAYS));

    failures = 0;
    cfg_reset_in_flight(failures);
    if (failures != 0)
      fail($sformatf("config_reset set in flight: %0d of %0d rounds counted a framing error",
                     failures, CFG_RESET_OFFSETS * CFG_RESET_DELAYS));
  endtask

  // ==========================================================================
  // Run: blanking_lowest
  // ==========================================================================
  localparam int                  TONE_CHIRPS    = 4;
  localparam int                  TONE_ROWS      = 15;
  localparam logic [MAG_BITS-1:0] TONE_THRESHOLD = 5000;
  localparam int                  TONE_SPARE     = 2;
  localparam real                 TWO_PI         = 6.283185307179586;

  // Per chirp: direction and MIRROR
  localparam bit TONE_DOWN   [TONE_CHIRPS] = '{1'b1, 1'b0, 1'b1, 1'b0};
  localparam bit TONE_MIRROR [TONE_CHIRPS] = '{1'b0, 1'b0, 1'b1, 1'b1};

  // Chirp, pixel, then FFT bin and amplitude of the strong and the weak tone.
  // Pixel p + 4 carries the tones of pixel p with other phases.
  localparam int TONE_TABLE [TONE_ROWS][6] = '{
    '{0, 0, 255, 1500,  40, 300},
    '{0, 1,   1, 1500,   2, 300},
    '{0, 2,   0, 1500, 254, 300},
    '{0, 3,   1, 1500,   0, 300},
    '{1, 0, 255, 1500, 254, 300},
    '{1, 1,   1, 1500,  40, 300},
    '{1, 2,   0, 1500, 216, 300},
    '{1, 3,   0, 1500, 255, 300},
    '{2, 0, 255, 1500, 254, 300},
    '{2, 1,   1, 1500,   2, 300},
    '{2, 2,   0, 1500,  40, 300},
    '{2, 3,   0, 1500, 255, 300},
    '{3, 0, 255, 1500,  40, 300},
    '{3, 1,   1, 1500,   2, 300},
    '{3, 2,   0, 1500, 254, 300}
  };

  // Count, bin0 and bin1 by the blanking rule, one row per table row. Pixels
  // without tones report nothing.
  localparam int TONE_EXPECT [TONE_ROWS][3] = '{
    '{2, 255,  40},
    '{1,   2,   0},
    '{1, 254,   0},
    '{0,   0,   0},
    '{1,   2,   0},
    '{2, 255, 216},
    '{1,  40,   0},
    '{0,   0,   0},
    '{1,   2,   0},
    '{2, 255, 254},
    '{1, 216,   0},
    '{0,   0,   0},
    '{2, 255,  40},
    '{1,   2,   0},
    '{1, 254,   0}
  };

  // The tone functions take and return scalars and stay out of line, so
  // that their loops over the table are built once and not in the main
  // block's coroutine.

  // Sample {I, Q} of one pixel at time t. Each table row gives
  // I = A cos(2 pi k t / 256 + phase) and Q = A sin(...) for both its tones,
  // summed and rounded to 12 bits. Pixels without a row are 0.
  function automatic logic [23:0] tone_sample(input int chirp, input int pixel, input int t);
    /* verilator no_inline_task */
    real re;
    real im;
    re = 0.0;
    im = 0.0;
    for (int row = 0; row < TONE_ROWS; row++)
      if (TONE_TABLE[row][0] == chirp && TONE_TABLE[row][1] == pixel % 4) begin
        real phase;
        real first;
        real second;
        phase  = (pixel >= 4) ? 2.1 + 0.4 * row : 0.3 + 0.7 * row;
        first  = TWO_PI * TONE_TABLE[row][2] * t / BINS + phase;
        second = TWO_PI * TONE_TABLE[row][4] * t / BINS + 2.0 * phase;
        re = TONE_TABLE[row][3] * $cos(first) + TONE_TABLE[row][5] * $cos(second);
        im = TONE_TABLE[row][3] * $sin(first) + TONE_TABLE[row][5] * $sin(second);
      end
    return {12'($rtoi(re + ((re < 0.0) ? -0.5 : 0.5))), 12'($rtoi(im + ((im < 0.0) ? -0.5 : 0.5)))};
  endfunction

  // Magnitude of bin k from a floating-point DFT of the windowed samples,
  // which is within a few LSB of the engine's FFT. The tones are set far
  // from the threshold, so the peaks that follow are exact.
  function automatic logic [31:0] tone_magnitude(input int chirp, input int pixel, input int k);
    /* verilator no_inline_task */
    real re;
    real im;
    re = 0.0;
    im = 0.0;
    for (int t = 0; t < BINS; t++) begin
      logic [23:0] sample;
      longint      sample_re;
      longint      sample_im;
      real         angle;
      sample    = tone_sample(chirp, pixel, t);
      sample_re = ($signed(sample[23:12]) * 65535 + 65536) >>> 17;
      sample_im = ($signed(sample[11:0]) * 65535 + 65536) >>> 17;
      angle     = TWO_PI * ((k * t) % BINS) / BINS;
      re += sample_re * $cos(angle) + sample_im * $sin(angle);
      im += sample_im * $cos(angle) - sample_re * $sin(angle);
    end
    re /= BINS;
    im /= BINS;
    return 32'($rtoi(re * re + im * im + 0.5));
  endfunction

  // {count, bin0, bin1} that the table gives for one pixel
  function automatic logic [17:0] tone_expected(input int chirp, input int pixel);
    /* verilator no_inline_task */
    for (int row = 0; row < TONE_ROWS; row++)
      if (TONE_TABLE[row][0] == chirp && TONE_TABLE[row][1] == pixel % 4)
        return {2'(TONE_EXPECT[row][0]), 8'(TONE_EXPECT[row][1]), 8'(TONE_EXPECT[row][2])};
    return '0;
  endfunction

  // Builds the tone chirps as a case slot, for the bench's own scoreboard.
  function automatic int tone_case();
    int slot;
    slot = slot_count++;
    slot_name[slot]      = "tones";
    slot_chirps[slot]    = TONE_CHIRPS;
    slot_threshold[slot] = TONE_THRESHOLD;
    slot_mirror[slot]    = 1'b0;
    for (int t = 0; t < BINS; t++)
      slot_window[slot][t] = 16'hFFFF;
    for (int c = 0; c < MAX_CHIRPS; c++)
      slot_spare[slot][c] = 4'(TONE_SPARE);
    for (int index = 0; index < TONE_CHIRPS * PIXELS * BINS; index++) begin
      logic [31:0] mag;
      mag = tone_magnitude(index / (PIXELS * BINS), (index / BINS) % PIXELS, index % BINS);
      slot_mags[slot][index] = mag;
      if (mag > TONE_THRESHOLD / 4 && mag < TONE_THRESHOLD * 3)
        fail($sformatf("tone chirp %0d pixel %0d bin %0d: magnitude %0d near the threshold",
                       index / (PIXELS * BINS), (index / BINS) % PIXELS, index % BINS, mag));
    end
    for (int index = 0; index < TONE_CHIRPS * CHIRP_BEATS; index++) begin
      int          chirp;
      int          beat;
      logic [95:0] data;
      chirp = index / CHIRP_BEATS;
      beat  = index % CHIRP_BEATS;
      for (int lane = 0; lane < 4; lane++)
        data[24 * lane +: 24] = tone_sample(chirp, 4 * (beat % 2) + lane, beat / 2);
      slot_beats[slot][index] = {1'b0, 1'b0, TONE_DOWN[chirp], beat == 0, data};
    end
    return slot;
  endfunction

  // Count and bins of one chirp's results against the table
  function automatic void tone_check(input int chirp, input int first);
    for (int p = 0; p < PIXELS; p++) begin
      logic [63:0] word;
      logic [17:0] wanted;
      wanted = tone_expected(chirp, p);
      if (first + p >= result_log.size()) begin
        fail($sformatf("tone chirp %0d pixel %0d: no result", chirp, p));
        continue;
      end
      word = result_log[first + p];
      if (word[63:61] != 3'(p) || word[60] != TONE_DOWN[chirp] || word[59:58] != wanted[17:16] ||
          word[53:46] != wanted[15:8] || word[45:38] != wanted[7:0])
        fail($sformatf("tone chirp %0d (down %0d, MIRROR %0d, K %0d) pixel %0d: %s, expected count %0d bins %0d/%0d",
                       chirp, TONE_DOWN[chirp], TONE_MIRROR[chirp], TONE_SPARE, p,
                       describe_result(word), wanted[17:16], wanted[15:8], wanted[7:0]));
    end
  endfunction

  task automatic run_blanking_lowest();
    int slot;
    slot = tone_case();
    power_up();
    program_case(slot, TONE_THRESHOLD, TONE_MIRROR[0]);
    for (int c = 0; c < TONE_CHIRPS; c++) begin
      int first = result_log.size();
      if (TONE_MIRROR[c] != cur_mirror)
        set_config(1'b1, TONE_MIRROR[c], TONE_THRESHOLD, TONE_SPARE);
      void'(queue_chirp(slot, c, 4));
      drain();
      tone_check(c, first);
    end
    check_counts(TONE_CHIRPS, 0, "blanking_lowest");
  endtask


  // ==========================================================================
  // Run: chirp_wrap (make bench-long, not a sign-off run)
  // ==========================================================================
  // CHIRP_COUNT counts 65,536 chirps at the full input rate and wraps to 0.
  localparam int WRAP_CHIRPS = 65536;

  task automatic run_chirp_wrap();
    int slot;
    int count;
    slot = load_case("workload");
    power_up();
    program_case(slot, slot_threshold[slot], slot_mirror[slot]);

    // Stream up to three chirps before the wrap, two chirps ahead of the input
    count = WRAP_CHIRPS - 3;
    for (int c = 0; c < count; c++) begin
      while (beat_q.size() > 2 * CHIRP_BEATS)
        @(posedge clk);
      void'(queue_chirp(slot, c % slot_chirps[slot], 0, 1'b1, (c < slot_chirps[slot]) ? c : -1));
      if (c % 8192 == 8191)
        note($sformatf("%0d chirps queued, %0d read", c + 1, chirps_read));
    end
    drain();
    if (chirps_read != count)
      fail($sformatf("%0d chirps read of %0d", chirps_read, count));
    check_counts(count, 0, "before the wrap");

    // One at a time through the wrap
    for (int c = count; c < WRAP_CHIRPS + 3; c++) begin
      void'(queue_chirp(slot, c % slot_chirps[slot], 0));
      drain();
      check_counts(c + 1, 0, $sformatf("after chirp %0d", c + 1));
    end
    if (chirps_read != WRAP_CHIRPS + 3)
      fail($sformatf("%0d chirps read of %0d", chirps_read, WRAP_CHIRPS + 3));
  endtask

  // ==========================================================================
  // Run: selftest (bench logic only, no traffic)
  // ==========================================================================
  // Feeds the scoreboard the expected words of every case, then one with a
  // flipped bit, which must be reported.
  task automatic run_selftest();
    string names [9] = '{"workload", "mirror0", "mirror1", "between", "threshold",
                         "sequences", "fullscale", "switch", "noise"};
    int    planted;
    checks_on = 1'b1;
    foreach (names[n]) begin
      int slot = load_case(names[n]);
      clear_history();
      sb_sequence = 0;
      for (int c = 0; c < slot_chirps[slot]; c++) begin
        chirps.push_back('{slot: slot, index: c, wanted: 1'b1, live: 1'b1, file_index: c,
                           threshold: slot_threshold[slot], mirror: slot_mirror[slot],
                           spare: slot_spare[slot][c],
                           start_cycle: 0, last_cycle: 0, beats_taken: CHIRP_BEATS});
        sb_q.push_back(chirps.size() - 1);
      end
      for (int r = 0; r < slot_chirps[slot] * PIXELS; r++)
        take_result(slot_results[slot][r], 0);
    end
    note($sformatf("selftest: %0d results compared", results_seen));
    planted = error_count;
    clear_history();
    sb_sequence = 0;
    for (int c = 0; c < 2; c++) begin
      chirps.push_back('{slot: 0, index: c, wanted: 1'b1, live: 1'b1, file_index: -1,
                         threshold: slot_threshold[0], mirror: slot_mirror[0],
                         spare: slot_spare[0][c],
                         start_cycle: 0, last_cycle: 0, beats_taken: CHIRP_BEATS});
      sb_q.push_back(chirps.size() - 1);
    end
    for (int r = 0; r < 2 * PIXELS; r++)
      take_result(slot_results[0][r] ^ ((r == 11) ? 64'h1 << 40 : 64'h0), 0);
    if (error_count != planted + 1)
      fail("selftest: a planted error was not reported");
    else
      error_count = planted;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Each run has an initial block of its own, which waits for the start
  // and runs only when it is selected. One block holding every run became
  // a single function that the C++ compiler took 15 minutes to build.
  bit run_started = 1'b0;
  bit run_ended   = 1'b0;

  function automatic bit known_test(input string name);
    case (name)
      "workload",
      "backpressure",
      "config",
      "cases",
      "magnitude",
      "framing",
      "core_reset",
      "fabric_reset",
      "reset_sweep",
      "disable",
      "ahb_protocol",
      "clock_stop",
      "config_reset",
      "blanking_lowest",
      "chirp_wrap",
      "selftest":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_history();
    note($sformatf("test %s, seed %0d", test_name, seed));
    if (!known_test(test_name)) begin
      fail({"unknown test ", test_name});
      run_ended = 1'b1;
    end
    run_started = 1'b1;
    wait (run_ended);
    ready_hold   = 1'b0;
    stall_random = 1'b0;
    clk_wait(1200);
    if (!sb_idle())
      fail("results still expected at the end of the run");
    finish_run();
  end

  initial begin : start_workload
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_ended = 1'b1;
    end
  end

  initial begin : start_backpressure
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_ended = 1'b1;
    end
  end

  initial begin : start_config
    wait (run_started);
    if (test_name == "config") begin
      run_config();
      run_ended = 1'b1;
    end
  end

  initial begin : start_cases
    wait (run_started);
    if (test_name == "cases") begin
      run_cases();
      run_blanking_lowest();
      run_ended = 1'b1;
    end
  end

  initial begin : start_magnitude
    wait (run_started);
    if (test_name == "magnitude") begin
      run_magnitude();
      run_ended = 1'b1;
    end
  end

  initial begin : start_framing
    wait (run_started);
    if (test_name == "framing") begin
      run_framing();
      run_ended = 1'b1;
    end
  end

  initial begin : start_core_reset
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_config_reset();
      run_ended = 1'b1;
    end
  end

  initial begin : start_fabric_reset
    wait (run_started);
    if (test_name == "fabric_reset") begin
      run_fabric_reset();
      run_ended = 1'b1;
    end
  end

  initial begin : start_reset_sweep
    wait (run_started);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      run_ended = 1'b1;
    end
  end

  initial begin : start_disable
    wait (run_started);
    if (test_name == "disable") begin
      run_disable();
      run_ended = 1'b1;
    end
  end

  initial begin : start_ahb_protocol
    wait (run_started);
    if (test_name == "ahb_protocol") begin
      run_ahb_protocol();
      run_ended = 1'b1;
    end
  end

  initial begin : start_clock_stop
    wait (run_started);
    if (test_name == "clock_stop") begin
      run_clock_stop();
      run_ended = 1'b1;
    end
  end

  initial begin : start_config_reset
    wait (run_started);
    if (test_name == "config_reset") begin
      run_config_reset();
      run_ended = 1'b1;
    end
  end

  initial begin : start_blanking_lowest
    wait (run_started);
    if (test_name == "blanking_lowest") begin
      run_blanking_lowest();
      run_ended = 1'b1;
    end
  end

  initial begin : start_chirp_wrap
    wait (run_started);
    if (test_name == "chirp_wrap") begin
      run_chirp_wrap();
      run_ended = 1'b1;
    end
  end

  initial begin : start_selftest
    wait (run_started);
    if (test_name == "selftest") begin
      run_selftest();
      run_ended = 1'b1;
    end
  end

  // Watchdog
  initial begin : watchdog
    longint limit;
    string  name = "workload";
    void'($value$plusargs("test=%s", name));
    limit = (name == "chirp_wrap") ? 40000000 : 600000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still busy after %0d cycles", limit));
    finish_run();
  end

endmodule
