diff -ruN a/tb/slowtime_tb.sv b/tb/slowtime_tb.sv
--- a/tb/slowtime_tb.sv	2026-12-24 00:04:17.290686042 +0000
+++ b/tb/slowtime_tb.sv	2026-12-24 00:04:17.292904862 +0000
@@ -11,7 +11,7 @@
     localparam int CHANNELS = 4;
     localparam int CHIRPS = 64;
     localparam int CELLS = 4096;
-    localparam int MAX_FRAMES = 8;
+    localparam int MAX_FRAMES = 16;
     localparam int MAX_WRITES = 16;
     localparam int MAX_WORDS = 256;
     localparam int MAX_INJECTIONS = 16;
@@ -24,6 +24,7 @@
     localparam int CORE_RESET_CYCLES = 8;
     localparam int HOST_RESET_CYCLES = 4;
     localparam int ACCESS_TIMEOUT = 64;     // host cycles, twice the documented safe time-out
+    localparam int MAX_RACES = 2;
     localparam int MAX_REPORTED = 40;
 
     localparam int DET_HIGH = 0;
@@ -61,9 +62,19 @@
         forever #(core_period_ns / 2.0) core_clk = ~core_clk;
     end
 
+    // A low phase of host_clk can be stretched once, which puts the next rising edge at a chosen
+    // time against core_clk.
+    real host_stretch_ns = 0.0;
+
     initial begin
         #(HOST_PHASE_NS);
-        forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
+        forever begin
+            #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
+            if (!host_clk && host_stretch_ns > 0.0) begin
+                #(host_stretch_ns);
+                host_stretch_ns = 0.0;
+            end
+        end
     end
 
     // DUT
@@ -197,6 +208,7 @@
 
     // ERRORS
     string test_name = "workload";
+    string cases_root = "build/eco/channel_enable/tree/tests/cases";
     string case_directory = "";
     int error_count = 0;
 
@@ -234,6 +246,12 @@
     int          word_total [MAX_FRAMES];  // -1 for a frame cut short by a reset
     logic [31:0] expected_word [MAX_FRAMES][MAX_WORDS];
     logic [31:0] cell_memory [CHANNELS * CELLS];
+    int          stop_cells [MAX_FRAMES][CHANNELS];  // cells sent before the front end stops, -1 for all
+    logic [3:0]  frame_receivers [MAX_FRAMES];       // CHANNEL_ENABLE snapshot of the frame
+    int          early_count [MAX_FRAMES];
+    int          late_count [MAX_FRAMES];
+    logic [7:0]  race_address [MAX_FRAMES][2][MAX_RACES];  // [0] early, [1] late
+    logic [31:0] race_data [MAX_FRAMES][2][MAX_RACES];
     int          repeat_count [MAX_FRAMES];
     int          repeat_channel [MAX_FRAMES][MAX_REPEATS];
     int          repeat_index [MAX_FRAMES][MAX_REPEATS];
@@ -246,6 +264,10 @@
             repeat_count[f] = 0;
             word_total[f] = -1;
             for (int n = 0; n < CHIRPS; n++) expected_code[f][n] = '0;
+            for (int k = 0; k < CHANNELS; k++) stop_cells[f][k] = -1;
+            frame_receivers[f] = 4'hF;
+            early_count[f] = 0;
+            late_count[f] = 0;
         end
     end
 
@@ -301,6 +323,33 @@
                 "aborted": begin
                     word_total[frame] = -1;
                 end
+                "stop": begin
+                    int cells;
+                    status = $fscanf(file, "%d %d", value, cells);
+                    stop_cells[frame][value] = cells;
+                end
+                "receivers": begin
+                    status = $fscanf(file, "%h", word);
+                    frame_receivers[frame] = word[3:0];
+                end
+                "early", "late": begin
+                    int side;
+                    side = (token == "late") ? 1 : 0;
+                    status = $fscanf(file, "%h %h", address, word);
+                    if ((side == 1 ? late_count[frame] : early_count[frame]) == MAX_RACES) begin
+                        report_error($sformatf("more than %0d %s writes in frame %0d of %s", MAX_RACES, token, frame, path));
+                        finish_failed("case data");
+                    end
+                    if (side == 1) begin
+                        race_address[frame][1][late_count[frame]] = address[7:0];
+                        race_data[frame][1][late_count[frame]] = word;
+                        late_count[frame]++;
+                    end else begin
+                        race_address[frame][0][early_count[frame]] = address[7:0];
+                        race_data[frame][0][early_count[frame]] = word;
+                        early_count[frame]++;
+                    end
+                end
                 "repeat": begin
                     status = $fscanf(file, "%d %d %d %h", value, chirp, bin, word);
                     if (repeat_count[frame] == MAX_REPEATS) begin
@@ -338,6 +387,8 @@
     bit    hold_last [CHANNELS];
     int    cells_done_frame [CHANNELS];
     longint last_cell_cycle [MAX_FRAMES][CHANNELS];
+    bit    silent [CHANNELS];                    // stopped until the next core reset
+    bit    finishes_frame [MAX_FRAMES][CHANNELS];  // the front end sends the frame's last cell
 
     // Stream changes for the tags run, applied to one frame only
     int          modified_frame = -1;
@@ -358,7 +409,9 @@
             cells_done_frame[k] = -1;
             restart_after[k] = 0;
             injection_count[k] = 0;
+            silent[k] = 1'b0;
             for (int f = 0; f < MAX_FRAMES; f++) last_cell_cycle[f][k] = 0;
+            for (int f = 0; f < MAX_FRAMES; f++) finishes_frame[f][k] = 1'b1;
         end
     end
 
@@ -378,7 +431,18 @@
     function automatic void build_streams(input int frame);
         for (int k = 0; k < CHANNELS; k++) begin
             int length;
+            int sent;
             length = 0;
+
+            // a stopped front end sends nothing more until a core reset
+            sent = CELLS;
+            if (silent[k]) begin
+                sent = 0;
+            end else if (stop_cells[frame][k] >= 0) begin
+                sent = stop_cells[frame][k];
+                silent[k] = 1'b1;
+            end
+            finishes_frame[frame][k] = (sent == CELLS);
             if (frame == modified_frame) begin
                 if (restart_after[k] > CELLS - 1) begin
                     report_error($sformatf("restart after %0d cells does not fit the stream", restart_after[k]));
@@ -388,7 +452,7 @@
                     length++;
                 end
             end
-            for (int index = 0; index < CELLS; index++) begin
+            for (int index = 0; index < sent; index++) begin
                 cell_t item;
                 if (frame == modified_frame) begin
                     for (int j = 0; j < injection_count[k]; j++) begin
@@ -465,18 +529,30 @@
     int     trailers_since_reset = 0;
     int     distinct_codes [MAX_FRAMES];
     logic [31:0] model_value [256];
+    longint frame_start_cycle [MAX_FRAMES];
+    realtime frame_start_time [MAX_FRAMES];
+    longint start_after_gap [MAX_FRAMES];  // cycles past FRAME_GAP at which the frame started
+
+    // A CHIRP_PERIOD write racing a frame start: the frame may take either value
+    bit     period_trial_armed = 1'b0;
+    int     period_trial_old = 0;
+    int     period_trial_new = 0;
+    bit     period_trial_reached = 1'b0;
 
     initial begin
         for (int n = 0; n < CHIRPS; n++) chirp_cycle[n] = 0;
         for (int f = 0; f < MAX_FRAMES; f++) begin
             distinct_codes[f] = 0;
+            frame_start_cycle[f] = 0;
+            frame_start_time[f] = 0;
+            start_after_gap[f] = -1;
         end
     end
 
     always @(posedge core_clk) begin
         if (core_reset_sample) begin
             if (frame_active && checks_on && frame_index >= 0 && frame_index < frame_total
-                && word_total[frame_index] >= 0) begin
+                && word_total[frame_index] >= 0 && score_frame <= frame_index) begin
                 report_error($sformatf("core reset during frame %0d, which the case expects to finish",
                                        frame_index));
             end
@@ -497,13 +573,16 @@
                     if (frame_active && chirps_seen != CHIRPS) begin
                         report_error($sformatf("frame %0d had %0d chirp starts", frame_index, chirps_seen));
                     end
+                    if (frame_active && frame_index + 1 < MAX_FRAMES) begin
+                        start_after_gap[frame_index + 1] = cycle - last_chirp_cycle - longint'(frame_gap);
+                    end
                     if (frame_active && cycle - last_chirp_cycle < longint'(frame_gap)) begin
                         report_error($sformatf("frame start %0d cycles after the last chirp start, FRAME_GAP %0d",
                                                cycle - last_chirp_cycle, frame_gap));
                     end
                     if (frame_active) begin
                         for (int k = 0; k < CHANNELS; k++) begin
-                            if (cells_done_frame[k] != frame_index) begin
+                            if (finishes_frame[frame_index][k] && cells_done_frame[k] != frame_index) begin
                                 report_error($sformatf("frame started before channel %0d took all cells of frame %0d",
                                                        k, frame_index));
                             end
@@ -516,10 +595,16 @@
                     frame_period = (model_value[ADDR_CHIRP_PERIOD] < MIN_CHIRP_PERIOD) ?
                                    MIN_CHIRP_PERIOD : int'(model_value[ADDR_CHIRP_PERIOD]);
                     frame_gap = int'(model_value[ADDR_FRAME_GAP]);
+                    if (period_trial_armed) begin
+                        frame_period = 0;
+                        period_trial_armed = 1'b0;
+                    end
                     if (frame_index >= frame_total) begin
                         report_error($sformatf("frame start %0d, the case has %0d frames", frame_index, frame_total));
                         finish_failed("unexpected frame");
                     end
+                    frame_start_cycle[frame_index] = cycle;
+                    frame_start_time[frame_index] = $realtime;
                     load_frame_cells(frame_index);
                     if (frames_since_reset - trailers_since_reset > 3) begin
                         report_error($sformatf("%0d frames started since reset but only %0d trailers taken",
@@ -527,6 +612,13 @@
                     end
                 end else if (!frame_active || chirps_seen >= CHIRPS) begin
                     report_error("tx_chirp_start outside a frame");
+                end else if (frame_period == 0 && chirps_seen == 1) begin
+                    frame_period = int'(cycle - last_chirp_cycle);
+                    period_trial_reached = (frame_period == period_trial_new);
+                    if (frame_period != period_trial_old && frame_period != period_trial_new) begin
+                        report_error($sformatf("chirp 1 started %0d cycles after chirp 0, expected %0d or %0d",
+                                               frame_period, period_trial_old, period_trial_new));
+                    end
                 end else if (cycle - last_chirp_cycle != longint'(frame_period)) begin
                     report_error($sformatf("chirp %0d started %0d cycles after the previous one, expected %0d",
                                            chirps_seen, cycle - last_chirp_cycle, frame_period));
@@ -567,6 +659,7 @@
             if (core_reset_sample) begin
                 stream_length[k] = 0;
                 stream_position[k] = 0;
+                silent[k] = 1'b0;
                 stray_length[k] = 0;
                 stray_position[k] = 0;
                 rfft_valid[k] <= 1'b0;
@@ -728,12 +821,15 @@
     bit     awaiting_first_word = 1'b1;
     int     tail_frames = 0;
     longint worst_tail = 0;
+    int     tail_frame = 0;                 // frame whose first word is awaited
+    longint tail_of_frame [MAX_FRAMES];     // -1 where the tail was not measured
 
     initial begin
         for (int k = 0; k < CHANNELS; k++) begin
             ready_rise_cycle[k] = 0;
             ready_before[k] = 1'b0;
         end
+        for (int f = 0; f < MAX_FRAMES; f++) tail_of_frame[f] = -1;
     end
 
     always @(posedge core_clk) begin
@@ -750,15 +846,22 @@
             if (det_valid_sample && awaiting_first_word) begin
                 longint finished;
                 bit all_ready;
+                logic [3:0] receivers;
+
+                // Only the partitions of enabled receivers count, and with none the frame has no tail
+                while (tail_frame < frame_total && word_total[tail_frame] < 0) tail_frame++;
+                receivers = (tail_frame < MAX_FRAMES) ? frame_receivers[tail_frame] : 4'hF;
                 finished = 0;
-                all_ready = 1'b1;
+                all_ready = (receivers != 4'h0);
                 for (int k = 0; k < CHANNELS; k++) begin
+                    if (!receivers[k]) continue;
                     if (ready_rise_cycle[k] > finished) finished = ready_rise_cycle[k];
                     if (!ready_sample[k]) all_ready = 1'b0;
                 end
                 if (all_ready && finished > dma_idle_cycle) begin
                     $display("first word %0d cycles after the last partition finished", cycle - finished);
                     tail_frames++;
+                    if (tail_frame < MAX_FRAMES) tail_of_frame[tail_frame] = cycle - finished;
                     if (cycle - finished > worst_tail) worst_tail = cycle - finished;
                     if (cycle - finished > TAIL_LIMIT) begin
                         report_error($sformatf("first word of a frame %0d cycles after the last partition finished, limit %0d",
@@ -771,6 +874,7 @@
             if (det_valid_sample && det_ready && det_last_sample) begin
                 awaiting_first_word = 1'b1;
                 dma_idle_cycle = cycle;
+                tail_frame++;
             end
         end
     end
@@ -906,7 +1010,8 @@
     endtask
 
     function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
-        if (is_setting(address)) model_value[address] = data & field_mask(address);
+        if (address == ADDR_CHANNEL_ENABLE) model_value[address] &= data & field_mask(address);
+        else if (is_setting(address)) model_value[address] = data & field_mask(address);
     endfunction
 
     task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
@@ -938,7 +1043,7 @@
     endfunction
 
     task automatic check_settings();
-        for (int a = 0; a <= ADDR_DET_THRESHOLD; a++) reg_check(8'(a), expected_setting(8'(a)));
+        for (int a = 0; a <= ADDR_CHANNEL_ENABLE; a++) reg_check(8'(a), expected_setting(8'(a)));
     endtask
 
     task automatic apply_writes(input int frame);
@@ -975,7 +1080,9 @@
         bit done;
         forever begin
             done = 1'b1;
-            for (int k = 0; k < CHANNELS; k++) if (cells_done_frame[k] < frame) done = 1'b0;
+            for (int k = 0; k < CHANNELS; k++) begin
+                if (cells_done_frame[k] < frame && finishes_frame[frame][k]) done = 1'b0;
+            end
             if (done) break;
             @(posedge core_clk);
         end
@@ -1073,6 +1180,8 @@
         end
         reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
         reg_check(ADDR_STATUS, 32'h0);
+        reg_write_value(ADDR_CHANNEL_ENABLE, 32'hFFFF_FFFF);
+        reg_check(ADDR_CHANNEL_ENABLE, 32'hF);
         check_settings();
 
         for (int a = ADDR_CONTROL; a <= ADDR_DET_THRESHOLD; a++) reg_write_value(8'(a), reset_value(8'(a)));
@@ -1534,10 +1643,363 @@
         check_quiet_status(frame_total);
     endtask
 
+    // RECEIVER ENABLE
+    localparam int CALIBRATION_TRIALS = 7;
+    localparam int LEFT_OUT_WAIT = 20000;  // cycles, several times a frame with every receiver left out
+
+    int reset_writes_kept = 0;    // core reset before reg_ack rose
+    int reset_writes_lost = 0;
+    int reset_writes_cleared = 0; // core reset after reg_ack rose
+    int reset_writes_late = 0;
+    bit trial_acknowledged = 1'b0;
+
+    always @(posedge reg_ack) trial_acknowledged = 1'b1;
+
+    // From the last cell taken on an enabled receiver's rfft port to the trailer's transfer
+    function automatic longint frame_time(input int frame);
+        longint last_cell;
+        last_cell = 0;
+        for (int k = 0; k < CHANNELS; k++) begin
+            if (frame_receivers[frame][k] && last_cell_cycle[frame][k] > last_cell) last_cell = last_cell_cycle[frame][k];
+        end
+        return trailer_cycle[frame] - last_cell;
+    endfunction
+
+    task automatic wait_frame_scored_within(input int frame, input int cycles);
+        repeat (cycles) begin
+            if (score_frame > frame) return;
+            @(posedge core_clk);
+        end
+        report_error($sformatf("frame %0d did not end within %0d cycles", frame, cycles));
+        finish_failed("frame held up");
+    endtask
+
+    // Start of the next frame, FRAME_GAP after the last chirp start of the current one
+    function automatic longint predicted_start(input longint start_delay);
+        return chirp_cycle[CHIRPS - 1] + longint'(frame_gap) + start_delay;
+    endfunction
+
+    // Launches a write from the host_clk edge that lies distance_ns before the core edge at which the
+    // sequencer monitor sees cycle target. One low phase of host_clk is stretched to put the edge there.
+    task automatic write_at_distance(input logic [7:0] address, input logic [31:0] data, input int frame,
+                                     input longint target, input real distance_ns);
+        realtime launch;
+        logic [31:0] unused;
+        bit done;
+        launch = frame_start_time[frame] + real'(target - frame_start_cycle[frame]) * core_period_ns - distance_ns;
+        forever begin
+            @(posedge host_clk);
+            if ($realtime + 2.0 * HOST_PERIOD_NS > launch) break;
+        end
+        if (launch - $realtime < HOST_PERIOD_NS) begin
+            report_error($sformatf("write of %s %0.2f ns before cycle %0d asked for too late", register_name(address),
+                                   distance_ns, target));
+            return;
+        end
+        host_stretch_ns = launch - $realtime - HOST_PERIOD_NS;
+        @(posedge host_clk);
+        host_access_now(1'b1, address, data, unused, done);
+        if (done) model_write(address, data);
+    endtask
+
+    task automatic check_predicted_start(input int frame, input longint predicted);
+        if (frame_start_cycle[frame] != predicted) begin
+            report_error($sformatf("frame %0d started in cycle %0d, %0d cycles after the expected one", frame,
+                                   frame_start_cycle[frame], frame_start_cycle[frame] - predicted));
+        end
+    endtask
+
+    task automatic test_channel_enable();
+        longint all_four;
+        longint left_out;
+        det_mode = DET_HIGH;
+
+        // a frame held up by a receiver that is left out fails the run long before the usual watchdog
+        watchdog_cycles = 500_000;
+
+        // The slowest workload frame with all four receivers, then again with channel 3 left out.
+        // Channel 3 is cleared in frame 0's process phase, which must leave frame 0 as it is.
+        apply_writes(0);
+        reg_write_value(ADDR_CONTROL, 32'd1);
+        wait_cells_done(0);
+        wait_core_cycles(50);
+        apply_writes(1);
+        check_settings();
+
+        // frame 2's writes hold a 1 for the cleared bit, which leaves it 0
+        wait_cells_done(1);
+        wait_core_cycles(50);
+        apply_writes(2);
+        check_settings();
+        hold_last[2] = 1'b1;
+        wait_frames_scored(1);
+
+        all_four = frame_time(0);
+        left_out = frame_time(1);
+        $display("frame 0 with all receivers %0d cycles (tail %0d), frame 1 with channel 3 left out %0d cycles (tail %0d)",
+                 all_four, tail_of_frame[0], left_out, tail_of_frame[1]);
+        if (left_out > all_four) begin
+            report_error($sformatf("frame with channel 3 left out takes %0d cycles, with all receivers %0d",
+                                   left_out, all_four));
+        end
+        if (tail_of_frame[0] < 0 || tail_of_frame[1] < 0) begin
+            report_error("the tail of a frame of the slow pair was not measured");
+        end else if (tail_of_frame[1] > tail_of_frame[0]) begin
+            report_error($sformatf("tail with channel 3 left out %0d cycles, with all receivers %0d",
+                                   tail_of_frame[1], tail_of_frame[0]));
+        end
+        $display("FIGURE frame_cycles_all_receivers %0d", all_four);
+        $display("FIGURE frame_cycles_receiver_left_out %0d", left_out);
+
+        // Frame 2: channel 3's front end stops in mid-frame and sends nothing more (ECO-1). Channel 2
+        // holds back its last cell while frame 3's write clears it, so it runs behind the others
+        // through the process phase and frame 2's range bins must still wait for it.
+        while (!(frame_index == 2 && cells_done_frame[0] >= 2 && cells_done_frame[1] >= 2
+                 && stream_position[2] == stream_length[2] - 1)) begin
+            @(posedge core_clk);
+        end
+        wait_core_cycles(50);
+        apply_writes(3);
+        check_settings();
+        wait_core_cycles(3000);
+        hold_last[2] = 1'b0;
+        wait_cells_done(2);
+        wait_core_cycles(50);
+
+        // frame 3 leaves out channels 2 and 3, and a host reset alone in its ingest leaves CHANNEL_ENABLE
+        // as it is
+        wait_chirp(3, 30);
+        @(posedge host_clk);
+        host_reset_pulse();
+        check_settings();
+        wait_cells_done(3);
+        wait_core_cycles(50);
+        apply_writes(4);
+
+        // frame 4: a core reset alone in the ingest sets every bit again
+        wait_chirp(4, 20);
+        core_reset_pulse();
+        @(posedge host_clk);
+        check_settings();
+        check_quiet_status(0);
+
+        // frame 5: channel 3 streams again and counts
+        apply_writes(5);
+        reg_write_value(ADDR_CONTROL, 32'd1);
+        wait_cells_done(5);
+        wait_core_cycles(50);
+        reg_write_value(ADDR_CONTROL, 32'd0);
+        wait_frames_scored(5);
+        check_quiet_status(1);
+    endtask
+
+    // A write of 0x5 with a core reset asserted offset core cycles after the request rises. Once
+    // reg_ack has risen the reset must clear the write. Before that the register may hold 0xF or 0x5.
+    task automatic channel_enable_reset_trial(input int offset);
+        logic [31:0] data;
+        logic [31:0] observed;
+        bit done;
+        bit acknowledged;
+        @(posedge host_clk);
+        trial_acknowledged = 1'b0;
+        fork
+            host_access_now(1'b1, ADDR_CHANNEL_ENABLE, 32'h5, data, done);
+            begin
+                wait_core_cycles(offset);
+                acknowledged = trial_acknowledged;
+                assert_core_reset();
+                repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+                core_rst_n <= 1'b1;
+                while (access_in_flight) @(posedge host_clk);
+            end
+        join
+        reg_read_value(ADDR_CHANNEL_ENABLE, observed);
+        if (acknowledged) begin
+            reset_writes_late++;
+            if (observed === 32'hF) reset_writes_cleared++;
+        end else if (observed === 32'h5) begin
+            reset_writes_kept++;
+        end else if (observed === 32'hF) begin
+            reset_writes_lost++;
+        end
+        if (observed !== 32'hF && (acknowledged || observed !== 32'h5)) begin
+            string when;
+            when = acknowledged ? "after" : "before";
+            report_error($sformatf("core reset %0d core cycles into a write of 0x5, %s reg_ack: CHANNEL_ENABLE 0x%08h",
+                                   offset, when, observed));
+        end
+        model_value[ADDR_CHANNEL_ENABLE] = observed;
+    endtask
+
+    // A write of 0x6 that waits through a second core reset must land on the reset value
+    task automatic channel_enable_double_reset(input int lengthen);
+        logic [31:0] data;
+        bit done;
+        @(posedge core_clk);
+        assert_core_reset();
+        repeat (CORE_RESET_CYCLES + lengthen) @(posedge core_clk);
+        core_rst_n <= 1'b1;
+        fork
+            begin
+                @(posedge host_clk);
+                host_access_now(1'b1, ADDR_CHANNEL_ENABLE, 32'h6, data, done);
+            end
+            begin
+                repeat (8) @(posedge core_clk);
+                assert_core_reset();
+                repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+                core_rst_n <= 1'b1;
+            end
+        join
+        if (!done) report_error("write of CHANNEL_ENABLE between two core resets did not finish");
+        model_write(ADDR_CHANNEL_ENABLE, 32'h6);
+        reg_check(ADDR_CHANNEL_ENABLE, 32'h6);
+    endtask
+
+    task automatic test_channel_snapshot();
+        logic [31:0] data;
+        bit done;
+        longint start;
+        int span;
+        longint start_delay;
+        longint predicted;
+        real reach;
+        real miss;
+        bit reached_seen;
+        bit missed_seen;
+        int first;
+        string outcome;
+        det_mode = DET_HIGH;
+        watchdog_cycles = 400_000;
+
+        // register: reset value, clear only, kept by a host reset, set by a core reset
+        reg_check(ADDR_ID, ID_VALUE);
+        reg_check(ADDR_CHANNEL_ENABLE, 32'hF);
+        reg_write_value(ADDR_CHANNEL_ENABLE, 32'h0000_000B);
+        reg_check(ADDR_CHANNEL_ENABLE, 32'hB);
+        reg_write_value(ADDR_CHANNEL_ENABLE, 32'hFFFF_FFFF);
+        reg_check(ADDR_CHANNEL_ENABLE, 32'hB);
+        @(posedge host_clk);
+        host_reset_pulse();
+        check_settings();
+        core_reset_pulse();
+        check_settings();
+
+        // core reset in every core cycle of a write, then writes that wait through a second reset
+        @(posedge host_clk);
+        start = cycle;
+        host_access_now(1'b0, ADDR_CHANNEL_ENABLE, '0, data, done);
+        span = int'(cycle - start) + 4;
+        for (int offset = 0; offset < span; offset++) channel_enable_reset_trial(offset);
+        $display("core reset in a write of CHANNEL_ENABLE before reg_ack: kept in %0d of %0d trials",
+                 reset_writes_kept, reset_writes_kept + reset_writes_lost);
+        $display("core reset in a write of CHANNEL_ENABLE after reg_ack: cleared in %0d of %0d trials",
+                 reset_writes_cleared, reset_writes_late);
+        for (int lengthen = 0; lengthen < 5; lengthen++) channel_enable_double_reset(lengthen);
+        core_reset_pulse();
+        check_settings();
+
+        // Frames 0 to 8 leave every receiver out and have no cells, so each is its trailer alone and
+        // the next starts FRAME_GAP after the last chirp start. A CHIRP_PERIOD write launched at a set
+        // distance before that start shows at chirp 1 whether the snapshot took it, and halving the
+        // interval finds the distance at which a write lands in the cycle of the start.
+        apply_writes(0);
+        reg_write_value(ADDR_CONTROL, 32'd1);
+        wait_chirp(1, 0);
+        start_delay = start_after_gap[1];
+        reach = 201.0;
+        miss = 1.0;
+        reached_seen = 1'b0;
+        missed_seen = 1'b0;
+        for (int trial = 0; trial < CALIBRATION_TRIALS; trial++) begin
+            int frame;
+            real distance;
+            logic [31:0] value;
+            frame = trial + 1;
+            wait_chirp(frame, CHIRPS - 1);
+            predicted = predicted_start(start_delay);
+            distance = (reach + miss) / 2.0;
+            value = (model_value[ADDR_CHIRP_PERIOD] == 32'd80) ? 32'd88 : 32'd80;
+            period_trial_old = int'(model_value[ADDR_CHIRP_PERIOD]);
+            period_trial_new = int'(value);
+            period_trial_armed = 1'b1;
+            write_at_distance(ADDR_CHIRP_PERIOD, value, frame, predicted, distance);
+            wait_chirp(frame + 1, 1);
+            check_predicted_start(frame + 1, predicted);
+            if (period_trial_reached) begin
+                reach = distance;
+                reached_seen = 1'b1;
+            end else begin
+                miss = distance;
+                missed_seen = 1'b1;
+            end
+            outcome = period_trial_reached ? "taken" : "missed";
+            $display("CHIRP_PERIOD written %0.2f ns before the start of frame %0d: %s", distance, frame + 1, outcome);
+        end
+        if (!reached_seen || !missed_seen) begin
+            report_error($sformatf("the trials did not find where a write meets the frame start (%0.2f to %0.2f ns)",
+                                   miss, reach));
+        end
+        reg_write_value(ADDR_CONTROL, 32'd0);
+        wait_frames_scored(CALIBRATION_TRIALS + 1);
+        core_reset_pulse();
+        check_settings();
+
+        // Channel 3 alone is enabled and the other front ends stop in mid-frame (ECO-1). Clearing
+        // channel 3 from where CHIRP_PERIOD was missed lands in the cycle of the next frame's start,
+        // so that frame keeps channel 3 and the one after it has no receiver.
+        first = CALIBRATION_TRIALS + 2;
+        apply_writes(first);
+        reg_write_value(ADDR_CONTROL, 32'd1);
+        wait_cells_done(first);
+        wait_core_cycles(50);
+        apply_writes(first + 1);
+        predicted = predicted_start(start_delay);
+        $display("CHANNEL_ENABLE written %0.2f ns before the start of frame %0d", miss - 3.0, first + 1);
+        write_at_distance(race_address[first + 1][1][0], race_data[first + 1][1][0], first, predicted, miss - 3.0);
+        wait_chirp(first + 1, 0);
+        check_predicted_start(first + 1, predicted);
+        check_settings();
+        wait_cells_done(first + 1);
+        wait_core_cycles(50);
+        apply_writes(first + 2);
+        wait_chirp(first + 2, 0);
+        reg_write_value(ADDR_CONTROL, 32'd0);
+        wait_frame_scored_within(first + 2, LEFT_OUT_WAIT);
+        check_quiet_status(3);
+        core_reset_pulse();
+        check_settings();
+
+        // The same with the write one core cycle earlier, so the next frame has no receiver. A host
+        // reset alone in the ingest before it leaves CHANNEL_ENABLE as it is.
+        apply_writes(first + 3);
+        reg_write_value(ADDR_CONTROL, 32'd1);
+        wait_chirp(first + 3, 30);
+        @(posedge host_clk);
+        host_reset_pulse();
+        check_settings();
+        wait_cells_done(first + 3);
+        wait_core_cycles(50);
+        apply_writes(first + 4);
+        predicted = predicted_start(start_delay);
+        $display("CHANNEL_ENABLE written %0.2f ns before the start of frame %0d", reach + 3.0, first + 4);
+        write_at_distance(race_address[first + 4][0][0], race_data[first + 4][0][0], first + 3, predicted, reach + 3.0);
+        wait_chirp(first + 4, 0);
+        check_predicted_start(first + 4, predicted);
+        reg_write_value(ADDR_CONTROL, 32'd0);
+        wait_frame_scored_within(first + 4, LEFT_OUT_WAIT);
+
+        // every receiver stays left out, and no trailer may follow without a frame start
+        wait_core_cycles(LEFT_OUT_WAIT);
+        check_settings();
+        check_quiet_status(2);
+    endtask
+
     // MAIN
     initial begin
         if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-        case_directory = {"tests/cases/", test_name};
+        void'($value$plusargs("cases=%s", cases_root));
+        case_directory = {cases_root, "/", test_name};
         $display("test %s", test_name);
 
         // Both resets are pulsed twice from the start. From a random state a synchronized reset may
@@ -1578,6 +2040,8 @@
             "reset_sweep":    test_reset_sweep();
             "single_target":  begin load_manifest(); test_single_target(); end
             "review_cases":   begin load_manifest(); test_review_cases(); end
+            "channel_enable": begin load_manifest(); test_channel_enable(); end
+            "channel_snapshot": begin load_manifest(); test_channel_snapshot(); end
             default: begin
                 report_error($sformatf("unknown test %s", test_name));
             end
diff -ruN a/tb/slowtime_tb_pkg.sv b/tb/slowtime_tb_pkg.sv
--- a/tb/slowtime_tb_pkg.sv	2026-12-24 00:04:17.300990644 +0000
+++ b/tb/slowtime_tb_pkg.sv	2026-12-24 00:04:17.303372561 +0000
@@ -11,21 +11,22 @@
     localparam logic [7:0] ADDR_CLEAN_MULT    = 8'h07;
     localparam logic [7:0] ADDR_CLEAN_ITER    = 8'h08;
     localparam logic [7:0] ADDR_DET_THRESHOLD = 8'h09;
+    localparam logic [7:0] ADDR_CHANNEL_ENABLE = 8'h0A;
     localparam logic [7:0] ADDR_STATUS        = 8'h10;
     localparam logic [7:0] ADDR_FRAME_COUNT   = 8'h11;
     localparam logic [7:0] ADDR_TAG_ERRORS    = 8'h12;
     localparam logic [7:0] ADDR_DROPPED       = 8'h13;
 
-    localparam logic [31:0] ID_VALUE = 32'h534C_5431;
+    localparam logic [31:0] ID_VALUE = 32'h534C_5432;
 
     localparam int MIN_CHIRP_PERIOD = 80;
 
     function automatic bit is_setting(input logic [7:0] address);
-        return address >= ADDR_CONTROL && address <= ADDR_DET_THRESHOLD;
+        return address >= ADDR_CONTROL && address <= ADDR_CHANNEL_ENABLE;
     endfunction
 
     function automatic bit is_mapped(input logic [7:0] address);
-        return address <= ADDR_DET_THRESHOLD || (address >= ADDR_STATUS && address <= ADDR_DROPPED);
+        return address <= ADDR_CHANNEL_ENABLE || (address >= ADDR_STATUS && address <= ADDR_DROPPED);
     endfunction
 
     function automatic logic [31:0] field_mask(input logic [7:0] address);
@@ -39,6 +40,7 @@
             ADDR_CLEAN_MULT:    return 32'h0000_00FF;
             ADDR_CLEAN_ITER:    return 32'h0000_001F;
             ADDR_DET_THRESHOLD: return 32'h0000_FFFF;
+            ADDR_CHANNEL_ENABLE: return 32'h0000_000F;
             default:            return 32'h0000_0000;
         endcase
     endfunction
@@ -54,6 +56,7 @@
             ADDR_CLEAN_MULT:    return 32'h80;
             ADDR_CLEAN_ITER:    return 32'd16;
             ADDR_DET_THRESHOLD: return 32'h80;
+            ADDR_CHANNEL_ENABLE: return 32'hF;
             default:            return 32'd0;
         endcase
     endfunction
@@ -70,6 +73,7 @@
             ADDR_CLEAN_MULT:    return "CLEAN_MULT";
             ADDR_CLEAN_ITER:    return "CLEAN_ITER";
             ADDR_DET_THRESHOLD: return "DET_THRESHOLD";
+            ADDR_CHANNEL_ENABLE: return "CHANNEL_ENABLE";
             ADDR_STATUS:        return "STATUS";
             ADDR_FRAME_COUNT:   return "FRAME_COUNT";
             ADDR_TAG_ERRORS:    return "TAG_ERRORS";
