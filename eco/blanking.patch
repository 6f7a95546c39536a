--- a/rtl/engine/eng_peak.sv
+++ b/rtl/engine/eng_peak.sv
@@ -58,10 +58,10 @@
   logic                     down_q;
   logic [2:0]               pixel_q;
 
-  // Spare field of the frame. It has no reader until leakage blanking of
-  // the mirrored bins below it is added, so keep stops synthesis from
-  // removing it.
+  // Blanking count K of the frame. Keep holds these registers under their
+  // frozen names, which the layout ECO finds and connects to.
   (* keep *) logic [3:0]    spare_q;
+  logic                     unblanked;
 
   logic                     cand_valid_q;
   logic                     cand_first_q;
@@ -155,8 +155,11 @@
     end
   end
 
+  // Leakage blanking, on the mirrored bin at the D inputs of cand_bin_q
+  assign unblanked = ((mirror_q == down_q) ? 8'd0 - mag_bin_q : mag_bin_q) >= {4'd0, spare_q};
+
   always_ff @(posedge clk) begin
-    cand_above_q <= mag_q > threshold_q;
+    cand_above_q <= mag_q > threshold_q && unblanked;
     cand_bin_q   <= (mirror_q == down_q) ? 8'd0 - mag_bin_q : mag_bin_q;
     cand_mag_q   <= mag_q;
   end
--- a/tb/fft_engine_tb.sv
+++ b/tb/fft_engine_tb.sv
@@ -79,7 +79,7 @@
   // Run state and errors
   // ==========================================================================
   string  test_name   = "frames";
-  string  case_dir    = "tests/cases";
+  string  case_dir    = "eco/cases";
   int     seed        = 1;
   int     plant       = 0;
   int     error_count = 0;
@@ -124,6 +124,7 @@
   bit          frame_down   [MAX_FRAMES];
   mag_t        frame_threshold [MAX_FRAMES];
   bit          frame_mirror [MAX_FRAMES];
+  logic [3:0]  frame_spare  [MAX_FRAMES] = '{default: 4'd0};
   int          frame_count  = 0;
 
   logic [31:0] load_params  [4];
@@ -131,6 +132,7 @@
   logic [99:0] load_beats   [MAX_CHIRPS * CHIRP_BEATS];
   logic [31:0] load_mags    [MAX_CHIRPS * PIXELS * BINS];
   logic [63:0] load_results [MAX_CHIRPS * PIXELS];
+  logic [3:0]  load_spare   [MAX_CHIRPS];
 
   function automatic frame_mags_t mags_of(input int frame);
     frame_mags_t mags;
@@ -148,6 +150,8 @@
     foreach (load_beats[i])   load_beats[i]   = 'x;
     foreach (load_mags[i])    load_mags[i]    = 'x;
     foreach (load_results[i]) load_results[i] = 'x;
+    foreach (load_spare[i])   load_spare[i]   = 'x;
+    $readmemh({case_dir, "/", name, ".spare.hex"},   load_spare);
     $readmemh({case_dir, "/", name, ".params.hex"},  load_params);
     $readmemh({case_dir, "/", name, ".window.hex"},  load_window);
     $readmemh({case_dir, "/", name, ".beats.hex"},   load_beats);
@@ -166,7 +170,8 @@
     if ($isunknown(load_window[BINS - 1]) ||
         $isunknown(load_beats[chirps * CHIRP_BEATS - 1]) ||
         $isunknown(load_mags[chirps * PIXELS * BINS - 1]) ||
-        $isunknown(load_results[chirps * PIXELS - 1]))
+        $isunknown(load_results[chirps * PIXELS - 1]) ||
+        $isunknown(load_spare[chirps - 1]))
       fail("casefile", $sformatf("case %s: a data file is short", name));
 
     first_frame = frame_count;
@@ -179,6 +184,7 @@
         frame_down[f]      = load_beats[c * CHIRP_BEATS][97];
         frame_threshold[f] = load_params[1][MAG_BITS-1:0];
         frame_mirror[f]    = load_params[2][0];
+        frame_spare[f]     = load_spare[c];
         for (int t = 0; t < BINS; t++) begin
           logic [99:0] beat;
           beat = load_beats[c * CHIRP_BEATS + 2 * t + p / 4];
@@ -200,7 +206,7 @@
   function automatic void check_case_result(input int frame, input logic [63:0] word);
     report_t report;
     report = predict_report(mags_of(frame), frame_threshold[frame], frame_mirror[frame],
-                            frame_down[frame], frame_pixel[frame]);
+                            frame_down[frame], frame_pixel[frame], frame_spare[frame]);
     if (plant == 10 && frame == 5)
       word[53:46] = word[53:46] + 8'd1;
     if ({word[63:61], word[60], word[59:58], word[53:46], word[45:38]} !==
@@ -299,7 +305,7 @@
   endfunction
 
   function automatic void add_case_frame(input int frame, input int gap, input int cut_at = BINS);
-    add_frame(frame, gap, frame_threshold[frame], frame_mirror[frame], 4'(frame), cut_at);
+    add_frame(frame, gap, frame_threshold[frame], frame_mirror[frame], frame_spare[frame], cut_at);
   endfunction
 
   function automatic void add_reset(input int gap, input int length = RESET_CYCLES,
@@ -355,7 +361,7 @@
   function automatic void frame_done(input job_t job);
     expect_t entry;
     entry.report    = predict_report(mags_of(job.frame), job.threshold, job.mirror,
-                                     job.down, job.pixel);
+                                     job.down, job.pixel, job.spare);
     entry.last_edge = cycle + 1;
     entry.serial    = frames_sent;
     if (plant == 1 && frames_sent == 3)
@@ -716,7 +722,8 @@
   // Tests
   // ==========================================================================
   string frame_cases [] = '{"probe", "workload", "fullscale", "between", "mirror0",
-                            "mirror1", "noise", "sequences", "switch", "threshold"};
+                            "mirror1", "noise", "sequences", "switch", "threshold",
+                            "blanking", "blanking1"};
 
   // Pixels e and e + 4 of every chirp of the workload case, back to back
   // and one chirp per CHIRP_CYCLES as the top's reader sends them, with e
@@ -734,10 +741,28 @@
   endtask
 
   task automatic test_frames();
+    logic [3:0] counts [6] = '{4'd0, 4'd1, 4'd2, 4'd6, 4'd15, 4'd3};
+    int         first;
+    logic [3:0] spare;
     foreach (frame_cases[i])
       load_case(frame_cases[i]);
     for (int f = 0; f < frame_count; f++)
       add_case_frame(f, 0);
+
+    // The blanking frames again with another K on every frame, back to
+    // back, before and after a reset in mid-flush
+    first = first_frame_of("blanking");
+    spare = 4'd0;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int f = first; f < frame_count; f++) begin
+        logic [3:0] next;
+        next  = ($urandom_range(3, 0) == 0) ? 4'($urandom) : counts[$urandom_range(5, 0)];
+        spare = (next == spare) ? spare + 4'd1 : next;
+        add_frame(f, 0, frame_threshold[f], frame_mirror[f], spare);
+      end
+      if (pass == 0)
+        add_reset(0);
+    end
   endtask
 
   task automatic test_config();
--- a/tb/fft_engine_tb_pkg.sv
+++ b/tb/fft_engine_tb_pkg.sv
@@ -13,7 +13,7 @@
   localparam int PIXELS        = 8;
   localparam int CHIRP_BEATS   = 512;
   localparam int MAX_CHIRPS    = 12;
-  localparam int MAX_FRAMES    = 512;
+  localparam int MAX_FRAMES    = 640;
   localparam int CHIRP_CYCLES  = 704;
   localparam int LATENCY_LIMIT = 310;
   localparam int RESET_CYCLES  = 4;
@@ -39,12 +39,13 @@
 
   // Bins are visited in mirrored order and a candidate only displaces a
   // strictly smaller magnitude, so of equal magnitudes the lower mirrored bin
-  // ranks higher.
+  // ranks higher. The mirrored bins below the blanking count are skipped.
   function automatic report_t predict_report(input frame_mags_t mags,
                                              input mag_t        threshold,
                                              input bit          mirror,
                                              input bit          down,
-                                             input logic [2:0]  pixel);
+                                             input logic [2:0]  pixel,
+                                             input logic [3:0]  spare = 4'd0);
     report_t report;
     bit      mirrored;
     report       = REPORT_ZERO;
@@ -54,7 +55,7 @@
     for (int m = 0; m < BINS; m++) begin
       mag_t mag;
       mag = mags[mirrored ? (BINS - m) % BINS : m];
-      if (mag <= threshold)
+      if (mag <= threshold || m < int'(spare))
         continue;
       if (report.count == 0 || mag > report.mag0) begin
         report.bin1 = report.bin0;
--- a/tb/range_top_tb.sv
+++ b/tb/range_top_tb.sv
@@ -98,7 +98,7 @@
   // Run state and error reporting
   // ==========================================================================
   string   test_name   = "workload";
-  string   case_dir    = "tests/cases";
+  string   case_dir    = "eco/cases";
   int      seed        = 1;
   int      error_count = 0;
   bit      checks_on   = 1'b0;
@@ -143,6 +143,7 @@
   logic [99:0] slot_beats      [MAX_SLOTS][SLOT_BEATS];
   logic [31:0] slot_mags       [MAX_SLOTS][SLOT_MAGS];
   logic [63:0] slot_results    [MAX_SLOTS][SLOT_RESULTS];
+  logic [3:0]  slot_spare      [MAX_SLOTS][MAX_CHIRPS];
   int          slot_count      = 0;
 
   logic [31:0] load_params  [4];
@@ -150,6 +151,7 @@
   logic [99:0] load_beats   [SLOT_BEATS];
   logic [31:0] load_mags    [SLOT_MAGS];
   logic [63:0] load_results [SLOT_RESULTS];
+  logic [3:0]  load_spare   [MAX_CHIRPS];
 
   function automatic int load_case(input string name);
     int slot;
@@ -160,6 +162,8 @@
     foreach (load_params[i])  load_params[i]  = 'x;
     foreach (load_beats[i])   load_beats[i]   = 'x;
     foreach (load_results[i]) load_results[i] = 'x;
+    foreach (load_spare[i])   load_spare[i]   = 'x;
+    $readmemh({case_dir, "/", name, ".spare.hex"},   load_spare);
     $readmemh({case_dir, "/", name, ".params.hex"},  load_params);
     $readmemh({case_dir, "/", name, ".window.hex"},  load_window);
     $readmemh({case_dir, "/", name, ".beats.hex"},   load_beats);
@@ -178,6 +182,9 @@
       fail($sformatf("case %s: beat file too short", name));
     if ($isunknown(load_results[slot_chirps[slot] * PIXELS - 1]))
       fail($sformatf("case %s: result file too short", name));
+    if ($isunknown(load_spare[slot_chirps[slot] - 1]))
+      fail($sformatf("case %s: spare file too short", name));
+    slot_spare[slot] = load_spare;
     slot_name[slot]      = name;
     slot_threshold[slot] = load_params[1][MAG_BITS-1:0];
     slot_mirror[slot]    = load_params[2][0];
@@ -234,6 +241,7 @@
     int          file_index;
     logic [MAG_BITS-1:0] threshold;
     bit          mirror;
+    logic [3:0]  spare;
     longint      start_cycle;
     longint      last_cycle;
     int          beats_taken;
@@ -244,6 +252,7 @@
   // Bench view of the configuration that the core holds.
   logic [MAG_BITS-1:0] cur_threshold = '0;
   bit          cur_mirror    = 1'b0;
+  logic [3:0]  cur_spare     = 4'd0;
   bit          core_ready    = 1'b0;
 
   // ==========================================================================
@@ -281,7 +290,8 @@
     chirp_t entry;
     int     tag;
     entry = '{slot: slot, index: index, wanted: wanted, live: 1'b0, file_index: file_index,
-              threshold: '0, mirror: 1'b0, start_cycle: -1, last_cycle: -1, beats_taken: 0};
+              threshold: '0, mirror: 1'b0, spare: 4'd0, start_cycle: -1, last_cycle: -1,
+              beats_taken: 0};
     tag = chirps.size();
     chirps.push_back(entry);
     for (int k = 0; k < beats; k++) begin
@@ -421,8 +431,12 @@
   longint      worst_latency = 0;
   longint      last_result_cycle = 0;
   bit          file_check   = 1'b1;
+  bit          history_spare_ok = 1'b1;
 
+  // A result matches its case file only while this chirp and the one that
+  // it pairs with have the K of the file.
   function automatic void clear_history();
+    history_spare_ok = 1'b1;
     foreach (history[p])
       history[p] = '{valid: 1'b0, down: 1'b0, peaks: '{count: 0, bin0: 8'd0, bin1: 8'd0}};
   endfunction
@@ -431,18 +445,20 @@
     chirp_t      entry;
     bit          down;
     bit          is_new;
-    entry  = chirps[tag];
-    down   = chirp_is_down(entry.slot, entry.index);
-    is_new = chirp_is_new(entry.slot, entry.index);
+    bit          spare_ok;
+    entry    = chirps[tag];
+    down     = chirp_is_down(entry.slot, entry.index);
+    is_new   = chirp_is_new(entry.slot, entry.index);
+    spare_ok = entry.file_index < 0 || entry.spare == slot_spare[entry.slot][entry.file_index];
     for (int p = 0; p < PIXELS; p++) begin
       pixel_mags_t mags;
       peaks_t      peaks;
       for (int k = 0; k < BINS; k++)
         mags[k] = slot_mags[entry.slot][(entry.index * PIXELS + p) * BINS + k];
-      peaks        = find_peaks(mags, entry.threshold, down == entry.mirror);
+      peaks        = find_peaks(mags, entry.threshold, down == entry.mirror, entry.spare);
       sb_expect[p] = make_result(p, down, is_new, sb_sequence % 16, peaks, history[p]);
       history[p]   = '{valid: 1'b1, down: down, peaks: peaks};
-      if (file_check && entry.file_index >= 0) begin
+      if (file_check && entry.file_index >= 0 && spare_ok && history_spare_ok) begin
         logic [63:0] from_file;
         from_file        = slot_results[entry.slot][entry.file_index * PIXELS + p];
         from_file[57:54] = 4'(sb_sequence);
@@ -453,6 +469,7 @@
                          from_file, describe_result(from_file)));
       end
     end
+    history_spare_ok = spare_ok;
     sb_sequence++;
   endfunction
 
@@ -553,6 +570,7 @@
           chirps[tag].last_cycle = when;
           chirps[tag].threshold  = cur_threshold;
           chirps[tag].mirror     = cur_mirror;
+          chirps[tag].spare      = cur_spare;
           if (chirps[tag].live && chirps[tag].wanted) begin
             sb_q.push_back(tag);
             pending_chirps++;
@@ -867,21 +885,26 @@
     window_known  = 1'b1;
   endtask
 
-  // Sends a configuration set and returns once the core holds it.
-  task automatic set_config(input bit enable, input bit mirror, input logic [MAG_BITS-1:0] threshold);
+  // Sends a configuration set and returns once the core holds it. Without a
+  // spare value the blanking count stays as it is.
+  task automatic set_config(input bit enable, input bit mirror, input logic [MAG_BITS-1:0] threshold,
+                            input int spare = -1);
+    logic [3:0] count;
+    count = (spare < 0) ? cur_spare : 4'(spare);
     reg_write(ADDR_THRESHOLD, {4'($urandom), threshold});
-    reg_write(ADDR_CTRL, {20'($urandom), 4'($urandom), 6'($urandom), mirror, enable});
+    reg_write(ADDR_CTRL, {20'($urandom), count, 6'($urandom), mirror, enable});
     status_wait(STATUS_CFG_BUSY, 1'b0);
     cur_threshold  = threshold;
     cur_mirror     = mirror;
+    cur_spare      = count;
     core_ready     = enable;
     disabled_known = !enable;
   endtask
 
   task automatic program_case(input int slot, input logic [MAG_BITS-1:0] threshold, input bit mirror);
-    set_config(1'b0, mirror, threshold);
+    set_config(1'b0, mirror, threshold, slot_spare[slot][0]);
     window_load(slot);
-    set_config(1'b1, mirror, threshold);
+    set_config(1'b1, mirror, threshold, slot_spare[slot][0]);
     sb_q.push_back(-1);
   endtask
 
@@ -928,6 +951,7 @@
     hresetn       = 1'b1;
     cur_threshold = '0;
     cur_mirror    = 1'b0;
+    cur_spare     = 4'd0;
   endtask
 
   task automatic fabric_reset_pulse(input int cycles);
@@ -1152,6 +1176,7 @@
       status_wait(STATUS_CFG_BUSY, 1'b0);
       cur_threshold = threshold;
       cur_mirror    = mirror;
+      cur_spare     = spare;
       hold_open[c]  = 1'b1;
       note($sformatf("chirp %0d: threshold 0x%0h mirror %0d", c, threshold, mirror));
 
@@ -1224,16 +1249,66 @@
   // ==========================================================================
   // Run: cases
   // ==========================================================================
+  // Each chirp's K is sent by the steps of the Interface specification,
+  // section 5.3, and the chirp's last beat waits for it. A stall of res_ready
+  // from the last beat of chirp s-1 to the second last of chirp s+1 fills both
+  // sets, so that chirps s and s+1 are read back to back. Bit s of the stall
+  // mask asks for this.
+  task automatic queue_case_spares(input int slot, input int idle, input int counted,
+                                   input int stall_mask);
+    int          tags [$];
+    logic [31:0] count;
+    for (int c = 0; c < slot_chirps[slot]; c++)
+      tags.push_back(queue_chirp(slot, c, (c == 0) ? 4 : idle, 1'b1, c,
+                                 (c == 0) ? -1 : chirps.size()));
+
+    for (int s = 1; s + 1 < slot_chirps[slot]; s++)
+      if (stall_mask[s])
+        fork
+          automatic int earlier = tags[s - 1];
+          automatic int later   = tags[s + 1];
+          begin
+            wait_beat(earlier, CHIRP_BEATS - 1);
+            ready_hold = 1'b1;
+            wait_beat(later, CHIRP_BEATS - 2);
+            ready_hold = 1'b0;
+          end
+        join_none
+
+    for (int c = 1; c < slot_chirps[slot]; c++) begin
+      do
+        reg_read(ADDR_CHIRP_COUNT, count);
+      while (count < 32'(counted + c));
+      if (count != 32'(counted + c))
+        fail($sformatf("case %s chirp %0d: read before its K was sent", slot_name[slot], c));
+      reg_write(ADDR_CTRL, {20'($urandom), slot_spare[slot][c], 6'($urandom), cur_mirror, 1'b1});
+      status_wait(STATUS_CFG_BUSY, 1'b0);
+      hclk_wait(12);
+      reg_read(ADDR_CHIRP_COUNT, count);
+      if (count != 32'(counted + c))
+        fail($sformatf("case %s chirp %0d: read before its K arrived", slot_name[slot], c));
+      cur_spare          = slot_spare[slot][c];
+      hold_open[tags[c]] = 1'b1;
+    end
+  endtask
+
   task automatic run_cases();
-    string names [8] = '{"mirror0", "mirror1", "between", "threshold", "sequences",
-                         "fullscale", "switch", "noise"};
+    string names [10] = '{"mirror0", "mirror1", "between", "threshold", "sequences",
+                          "fullscale", "switch", "noise", "blanking", "blanking1"};
     int    total = 0;
     power_up();
     foreach (names[i]) begin
       int slot = load_case(names[i]);
+      // The second blanking case comes through a core reset
+      if (names[i] == "blanking1") begin
+        core_reset_pulse(8);
+        core_settle();
+        total = 0;
+      end
       program_case(slot, slot_threshold[slot], slot_mirror[slot]);
       gap_percent = (i % 2) ? 0 : 10;
-      queue_case(slot, (i % 2) ? 704 - CHIRP_BEATS : 0, 1'b1);
+      queue_case_spares(slot, (i % 2) ? 704 - CHIRP_BEATS : 0, total,
+                        (i >= 8) ? 32'b101_0100 : 0);
       drain();
       total += slot_chirps[slot];
       if (names[i] == "threshold") begin
@@ -1754,6 +1829,7 @@
           reg_check(ADDR_THRESHOLD, {4'd0, threshold}, "THRESHOLD after core reset");
           cur_threshold = threshold;
           cur_mirror    = mirror;
+          cur_spare     = 4'd0;
           core_ready    = 1'b1;
         end else begin
           reg_check(ADDR_CTRL, 32'h0, "CTRL after fabric reset");
@@ -2193,6 +2269,7 @@
       for (int c = 0; c < slot_chirps[slot]; c++) begin
         chirps.push_back('{slot: slot, index: c, wanted: 1'b1, live: 1'b1, file_index: c,
                            threshold: slot_threshold[slot], mirror: slot_mirror[slot],
+                           spare: slot_spare[slot][c],
                            start_cycle: 0, last_cycle: 0, beats_taken: CHIRP_BEATS});
         sb_q.push_back(chirps.size() - 1);
       end
@@ -2206,6 +2283,7 @@
     for (int c = 0; c < 2; c++) begin
       chirps.push_back('{slot: 0, index: c, wanted: 1'b1, live: 1'b1, file_index: -1,
                          threshold: slot_threshold[0], mirror: slot_mirror[0],
+                         spare: slot_spare[0][c],
                          start_cycle: 0, last_cycle: 0, beats_taken: CHIRP_BEATS});
       sb_q.push_back(chirps.size() - 1);
     end
--- a/tb/range_top_tb_pkg.sv
+++ b/tb/range_top_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam int BINS           = 256;
   localparam int PIXELS         = 8;
   localparam int CHIRP_BEATS    = 512;
-  localparam int MAX_SLOTS      = 9;
+  localparam int MAX_SLOTS      = 11;
   localparam int MAX_CHIRPS     = 12;
   localparam int SLOT_BEATS     = MAX_CHIRPS * CHIRP_BEATS;
   localparam int SLOT_MAGS      = MAX_CHIRPS * PIXELS * BINS;
@@ -63,10 +63,12 @@
   typedef logic [31:0] pixel_mags_t [BINS];
 
   // Ties go to the lower mirrored bin, so bins are visited in mirrored order
-  // and a candidate only displaces a strictly smaller one.
+  // and a candidate only displaces a strictly smaller one. The mirrored bins
+  // below the blanking count are no candidates.
   function automatic peaks_t find_peaks(input pixel_mags_t mags,
                                         input logic [MAG_BITS-1:0] threshold,
-                                        input bit mirrored);
+                                        input bit mirrored,
+                                        input logic [3:0] spare = 4'd0);
     peaks_t                peaks;
     logic [MAG_BITS-1:0]   best0;
     logic [MAG_BITS-1:0]   best1;
@@ -78,7 +80,7 @@
       logic [MAG_BITS-1:0] mag;
       k   = mirrored ? (BINS - m) % BINS : m;
       mag = mags[k][MAG_BITS-1:0];
-      if (mag > threshold) begin
+      if (mag > threshold && m >= int'(spare)) begin
         if (peaks.count == 0) begin
           best0       = mag;
           peaks.bin0  = 8'(m);
