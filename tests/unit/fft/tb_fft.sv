// FFT unit testbench

`timescale 1ns / 1ps

module tb_fft #(
    parameter int POINTS_LOG2 = 9
);

    localparam int POINTS = 1 << POINTS_LOG2;
    localparam int MAX_CYCLES = 65536;
    localparam int MAX_POINTS = 16384;

    logic                   clk;
    logic                   rst_n;
    logic                   step_next;
    logic                   step_seen;
    logic [13:0]            point_in;
    logic                   out_valid;
    logic [POINTS_LOG2-1:0] out_position;
    logic [13:0]            out_re;
    logic [13:0]            out_im;

    logic [31:0]            counts [0:3];
    logic [0:0]             steps [0:MAX_CYCLES-1];
    logic [15:0]            points [0:MAX_POINTS-1];
    logic [27:0]            expected [0:MAX_POINTS-1];

    string                  folder;
    int                     record_count;
    int                     cycle_count;
    int                     depth;
    int                     cycle;
    int                     point_index;
    int                     output_index;
    int                     checked;
    int                     errors;
    int                     record_errors;
    int                     output_offset;
    int                     stall_cycles;

    fft #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_fft (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .memory_hold  (1'b0),
        .step_next    (step_next),
        .point_in     (point_in),
        .out_valid    (out_valid),
        .out_position (out_position),
        .out_re       (out_re),
        .out_im       (out_im)
    );

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    // Load the case
    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = $sformatf("tests/cases/unit/fft/points%0d", POINTS);
        end
        $readmemh({folder, "/counts.hex"}, counts);
        $readmemh({folder, "/steps.hex"}, steps);
        $readmemh({folder, "/points.hex"}, points);
        $readmemh({folder, "/expected.hex"}, expected);
        record_count = int'(counts[0]);
        cycle_count = int'(counts[1]);
        depth = int'(counts[2]);
        output_offset = POINTS - 1 + depth;
        if (int'(counts[3]) != POINTS) begin
            $fatal(1, "tb_fft: case %s holds %0d-point records, bench built for %0d", folder, counts[3], POINTS);
        end
        $display("tb_fft: case %s, %0d records, %0d cycles, P = %0d", folder, record_count, cycle_count, depth);
    end

    // Drive reset, then work on falling edges so that no input or check races a rising edge
    initial begin
        rst_n = 1'b1;
        step_next = 1'b0;
        step_seen = 1'b0;
        point_in = '0;
        cycle = 0;
        stall_cycles = 0;
        point_index = 0;
        output_index = 0;
        checked = 0;
        errors = 0;
        record_errors = 0;
        #1 rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        while (cycle < cycle_count + 4) begin
            @(negedge clk);
            check_cycle();
        end
        $display("tb_fft: %0d cycles, %0d stalls, %0d records checked, %0d outputs compared", cycle, stall_cycles,
                 checked / POINTS, checked);
        if (output_index < record_count * POINTS + output_offset) begin
            $display("tb_fft: ERROR only %0d outputs seen", output_index);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "tb_fft: FAIL with %0d mismatches", errors);
        end
        $display("tb_fft: PASS");
        $finish;
    end

    // Check this cycle's output, present this cycle's point and set the next step
    // step_seen follows the enable that the last rising edge registered.
    task automatic check_cycle();
        step_seen = step_next;
        if (out_valid !== step_seen) begin
            $display("tb_fft: ERROR out_valid %b in a cycle with step %b", out_valid, step_seen);
            errors++;
        end
        if (out_valid === 1'b1) begin
            check_output();
            output_index++;
        end
        if (step_seen) begin
            point_in = points[point_index][13:0];
            point_index++;
        end else begin
            point_in = 14'($urandom);
        end
        if (cycle < cycle_count) begin
            step_next = steps[cycle][0];
            stall_cycles += steps[cycle][0] ? 0 : 1;
        end else begin
            step_next = 1'b0;
        end
        cycle++;
    endtask

    task automatic check_output();
        int position;
        int record;
        logic [27:0] wanted;
        position = (output_index - output_offset) & (POINTS - 1);
        if (out_position !== POINTS_LOG2'(position)) begin
            $display("tb_fft: ERROR output %0d at position %0d, expected %0d", output_index, out_position, position);
            errors++;
        end
        if (output_index < output_offset) begin
            return;
        end
        record = (output_index - output_offset) / POINTS;
        if (record >= record_count) begin
            return;
        end
        wanted = expected[record * POINTS + position];
        checked++;
        if ({out_im, out_re} !== wanted) begin
            if (record_errors < 20) begin
                $display("tb_fft: ERROR record %0d position %0d: got re %0d im %0d, expected re %0d im %0d", record, position,
                       $signed(out_re), $signed(out_im), $signed(wanted[13:0]), $signed(wanted[27:14]));
            end
            errors++;
            record_errors++;
        end
        if (position == POINTS - 1) begin
            $display("tb_fft: record %0d done at cycle %0d, %0d mismatches so far", record, cycle, errors);
        end
    endtask

endmodule
