// FFT register delay-line stage

module fft_stage #(
    parameter int                     POINTS_LOG2 = 9,
    parameter int                     STAGE = 3,
    parameter logic [POINTS_LOG2-1:0] COUNT_START = '0,
    parameter bit                     INPUT_REGISTER = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        step_next,
    input  logic [27:0] data_in,
    output logic [27:0] data_out
);

    import fft_pkg::*;

    localparam bit ACTIVE = STAGE <= POINTS_LOG2;
    localparam bit LAST = STAGE == POINTS_LOG2;
    localparam int PLACE = (STAGE - 1) % 3;
    localparam bit ROTATE = ACTIVE && !LAST && PLACE == 0;
    localparam bit CONSTANT = ACTIVE && !LAST && PLACE == 1;
    localparam bit TWIDDLE = ACTIVE && !LAST && PLACE == 2;
    localparam bit SCALE = STAGE % 2 == 1;
    localparam int DEPTH_LOG2 = ACTIVE ? POINTS_LOG2 - STAGE : 0;
    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam logic [POINTS_LOG2-1:0] MUX_OFFSET = POINTS_LOG2'(DEPTH + 1);
    localparam logic [POINTS_LOG2-1:0] AHEAD_OFFSET = POINTS_LOG2'(DEPTH - 1);
    localparam bit RING = DEPTH >= 8;
    localparam int LINES = RING ? (DEPTH - 2) / 2 : 2;
    localparam int WORDS = RING ? 2 : DEPTH;
    localparam int SELECT_BITS = $clog2(LINES);

    // Stages past the record length pass data through and leave these unused,
    // and only the multiplying stages use pipe_q.
    /* verilator lint_off UNUSEDSIGNAL */
    /* verilator lint_off UNDRIVEN */
    logic                   step_q;
    logic                   gated_clk;
    logic [POINTS_LOG2-1:0] count_q;
    logic [27:0]            delay_q [WORDS-1:0];
    logic [27:0]            mux_q;
    logic [27:0]            pipe_q;
    /* verilator lint_on UNDRIVEN */
    /* verilator lint_on UNUSEDSIGNAL */

    if (ACTIVE) begin : active

        logic                   second_half;
        logic                   rotate_point;
        logic [27:0]            sum;
        logic [27:0]            difference;
        logic [27:0]            feedback;
        logic [27:0]            delayed;
        logic [27:0]            stage_in;

        // Register this stage's copy of the step enable
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                step_q <= 1'b0;
            end else begin
                step_q <= step_next;
            end
        end

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (step_q),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        // Count the position of the input point
        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= COUNT_START;
            end else begin
                count_q <= count_q + 1'b1;
            end
        end

        assign second_half = count_q[DEPTH_LOG2];

        // Take the input through a register of its own where the previous stage ends in another lane
        // The hop from the previous stage's output register then carries no logic, and COUNT_START already
        // counts the extra step.
        if (INPUT_REGISTER) begin : hop
            logic [27:0] input_q;

            always_ff @(posedge gated_clk) begin
                input_q <= data_in;
            end

            assign stage_in = input_q;
        end else begin : no_hop
            assign stage_in = data_in;
        end

        // Combine the delayed point with the input point
        fft_butterfly #(
            .SCALE (SCALE)
        ) u_butterfly (
            .top        (delay_q[0]),
            .bottom     (stage_in),
            .sum        (sum),
            .difference (difference)
        );

        assign feedback = second_half ? difference : stage_in;

        if (RING) begin : ring
            // The words between the ends of the line form two-word lines that take turns, so a step clocks the
            // two end words and one line rather than the whole line. delay_q holds only the end words here:
            // delay_q[1] takes the feedback, the selected line shifts it in at its tail, and delay_q[0] takes the
            // word leaving its head. Each line holds its words in registers of its own, so that every register is
            // written under one clock.
            logic [SELECT_BITS-1:0]   select_q;
            logic [LINES-1:0]         line_select;
            logic [LINES-1:0]         line_clk;
            wire  [LINES-1:0][27:0]   line_heads;
            logic [27:0]              line_head;

            // Step the line select round the lines
            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    select_q <= '0;
                end else if (select_q == SELECT_BITS'(LINES - 1)) begin
                    select_q <= '0;
                end else begin
                    select_q <= select_q + 1'b1;
                end
            end

            // Decode the select for the line gates and the head multiplexer
            always_comb begin
                line_head = '0;
                for (int line = 0; line < LINES; line++) begin
                    line_select[line] = select_q == SELECT_BITS'(line);
                    line_head |= {28{line_select[line]}} & line_heads[line];
                end
            end

            // Shift the selected line through its own gate
            for (genvar line = 0; line < LINES; line++) begin : line_gate
                logic [27:0] head_q;
                logic [27:0] tail_q;

                clock_gate u_clock_gate (
                    .clk         (gated_clk),
                    .enable      (line_select[line]),
                    .test_enable (scan_en),
                    .gated_clk   (line_clk[line])
                );

                always_ff @(posedge line_clk[line]) begin
                    head_q <= tail_q;
                    tail_q <= delay_q[1];
                end

                assign line_heads[line] = head_q;
            end

            // Load the butterfly's word from the selected head and take the feedback
            always_ff @(posedge gated_clk) begin
                delay_q[0] <= line_head;
                delay_q[1] <= feedback;
            end
        end else begin : shift
            // Shift the delay line
            always_ff @(posedge gated_clk) begin
                for (int index = 0; index < DEPTH - 1; index++) begin
                    delay_q[index] <= delay_q[index+1];
                end
                delay_q[DEPTH-1] <= feedback;
            end
        end

        // Apply -j on the way out of the delay line
        if (ROTATE) begin : minus_j
            assign rotate_point = count_q[DEPTH_LOG2-1];
        end else begin : no_rotation
            assign rotate_point = 1'b0;
        end

        assign delayed = rotate_point ? rotate(delay_q[0]) : delay_q[0];

        always_ff @(posedge gated_clk) begin
            mux_q <= second_half ? sum : delayed;
        end

        // Multiply by the stage factor
        if (CONSTANT) begin : w8
            logic [2:0]  position_bits;
            logic [27:0] product;

            // Take bits D/2, D and 2D of the position held in mux_q
            assign position_bits = 3'((count_q - MUX_OFFSET) >> (DEPTH_LOG2 - 1));

            fft_w8_multiply u_multiply (
                .clk           (gated_clk),
                .data_in       (mux_q),
                .position_bits (position_bits),
                .data_out      (product)
            );

            always_ff @(posedge gated_clk) begin
                pipe_q <= product;
            end

            assign data_out = pipe_q;
        end else if (TWIDDLE) begin : twiddle
            logic [27:0]            product;
            logic [POINTS_LOG2-1:0] ahead_position;

            assign ahead_position = count_q - AHEAD_OFFSET;

            fft_twiddle_multiply #(
                .POINTS_LOG2 (POINTS_LOG2),
                .DEPTH_LOG2  (DEPTH_LOG2)
            ) u_multiply (
                .clk            (gated_clk),
                .data_in        (mux_q),
                .ahead_position (ahead_position),
                .data_out       (product)
            );

            always_ff @(posedge gated_clk) begin
                pipe_q <= product;
            end

            assign data_out = pipe_q;
        end else begin : direct
            assign data_out = mux_q;
        end

    end else begin : bypass

        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_inputs;
        /* verilator lint_on UNUSEDSIGNAL */

        assign unused_inputs = clk ^ rst_n ^ scan_en ^ step_next;
        assign data_out = data_in;

    end

endmodule
