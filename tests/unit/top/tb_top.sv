// Top-level smoke testbench for configuration and readback

module tb_top;

    logic        clk;
    logic        rst_n;
    logic [23:0] sample_data;
    logic        sample_valid;
    logic        sample_sweep;
    logic [31:0] packet_data;
    logic        packet_valid;
    logic        packet_ready;
    logic [63:0] report_data;
    logic        report_valid;
    logic        report_ready;
    logic [7:0]  scan_out;

    int          cycle;
    int          errors;
    int          received;
    logic [31:0] transmit [$];
    logic [63:0] expected [$];
    logic [63:0] expected_mask [$];

    vireo_rpu dut (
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

    // Run the clock
    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    task automatic fail(input string message);
        $display("ERROR at cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // Offer packet words with random gaps
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (packet_valid && packet_ready) begin
            void'(transmit.pop_front());
        end
        if (packet_valid && !packet_ready) begin
            packet_valid <= 1'b1;
        end else if ((transmit.size() > 0) && (($urandom % 4) != 0)) begin
            packet_valid <= 1'b1;
            packet_data <= transmit[0];
        end else begin
            packet_valid <= 1'b0;
        end
        report_ready <= ($urandom % 3) != 0;
        sample_valid <= ($urandom % 2) == 1;
        sample_sweep <= ($urandom % 500) == 0;
        sample_data <= $urandom;
    end

    // Check readback words in order
    always @(posedge clk) begin
        if (report_valid && report_ready) begin
            received++;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected report %h", report_data));
            end else begin
                if ((report_data & expected_mask[0]) !== (expected[0] & expected_mask[0])) begin
                    fail($sformatf("report %h, expected %h", report_data, expected[0]));
                end
                void'(expected.pop_front());
                void'(expected_mask.pop_front());
            end
        end
    end

    task automatic write_words(input logic [13:0] address, input logic [31:0] values [$]);
        transmit.push_back({2'b01, address, 16'(values.size())});
        foreach (values[index]) begin
            transmit.push_back(values[index]);
        end
    endtask

    task automatic expect_read(input logic [13:0] address, input logic [31:0] values [$], input logic [31:0] mask);
        transmit.push_back({2'b10, address, 16'(values.size())});
        foreach (values[index]) begin
            expected.push_back({2'b11, 16'd0, address + 14'(index), values[index]});
            expected_mask.push_back({32'hFFFF_FFFF, mask});
        end
    endtask

    initial begin
        logic [31:0] warp [$];
        logic [31:0] window [$];
        logic [31:0] masked [$];
        logic [31:0] unknown [$];
        int          low_cycles;
        int          limit;
        cycle = 0;
        errors = 0;
        received = 0;
        rst_n = 1'b1;
        packet_valid = 1'b0;
        packet_data = 32'd0;
        report_ready = 1'b1;
        sample_valid = 1'b0;
        sample_sweep = 1'b0;
        sample_data = 24'd0;

        // Reset and time packet_ready from the pin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        low_cycles = 0;
        while (!packet_ready && (low_cycles < 12)) begin
            @(posedge clk);
            low_cycles++;
            @(negedge clk);
        end
        if (low_cycles != 5) begin
            fail($sformatf("packet_ready rose at edge %0d after rst_n rose, expected 5", low_cycles));
        end
        $display("reset: packet_ready rose at the fifth edge after rst_n");

        // Write and read back part of each table
        for (int index = 0; index < 24; index++) begin
            warp.push_back($urandom);
            window.push_back($urandom);
            masked.push_back(window[index] & 32'h0000_FFFF);
            unknown.push_back(32'd0);
        end
        write_words(14'h0000, warp);
        write_words(14'h01E8, warp);
        write_words(14'h0200, window);
        write_words(14'h1001, '{32'h0000_0035});
        expect_read(14'h0000, warp, 32'hFFFF_FFFF);
        expect_read(14'h01E8, warp, 32'hFFFF_FFFF);
        expect_read(14'h0200, masked, 32'hFFFF_FFFF);
        expect_read(14'h0400, unknown, 32'd0);
        expect_read(14'h1000, '{32'd0, 32'h35, 32'h0010000, 32'h0200, 32'h4, 32'd0, 32'd0, 32'd0}, 32'hFFFF_FFFF);
        limit = 0;
        while (((transmit.size() != 0) || (expected.size() != 0)) && (limit < 20000)) begin
            @(posedge clk);
            limit++;
        end
        if (limit >= 20000) begin
            fail($sformatf("%0d words unsent and %0d readbacks missing", transmit.size(), expected.size()));
        end
        $display("readback: %0d words in order after %0d cycles", received, cycle);
        if (errors == 0) begin
            $display("tb_top: PASS");
        end else begin
            $fatal(1, "tb_top: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
