// Front-end unit testbench

`timescale 1ns / 1ps

module tb_front;

    parameter int POINTS_LOG2 = 8;

    localparam int GRID_BITS = 32 - POINTS_LOG2;
    localparam int WINDOW_WORDS = 1 << (POINTS_LOG2 - 1);
    localparam int WINDOW_BITS = (POINTS_LOG2 == 10) ? 9 : 8;
    localparam int MAXIMUM = 65536;

    logic clk = 1'b0;
    logic reset_n;
    logic memory_hold;
    logic scan_en = 1'b0;

    logic [23:0] sample_data;
    logic        sample_valid;
    logic        sample_sweep;
    logic        run;
    logic [3:0]  kp_shift;
    logic [3:0]  ki_shift;
    logic [11:0] reference_phase;
    logic        waiting_below_three;
    logic        waiting_below_four;

    logic        warp_request;
    logic        warp_write;
    logic [8:0]  warp_address;
    logic [31:0] warp_write_data;
    logic        warp_grant;
    logic [31:0] warp_read_data;
    logic        warp_read_valid;

    logic                   window_request;
    logic                   window_write;
    logic [WINDOW_BITS-1:0] window_address;
    logic [15:0]            window_write_data;
    logic                   window_grant;
    logic [31:0]            window_read_data;
    logic                   window_read_valid;

    logic                 clamp_low;
    logic                 clamp_high;
    logic                 running;
    logic [15:0]          sweep_number;
    logic                 start;
    logic                 stream_valid;
    logic [11:0]          stream_signal;
    logic                 stream_crossing;
    logic [GRID_BITS-1:0] stream_residue;
    logic [GRID_BITS-1:0] stream_step;
    logic                 stream_boundary;
    logic                 stream_half;
    logic [15:0]          stream_sweep;
    logic                 stream_start;
    logic                 stream_stop;
    logic                 stream_clamp;

    logic        fft_step_next;
    logic [13:0] fft_point;
    logic        record_done;
    logic [20:0] record_info;
    logic        record_stale;
    logic        drop_excess;
    logic        drop_queue;
    logic        fill;
    logic        invalid_record;

    always #5 clk = ~clk;

    tracker #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_tracker (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .scan_mode        (1'b0),
        .memory_hold      (memory_hold),
        .sample_data      (sample_data),
        .sample_valid     (sample_valid),
        .sample_sweep     (sample_sweep),
        .run              (run),
        .kp_shift         (kp_shift),
        .ki_shift         (ki_shift),
        .reference_phase  (reference_phase),
        .waiting_below_three (waiting_below_three),
        .waiting_below_four  (waiting_below_four),
        .table_request    (warp_request),
        .table_write      (warp_write),
        .table_address    (warp_address),
        .table_write_data (warp_write_data),
        .table_grant      (warp_grant),
        .table_read_data  (warp_read_data),
        .table_read_valid (warp_read_valid),
        .clamp_low        (clamp_low),
        .clamp_high       (clamp_high),
        .running          (running),
        .sweep_number     (sweep_number),
        .start            (start),
        .stream_valid     (stream_valid),
        .stream_signal    (stream_signal),
        .stream_crossing  (stream_crossing),
        .stream_residue   (stream_residue),
        .stream_step      (stream_step),
        .stream_boundary  (stream_boundary),
        .stream_half      (stream_half),
        .stream_sweep     (stream_sweep),
        .stream_start     (stream_start),
        .stream_stop      (stream_stop),
        .stream_clamp     (stream_clamp)
    );

    resampler #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_resampler (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .scan_mode        (1'b0),
        .memory_hold      (memory_hold),
        .start            (start),
        .stream_valid     (stream_valid),
        .stream_signal    (stream_signal),
        .stream_crossing  (stream_crossing),
        .stream_residue   (stream_residue),
        .stream_step      (stream_step),
        .stream_boundary  (stream_boundary),
        .stream_half      (stream_half),
        .stream_sweep     (stream_sweep),
        .stream_start     (stream_start),
        .stream_stop      (stream_stop),
        .stream_clamp     (stream_clamp),
        .table_request    (window_request),
        .table_write      (window_write),
        .table_address    (window_address),
        .table_write_data (window_write_data),
        .table_grant      (window_grant),
        .table_read_data  (window_read_data),
        .table_read_valid (window_read_valid),
        .fft_step_next    (fft_step_next),
        .fft_point        (fft_point),
        .record_done      (record_done),
        .record_info      (record_info),
        .record_stale     (record_stale),
        .waiting_below_three (waiting_below_three),
        .waiting_below_four  (waiting_below_four),
        .drop_excess      (drop_excess),
        .drop_queue       (drop_queue),
        .fill             (fill),
        .invalid_record   (invalid_record)
    );

    // Expected results from the reference model
    logic [31:0]  warp_words [512];
    logic [15:0]  window_words [WINDOW_WORDS];
    logic [26:0]  sample_lines [MAXIMUM];
    logic [135:0] stream_expected [MAXIMUM];
    logic [31:0]  arrival_expected [MAXIMUM];
    logic [31:0]  fft_expected [MAXIMUM];
    logic [55:0]  record_expected [256];
    logic [31:0]  excess_expected [MAXIMUM];
    logic [31:0]  counts [16];
    logic [23:0]  correction_history [3];

    string folder;
    int    errors = 0;
    int    cycle = -1;
    int    lines;
    int    total_cycles;
    int    stream_index = 0;
    int    arrival_index = 0;
    int    fft_index = 0;
    int    record_index = 0;
    int    excess_index = 0;
    int    stream_cycle = 0;
    int    arrival_cycle = 0;
    int    fft_cycle = 0;
    int    drop_total = 0;
    int    fill_total = 0;
    int    invalid_total = 0;
    int    low_total = 0;
    int    high_total = 0;
    int    table_reads = 0;
    logic  low_seen = 1'b0;
    logic  high_seen = 1'b0;
    logic  step_seen = 1'b0;
    logic  sampling = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // Access a table through the request and grant handshake
    task automatic warp_access(input logic write, input logic [8:0] address, input logic [31:0] data);
        warp_request = 1'b1;
        warp_write = write;
        warp_address = address;
        warp_write_data = data;
        #1;
        while (!warp_grant) begin
            @(negedge clk);
            #1;
        end
        if (u_tracker.prefetch_due) begin
            fail("warp grant in a cycle of a datapath read");
        end
        @(negedge clk);
        warp_request = 1'b0;
        if (!write) begin
            if (warp_read_valid) begin
                fail("warp read data one cycle after the grant");
            end
            @(negedge clk);
            table_reads++;
            if (!warp_read_valid || warp_read_data !== warp_words[address]) begin
                fail($sformatf("warp read %0d gave %h valid %b", address, warp_read_data, warp_read_valid));
            end
        end
    endtask

    task automatic window_access(input logic write, input logic [WINDOW_BITS-1:0] address, input logic [15:0] data);
        window_request = 1'b1;
        window_write = write;
        window_address = address;
        window_write_data = data;
        #1;
        while (!window_grant) begin
            @(negedge clk);
            #1;
        end
        if (u_resampler.window_read) begin
            fail("window grant in a cycle of a datapath read");
        end
        @(negedge clk);
        window_request = 1'b0;
        if (!write) begin
            if (window_read_valid) begin
                fail("window read data one cycle after the grant");
            end
            @(negedge clk);
            table_reads++;
            if (!window_read_valid || window_read_data !== {16'd0, window_words[address]}) begin
                fail($sformatf("window read %0d gave %h valid %b", address, window_read_data, window_read_valid));
            end
        end
    endtask

    // Check every output of the current cycle against the model
    // Stream entries hold {correction given, correction, phase, step, sweep, signal,
    // cycle step, flags}; arrivals and FFT items hold {cycle step, flag, value};
    // records hold {cycle, stale mark, record_info}.
    task automatic check_cycle();
        logic [135:0] entry;
        logic [31:0]  item;
        logic [55:0]  record;
        logic         processed;
        logic         phase_given;

        // Keep the correction register of the last three cycles
        correction_history[2] = correction_history[1];
        correction_history[1] = correction_history[0];
        correction_history[0] = u_tracker.correction;

        // Tracker stream and clamp events
        if (stream_valid) begin
            entry = stream_expected[stream_index];
            processed = entry[1];
            phase_given = entry[0];
            stream_cycle += int'(entry[23:12]);
            if (stream_cycle != cycle) begin
                fail($sformatf("stream entry %0d early or late, model cycle %0d", stream_index, stream_cycle));
                stream_cycle = cycle;
            end
            if (stream_signal !== entry[35:24] || stream_sweep !== entry[51:36]
                || {stream_crossing, stream_boundary, stream_half, stream_start, stream_stop, stream_clamp} !== entry[9:4]) begin
                fail($sformatf("stream entry %0d fields %h %h %b, model %h", stream_index, stream_signal, stream_sweep,
                               {stream_crossing, stream_boundary, stream_half, stream_start, stream_stop, stream_clamp}, entry));
            end
            if (processed && stream_step !== entry[52+GRID_BITS-1:52]) begin
                fail($sformatf("stream entry %0d step %h, model %h", stream_index, stream_step, entry[75:52]));
            end
            if (phase_given && u_tracker.u_nco.phase !== entry[107:76]) begin
                fail($sformatf("stream entry %0d phase %h, model %h", stream_index, u_tracker.u_nco.phase, entry[107:76]));
            end
            if (stream_crossing && (!phase_given || stream_residue !== entry[76+GRID_BITS-1:76])) begin
                fail($sformatf("stream entry %0d residue %h, model phase %h", stream_index, stream_residue, entry[107:76]));
            end

            // The sample's port-register cycle was two cycles ago
            if (entry[132] && correction_history[2] !== entry[131:108]) begin
                fail($sformatf("stream entry %0d used correction %h, model %h", stream_index,
                               correction_history[2], entry[131:108]));
            end
            if ({low_seen, high_seen} !== entry[3:2]) begin
                fail($sformatf("clamp events %b, model %b", {low_seen, high_seen}, entry[3:2]));
            end
            stream_index++;
        end else if (low_seen || high_seen) begin
            fail("clamp event without a sample");
        end
        low_total += int'(clamp_low);
        high_total += int'(clamp_high);
        low_seen = clamp_low;
        high_seen = clamp_high;

        // Point queue arrivals
        if (u_resampler.point_valid[34]) begin
            item = arrival_expected[arrival_index];
            arrival_cycle += int'(item[31:20]);
            if (arrival_cycle != cycle || u_resampler.arrival_value !== item[13:0]
                || u_resampler.u_queue.push_pending !== item[16] || drop_queue !== !item[16]) begin
                fail($sformatf("arrival %0d value %h pushed %b dropped %b, model %h", arrival_index,
                               u_resampler.arrival_value, u_resampler.u_queue.push_pending, drop_queue, item));
                arrival_cycle = cycle;
            end
            arrival_index++;
        end else if (drop_queue) begin
            fail("queue drop without an arrival");
        end
        drop_total += int'(drop_queue);

        // FFT feed
        if (step_seen) begin
            item = fft_expected[fft_index];
            fft_cycle += int'(item[31:20]);
            if (fft_cycle != cycle || fft_point !== item[13:0] || fill !== item[16]) begin
                fail($sformatf("FFT item %0d value %h fill %b, model %h", fft_index, fft_point, fill, item));
                fft_cycle = cycle;
            end
            fft_index++;
        end else if (fill) begin
            fail("fill without an FFT step");
        end
        fill_total += int'(fill);
        step_seen = fft_step_next;

        // Records and their events
        if (record_done) begin
            record = record_expected[record_index];
            if (record[55:24] != 32'(cycle) || record_info !== record[20:0] || record_stale !== record[21]) begin
                fail($sformatf("record %0d info %h stale %b, model %h", record_index, record_info, record_stale,
                               record));
            end
            if (invalid_record !== record_info[3]) begin
                fail("invalid_record differs from the record flag");
            end
            record_index++;
        end else if (invalid_record) begin
            fail("invalid_record without a record");
        end
        invalid_total += int'(invalid_record);

        if (drop_excess) begin
            if (excess_expected[excess_index] != 32'(cycle)) begin
                fail($sformatf("drop_excess %0d, model cycle %0d", excess_index, excess_expected[excess_index]));
            end
            excess_index++;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER given");
        end
        $readmemh({folder, "/warp.hex"}, warp_words);
        $readmemh({folder, "/window.hex"}, window_words);
        $readmemh({folder, "/samples.hex"}, sample_lines);
        $readmemh({folder, "/stream.hex"}, stream_expected);
        $readmemh({folder, "/arrivals.hex"}, arrival_expected);
        $readmemh({folder, "/fft.hex"}, fft_expected);
        $readmemh({folder, "/records.hex"}, record_expected);
        $readmemh({folder, "/excess.hex"}, excess_expected);
        $readmemh({folder, "/counts.hex"}, counts);
        lines = int'(counts[0]);
        total_cycles = int'(counts[13]);
        kp_shift = counts[11][3:0];
        ki_shift = counts[12][3:0];
        reference_phase = counts[14][11:0];
        if (counts[15] !== 32'(POINTS_LOG2)) begin
            $fatal(1, "front: %s was written for POINTS_LOG2 %0d, bench built for %0d", folder, counts[15], POINTS_LOG2);
        end
        $display("front: %s, %0d sample cycles, POINTS_LOG2 %0d, reference phase %0d", folder, lines, POINTS_LOG2,
                 reference_phase);

        // Reset with the memories held
        // Pulse reset_n high first, because a two-state run starts it at 0 and then gives no negedge, so a register
        // behind a clock gate that stays closed in reset would keep its start value instead of its reset value.
        reset_n = 1'b1;
        #1;
        reset_n = 1'b0;
        memory_hold = 1'b1;
        run = 1'b0;
        sample_valid = 1'b0;
        sample_sweep = 1'b0;
        sample_data = '0;
        warp_request = 1'b0;
        warp_write = 1'b0;
        warp_address = '0;
        warp_write_data = '0;
        window_request = 1'b0;
        window_write = 1'b0;
        window_address = '0;
        window_write_data = '0;
        repeat (5) @(negedge clk);
        reset_n = 1'b1;
        memory_hold = 1'b0;

        // Load and read back both tables
        $display("front: loading tables");
        for (int index = 0; index < 512; index++) begin
            warp_access(1'b1, 9'(index), warp_words[index]);
        end
        for (int index = 0; index < WINDOW_WORDS; index++) begin
            window_access(1'b1, WINDOW_BITS'(index), window_words[index]);
        end
        for (int index = 0; index < 8; index++) begin
            warp_access(1'b0, 9'($urandom_range(0, 511)), 32'd0);
            window_access(1'b0, WINDOW_BITS'($urandom_range(0, WINDOW_WORDS - 1)), 16'd0);
        end
        repeat (4) @(negedge clk);

        // Drive samples and check each cycle
        $display("front: running samples");
        sampling = 1'b1;
        for (cycle = 0; cycle < total_cycles; cycle++) begin
            check_cycle();
            if (cycle < lines) begin
                {run, sample_sweep, sample_valid, sample_data} = {cycle > 0 ? sample_lines[cycle - 1][26] : 1'b0,
                                                                  sample_lines[cycle][25:0]};
            end else begin
                run = sample_lines[lines - 1][26];
                sample_valid = 1'b0;
                sample_sweep = 1'b0;
            end
            if (cycle % 4000 == 0) begin
                $display("front: cycle %0d, %0d points, %0d FFT items, %0d records", cycle, arrival_index,
                         fft_index, record_index);
            end
            @(negedge clk);
        end
        sampling = 1'b0;

        // Compare totals
        if (stream_index != int'(counts[1]) || arrival_index != int'(counts[2]) || fft_index != int'(counts[3])
            || record_index != int'(counts[4]) || excess_index != int'(counts[5])) begin
            fail($sformatf("totals stream %0d arrivals %0d FFT %0d records %0d excess %0d, model %0d %0d %0d %0d %0d",
                           stream_index, arrival_index, fft_index, record_index, excess_index,
                           counts[1], counts[2], counts[3], counts[4], counts[5]));
        end
        if (drop_total != int'(counts[6]) || fill_total != int'(counts[7]) || invalid_total != int'(counts[8])
            || low_total != int'(counts[9]) || high_total != int'(counts[10])) begin
            fail($sformatf("events drop %0d fill %0d invalid %0d low %0d high %0d, model %0d %0d %0d %0d %0d",
                           drop_total, fill_total, invalid_total, low_total, high_total,
                           counts[6], counts[7], counts[8], counts[9], counts[10]));
        end
        if (table_reads < 24) begin
            fail($sformatf("only %0d table reads completed", table_reads));
        end
        $display("front: %0d stream entries, %0d points, %0d queue drops, %0d fills, %0d records, %0d clamps, %0d table reads",
                 stream_index, arrival_index, drop_total, fill_total, record_index, low_total + high_total, table_reads);
        if (errors != 0) begin
            $fatal(1, "front: FAIL with %0d errors", errors);
        end
        $display("front: PASS");
        $finish;
    end

    // Read both tables at random times while samples flow
    initial begin
        wait (sampling);
        while (sampling) begin
            repeat ($urandom_range(20, 400)) @(negedge clk);
            if (!sampling) begin
                break;
            end
            if ($urandom_range(0, 1) == 0) begin
                warp_access(1'b0, 9'($urandom_range(0, 511)), 32'd0);
            end else begin
                window_access(1'b0, WINDOW_BITS'($urandom_range(0, WINDOW_WORDS - 1)), 16'd0);
            end
        end
    end

endmodule
