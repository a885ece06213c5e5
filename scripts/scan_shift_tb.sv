// Scan shift and capture bench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;

    logic        clk;
    logic        rst_n;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    wire         packet_ready;
    wire         report_valid;
    wire  [63:0] report_data;

`ifdef VIREO_P512
    vireo_rpu_p512 dut (
`else
    vireo_rpu dut (
`endif
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_data  (24'd0),
        .sample_valid (1'b0),
        .sample_sweep (1'b0),
        .packet_data  (32'd0),
        .packet_valid (1'b0),
        .packet_ready (packet_ready),
        .report_data  (report_data),
        .report_valid (report_valid),
        .report_ready (1'b0),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    int  errors;
    int  resets;
    int  unknown;
    bit  watching;

    task automatic reset_seen(input string net, input logic level);
        resets++;
        if (resets <= 10)
            $display("scan: reset net %s at %b during capture, %0d ns", net, level, $time);
    endtask

    task automatic unknown_seen(input string flop);
        unknown++;
        if (unknown <= 10)
            $display("scan: %s holds X after capture", flop);
    endtask

    `include "scan_chains.svh"

    task automatic mismatch(input string phase, input int chain, input int cycle, input logic expected);
        errors++;
        if (errors <= 10)
            $display("scan: %s chain %0d cycle %0d: scan_out %b, expected %b", phase, chain, cycle,
                     scan_out[chain], expected);
    endtask

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    initial begin
        int capture_scan_mode;
        int checked;
        logic expected;

        errors = 0;
        resets = 0;
        watching = 1'b0;
        if (!$value$plusargs("capture_scan_mode=%d", capture_scan_mode))
            capture_scan_mode = 1;
        load_streams();

        // Shift the pattern through every chain
        rst_n = 1'b1;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        checked = 0;
        for (int cycle = 0; cycle <= CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    expected = stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
                    checked++;
                    if (scan_out[chain] !== expected)
                        mismatch("shift", chain, cycle, expected);
                end
                if (cycle < CYCLES)
                    scan_in[chain] = stream[chain][cycle];
            end
        end
        $display("scan: shift of %0d cycles, %0d bits checked at scan_out, %0d wrong", CYCLES, checked, errors);

        // Capture one cycle with scan_en low
        scan_en = 1'b0;
        scan_mode = capture_scan_mode[0];
        watching = 1'b1;
        check_reset_levels();
        @(posedge clk);
        #1;
        check_reset_levels();
        @(negedge clk);
        check_reset_levels();
        watching = 1'b0;
        sample_flops();
        scan_en = 1'b1;
        scan_mode = 1'b1;
        $display("scan: capture with scan_mode %0d, %0d reset net events", capture_scan_mode, resets);

        // Shift the captured state out
        unknown = 0;
        report_unknown();
        $display("scan: %0d flops hold X after capture", unknown);
        checked = 0;
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < LENGTH[chain]) begin
                    expected = captured[chain][LENGTH[chain] - 1 - cycle];
                    checked++;
                    if (scan_out[chain] !== expected)
                        mismatch("unload", chain, cycle, expected);
                end
            end
            scan_in = '0;
            @(negedge clk);
        end
        $display("scan: unload of %0d cycles, %0d bits checked at scan_out", LONGEST, checked);

        if (errors == 0 && resets == 0 && unknown == 0)
            $display("SCAN_BENCH PASS");
        else
            $display("SCAN_BENCH FAIL: %0d wrong bits, %0d reset events, %0d flops holding X", errors, resets, unknown);
        $finish;
    end

endmodule
