// Reset synchronizer testbench

module tb_reset_sync;

    logic clk;
    logic rst_n;
    logic scan_mode;
    logic reset_n_out;
    logic memory_hold;
    int   edges;
    int   errors;

    reset_sync dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (reset_n_out),
        .memory_hold (memory_hold)
    );

    // Run the clock and count its edges
    initial begin
        clk = 1'b0;
        edges = 0;
        forever begin
            #4 clk = 1'b1;
            edges++;
            #4 clk = 1'b0;
        end
    end

    task automatic fail(input string message);
        $display("ERROR at edge %0d: %s", edges, message);
        errors++;
    endtask

    // Wait for an output and return the edges taken
    task automatic edges_until(input int which, input logic level, output int count);
        int start;
        start = edges;
        while (((which == 0) ? reset_n_out : memory_hold) !== level) begin
            #1;
            if ((edges - start) > 20) begin
                break;
            end
        end
        count = edges - start;
    endtask

    // Check the timing of one reset pulse
    // rst_n moves at an offset within the cycle, so each count is taken from
    // the first rising edge that can see the change.
    task automatic pulse(input int length, input int offset);
        int hold_edges;
        int reset_edges;
        int low_edges;
        int release_hold;
        int release_reset;
        @(posedge clk);
        #(offset);
        rst_n = 1'b0;
        fork
            edges_until(1, 1'b1, hold_edges);
            edges_until(0, 1'b0, reset_edges);
        join
        if ((hold_edges != 2) || (reset_edges != 3)) begin
            fail($sformatf("assertion took %0d edges to hold and %0d to reset, expected 2 and 3", hold_edges, reset_edges));
        end
        low_edges = edges;
        while ((edges - low_edges) < (length - 3)) begin
            #1;
        end
        @(posedge clk);
        #(offset);
        rst_n = 1'b1;
        fork
            edges_until(0, 1'b1, release_reset);
            edges_until(1, 1'b0, release_hold);
        join
        if ((release_reset != 3) || (release_hold != 3)) begin
            fail($sformatf("release took %0d edges to reset and %0d to hold, expected 3 and 3", release_reset, release_hold));
        end
        $display("pulse of %0d cycles at offset %0d ns: hold after 2 edges, reset after 3, release after 3", length, offset);
    endtask

    initial begin
        errors = 0;
        scan_mode = 1'b0;
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        // Assert and release at several offsets
        pulse(4, 1);
        pulse(4, 7);
        pulse(9, 3);
        pulse(4, 5);

        // Check the minimum pulse gives four reset cycles
        begin
            int low_cycles;
            low_cycles = 0;
            @(negedge clk);
            rst_n = 1'b0;
            for (int index = 0; index < 16; index++) begin
                @(negedge clk);
                if (index == 3) begin
                    rst_n = 1'b1;
                end
                if (!reset_n_out) begin
                    low_cycles++;
                end
            end
            if (low_cycles != 4) begin
                fail($sformatf("minimum pulse gave %0d reset cycles, expected 4", low_cycles));
            end
            $display("minimum pulse: internal reset low for %0d cycles", low_cycles);
        end

        // Leave zeros in the stages as a scan load would
        scan_mode = 1'b1;
        #1;
        if (!memory_hold) begin
            fail("scan_mode does not hold the memories");
        end
        rst_n = 1'b0;
        #1;
        if (reset_n_out !== 1'b0) begin
            fail("scan_mode does not pass rst_n low at once");
        end
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        #1;
        if (reset_n_out !== 1'b1) begin
            fail("scan_mode does not pass rst_n high at once");
        end

        // Capture with zeros in the stages must not reset
        repeat (3) begin
            @(posedge clk);
            #1;
            if ((reset_n_out !== 1'b1) || (memory_hold !== 1'b1)) begin
                fail("capture in scan_mode changed the internal reset or released the memories");
            end
        end
        $display("scan_mode: reset follows rst_n, memories held, capture leaves reset alone");

        if (errors == 0) begin
            $display("tb_reset_sync: PASS");
        end else begin
            $fatal(1, "tb_reset_sync: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
