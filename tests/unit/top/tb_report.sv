// Report unit testbench

module tb_report;

    logic        clk;
    logic        reset_pin;
    logic        rst_n;
    logic        memory_hold;
    logic        group_word_valid;
    logic        group_first;
    logic [2:0]  group_size;
    logic [63:0] group_word;
    logic        readback_valid;
    logic [63:0] readback_data;
    logic        readback_ready;
    logic [63:0] report_data;
    logic        report_valid;
    logic        report_ready;
    logic        report_loss;
    logic        queue_full;

    int          cycle;
    int          errors;
    logic        checking;
    int          ready_mode;
    int          ready_hold;
    int          readback_percent;
    int          group_gap;
    int          word_gap;
    logic        generate_readbacks;
    logic        warm_model;

    logic [63:0] expected_reports [$];
    logic [63:0] expected_readbacks [$];
    int          count_model;
    int          pushes;
    logic        accepting_model;
    logic        loss_model;
    logic        holding_model;
    logic        ready_at_edge;
    logic        holding_at_edge;
    logic        stalled;
    logic [63:0] stalled_data;
    logic [31:0] readback_sequence;
    int          groups_sent;
    int          groups_dropped;
    int          loss_strobes;
    int          loss_bits_seen;
    int          reports_seen;
    int          readbacks_seen;
    int          priority_checks;
    int          full_cycles;

    reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (reset_pin),
        .scan_mode   (1'b0),
        .reset_n_out (rst_n),
        .memory_hold (memory_hold)
    );

    report dut (
        .clk              (clk),
        .reset_n          (rst_n),
        .scan_en          (1'b0),
        .group_word_valid (group_word_valid),
        .group_first      (group_first),
        .group_size       (group_size),
        .group_word       (group_word),
        .readback_valid   (readback_valid),
        .readback_data    (readback_data),
        .readback_ready   (readback_ready),
        .report_data      (report_data),
        .report_valid     (report_valid),
        .report_ready     (report_ready),
        .report_loss      (report_loss),
        .queue_full       (queue_full)
    );

    // Run the clock
    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    task automatic fail(input string message);
        $display("ERROR at cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // Drive report_ready by mode
    // Mode 0 holds it high, 1 toggles at random, 2 makes long stalls, 3 makes
    // single-cycle stalls and 4 alternates every cycle.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        case (ready_mode)
            0: report_ready <= 1'b1;
            1: report_ready <= ($urandom % 2) == 1;
            2: begin
                if (ready_hold > 0) begin
                    ready_hold <= ready_hold - 1;
                end else begin
                    report_ready <= ~report_ready;
                    ready_hold <= report_ready ? 40 + ($urandom % 400) : ($urandom % 30);
                end
            end
            3: report_ready <= ~report_ready | (($urandom % 8) != 0);
            default: report_ready <= ~report_ready;
        endcase
    end

    // Offer readback words while the holding register is empty
    always @(posedge clk) begin
        if ((rst_n !== 1'b1) || !checking) begin
            readback_valid <= 1'b0;
        end else if (generate_readbacks && readback_ready && !readback_valid && (($urandom % 100) < readback_percent)) begin
            readback_valid <= 1'b1;
            readback_data <= {2'b11, 16'd0, readback_sequence[13:0], readback_sequence ^ 32'hA5A5_0000};
            readback_sequence <= readback_sequence + 1;
        end else begin
            readback_valid <= 1'b0;
        end
    end

    // Model acceptance, holding and queue depth at each edge
    // The output register loads when ready is high or when it is empty.
    always @(posedge clk) begin
        ready_at_edge <= report_ready | ~report_valid;
        holding_at_edge <= holding_model;
        pushes = 0;
        warm_model <= rst_n;
        if ((rst_n !== 1'b1) || !checking) begin
            holding_model <= 1'b0;
            accepting_model <= 1'b0;
            loss_model <= 1'b0;
        end else begin
            if (readback_valid) begin
                if (!readback_ready) begin
                    fail("readback offered while holding register full");
                end
                expected_readbacks.push_back(readback_data);
                holding_model <= 1'b1;
            end else if ((report_ready || !report_valid) && holding_model && warm_model) begin
                holding_model <= 1'b0;
            end
            if (group_word_valid && group_first) begin
                if (int'(group_size) <= (8 - count_model)) begin
                    accepting_model <= 1'b1;
                    pushes = 1;
                    if (report_loss) begin
                        fail("group dropped although it fits");
                    end
                end else begin
                    accepting_model <= 1'b0;
                    loss_model <= 1'b1;
                    groups_dropped++;
                    if (!report_loss) begin
                        fail("group accepted although it does not fit");
                    end
                end
            end else if (group_word_valid && accepting_model) begin
                pushes = 1;
            end
            if (pushes == 1) begin
                if (group_word[63:62] == 2'b10) begin
                    expected_reports.push_back({group_word[63:62], loss_model, group_word[60:0]});
                    loss_model <= 1'b0;
                    accepting_model <= 1'b0;
                end else begin
                    expected_reports.push_back(group_word);
                end
            end
            if (report_loss) begin
                loss_strobes++;
            end
        end
    end

    // Follow the queue depth from pushes and the words that leave it
    always @(negedge clk) begin
        if ((rst_n !== 1'b1) || !checking) begin
            count_model = 0;
        end else begin
            count_model = count_model + pushes;
            if (ready_at_edge && report_valid && (report_data[63:62] != 2'b11)) begin
                count_model = count_model - 1;
            end
            if (queue_full !== (count_model == 8)) begin
                fail($sformatf("queue_full %0b with %0d words queued", queue_full, count_model));
            end
            if (queue_full) begin
                full_cycles++;
            end
            if (ready_at_edge && holding_at_edge) begin
                priority_checks++;
                if (!report_valid || (report_data[63:62] != 2'b11)) begin
                    fail("waiting readback word was not taken first");
                end
            end
        end
    end

    // Check every transferred word in order
    always @(posedge clk) begin
        if ((rst_n === 1'b1) && checking) begin
            if (stalled && (!report_valid || (report_data !== stalled_data))) begin
                fail("output word changed during a stall");
            end
            stalled <= report_valid & ~report_ready;
            stalled_data <= report_data;
            if (report_valid && report_ready) begin
                if (report_data[63:62] == 2'b11) begin
                    readbacks_seen++;
                    if ((expected_readbacks.size() == 0) || (report_data !== expected_readbacks[0])) begin
                        fail($sformatf("readback %h out of order", report_data));
                    end else begin
                        void'(expected_readbacks.pop_front());
                    end
                end else begin
                    reports_seen++;
                    if (report_data[61]) begin
                        loss_bits_seen++;
                    end
                    if ((expected_reports.size() == 0) || (report_data !== expected_reports[0])) begin
                        fail($sformatf("report %h, expected %h", report_data,
                                       (expected_reports.size() == 0) ? 64'd0 : expected_reports[0]));
                    end else begin
                        void'(expected_reports.pop_front());
                    end
                end
            end
        end else begin
            stalled <= 1'b0;
        end
    end

    // Send one group like the pairing unit
    task automatic send_group(input int targets, input logic [15:0] sweep);
        logic [63:0] word;
        for (int index = 0; index <= targets; index++) begin
            if (index < targets) begin
                word = {2'b01, 4'd0, 2'(index), sweep, 16'($urandom), 16'($urandom), 8'($urandom)};
            end else begin
                word = {2'b10, 1'b0, 3'd0, 3'(targets), 3'(targets + 1), 3'($urandom), 3'd0,
                        4'($urandom), 4'($urandom), 6'd0, sweep, 16'd0};
            end
            @(negedge clk);
            group_word_valid = 1'b1;
            group_first = (index == 0);
            group_size = 3'(targets + 1);
            group_word = word;
            @(negedge clk);
            group_word_valid = 1'b0;
            group_first = 1'b0;
            if (word_gap > 0) begin
                repeat ($urandom % (word_gap + 1)) @(negedge clk);
            end
        end
        groups_sent++;
    endtask

    task automatic run_phase(input string name, input int mode, input int groups, input int gap,
                             input int between_words, input int readbacks);
        int limit;
        ready_mode = mode;
        group_gap = gap;
        word_gap = between_words;
        readback_percent = readbacks;
        generate_readbacks = (readbacks > 0);
        for (int group = 0; group < groups; group++) begin
            send_group($urandom % 5, 16'(group));
            repeat ($urandom % (group_gap + 1)) @(negedge clk);
        end
        generate_readbacks = 1'b0;
        ready_mode = 0;
        limit = 0;
        while (((expected_reports.size() != 0) || (expected_readbacks.size() != 0) || report_valid) && (limit < 20000)) begin
            @(negedge clk);
            limit++;
        end
        if (limit >= 20000) begin
            fail($sformatf("%s: %0d reports and %0d readbacks never left", name,
                           expected_reports.size(), expected_readbacks.size()));
        end
        $display("%s: %0d groups sent, %0d dropped, %0d reports, %0d readbacks, %0d loss bits, %0d errors",
                 name, groups_sent, groups_dropped, reports_seen, readbacks_seen, loss_bits_seen, errors);
    endtask

    // Reset and check report_valid stays low two cycles after
    task automatic apply_reset(input int length);
        int low_cycles;
        @(negedge clk);
        reset_pin = 1'b0;
        repeat (length) @(negedge clk);
        reset_pin = 1'b1;
        while (!rst_n) begin
            @(negedge clk);
        end
        checking = 1'b1;
        expected_reports.delete();
        expected_readbacks.delete();
        ready_mode = 0;
        // Offer a word in the first cycle after release
        readback_valid = 1'b1;
        readback_data = 64'hC000_0ABC_0000_0001;
        low_cycles = 0;
        while (!report_valid && (low_cycles < 10)) begin
            low_cycles++;
            @(negedge clk);
        end
        if (low_cycles != 2) begin
            fail($sformatf("report_valid rose %0d cycles after reset, expected 2", low_cycles));
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("tb_report: seed %0d", seed);
        cycle = 0;
        errors = 0;
        checking = 1'b0;
        reset_pin = 1'b1;
        report_ready = 1'b1;
        ready_mode = 0;
        ready_hold = 0;
        group_word_valid = 1'b0;
        group_first = 1'b0;
        group_size = 3'd0;
        group_word = 64'd0;
        generate_readbacks = 1'b0;
        readback_valid = 1'b0;
        readback_data = 64'd0;
        warm_model = 1'b0;
        readback_percent = 0;
        readback_sequence = 32'd0;
        count_model = 0;
        stalled = 1'b0;
        groups_sent = 0;
        groups_dropped = 0;
        loss_strobes = 0;
        loss_bits_seen = 0;
        reports_seen = 0;
        readbacks_seen = 0;
        priority_checks = 0;
        full_cycles = 0;
        repeat (4) @(negedge clk);
        apply_reset(4);
        $display("reset: report_valid low for two cycles after release");

        // Run every ready pattern
        run_phase("ready high, dense", 0, 300, 0, 0, 0);
        run_phase("ready high, readbacks", 0, 300, 4, 1, 40);
        run_phase("random ready", 1, 600, 3, 1, 30);
        run_phase("random ready, dense", 1, 600, 0, 0, 50);
        run_phase("long stalls", 2, 600, 10, 2, 20);
        run_phase("single-cycle stalls", 3, 600, 1, 0, 30);
        run_phase("alternating ready", 4, 600, 2, 0, 60);
        run_phase("long stalls, sparse", 2, 300, 60, 3, 5);

        // Reset in mid-traffic
        fork
            run_phase("before reset", 1, 50, 0, 0, 30);
            begin
                repeat (60) @(negedge clk);
                apply_reset(4);
            end
        join
        $display("reset: applied in mid-traffic");
        run_phase("after reset", 1, 300, 2, 1, 30);

        if ((groups_dropped == 0) || (loss_bits_seen == 0) || (priority_checks == 0) || (full_cycles == 0)) begin
            fail("drops, loss bits, readback priority or a full queue were never exercised");
        end
        if (loss_strobes != groups_dropped) begin
            fail($sformatf("%0d loss strobes for %0d dropped groups", loss_strobes, groups_dropped));
        end
        $display("tb_report: %0d groups, %0d dropped, %0d priority checks, %0d full cycles",
                 groups_sent, groups_dropped, priority_checks, full_cycles);
        if (errors == 0) begin
            $display("tb_report: PASS");
        end else begin
            $fatal(1, "tb_report: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
