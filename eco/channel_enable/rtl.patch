diff -ru a/rtl/slowtime/channel_strip.sv b/rtl/slowtime/channel_strip.sv
--- a/rtl/slowtime/channel_strip.sv	2026-12-23 20:53:25.899454672 +0000
+++ b/rtl/slowtime/channel_strip.sv	2026-12-23 20:53:26.106793319 +0000
@@ -16,6 +16,7 @@
     input  logic [7:0]  clean_mult,
     input  logic [4:0]  clean_iterations,
     input  logic        ready,
+    input  logic        channel_on,         // snapshot of this receiver's CHANNEL_ENABLE bit
 
     // TO THE PARTITION
     output logic        channel_rst_n,
@@ -57,6 +58,8 @@
     );
 
     // HANDSHAKE AND CODE BROADCAST
+    // A receiver that is left out has every record taken and dropped here, so that it never fills the
+    // combiner's buffer and its partition never waits on peak_ready.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             seq_code_valid <= 1'b0;
@@ -65,8 +68,8 @@
             tag_error <= 1'b0;
         end else begin
             seq_code_valid <= code_valid;
-            peak_ready <= ready;
-            record_valid <= peak_valid;
+            peak_ready <= ready || !channel_on;
+            record_valid <= peak_valid && channel_on;
             tag_error <= stat_tag_error;
         end
     end
diff -ru a/rtl/slowtime/combiner.sv b/rtl/slowtime/combiner.sv
--- a/rtl/slowtime/combiner.sv	2026-12-23 20:53:25.899568315 +0000
+++ b/rtl/slowtime/combiner.sv	2026-12-23 21:10:50.925190180 +0000
@@ -3,6 +3,8 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic [3:0]  channel_on,       // frame snapshot of CHANNEL_ENABLE
+    input  logic        frame_start,
 
     // PEAK RECORDS FROM THE STRIP
     input  logic [3:0]  record_valid,
@@ -46,6 +48,8 @@
     logic [5:0]  scan_index;
     logic [5:0]  range_bin;
     logic        scan_start;
+    logic        frame_open;        // range bins of the current frame still to scan
+    logic [3:0]  channel_done;
 
     logic [17:0] sums [64];
     logic [3:0]  masks [64];
@@ -128,7 +132,11 @@
     assign ratio_doppler = ratio_tag[5:0];
 
     // SCAN CONTROL
-    assign scan_start = !scanning && done == 4'hF && !divider_busy && !pending_write && detector_ready;
+    // A receiver that is left out counts as done in every range bin of an open frame, since it may have
+    // stopped streaming. Outside a frame it does not, or a frame with every receiver left out would be
+    // scanned again and again.
+    assign channel_done = done | (~channel_on & {4{frame_open}});
+    assign scan_start = !scanning && channel_done == 4'hF && !divider_busy && !pending_write && detector_ready;
     assign advance = scanning && scan_index == 6'd63;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -153,6 +161,16 @@
         end
     end
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_open <= 1'b0;
+        end else if (frame_start) begin
+            frame_open <= 1'b1;
+        end else if (advance && range_bin == 6'd63) begin
+            frame_open <= 1'b0;
+        end
+    end
+
     // ACCUMULATION ARRAY
     // The divider is empty during a scan, so one read port serves both the sum and the scan
     assign read_address = scanning ? scan_index : ratio_doppler;
diff -ru a/rtl/slowtime/frame_sequencer.sv b/rtl/slowtime/frame_sequencer.sv
--- a/rtl/slowtime/frame_sequencer.sv	2026-12-23 20:53:25.899663633 +0000
+++ b/rtl/slowtime/frame_sequencer.sv	2026-12-23 20:53:26.105698957 +0000
@@ -15,6 +15,7 @@
     input  logic [7:0]  clean_mult,
     input  logic [4:0]  clean_iterations,
     input  logic [15:0] det_threshold,
+    input  logic [3:0]  channel_enable,
 
     // FRAME STATE
     input  logic        trailer_written,
@@ -38,7 +39,8 @@
     output logic [16:0] cfg_floor_min,
     output logic [7:0]  cfg_clean_mult,
     output logic [4:0]  cfg_clean_iterations,
-    output logic [15:0] cfg_det_threshold
+    output logic [15:0] cfg_det_threshold,
+    output logic [3:0]  cfg_channel_enable
 );
 
     localparam logic [15:0] MINIMUM_PERIOD = 16'd80;
@@ -161,6 +163,7 @@
             cfg_clean_mult <= 8'h80;
             cfg_clean_iterations <= 5'd16;
             cfg_det_threshold <= 16'h0080;
+            cfg_channel_enable <= 4'hF;
         end else begin
             frame_period <= period_clamped;
             frame_gap_snapshot <= frame_gap;
@@ -169,6 +172,7 @@
             cfg_clean_mult <= clean_mult;
             cfg_clean_iterations <= (clean_iterations == 5'd0) ? 5'd1 : (clean_iterations > 5'd16) ? 5'd16 : clean_iterations;
             cfg_det_threshold <= det_threshold;
+            cfg_channel_enable <= channel_enable;
         end
     end
 
diff -ru a/rtl/slowtime/register_file.sv b/rtl/slowtime/register_file.sv
--- a/rtl/slowtime/register_file.sv	2026-12-23 20:53:25.899866794 +0000
+++ b/rtl/slowtime/register_file.sv	2026-12-23 20:53:26.103752437 +0000
@@ -21,6 +21,7 @@
     output logic [7:0]  clean_mult,
     output logic [4:0]  clean_iterations,
     output logic [15:0] det_threshold,
+    output logic [3:0]  channel_enable,
 
     // EVENTS AND STATE
     input  logic        frame_start,
@@ -43,12 +44,13 @@
     localparam logic [7:0] ADDRESS_CLEAN_MULT = 8'h07;
     localparam logic [7:0] ADDRESS_CLEAN_ITER = 8'h08;
     localparam logic [7:0] ADDRESS_DET_THRESHOLD = 8'h09;
+    localparam logic [7:0] ADDRESS_CHANNEL_ENABLE = 8'h0A;
     localparam logic [7:0] ADDRESS_STATUS = 8'h10;
     localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h11;
     localparam logic [7:0] ADDRESS_TAG_ERRORS = 8'h12;
     localparam logic [7:0] ADDRESS_DROPPED = 8'h13;
 
-    localparam logic [31:0] ID_VALUE = 32'h534C_5431;
+    localparam logic [31:0] ID_VALUE = 32'h534C_5432;
 
     logic [31:0] seed_register;
     logic        start_delayed_flag;
@@ -91,6 +93,17 @@
 
     assign code_seed = (seed_register == 32'd0) ? 32'd1 : seed_register;
 
+    // CHANNEL ENABLE
+    // A write can only clear bits. A receiver left out may have lost step with the others, so only
+    // a core reset, which restarts every partition, sets them again.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            channel_enable <= 4'hF;
+        end else if (write_strobe && access_address == ADDRESS_CHANNEL_ENABLE) begin
+            channel_enable <= channel_enable & access_write_data[3:0];
+        end
+    end
+
     // SEED RELOAD FLAG
     // A seed write in the cycle of a frame start wins, so the next frame loads the new seed
     always_ff @(posedge clk or negedge rst_n) begin
@@ -154,6 +167,7 @@
             ADDRESS_CLEAN_MULT: access_read_data[7:0] = clean_mult;
             ADDRESS_CLEAN_ITER: access_read_data[4:0] = clean_iterations;
             ADDRESS_DET_THRESHOLD: access_read_data[15:0] = det_threshold;
+            ADDRESS_CHANNEL_ENABLE: access_read_data[3:0] = channel_enable;
             ADDRESS_STATUS: access_read_data[2:0] = {overflow_flag, start_delayed_flag, frame_in_progress};
             ADDRESS_FRAME_COUNT: access_read_data[15:0] = frame_count;
             ADDRESS_TAG_ERRORS: access_read_data = {tag_errors[3], tag_errors[2], tag_errors[1], tag_errors[0]};
diff -ru a/rtl/slowtime/slowtime.sv b/rtl/slowtime/slowtime.sv
--- a/rtl/slowtime/slowtime.sv	2026-12-23 20:53:25.900180382 +0000
+++ b/rtl/slowtime/slowtime.sv	2026-12-23 21:10:50.925877448 +0000
@@ -87,6 +87,8 @@
     logic [7:0]  snapshot_clean_mult;
     logic [4:0]  snapshot_clean_iterations;
     logic [15:0] snapshot_det_threshold;
+    logic [3:0]  channel_enable;
+    logic [3:0]  snapshot_channel_enable;
 
     logic [3:0]  record_valid;
     logic [3:0]  record_end;
@@ -235,6 +237,7 @@
         .clean_mult       (clean_mult),
         .clean_iterations (clean_iterations),
         .det_threshold    (det_threshold),
+        .channel_enable   (channel_enable),
         .frame_start      (frame_start),
         .frame_in_progress(frame_in_progress),
         .start_delayed    (start_delayed),
@@ -260,6 +263,7 @@
         .clean_mult          (clean_mult),
         .clean_iterations    (clean_iterations),
         .det_threshold       (det_threshold),
+        .channel_enable      (channel_enable),
         .trailer_written     (trailer_written),
         .frame_start         (frame_start),
         .config_update       (config_update),
@@ -275,7 +279,8 @@
         .cfg_floor_min       (snapshot_floor_min),
         .cfg_clean_mult      (snapshot_clean_mult),
         .cfg_clean_iterations(snapshot_clean_iterations),
-        .cfg_det_threshold   (snapshot_det_threshold)
+        .cfg_det_threshold   (snapshot_det_threshold),
+        .cfg_channel_enable  (snapshot_channel_enable)
     );
 
     // CHANNEL 0
@@ -294,6 +299,7 @@
         .clean_mult          (snapshot_clean_mult),
         .clean_iterations    (snapshot_clean_iterations),
         .ready               (record_ready[0]),
+        .channel_on          (snapshot_channel_enable[0]),
         .channel_rst_n       (channel0_rst_n),
         .seq_code_valid      (channel0_seq_code_valid),
         .seq_code_chirp      (channel0_seq_code_chirp),
@@ -364,6 +370,7 @@
         .clean_mult          (snapshot_clean_mult),
         .clean_iterations    (snapshot_clean_iterations),
         .ready               (record_ready[1]),
+        .channel_on          (snapshot_channel_enable[1]),
         .channel_rst_n       (channel1_rst_n),
         .seq_code_valid      (channel1_seq_code_valid),
         .seq_code_chirp      (channel1_seq_code_chirp),
@@ -434,6 +441,7 @@
         .clean_mult          (snapshot_clean_mult),
         .clean_iterations    (snapshot_clean_iterations),
         .ready               (record_ready[2]),
+        .channel_on          (snapshot_channel_enable[2]),
         .channel_rst_n       (channel2_rst_n),
         .seq_code_valid      (channel2_seq_code_valid),
         .seq_code_chirp      (channel2_seq_code_chirp),
@@ -504,6 +512,7 @@
         .clean_mult          (snapshot_clean_mult),
         .clean_iterations    (snapshot_clean_iterations),
         .ready               (record_ready[3]),
+        .channel_on          (snapshot_channel_enable[3]),
         .channel_rst_n       (channel3_rst_n),
         .seq_code_valid      (channel3_seq_code_valid),
         .seq_code_chirp      (channel3_seq_code_chirp),
@@ -563,6 +572,8 @@
         .clk           (core_clk),
         .rst_n         (core_reset_n),
         .scan_en       (scan_en),
+        .channel_on    (snapshot_channel_enable),
+        .frame_start   (frame_start),
         .record_valid  (record_valid),
         .record_end    (record_end),
         .record_doppler(record_doppler),
