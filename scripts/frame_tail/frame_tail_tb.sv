`timescale 1ns / 1ps

module frame_tail_tb;

    localparam int CHANNELS = 4;
    localparam int PASS_CYCLES = 38;
    int     last_done_base = 5400;  // well after range bin 62's scan, with room for 16 peaks

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint clock_count = 0;
    longint trial_start = 0;
    longint cycle;

    always #4 clk = ~clk;
    always @(posedge clk) clock_count <= clock_count + 1;
    assign cycle = clock_count - trial_start;

    // ENGINE STIMULUS
    logic        rec_valid [CHANNELS];
    logic        rec_end [CHANNELS];
    logic        fifo_empty [CHANNELS];

    // CHANNELS
    logic        peak_ready [CHANNELS];
    logic        peak_valid [CHANNELS];
    logic        peak_end [CHANNELS];
    logic [5:0]  peak_range [CHANNELS];
    logic [5:0]  peak_doppler [CHANNELS];
    logic [16:0] peak_mag [CHANNELS];
    logic [16:0] peak_floor [CHANNELS];
    logic [3:0]  record_valid;
    logic [3:0]  record_end;
    logic [5:0]  record_doppler [4];
    logic [16:0] record_mag [4];
    logic [16:0] record_floor [4];
    logic [3:0]  record_ready;
    logic        channel_rst_n [CHANNELS];
    logic [5:0]  doppler_value [CHANNELS];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        peak_output u_output (
            .clk         (clk),
            .rst_n       (channel_rst_n[c]),
            .scan_en     (1'b0),
            .range_bin   (6'd0),
            .rec_valid   (rec_valid[c]),
            .rec_end     (rec_end[c]),
            .rec_doppler (doppler_value[c]),
            .rec_mag     (rec_end[c] ? 17'd0 : 17'd4000),
            .rec_floor   (17'd10),
            .empty       (fifo_empty[c]),
            .peak_ready  (peak_ready[c]),
            .peak_valid  (peak_valid[c]),
            .peak_end    (peak_end[c]),
            .peak_range  (peak_range[c]),
            .peak_doppler(peak_doppler[c]),
            .peak_mag    (peak_mag[c]),
            .peak_floor  (peak_floor[c])
        );

        logic [5:0]  unused_chirp;
        logic [1:0]  unused_code;
        logic        unused_code_valid;
        logic [6:0]  unused_rank;
        logic [16:0] unused_floor_min;
        logic [7:0]  unused_mult;
        logic [4:0]  unused_iterations;
        logic        unused_tag;

        channel_strip u_strip (
            .clk                 (clk),
            .rst_n               (rst_n),
            .raw_rst_n           (rst_n),
            .test_mode           (1'b0),
            .scan_en             (1'b0),
            .code_valid          (1'b0),
            .code_chirp          (6'd0),
            .code                (2'd0),
            .config_update       (1'b0),
            .floor_rank          (7'd48),
            .floor_min           (17'd1),
            .clean_mult          (8'h80),
            .clean_iterations    (5'd16),
            .ready               (record_ready[c]),
`ifdef RECEIVER_ENABLE
            .channel_on          (1'b1),
`endif
            .channel_rst_n       (channel_rst_n[c]),
            .seq_code_valid      (unused_code_valid),
            .seq_code_chirp      (unused_chirp),
            .seq_code            (unused_code),
            .cfg_floor_rank      (unused_rank),
            .cfg_floor_min       (unused_floor_min),
            .cfg_clean_mult      (unused_mult),
            .cfg_clean_iterations(unused_iterations),
            .peak_ready          (peak_ready[c]),
            .peak_valid          (peak_valid[c]),
            .peak_end            (peak_end[c]),
            .peak_doppler        (peak_doppler[c]),
            .peak_mag            (peak_mag[c]),
            .peak_floor          (peak_floor[c]),
            .stat_tag_error      (1'b0),
            .record_valid        (record_valid[c]),
            .record_end          (record_end[c]),
            .record_doppler      (record_doppler[c]),
            .record_mag          (record_mag[c]),
            .record_floor        (record_floor[c]),
            .tag_error           (unused_tag)
        );
    end

    // TOP PATH
    logic        detector_ready;
    logic        scan_valid;
    logic [5:0]  scan_range;
    logic [5:0]  scan_doppler;
    logic [17:0] scan_sum;
    logic [3:0]  scan_mask;
    logic        buffer_ready;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic        commit;
    logic        trailer_written;
    logic        frame_overflow;
    logic [15:0] frame_count;
    logic        record_dropped;
    logic        det_valid;
    logic [31:0] det_data;
    logic        det_last;

    // Every receiver is on, as CHANNEL_ENABLE is after reset, so the combiner's
    // term for a receiver left out in an open frame never counts.
    combiner u_combiner (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
`ifdef RECEIVER_ENABLE
        .channel_on    (4'hF),
        .frame_start   (1'b0),
`endif
        .record_valid  (record_valid),
        .record_end    (record_end),
        .record_doppler(record_doppler),
        .record_mag    (record_mag),
        .record_floor  (record_floor),
        .record_ready  (record_ready),
        .detector_ready(detector_ready),
        .scan_valid    (scan_valid),
        .scan_range    (scan_range),
        .scan_doppler  (scan_doppler),
        .scan_sum      (scan_sum),
        .scan_mask     (scan_mask)
    );

    threshold_detector u_detector (
        .clk            (clk),
        .rst_n          (rst_n),
        .threshold      (16'h0080),
        .scan_valid     (scan_valid),
        .scan_range     (scan_range),
        .scan_doppler   (scan_doppler),
        .scan_sum       (scan_sum),
        .scan_mask      (scan_mask),
        .ready          (detector_ready),
        .buffer_ready   (buffer_ready),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .commit         (commit),
        .trailer_written(trailer_written),
        .frame_overflow (frame_overflow),
        .frame_count    (frame_count),
        .record_dropped (record_dropped)
    );

    record_buffer u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data  (write_data),
        .commit      (commit),
        .buffer_ready(buffer_ready),
        .det_valid   (det_valid),
        .det_data    (det_data),
        .det_last    (det_last),
        .det_ready   (1'b1)
    );

    // ENGINE MODEL
    // Range bins 0 to 62 send only an end record, each once the FIFO is empty. Range bin 63 sends its
    // peaks one subtract pass apart with the last two cycles before done and the end record between.
    int     peaks [CHANNELS];
    longint done_cycle [CHANNELS];
    int     bin_count [CHANNELS];
    longint next_end [CHANNELS];
    longint peak_cycle [CHANNELS][16];

    task automatic engine_step(input int c);
        rec_valid[c] = 1'b0;
        rec_end[c] = 1'b0;
        if (bin_count[c] < 63) begin
            if (next_end[c] < 0 && fifo_empty[c]) next_end[c] = cycle + 1 + c;
            if (next_end[c] == cycle) begin
                rec_valid[c] = 1'b1;
                rec_end[c] = 1'b1;
                bin_count[c]++;
                next_end[c] = -1;
            end
        end else begin
            for (int j = 0; j < peaks[c]; j++) begin
                if (peak_cycle[c][j] == cycle) rec_valid[c] = 1'b1;
            end
            if (cycle == done_cycle[c] - 1) begin
                rec_valid[c] = 1'b1;
                rec_end[c] = 1'b1;
            end
        end
    endtask

    // TRIALS
    int     worst_tail = 0;
    int     trials = 0;
    longint ready_rise;
    longint first_word;
    int     tail;
    int     histogram [200];
    int     peak_setting = 16;

    task automatic run_trial(input int base, input int offset [CHANNELS]);
        rst_n = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            rec_valid[c] = 1'b0;
            rec_end[c] = 1'b0;
            bin_count[c] = 0;
            next_end[c] = -1;
            doppler_value[c] = 6'(c * 5);
            peaks[c] = peak_setting;
            done_cycle[c] = last_done_base + base + offset[c];
            peak_cycle[c][peaks[c] - 1] = done_cycle[c] - 2;
            for (int j = peaks[c] - 2; j >= 0; j--) begin
                peak_cycle[c][j] = peak_cycle[c][j + 1] - PASS_CYCLES;
            end
        end
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        trial_start = clock_count;
        first_word = -1;
        // rfft_ready of a partition rises in the second cycle after its done
        ready_rise = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (done_cycle[c] + 2 > ready_rise) ready_rise = done_cycle[c] + 2;
        end
        while (first_word < 0) begin
            @(negedge clk);
            for (int c = 0; c < CHANNELS; c++) engine_step(c);
            if (det_valid && cycle >= ready_rise) first_word = cycle;
            if (det_valid && cycle < ready_rise) begin
                $display("ERROR det_valid before the ready rise at cycle %0d", cycle);
                $finish;
            end
            if (cycle > last_done_base + 2000) begin
                $display("ERROR no word by cycle %0d", cycle);
                $finish;
            end
        end
        tail = int'(first_word - ready_rise);
        histogram[tail]++;
        trials++;
        if (tail > worst_tail) begin
            worst_tail = tail;
            $display("tail %0d at base %0d offsets %0d %0d %0d %0d peaks %0d %0d %0d %0d", tail, base,
                     offset[0], offset[1], offset[2], offset[3], peaks[0], peaks[1], peaks[2], peaks[3]);
        end
    endtask

    initial begin
        int offset [CHANNELS];
        int offsets;
        if (!$value$plusargs("peaks=%d", peak_setting)) peak_setting = 16;
        if (!$value$plusargs("base=%d", last_done_base)) last_done_base = 5400;
        if (!$value$plusargs("offsets=%d", offsets)) offsets = 5;
        for (int t = 0; t < 200; t++) histogram[t] = 0;
        // Ten base cycles cover every phase of the credit ready against the last done.
        for (int base = 0; base < 10; base++) begin
            for (int o = 0; o < offsets * offsets * offsets * offsets; o++) begin
                offset[0] = o % offsets;
                offset[1] = (o / offsets) % offsets;
                offset[2] = (o / (offsets * offsets)) % offsets;
                offset[3] = (o / (offsets * offsets * offsets)) % offsets;
                run_trial(base, offset);
            end
        end
        for (int t = 0; t < 200; t++) if (histogram[t] != 0) $display("tail %0d: %0d trials", t, histogram[t]);
        $display("worst tail %0d cycles over %0d trials", worst_tail, trials);
        $finish;
    end

endmodule
