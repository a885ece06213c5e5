// FFT delay-line stage testbench

`timescale 1ns / 1ps

module tb_fft_stage #(
    parameter int POINTS_LOG2 = 8
);

    localparam int FIRST_STAGE = 3;
    localparam int LAST_STAGE = POINTS_LOG2 - 1;
    localparam int LANES = LAST_STAGE - FIRST_STAGE + 1;
    localparam int PROGRESS_CYCLES = 20000;

    logic             clk;
    logic             rst_n;
    logic             step_next;
    logic [27:0]      data_in [LANES];
    logic [27:0]      data_out [LANES];

    bit               started = 1'b0;
    int               cycles;
    int               cycle;
    int               resets;
    int               seed;
    int               compared [LANES];
    int               errors [LANES];
    int               depth [LANES];
    bit               ring [LANES];

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    // Place each stage beside its shift-line reference
    // The reference takes the stage's own feedback word at each step, so it checks the line and nothing upstream of
    // it. A word counts as known once it was written after the last reset and holds no unknown bit, because a stage
    // with two-word lines brings the words left over from before a reset out in another order. Nothing is compared
    // before the first reset, since a random start can leave the reference marked as known.
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_check
        localparam int STAGE = FIRST_STAGE + lane;
        localparam int DEPTH = 1 << (POINTS_LOG2 - STAGE);

        logic [27:0] model [DEPTH];
        logic [DEPTH-1:0] known;
        logic stepped;

        fft_stage #(
            .POINTS_LOG2 (POINTS_LOG2),
            .STAGE       (STAGE),
            .COUNT_START (POINTS_LOG2'(37 * STAGE))
        ) u_stage (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (1'b0),
            .step_next (step_next),
            .data_in   (data_in[lane]),
            .data_out  (data_out[lane])
        );

        initial begin
            depth[lane] = DEPTH;
            ring[lane] = DEPTH >= 8;
        end

        // Shift the reference on every step of the stage
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                known <= '0;
                stepped <= 1'b0;
            end else begin
                stepped <= u_stage.step_q === 1'b1;
                if (u_stage.step_q === 1'b1) begin
                    for (int index = 0; index < DEPTH - 1; index++) begin
                        model[index] <= model[index+1];
                    end
                    model[DEPTH-1] <= u_stage.active.feedback;
                    known <= {!$isunknown(u_stage.active.feedback), known[DEPTH-1:1]};
                end
            end
        end

        // Compare the word at the butterfly with the reference between edges, in stalls as well
        always @(negedge clk) begin
            if (started && rst_n === 1'b1 && known[0]) begin
                compared[lane] += stepped ? 1 : 0;
                if (u_stage.delay_q[0] !== model[0]) begin
                    if (errors[lane] < 10) begin
                        $display("tb_fft_stage: ERROR stage %0d cycle %0d: delay_q[0] %h, shift line %h", STAGE, cycle,
                                 u_stage.delay_q[0], model[0]);
                    end
                    errors[lane]++;
                end
            end
        end
    end

    // Drive steps, data and resets on falling edges
    initial begin
        int errors_total;
        string kind;
        int stall_left;
        int reset_left;

        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 100000;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("tb_fft_stage: %0d-point stages %0d to %0d, %0d cycles, seed %0d", 1 << POINTS_LOG2, FIRST_STAGE,
                 LAST_STAGE, cycles, seed);

        for (int lane = 0; lane < LANES; lane++) begin
            compared[lane] = 0;
            errors[lane] = 0;
            data_in[lane] = '0;
        end
        cycle = 0;
        resets = 0;
        stall_left = 0;
        reset_left = 0;
        step_next = 1'b0;
        rst_n = 1'b1;
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        started = 1'b1;

        while (cycle < cycles) begin
            @(negedge clk);
            cycle++;

            // Reset now and then, in a run of steps or in a stall
            if (reset_left > 0) begin
                reset_left--;
                if (reset_left == 0) begin
                    rst_n = 1'b1;
                end
            end else if ($urandom_range(2999) == 0) begin
                rst_n = 1'b0;
                reset_left = $urandom_range(3, 1);
                resets++;
            end

            if (stall_left > 0) begin
                stall_left--;
                step_next = 1'b0;
            end else if ($urandom_range(499) == 0) begin
                stall_left = $urandom_range(200, 20);
                step_next = 1'b0;
            end else begin
                step_next = $urandom_range(99) < 70;
            end

            for (int lane = 0; lane < LANES; lane++) begin
                data_in[lane] = 28'($urandom);
            end

            if (cycle % PROGRESS_CYCLES == 0) begin
                $display("tb_fft_stage: cycle %0d, %0d resets, %0d words compared in stage %0d", cycle, resets,
                         compared[0], FIRST_STAGE);
            end
        end

        // Report each stage, and fail on a mismatch or on a stage that compared too few words
        errors_total = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            kind = ring[lane] ? "two-word lines" : "shift line";
            $display("tb_fft_stage: stage %0d, %s of %0d words, %0d words compared, %0d mismatches",
                     FIRST_STAGE + lane, kind, depth[lane], compared[lane], errors[lane]);
            if (compared[lane] < cycles / 4) begin
                $display("tb_fft_stage: ERROR stage %0d compared only %0d words", FIRST_STAGE + lane, compared[lane]);
                errors_total++;
            end
            errors_total += errors[lane];
        end
        if (resets == 0) begin
            $display("tb_fft_stage: ERROR no reset after the first");
            errors_total++;
        end
        if (errors_total != 0) begin
            $fatal(1, "tb_fft_stage: FAIL with %0d errors", errors_total);
        end
        $display("tb_fft_stage: PASS");
        $finish;
    end

endmodule
