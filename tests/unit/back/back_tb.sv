// Back-end unit testbench

module back_tb;

    parameter int POINTS_LOG2 = 8;

    localparam int POSITION_BITS = POINTS_LOG2 + 5;
    localparam int MAX_CYCLES = 262144;
    localparam int MAX_ERRORS = 10;

    logic                          clk;
    logic                          reset_n;
    logic                          start;
    logic                          fft_out_valid;
    logic [POINTS_LOG2-1:0]        fft_out_position;
    logic [13:0]                   fft_out_re;
    logic [13:0]                   fft_out_im;
    logic                          record_done;
    logic [20:0]                   record_info;
    logic                          record_stale;
    logic [27:0]                   threshold;
    logic [15:0]                   pair_window;

    logic                          spectrum_ready;
    logic                          spectrum_bank;
    logic [20:0]                   spectrum_info;
    logic                          spectrum_read_enable;
    logic [POINTS_LOG2-1:0]        spectrum_read_address;
    logic [27:0]                   spectrum_read_data;

    logic                          table_request;
    logic                          table_write;
    logic [POINTS_LOG2-1:0]        table_address;
    logic                          table_grant;
    logic [31:0]                   table_read_data;
    logic                          table_read_valid;

    logic                          peak_valid;
    logic [2:0]                    peak_count;
    logic [3:0][POSITION_BITS-1:0] peak_position;
    logic [3:0][27:0]              peak_power;
    logic [20:0]                   peak_info;

    logic                          group_word_valid;
    logic                          group_first;
    logic [2:0]                    group_size;
    logic [63:0]                   group_word;

    logic [63:0]  stimulus [MAX_CYCLES];
    logic [199:0] expected_peaks [1024];
    logic [63:0]  expected_words [4096];
    logic [47:0]  requests [4096];
    logic [31:0]  expected_reads [4096];
    logic [31:0]  counts [7];

    string        case_name;
    string        folder;
    int           errors;
    int           peak_index;
    int           word_index;
    int           request_index;
    int           read_index;
    int           group_remaining;
    int           read_due [$];
    int           pushes;
    int           pops;
    logic         request_active;
    logic         grant_seen;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    power #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_power (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (1'b0),
        .scan_mode             (1'b0),
        .memory_hold           (~reset_n),
        .start                 (start),
        .fft_out_valid         (fft_out_valid),
        .fft_out_position      (fft_out_position),
        .fft_out_re            (fft_out_re),
        .fft_out_im            (fft_out_im),
        .record_done           (record_done),
        .record_info           (record_info),
        .record_stale          (record_stale),
        .spectrum_ready        (spectrum_ready),
        .spectrum_bank         (spectrum_bank),
        .spectrum_info         (spectrum_info),
        .spectrum_read_enable  (spectrum_read_enable),
        .spectrum_read_address (spectrum_read_address),
        .spectrum_read_data    (spectrum_read_data),
        .table_request         (table_request),
        .table_write           (table_write),
        .table_address         (table_address),
        .table_grant           (table_grant),
        .table_read_data       (table_read_data),
        .table_read_valid      (table_read_valid)
    );

    peak #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_peak (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (1'b0),
        .start                 (start),
        .threshold             (threshold),
        .spectrum_ready        (spectrum_ready),
        .spectrum_bank         (spectrum_bank),
        .spectrum_info         (spectrum_info),
        .spectrum_read_enable  (spectrum_read_enable),
        .spectrum_read_address (spectrum_read_address),
        .spectrum_read_data    (spectrum_read_data),
        .peak_valid            (peak_valid),
        .peak_count            (peak_count),
        .peak_position         (peak_position),
        .peak_power            (peak_power),
        .peak_info             (peak_info)
    );

    pair #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_pair (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .start            (start),
        .pair_window      (pair_window),
        .peak_valid       (peak_valid),
        .peak_count       (peak_count),
        .peak_position    (peak_position),
        .peak_power       (peak_power),
        .peak_info        (peak_info),
        .group_word_valid (group_word_valid),
        .group_first      (group_first),
        .group_size       (group_size),
        .group_word       (group_word)
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $time, message);
        if (errors >= MAX_ERRORS) begin
            $fatal(1, "stopping after %0d errors", errors);
        end
    endtask

    // Compare one peak finder result
    task automatic check_peaks();
        logic [199:0] expected;
        logic [2:0]   count;
        expected = expected_peaks[peak_index];
        count = expected[178:176];
        if (peak_info !== expected[199:179] || peak_count !== count) begin
            fail($sformatf("record %0d: info %h count %0d, expected info %h count %0d",
                           peak_index, peak_info, peak_count, expected[199:179], count));
        end
        for (int index = 0; index < 4; index++) begin
            if (index < int'(count)) begin
                if (32'(peak_position[index]) !== 32'(expected[160 - 16 * index +: 16])
                    || peak_power[index] !== expected[84 - 28 * index +: 28]) begin
                    fail($sformatf("record %0d peak %0d: position %0d power %0d, expected %0d %0d",
                                   peak_index, index, peak_position[index], peak_power[index],
                                   expected[160 - 16 * index +: 16], expected[84 - 28 * index +: 28]));
                end
            end
        end
        peak_index++;
        if (peak_index % 10 == 0) begin
            $display("checked %0d of %0d records", peak_index, counts[1]);
        end
    endtask

    // Compare one report word and its group framing
    task automatic check_word();
        if (group_remaining == 0) begin
            if (!group_first) begin
                fail("group starts without its first mark");
            end
            group_remaining = int'(group_size);
        end else if (group_first) begin
            fail("first mark inside a group");
        end
        if (word_index >= int'(counts[2])) begin
            fail($sformatf("unexpected word %h", group_word));
        end else if (group_word !== expected_words[word_index]) begin
            fail($sformatf("word %0d: %h, expected %h", word_index, group_word, expected_words[word_index]));
        end
        group_remaining--;
        if ((group_remaining == 0) != (group_word[63:62] == 2'b10)) begin
            fail($sformatf("group size %0d does not end at the status word", group_size));
        end
        word_index++;
    endtask

    initial begin
        errors = 0;
        peak_index = 0;
        word_index = 0;
        request_index = 0;
        read_index = 0;
        group_remaining = 0;
        pushes = 0;
        pops = 0;
        request_active = 1'b0;

        // Load the case
        if (!$value$plusargs("case=%s", case_name)) begin
            $fatal(1, "no +case= given");
        end
        folder = {"tests/cases/unit/back/", case_name, "/"};
        $readmemh({folder, "counts.hex"}, counts);
        $readmemh({folder, "stimulus.hex"}, stimulus, 0, counts[0] - 1);
        $readmemh({folder, "peaks.hex"}, expected_peaks, 0, counts[1] - 1);
        $readmemh({folder, "reports.hex"}, expected_words, 0, counts[2] - 1);
        if (counts[3] != 0) begin
            $readmemh({folder, "readback_requests.hex"}, requests, 0, counts[3] - 1);
        end
        if (counts[4] != 0) begin
            $readmemh({folder, "readback_data.hex"}, expected_reads, 0, counts[4] - 1);
        end
        $display("case %s: %0d cycles, %0d records, %0d words, %0d table requests",
                 case_name, counts[0], counts[1], counts[2], counts[3]);

        // Reset
        threshold = counts[5][27:0];
        pair_window = counts[6][15:0];
        // Pulse reset_n high first, because a two-state run starts it at 0 and then gives no negedge, so a register
        // behind a clock gate that stays closed in reset would keep its start value instead of its reset value.
        reset_n = 1'b1;
        #1;
        reset_n = 1'b0;
        start = 1'b0;
        fft_out_valid = 1'b0;
        fft_out_position = '0;
        fft_out_re = '0;
        fft_out_im = '0;
        record_done = 1'b0;
        record_info = '0;
        record_stale = 1'b0;
        table_request = 1'b0;
        table_write = 1'b0;
        table_address = '0;
        repeat (4) @(posedge clk);
        #1;
        reset_n = 1'b1;

        for (int cycle = 0; cycle < int'(counts[0]) + 64; cycle++) begin
            // Drive this cycle's stimulus
            if (cycle < int'(counts[0])) begin
                fft_out_im = stimulus[cycle][13:0];
                fft_out_re = stimulus[cycle][27:14];
                fft_out_position = stimulus[cycle][28 +: POINTS_LOG2];
                fft_out_valid = stimulus[cycle][38];
                record_info = stimulus[cycle][59:39];
                record_done = stimulus[cycle][60];
                start = stimulus[cycle][61];
                record_stale = stimulus[cycle][62];
            end else begin
                fft_out_valid = 1'b0;
                record_done = 1'b0;
                start = 1'b0;
                record_stale = 1'b0;
            end
            if (!request_active && request_index < int'(counts[3]) && cycle >= int'(requests[request_index][47:16])) begin
                request_active = 1'b1;
                table_request = 1'b1;
                table_write = requests[request_index][15];
                table_address = requests[request_index][POINTS_LOG2-1:0];
            end

            @(posedge clk);

            // Check the outputs of this cycle
            // Count the flag queue from reset, because a start leaves its entries in place and a record of the last
            // run can push its flags after the start.
            pushes += int'(record_done);
            pops += int'(u_power.flag_pop);
            if (pushes - pops > 2) begin
                fail("flag queue holds more than two records");
            end
            if (pops > pushes) begin
                fail("flag queue popped while empty");
            end
            if (spectrum_ready && u_peak.state != 0) begin
                fail("spectrum ready while the peak finder is busy");
            end
            if (peak_valid) begin
                check_peaks();
            end
            if (group_word_valid) begin
                check_word();
            end else if (group_remaining != 0) begin
                fail("gap inside a group");
            end
            grant_seen = table_grant;
            if (table_grant) begin
                if (spectrum_read_enable) begin
                    fail("table granted during a peak finder read");
                end
                if (!table_write) begin
                    read_due.push_back(cycle + 2);
                end
                request_index++;
            end
            if (table_read_valid) begin
                if (read_due.size() == 0 || read_due[0] != cycle) begin
                    fail("table read data out of turn");
                end else begin
                    void'(read_due.pop_front());
                    if (table_read_data !== expected_reads[read_index]) begin
                        fail($sformatf("table read %0d: %h, expected %h", read_index, table_read_data, expected_reads[read_index]));
                    end
                    read_index++;
                end
            end else if (read_due.size() != 0 && read_due[0] <= cycle) begin
                fail("table read data missing");
                void'(read_due.pop_front());
            end

            #1;
            if (grant_seen) begin
                request_active = 1'b0;
                table_request = 1'b0;
            end
        end

        // Check totals
        if (peak_index != int'(counts[1])) begin
            fail($sformatf("%0d records checked, expected %0d", peak_index, counts[1]));
        end
        if (word_index != int'(counts[2])) begin
            fail($sformatf("%0d report words, expected %0d", word_index, counts[2]));
        end
        if (request_index != int'(counts[3]) || read_index != int'(counts[4])) begin
            fail($sformatf("%0d table requests and %0d reads done, expected %0d and %0d",
                           request_index, read_index, counts[3], counts[4]));
        end
        if (errors != 0) begin
            $fatal(1, "case %s FAILED with %0d errors", case_name, errors);
        end
        $display("case %s PASSED: %0d records, %0d report words, %0d table reads",
                 case_name, peak_index, word_index, read_index);
        $finish;
    end

endmodule
