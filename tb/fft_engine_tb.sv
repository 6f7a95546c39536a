// ============================================================================
// fft_engine_tb.sv : self-checking bench of the FFT partition
// ============================================================================
`timescale 1ns/1ps

module fft_engine_tb;
  import fft_engine_tb_pkg::*;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real clk_period = 7.2727;
  real clk_drive  = 1.0;

  logic clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.4f ns", clk_period);
    clk_drive = clk_period * 0.15;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_n         = 1'b1;
  logic        in_valid      = 1'b0;
  logic        in_first      = 1'b0;
  logic        in_last       = 1'b0;
  logic [2:0]  in_pixel      = '0;
  logic        in_down       = 1'b0;
  logic [11:0] in_re         = '0;
  logic [11:0] in_im         = '0;
  logic [15:0] in_coef       = '0;
  mag_t        cfg_threshold = '0;
  logic        cfg_mirror    = 1'b0;
  logic [3:0]  cfg_spare     = '0;
  logic        test_mode     = 1'b0;
  logic        pk_valid;
  logic [2:0]  pk_pixel;
  logic        pk_down;
  logic [1:0]  pk_count;
  logic [7:0]  pk_bin0;
  mag_t        pk_mag0;
  logic [7:0]  pk_bin1;
  mag_t        pk_mag1;
  logic [3:0]  scan_out;

  fft_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_pixel      (in_pixel),
    .in_down       (in_down),
    .in_re         (in_re),
    .in_im         (in_im),
    .in_coef       (in_coef),
    .cfg_threshold (cfg_threshold),
    .cfg_mirror    (cfg_mirror),
    .cfg_spare     (cfg_spare),
    .pk_valid      (pk_valid),
    .pk_pixel      (pk_pixel),
    .pk_down       (pk_down),
    .pk_count      (pk_count),
    .pk_bin0       (pk_bin0),
    .pk_mag0       (pk_mag0),
    .pk_bin1       (pk_bin1),
    .pk_mag1       (pk_mag1),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state and errors
  // ==========================================================================
  string  test_name   = "frames";
  string  case_dir    = "eco/cases";
  int     seed        = 1;
  int     plant       = 0;
  int     error_count = 0;
  longint cycle       = 0;
  bit     stray       = 1'b0;
  bit     checks_on   = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Every message names its checker, so that a planted fault can be traced
  // to the check that caught it.
  function automatic void fail(input string check_name, input string message);
    error_count++;
    $display("ERROR [%s] %0t ns cycle %0d: %s", check_name, $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  always @(posedge clk)
    if (error_count >= 10) begin
      $display("too many errors, stopping");
      finish_run();
    end

  // ==========================================================================
  // Frames from the cases
  // ==========================================================================
  // One frame is pixel p of chirp c of a case: sample t sits in beat
  // 2t + p/4, lane p mod 4, and carries window coefficient t.
  logic [39:0] frame_sample [MAX_FRAMES][BINS];
  mag_t        frame_mag    [MAX_FRAMES][BINS];
  string       frame_case   [MAX_FRAMES];
  int          frame_chirp  [MAX_FRAMES];
  logic [2:0]  frame_pixel  [MAX_FRAMES];
  bit          frame_down   [MAX_FRAMES];
  mag_t        frame_threshold [MAX_FRAMES];
  bit          frame_mirror [MAX_FRAMES];
  logic [3:0]  frame_spare  [MAX_FRAMES] = '{default: 4'd0};
  int          frame_count  = 0;

  logic [31:0] load_params  [4];
  logic [15:0] load_window  [BINS];
  logic [99:0] load_beats   [MAX_CHIRPS * CHIRP_BEATS];
  logic [31:0] load_mags    [MAX_CHIRPS * PIXELS * BINS];
  logic [63:0] load_results [MAX_CHIRPS * PIXELS];
  logic [3:0]  load_spare   [MAX_CHIRPS];

  function automatic frame_mags_t mags_of(input int frame);
    frame_mags_t mags;
    foreach (mags[k])
      mags[k] = frame_mag[frame][k];
    return mags;
  endfunction

  // The case files open with a '//' banner line, which $readmemh skips as a
  // comment. Unloaded words stay X, so a short file is caught below.
  function automatic void load_case(input string name);
    int chirps;
    int first_frame;
    foreach (load_params[i])  load_params[i]  = 'x;
    foreach (load_beats[i])   load_beats[i]   = 'x;
    foreach (load_mags[i])    load_mags[i]    = 'x;
    foreach (load_results[i]) load_results[i] = 'x;
    foreach (load_spare[i])   load_spare[i]   = 'x;
    $readmemh({case_dir, "/", name, ".spare.hex"},   load_spare);
    $readmemh({case_dir, "/", name, ".params.hex"},  load_params);
    $readmemh({case_dir, "/", name, ".window.hex"},  load_window);
    $readmemh({case_dir, "/", name, ".beats.hex"},   load_beats);
    $readmemh({case_dir, "/", name, ".mags.hex"},    load_mags);
    $readmemh({case_dir, "/", name, ".results.hex"}, load_results);

    if ($isunknown(load_params[0]) || load_params[0] == 0 || load_params[0] > MAX_CHIRPS) begin
      fail("casefile", $sformatf("case %s: bad or missing parameter file", name));
      return;
    end
    chirps = int'(load_params[0]);
    if (frame_count + chirps * PIXELS > MAX_FRAMES) begin
      fail("casefile", $sformatf("case %s: frame store full", name));
      return;
    end
    if ($isunknown(load_window[BINS - 1]) ||
        $isunknown(load_beats[chirps * CHIRP_BEATS - 1]) ||
        $isunknown(load_mags[chirps * PIXELS * BINS - 1]) ||
        $isunknown(load_results[chirps * PIXELS - 1]) ||
        $isunknown(load_spare[chirps - 1]))
      fail("casefile", $sformatf("case %s: a data file is short", name));

    first_frame = frame_count;
    for (int c = 0; c < chirps; c++) begin
      for (int p = 0; p < PIXELS; p++) begin
        int f = frame_count++;
        frame_case[f]      = name;
        frame_chirp[f]     = c;
        frame_pixel[f]     = 3'(p);
        frame_down[f]      = load_beats[c * CHIRP_BEATS][97];
        frame_threshold[f] = load_params[1][MAG_BITS-1:0];
        frame_mirror[f]    = load_params[2][0];
        frame_spare[f]     = load_spare[c];
        for (int t = 0; t < BINS; t++) begin
          logic [99:0] beat;
          beat = load_beats[c * CHIRP_BEATS + 2 * t + p / 4];
          frame_sample[f][t] = {load_window[t], beat[24 * (p % 4) +: 24]};
          frame_mag[f][t]    = load_mags[(c * PIXELS + p) * BINS + t][MAG_BITS-1:0];
        end
        check_case_result(f, load_results[c * PIXELS + p]);
        check_model(f);
      end
    end
    $display("case %s: %0d chirps, frames %0d to %0d, threshold 0x%06h, mirror %0d",
             name, chirps, first_frame, frame_count - 1,
             load_params[1][MAG_BITS-1:0], load_params[2][0]);
  endfunction

  // The result word of the case holds the count and bins that the reference
  // model found with the case's own settings, so the bench's peak search is
  // held to it.
  function automatic void check_case_result(input int frame, input logic [63:0] word);
    report_t report;
    report = predict_report(mags_of(frame), frame_threshold[frame], frame_mirror[frame],
                            frame_down[frame], frame_pixel[frame], frame_spare[frame]);
    if (plant == 10 && frame == 5)
      word[53:46] = word[53:46] + 8'd1;
    if ({word[63:61], word[60], word[59:58], word[53:46], word[45:38]} !==
        {report.pixel, report.down, report.count, report.bin0, report.bin1})
      fail("casefile", $sformatf("case %s chirp %0d pixel %0d: result word %016h, bench %s",
                                 frame_case[frame], frame_chirp[frame], frame_pixel[frame],
                                 word, describe(report)));
  endfunction

  // The bench's own model must give every magnitude of the cases, so that
  // the frames that it makes up are judged as strictly as the cases.
  function automatic void check_model(input int frame);
    frame_samples_t samples;
    frame_mags_t    mags;
    int             wrong;
    foreach (samples[t])
      samples[t] = frame_sample[frame][t];
    mags  = model_mags(samples, plant == 13);
    wrong = 0;
    foreach (mags[k])
      if (mags[k] !== frame_mag[frame][k])
        wrong++;
    if (wrong > 0)
      fail("model", $sformatf("case %s chirp %0d pixel %0d: %0d bins differ from the model",
                              frame_case[frame], frame_chirp[frame], frame_pixel[frame], wrong));
  endfunction

  // A made-up frame gets its magnitudes from the model
  function automatic int add_model_frame(input string name, input frame_samples_t samples,
                                         input mag_t threshold);
    frame_mags_t mags;
    int          f;
    if (frame_count >= MAX_FRAMES) begin
      fail("setup", "frame store full");
      return 0;
    end
    f    = frame_count++;
    mags = model_mags(samples);
    frame_case[f]      = name;
    frame_chirp[f]     = 0;
    frame_pixel[f]     = 3'($urandom);
    frame_down[f]      = 1'($urandom);
    frame_threshold[f] = threshold;
    frame_mirror[f]    = 1'($urandom);
    foreach (samples[t]) begin
      frame_sample[f][t] = samples[t];
      frame_mag[f][t]    = mags[t];
    end
    return f;
  endfunction

  function automatic int first_frame_of(input string name);
    for (int f = 0; f < frame_count; f++)
      if (frame_case[f] == name)
        return f;
    return -1;
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================
  // A frame job sends one frame after an idle gap. A cut frame stops after
  // cut_at samples and the next job must be a reset. A reset job waits its
  // gap, holds rst_n low for its length and then leaves settle idle cycles.
  // A lost frame starts while the partition is still in reset and must not
  // be reported. A pulse job, for test mode, takes rst_n low between two
  // clock edges.
  typedef enum { JOB_FRAME, JOB_RESET, JOB_PULSE } job_kind_t;

  typedef struct {
    job_kind_t  kind;
    int         frame;
    int         gap;
    int         cut_at;
    logic [2:0] pixel;
    bit         down;
    mag_t       threshold;
    bit         mirror;
    logic [3:0] spare;
    int         length;
    int         settle;
    bit         lost;
  } job_t;

  job_t jobs [$];

  function automatic void add_frame(input int frame, input int gap,
                                    input mag_t threshold, input bit mirror,
                                    input logic [3:0] spare = 4'd0, input int cut_at = BINS);
    job_t job;
    job = '{kind: JOB_FRAME, frame: frame, gap: gap, cut_at: cut_at,
            pixel: frame_pixel[frame], down: frame_down[frame],
            threshold: threshold, mirror: mirror, spare: spare, length: 0, settle: 0,
            lost: 1'b0};
    jobs.push_back(job);
  endfunction

  function automatic void add_case_frame(input int frame, input int gap, input int cut_at = BINS);
    add_frame(frame, gap, frame_threshold[frame], frame_mirror[frame], frame_spare[frame], cut_at);
  endfunction

  function automatic void add_reset(input int gap, input int length = RESET_CYCLES,
                                    input int settle = 4);
    job_t job;
    job = '{kind: JOB_RESET, frame: -1, gap: gap, cut_at: 0, pixel: '0, down: 1'b0,
            threshold: '0, mirror: 1'b0, spare: '0, length: length, settle: settle,
            lost: 1'b0};
    jobs.push_back(job);
  endfunction

  function automatic void add_pulse(input int gap);
    add_reset(gap, 0, 0);
    jobs[$].kind = JOB_PULSE;
  endfunction

  // ==========================================================================
  // Expected reports
  // ==========================================================================
  typedef struct {
    report_t report;
    longint  last_edge;
    int      serial;
  } expect_t;

  expect_t expect_q [$];
  int      frames_sent   = 0;
  int      reports_seen  = 0;
  int      count_seen [3] = '{0, 0, 0};
  int      ties_seen     = 0;
  int      frames_cut    = 0;
  int      frames_lost   = 0;
  int      latency       = -1;
  int      latency_min   = 0;
  int      latency_max   = 0;
  int      latency_limit = LATENCY_LIMIT;

  // A reset is held off while a report is due within a few cycles, because
  // the bench cannot say whether such a report is cut or sent.
  function automatic bit reset_safe();
    if (expect_q.size() == 0)
      return 1'b1;
    if (latency < 0)
      return 1'b0;
    foreach (expect_q[i]) begin
      longint due = expect_q[i].last_edge + latency;
      if (due >= cycle - 1 && due <= cycle + RESET_CYCLES + 2)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void frame_done(input job_t job);
    expect_t entry;
    entry.report    = predict_report(mags_of(job.frame), job.threshold, job.mirror,
                                     job.down, job.pixel, job.spare);
    entry.last_edge = cycle + 1;
    entry.serial    = frames_sent;
    if (plant == 1 && frames_sent == 3)
      entry.report.mag0 = entry.report.mag0 ^ 24'd1;
    if (plant == 4 && frames_sent == 4)
      entry.last_edge = entry.last_edge + 1;
    frames_sent++;
    if (plant == 5 && jobs.size() == 0)
      return;
    expect_q.push_back(entry);
    if (plant == 6 && jobs.size() == 0) begin
      entry.last_edge = entry.last_edge + BINS;
      entry.serial    = frames_sent;
      expect_q.push_back(entry);
    end
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================
  // Outside a frame every input but in_valid, in_first and in_last carries
  // junk, and cfg_ carries junk on every sample but the first. Stray
  // samples outside a frame, without in_first, belong to no frame.
  function automatic void drive_idle();
    in_valid      = stray && checks_on && ($urandom_range(3, 0) == 0);
    in_first      = 1'b0;
    in_last       = stray && checks_on && 1'($urandom);
    in_pixel      = 3'($urandom);
    in_down       = 1'($urandom);
    in_re         = 12'($urandom);
    in_im         = 12'($urandom);
    in_coef       = 16'($urandom);
    cfg_threshold = 24'($urandom);
    cfg_mirror    = 1'($urandom);
    cfg_spare     = 4'($urandom);
  endfunction

  function automatic void drive_sample(input job_t job, input int t);
    logic [39:0] sample;
    sample        = frame_sample[job.frame][t];
    in_valid      = 1'b1;
    in_first      = (t == 0);
    in_last       = (t == BINS - 1);
    in_pixel      = job.pixel;
    in_down       = job.down;
    in_coef       = sample[39:24];
    in_re         = sample[23:12];
    in_im         = sample[11:0];
    cfg_threshold = (t == 0) ? job.threshold : 24'($urandom);
    cfg_mirror    = (t == 0) ? job.mirror    : 1'($urandom);
    cfg_spare     = (t == 0) ? job.spare     : 4'($urandom);
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(clk_drive);
  endtask

  task automatic run_reset(input job_t job);
    while (!reset_safe()) begin
      drive_idle();
      next_cycle();
    end
    drive_idle();
    rst_n = 1'b0;
    repeat (job.length) next_cycle();
    rst_n = 1'b1;
    repeat (job.settle) begin
      drive_idle();
      next_cycle();
    end
  endtask

  // In test mode rst_n reaches the partition's flops directly, so a pulse
  // that ends before the next edge clears them without any clock.
  task automatic run_pulse(input job_t job);
    while (!reset_safe()) begin
      drive_idle();
      next_cycle();
    end
    drive_idle();
    rst_n = 1'b0;
    #(clk_period * 0.25);
    rst_n = 1'b1;
    drop_expected();
    next_cycle();
  endtask

  task automatic run_jobs();
    while (jobs.size() > 0) begin
      job_t job;
      job = jobs.pop_front();
      repeat (job.gap) begin
        drive_idle();
        next_cycle();
      end
      if (job.kind == JOB_RESET) begin
        run_reset(job);
      end else if (job.kind == JOB_PULSE) begin
        run_pulse(job);
      end else begin
        for (int t = 0; t < BINS; t++) begin
          if (t >= job.cut_at && reset_safe()) begin
            if (t > 0)
              frames_cut++;
            break;
          end
          drive_sample(job, t);
          if (t == BINS - 1 && job.lost)
            frames_lost++;
          else if (t == BINS - 1)
            frame_done(job);
          next_cycle();
        end
      end
    end
    drive_idle();
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Outputs are sampled on the falling edge, half a period after they change.
  // Nothing is judged until rst_n has fallen, because the run may start from
  // a random state.
  localparam int ASSERT_EDGES = 2;

  bit      last_valid  = 1'b0;
  int      reset_low   = 0;
  bit      reset_known = 1'b0;
  report_t held        = REPORT_ZERO;

  function automatic report_t observed();
    return '{pixel: pk_pixel, down: pk_down, count: pk_count, bin0: pk_bin0, mag0: pk_mag0,
             bin1: pk_bin1, mag1: pk_mag1};
  endfunction

  // The synchronizer passes the fall of rst_n on its second edge, and in
  // test mode at once. Sample n of a reset follows n - 1 edges.
  function automatic int first_reset_sample();
    return test_mode ? 1 : ASSERT_EDGES + 1;
  endfunction

  function automatic void check_reset_sample();
    bit      valid_wanted;
    report_t zero_wanted;
    valid_wanted = (plant == 7 && reset_low == first_reset_sample());
    zero_wanted  = REPORT_ZERO;
    if (plant == 8 && reset_low == first_reset_sample())
      zero_wanted.count = 2'd1;
    if (pk_valid !== valid_wanted)
      fail("reset_valid", $sformatf("pk_valid %b in reset cycle %0d", pk_valid, reset_low));
    if (observed() !== zero_wanted)
      fail("reset_zero", $sformatf("report fields in reset cycle %0d: %s",
                                   reset_low, describe(observed())));
    drop_expected();
  endfunction

  // A reset loses every frame in flight and clears the report fields
  function automatic void drop_expected();
    frames_cut += expect_q.size();
    expect_q.delete();
    held       = REPORT_ZERO;
    last_valid = 1'b0;
  endfunction

  function automatic void take_report();
    expect_t entry;
    int      measured;
    if (last_valid || (plant == 9 && reports_seen == 3))
      fail("single", "pk_valid high in two consecutive cycles");
    if (expect_q.size() == 0) begin
      fail("extra", $sformatf("report without a frame: %s", describe(observed())));
      return;
    end
    entry    = expect_q.pop_front();
    measured = int'(cycle - entry.last_edge);
    if (latency < 0) begin
      if (measured > latency_limit)
        fail("limit", $sformatf("frame %0d: latency %0d cycles exceeds %0d",
                                entry.serial, measured, latency_limit));
      latency     = measured;
      latency_min = measured;
      latency_max = measured;
    end else begin
      if (measured != latency)
        fail("latency", $sformatf("frame %0d: latency %0d cycles, earlier frames %0d",
                                  entry.serial, measured, latency));
      if (measured < latency_min) latency_min = measured;
      if (measured > latency_max) latency_max = measured;
    end
    if (observed() !== entry.report)
      fail("report", $sformatf("frame %0d report\n  got    %s\n  wanted %s",
                               entry.serial, describe(observed()), describe(entry.report)));
    reports_seen++;
    count_seen[(entry.report.count > 2) ? 2 : entry.report.count]++;
    if (entry.report.count == 2 && entry.report.mag0 == entry.report.mag1)
      ties_seen++;
    held = observed();
    if (plant == 2 && reports_seen == 5)
      held.bin1 = held.bin1 ^ 8'h01;
  endfunction

  function automatic void check_idle_sample();
    if (expect_q.size() > 0) begin
      longint deadline;
      deadline = expect_q[0].last_edge + ((latency < 0) ? LATENCY_LIMIT : latency);
      if (cycle >= deadline) begin
        fail("missing", $sformatf("frame %0d: no report %0d cycles after its last sample",
                                  expect_q[0].serial, cycle - expect_q[0].last_edge));
        void'(expect_q.pop_front());
      end
    end
    if (observed() !== held)
      fail("hold", $sformatf("report fields changed between reports\n  got    %s\n  held   %s",
                             describe(observed()), describe(held)));
  endfunction

  function automatic void check_running_sample();
    if (pk_valid === 1'b1)
      take_report();
    else if (pk_valid !== 1'b0)
      fail("single", $sformatf("pk_valid is %b", pk_valid));
    else
      check_idle_sample();
    last_valid = (pk_valid === 1'b1);
  endfunction

  // Until the reset acts the partition runs on and is checked as usual.
  // The power-up reset is the exception, because its state before the
  // reset is not known.
  always @(negedge clk) begin : monitor
    if (!rst_n) begin
      if (reset_low == 0)
        reset_known = checks_on;
      checks_on = 1'b1;
      reset_low++;
    end else begin
      reset_low = 0;
    end

    if (!rst_n && reset_low >= first_reset_sample())
      check_reset_sample();
    else if (checks_on && (rst_n || reset_known))
      check_running_sample();
  end

  // ==========================================================================
  // Random settings
  // ==========================================================================
  // Thresholds cover the edges of the strict compare: at a peak's magnitude
  // and one below it, 0, all ones and arbitrary values.
  function automatic mag_t pick_threshold(input int frame);
    mag_t first;
    mag_t second;
    top_mags(mags_of(frame), first, second);
    case ($urandom_range(9, 0))
      0:       return 24'($urandom);
      1:       return 24'($urandom_range(int'(first), 0));
      2:       return first;
      3:       return first - 24'd1;
      4:       return second;
      5:       return second - 24'd1;
      6:       return '0;
      7:       return '1;
      8:       return 24'($urandom_range(int'(first), 0)) >> $urandom_range(12, 0);
      default: return frame_threshold[frame];
    endcase
  endfunction

  function automatic int pick_gap();
    case ($urandom_range(3, 0))
      0:       return 0;
      1:       return $urandom_range(8, 1);
      2:       return $urandom_range(320, 9);
      default: return $urandom_range(700, 0);
    endcase
  endfunction

  function automatic void add_random_frame(input int frame, input int gap, input int cut_at = BINS);
    add_frame(frame, gap, pick_threshold(frame), 1'($urandom), 4'($urandom), cut_at);
    jobs[$].pixel = 3'($urandom);
    jobs[$].down  = 1'($urandom);
  endfunction

  // ==========================================================================
  // Made-up frames
  // ==========================================================================
  localparam int ROUNDING_ROUNDS = 8;
  localparam int ROUNDING_TRIES  = 1000;

  // A frame x(t) = u(t mod P) j^(t div P), with P = 64 / 4^s, reaches the
  // twiddles of stage pair s through butterflies that pass u on exactly in
  // one block, where u(n) meets T(4^s n), and leave every other block at
  // zero. Coefficient 65535 with the sample 2u windows to u. Each u(n) is
  // the best of ROUNDING_TRIES random values for putting the real or the
  // imaginary part of its product with T exactly at the rounding point, or
  // one step below it, so that an error in the product's low bits moves a
  // bin of the frame.
  function automatic int rounding_frame(input int stage, input bit imag_part, input bit below);
    frame_samples_t samples;
    int             period;
    int             u_re [64];
    int             u_im [64];
    period = 64 >> (2 * stage);
    for (int n = 0; n < period; n++) begin
      int cr;
      int ci;
      int best;
      cr      = twiddle_re((1 << (2 * stage)) * n);
      ci      = twiddle_im((1 << (2 * stage)) * n);
      best    = TWIDDLE_ONE;
      u_re[n] = $urandom_range(2000, 0) - 1000;
      u_im[n] = $urandom_range(2000, 0) - 1000;
      for (int k = 0; k < ROUNDING_TRIES && n > 0; k++) begin
        int re;
        int im;
        int fraction;
        int distance;
        re       = $urandom_range(2000, 0) - 1000;
        im       = $urandom_range(2000, 0) - 1000;
        fraction = ((imag_part ? re * ci + im * cr : re * cr - im * ci) + TWIDDLE_HALF)
                   & (TWIDDLE_ONE - 1);
        distance = below ? TWIDDLE_ONE - 1 - fraction : fraction;
        if (distance < best) begin
          best    = distance;
          u_re[n] = re;
          u_im[n] = im;
        end
      end
    end

    for (int t = 0; t < BINS; t++) begin
      int re;
      int im;
      re = u_re[t % period];
      im = u_im[t % period];
      repeat ((t / period) % 4) begin
        int turned;
        turned = -im;
        im     = re;
        re     = turned;
      end
      samples[t] = {16'hFFFF, 12'(2 * re), 12'(2 * im)};
    end
    return add_model_frame($sformatf("rounding%0d%s%s", stage, imag_part ? "im" : "re",
                                     below ? "below" : ""), samples, '0);
  endfunction

  // Noise at full scale with random coefficients, or with each I chosen
  // so that its window product lies just above the rounding point, and Q
  // its negative, just below it
  function automatic int noise_frame(input bit window_edge);
    frame_samples_t samples;
    for (int t = 0; t < BINS; t++) begin
      logic [15:0] coef;
      logic [11:0] re;
      logic [11:0] im;
      coef = 16'($urandom);
      re   = 12'($urandom);
      im   = 12'($urandom);
      if (window_edge)
        for (int k = 0; k < 64; k++) begin
          logic [11:0] value;
          value = 12'($urandom);
          if (((int'($signed(value)) * int'(coef) + (1 << 16)) & 17'h1FFFF) <
              ((int'($signed(re)) * int'(coef) + (1 << 16)) & 17'h1FFFF))
            re = value;
        end
      if (window_edge)
        im = -re;
      samples[t] = {coef, re, im};
    end
    return add_model_frame(window_edge ? "window" : "noise", samples, '0);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  string frame_cases [] = '{"probe", "workload", "fullscale", "between", "mirror0",
                            "mirror1", "noise", "sequences", "switch", "threshold",
                            "blanking", "blanking1"};

  // Pixels e and e + 4 of every chirp of the workload case, back to back
  // and one chirp per CHIRP_CYCLES as the top's reader sends them, with e
  // turning from chirp to chirp
  task automatic test_workload();
    int first;
    int chirps;
    load_case("workload");
    first  = first_frame_of("workload");
    chirps = (frame_count - first) / PIXELS;
    for (int c = 0; c < chirps; c++) begin
      add_case_frame(first + c * PIXELS + c % 4, (c == 0) ? 0 : CHIRP_CYCLES - 2 * BINS);
      add_case_frame(first + c * PIXELS + c % 4 + 4, 0);
    end
  endtask

  task automatic test_frames();
    logic [3:0] counts [6] = '{4'd0, 4'd1, 4'd2, 4'd6, 4'd15, 4'd3};
    int         first;
    logic [3:0] spare;
    foreach (frame_cases[i])
      load_case(frame_cases[i]);
    for (int f = 0; f < frame_count; f++)
      add_case_frame(f, 0);

    // The blanking frames again with another K on every frame, back to
    // back, before and after a reset in mid-flush
    first = first_frame_of("blanking");
    spare = 4'd0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int f = first; f < frame_count; f++) begin
        logic [3:0] next;
        next  = ($urandom_range(3, 0) == 0) ? 4'($urandom) : counts[$urandom_range(5, 0)];
        spare = (next == spare) ? spare + 4'd1 : next;
        add_frame(f, 0, frame_threshold[f], frame_mirror[f], spare);
      end
      if (pass == 0)
        add_reset(0);
    end
  endtask

  task automatic test_config();
    int frame_total;
    foreach (frame_cases[i])
      load_case(frame_cases[i]);
    frame_total = (plant == 0) ? 500 : 12;
    for (int n = 0; n < frame_total; n++) begin
      int frame;
      frame = $urandom_range(frame_count - 1, 0);
      add_random_frame(frame, pick_gap());
    end
  endtask

  // Gaps that put the next frame at each stage of the previous one's flush.
  int latency_gaps [] = '{0, 0, 1, 2, 3, 17, 40, 54, 55, 56, 100, 200, 254, 255,
                          256, 300, 309, 310, 311, 400, 700, 0, 5};

  task automatic test_latency();
    int first;
    load_case("probe");
    first = first_frame_of("probe");
    foreach (latency_gaps[i])
      add_case_frame(first + i, latency_gaps[i]);
    for (int n = 0; n < 8; n++)
      add_case_frame(first + 24 + n, 0);
  endtask

  // Each round cuts frames with a minimum-length reset, in mid-frame with
  // earlier frames in flight or in the flush after the last sample, and then
  // checks full frames again from the first edge that the partition takes.
  task automatic test_reset();
    int frame;
    load_case("probe");
    load_case("fullscale");
    frame = 0;
    for (int n = 0; n < 4; n++)
      add_random_frame(frame++, 0);
    add_reset(LATENCY_LIMIT + 20);

    for (int round = 0; round < 16; round++) begin
      int cut;
      cut = (round == 0) ? 0 : (round == 1) ? BINS - 1 : $urandom_range(BINS - 2, 1);
      for (int n = 0; n < 2; n++)
        add_random_frame(frame++ % frame_count, 0);
      add_random_frame(frame++ % frame_count, 0, cut);
      add_reset(0, RESET_CYCLES, RELEASE_EDGES);
      add_random_frame(frame++ % frame_count, 0);
      add_random_frame(frame++ % frame_count, $urandom_range(4, 0));
      add_reset((round == 2) ? 0 : $urandom_range(LATENCY_LIMIT, 1), RESET_CYCLES, RELEASE_EDGES);
      add_random_frame(frame++ % frame_count, 0);
      add_random_frame(frame++ % frame_count, LATENCY_LIMIT + 40);
    end

    // The partition's own synchronizer holds its reset for RELEASE_EDGES
    // edges after rst_n rises, so a frame that starts one edge earlier is
    // lost with all its samples.
    add_reset(LATENCY_LIMIT + 20, RESET_CYCLES, (plant == 12) ? RELEASE_EDGES : RELEASE_EDGES - 1);
    add_random_frame(frame++ % frame_count, 0);
    jobs[$].lost = 1'b1;
    add_random_frame(frame++ % frame_count, 0);

    add_reset(LATENCY_LIMIT + 20, 11, RELEASE_EDGES);
    for (int n = 0; n < 6; n++)
      add_random_frame(frame++ % frame_count, 0);
  endtask

  // Frames made up for the arithmetic, back to back: twiddle products at
  // the rounding point in every stage pair, noise at full scale, and
  // window products at their rounding point
  task automatic test_rounding();
    for (int n = 0; n < ROUNDING_ROUNDS; n++) begin
      for (int stage = 0; stage < 3; stage++)
        for (int kind = 0; kind < 4; kind++)
          add_case_frame(rounding_frame(stage, kind[0], kind[1]), 0);
      add_case_frame(noise_frame(1'b0), 0);
      add_case_frame(noise_frame(1'b1), 0);
    end
  endtask

  // With test_mode set, rst_n reaches the flops without the synchronizer.
  // A pulse between two edges, at every cycle of a frame and its flush,
  // must end the frame as a full reset does. Each next frame starts one
  // cycle after the pulse, and the frames after the last one must be
  // reported as usual.
  task automatic test_test_mode();
    int frame;
    test_mode = 1'b1;
    load_case("probe");
    frame = 0;
    for (int n = 0; n < 2; n++)
      add_case_frame(frame++, 0);
    for (int offset = 0; offset < BINS + LATENCY_LIMIT; offset++) begin
      if (offset < BINS) begin
        add_case_frame(frame++ % frame_count, 0, offset);
        add_pulse(0);
      end else begin
        add_case_frame(frame++ % frame_count, 0);
        add_pulse(offset - BINS);
      end
    end
    for (int n = 0; n < 4; n++)
      add_case_frame(frame++ % frame_count, 0);
  endtask

  // Frames that start at every cycle from 250 to 330 after the previous
  // frame's last sample, where the partition goes idle after its report,
  // and after long gaps. Every gap carries stray samples and junk, and the
  // report fields must hold through it.
  task automatic test_idle();
    int frame;
    load_case("probe");
    load_case("between");
    stray = 1'b1;
    frame = 0;
    add_case_frame(frame++, 0);
    for (int gap = 250; gap <= 330; gap++)
      add_case_frame(frame++ % frame_count, gap);
    for (int n = 0; n < 8; n++)
      add_case_frame(frame++ % frame_count, $urandom_range(3000, 331));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("cases=%s", case_dir));
    void'($urandom(seed));
    if (plant == 3)
      latency_limit = BINS - 1;
    $display("test %s, seed %0d%s", test_name, seed,
             (plant != 0) ? $sformatf(", planted fault %0d", plant) : "");

    drive_idle();
    case (test_name)
      "workload":  test_workload();
      "frames":    test_frames();
      "config":    test_config();
      "latency":   test_latency();
      "reset":     test_reset();
      "rounding":  test_rounding();
      "test_mode": test_test_mode();
      "idle":      test_idle();
      default: begin
        fail("setup", $sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // Power-up reset: rst_n starts high and falls after a few edges, so that
    // the partition sees a reset edge from any start state.
    repeat (3) next_cycle();
    $display("outputs before reset: valid %b %s", pk_valid, describe(observed()));
    jobs.push_front('{kind: JOB_RESET, frame: -1, gap: 0, cut_at: 0, pixel: '0, down: 1'b0,
                      threshold: '0, mirror: 1'b0, spare: '0, length: RESET_CYCLES, settle: 4,
                      lost: 1'b0});
    run_jobs();

    // Flush and a quiet tail in which no further report may come.
    while (expect_q.size() > 0)
      next_cycle();
    repeat (LATENCY_LIMIT + 50) next_cycle();

    if (frames_sent == 0)
      fail("setup", "no frame was sent");
    $display("frames sent %0d, cut by reset %0d, started in reset %0d, reports %0d",
             frames_sent, frames_cut, frames_lost, reports_seen);
    $display("reports with 0, 1 and 2 peaks: %0d %0d %0d, equal top magnitudes %0d",
             count_seen[0], count_seen[1], count_seen[2], ties_seen);
    if (latency >= 0)
      $display("latency %0d to %0d cycles from in_last to pk_valid", latency_min, latency_max);
    if (test_name inside {"latency", "workload"}) begin
      $display("FIGURE engine_latency_cycles %0d", latency_max);
      if (latency < 0)
        fail("latency", "no latency was measured");
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    longint limit;
    int     planted;
    planted = 0;
    void'($value$plusargs("plant=%d", planted));
    limit = (planted == 11) ? 1000 : 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail("watchdog", $sformatf("run still busy after %0d cycles", limit));
    finish_run();
  end

endmodule
