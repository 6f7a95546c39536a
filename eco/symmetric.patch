--- a/model/rp_model.py
+++ b/model/rp_model.py
@@ -210,12 +210,12 @@
 
 
 def find_peaks(pixel, down, mags, threshold, mirror, blanking=0):
-    # Blanking compares the mirrored bin as an unsigned number, so the bins
-    # 128 to 255 that pairing reads as negative are never blanked.
+    # Symmetric blanking: the mirrored bin is read as the signed number of
+    # pairing, and a bin whose size is below K is no candidate.
     candidates = []
     for k, mag in enumerate(mags):
         m = mirrored_bin(k, down, mirror)
-        if mag > threshold and m >= blanking:
+        if mag > threshold and abs(to_signed(m, 8)) >= blanking:
             candidates.append((mag, m))
     candidates.sort(key=lambda item: (-item[0], item[1]))
     top = candidates[:2]
--- a/rtl/engine/eng_peak.sv
+++ b/rtl/engine/eng_peak.sv
@@ -62,6 +62,8 @@
   // frozen names, which the layout ECO finds and connects to.
   (* keep *) logic [3:0]    spare_q;
   logic                     unblanked;
+  logic [7:0]               mirrored_bin;
+  logic [7:0]               bin_size;
 
   logic                     cand_valid_q;
   logic                     cand_first_q;
@@ -155,12 +157,15 @@
     end
   end
 
-  // Leakage blanking, on the mirrored bin at the D inputs of cand_bin_q
-  assign unblanked = ((mirror_q == down_q) ? 8'd0 - mag_bin_q : mag_bin_q) >= {4'd0, spare_q};
+  // Symmetric leakage blanking: the mirrored bin, read as a signed number,
+  // is kept when its size is at least K. The size of -128 is 128.
+  assign mirrored_bin = (mirror_q == down_q) ? 8'd0 - mag_bin_q : mag_bin_q;
+  assign bin_size     = mirrored_bin[7] ? 8'd0 - mirrored_bin : mirrored_bin;
+  assign unblanked    = bin_size >= {4'd0, spare_q};
 
   always_ff @(posedge clk) begin
     cand_above_q <= mag_q > threshold_q && unblanked;
-    cand_bin_q   <= (mirror_q == down_q) ? 8'd0 - mag_bin_q : mag_bin_q;
+    cand_bin_q   <= mirrored_bin;
     cand_mag_q   <= mag_q;
   end
 
