// Four-state control output bench

`timescale 1ns/1ps

module fourstate_tb;

    localparam real PERIOD = 8.333;
    localparam int SAMPLE_DEPTH = 1 << 18;
    localparam int PACKET_DEPTH = 1 << 14;
    localparam int START_CYCLES = 4;
    localparam int DEFAULT_RESET_LENGTH = 8;
    localparam int SYNCHRONIZER_CYCLES = 3;
    localparam int PROGRESS_STEP = 1000;

    logic        clk;
    logic        rst_n;
    logic [23:0] sample_data;
    logic        sample_valid;
    logic        sample_sweep;
    logic [31:0] packet_data;
    logic        packet_valid;
    wire         packet_ready;
    wire  [63:0] report_data;
    wire         report_valid;
    logic        report_ready;
    wire  [7:0]  scan_out;

`ifdef VIREO_P512
    vireo_rpu_p512 dut (
`else
    vireo_rpu dut (
`endif
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .sample_sweep (sample_sweep),
        .packet_data  (packet_data),
        .packet_valid (packet_valid),
        .packet_ready (packet_ready),
        .report_data  (report_data),
        .report_valid (report_valid),
        .report_ready (report_ready),
        .scan_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    logic [26:0] samples [SAMPLE_DEPTH];
    logic [32:0] packets [PACKET_DEPTH];
    logic [32:0] packet_times [PACKET_DEPTH];
    logic [32:0] controls [64];

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    initial begin
        string case_path;
        int cycles;
        int reset_length;
        int sample_lines;
        int packet_total;
        int packet_index;
        int unknown_cycles;
        int report_words;
        int run_cycle;
        int checked;

        if (!$value$plusargs("case_path=%s", case_path) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FOURSTATE_BENCH FAIL: +case_path and +cycles are needed");
            $finish;
        end

        // Read the case vectors
        for (int i = 0; i < SAMPLE_DEPTH; i++)
            samples[i] = {1'b1, 26'd0};
        for (int i = 0; i < PACKET_DEPTH; i++) begin
            packets[i] = {1'b1, 32'd0};
            packet_times[i] = {1'b1, 32'd0};
        end
        for (int i = 0; i < 64; i++)
            controls[i] = {1'b1, 32'd0};
        $readmemh({case_path, "/samples.hex"}, samples);
        $readmemh({case_path, "/packets.hex"}, packets);
        $readmemh({case_path, "/packet_times.hex"}, packet_times);
        $readmemh({case_path, "/case.hex"}, controls);
        sample_lines = 0;
        while (sample_lines < SAMPLE_DEPTH && !samples[sample_lines][26])
            sample_lines++;
        packet_total = 0;
        while (packet_total < PACKET_DEPTH && !packets[packet_total][32])
            packet_total++;
        if (sample_lines < cycles || packet_total == 0 || controls[6][32]) begin
            $display("FOURSTATE_BENCH FAIL: case %s holds %0d sample lines and %0d packet words, %0d cycles asked",
                     case_path, sample_lines, packet_total, cycles);
            $finish;
        end
        reset_length = controls[6][31:0] != 0 ? int'(controls[6][31:0]) : DEFAULT_RESET_LENGTH;
        $display("fourstate: case %s, %0d cycles of %0d, %0d packet words, reset %0d cycles", case_path, cycles,
                 sample_lines, packet_total, reset_length);

        // Start from X and reset
        rst_n = 1'b1;
        sample_data = '0;
        sample_valid = 1'b0;
        sample_sweep = 1'b0;
        packet_data = '0;
        packet_valid = 1'b0;
        report_ready = 1'b1;
        repeat (START_CYCLES) @(negedge clk);
        rst_n = 1'b0;
        repeat (SYNCHRONIZER_CYCLES) @(negedge clk);

        // Check from the internal reset on
        unknown_cycles = 0;
        report_words = 0;
        packet_index = 0;
        run_cycle = -1;
        checked = 0;
        for (int cycle = SYNCHRONIZER_CYCLES - reset_length; cycle < cycles; cycle++) begin
            @(negedge clk);
            checked++;
            if ($isunknown(packet_ready) || $isunknown(report_valid)
                    || (report_valid === 1'b1 && $isunknown(report_data))) begin
                unknown_cycles++;
                if (unknown_cycles <= 10)
                    $display("fourstate: cycle %0d: packet_ready %b report_valid %b report_data %h", cycle,
                             packet_ready, report_valid, report_data);
            end
            if (report_valid === 1'b1 && report_ready === 1'b1) begin
                report_words++;
                if (report_words <= 4)
                    $display("fourstate: cycle %0d: report word %h", cycle, report_data);
            end
            if (cycle >= 0 && cycle % PROGRESS_STEP == 0)
                $display("fourstate: cycle %0d, %0d packet words taken, %0d report words", cycle, packet_index,
                         report_words);

            // Drive the inputs of the next edge
            rst_n = (cycle + 1 >= 0);
            if (cycle + 1 >= 0) begin
                sample_data = samples[cycle + 1][23:0];
                sample_valid = samples[cycle + 1][24];
                sample_sweep = samples[cycle + 1][25];
            end
            if (cycle + 1 >= 0 && packet_index < packet_total
                    && cycle + 1 >= int'(packet_times[packet_index][31:0])) begin
                packet_valid = 1'b1;
                packet_data = packets[packet_index][31:0];
            end else
                packet_valid = 1'b0;
            if (packet_valid === 1'b1 && packet_ready === 1'b1) begin
                if (packet_data[31:30] == 2'b01 && packet_data[29:16] == 14'h1000)
                    run_cycle = cycle + 1;
                packet_index++;
            end
        end

        $display("fourstate: %0d cycles checked, %0d packet words taken, %s", checked, packet_index,
                 run_cycle < 0 ? "no CONTROL write taken" : $sformatf("CONTROL write taken in cycle %0d", run_cycle));
        $display("fourstate: %0d report words, %0d cycles with an unknown control output", report_words,
                 unknown_cycles);
        if (unknown_cycles != 0)
            $display("FOURSTATE_BENCH FAIL: unknown control output in %0d cycles", unknown_cycles);
        else if (report_words == 0)
            $display("FOURSTATE_BENCH FAIL: no report word in %0d cycles, report_data was not checked", cycles);
        else
            $display("FOURSTATE_BENCH PASS");
        $finish;
    end

endmodule
