// Tracker step and phase accumulator

module tracker_nco #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic                    clk,
    input  logic                    control_clk,
    input  logic                    reset_n,
    input  logic                    scan_en,

    input  logic                    advance,
    input  logic                    stream_load,
    input  logic                    start_now,
    input  logic                    stop_now,
    input  logic [31:0]             increment,
    input  logic [23:0]             correction,
    input  logic                    boundary,
    input  logic                    half,
    input  logic [23:0]             sample,
    input  logic [15:0]             sweep,

    output logic                    clamp_low,
    output logic                    clamp_high,

    output logic                    stream_valid,
    output logic [11:0]             stream_signal,
    output logic                    stream_crossing,
    output logic [31-POINTS_LOG2:0] stream_residue,
    output logic [31-POINTS_LOG2:0] stream_step,
    output logic                    stream_boundary,
    output logic                    stream_half,
    output logic [15:0]             stream_sweep,
    output logic                    stream_start,
    output logic                    stream_stop,
    output logic                    stream_clamp,

    output logic [11:0]             fringe_phase,
    output logic                    phase_valid,
    output logic [11:0]             phase_reference,
    output logic                    busy
);

    localparam int GRID_BITS = 32 - POINTS_LOG2;
    localparam logic [31:0] GRID_HALF = 32'd1 << (GRID_BITS - 1);
    localparam logic signed [32:0] STEP_MAX = (33'sd1 <<< GRID_BITS) - 33'sd1;

    logic [23:0]          correction_used;
    logic signed [32:0]   sum;
    logic                 below;
    logic                 above;
    logic [GRID_BITS-1:0] step_now;

    logic                 stage1_clk;
    logic                 loop_valid;
    logic                 load_valid;
    logic [GRID_BITS-1:0] step;
    logic                 boundary_1;
    logic                 half_1;
    logic [11:0]          signal_1;
    logic [11:0]          reference_1;
    logic [15:0]          sweep_1;
    logic                 start_1;
    logic                 stop_1;
    logic                 clamp_1;

    logic                 phase_clk;
    logic                 stream_clk;
    logic [31:0]          phase;
    logic [31:0]          phase_base;
    logic [31:0]          phase_sum;
    logic                 carry;

    // Add the correction to the table increment
    // The start sample sees a zero correction because the register still
    // holds the value left from the previous run.
    assign correction_used = start_now ? 24'd0 : correction;
    assign sum = $signed({increment[31], increment}) + $signed({{9{correction_used[23]}}, correction_used});

    // Clamp the step to one grid interval
    assign below = sum < 33'sd0;
    assign above = sum > STEP_MAX;

    always_comb begin
        if (below) begin
            step_now = '0;
        end else if (above) begin
            step_now = '1;
        end else begin
            step_now = sum[GRID_BITS-1:0];
        end
    end

    // Register the step stage
    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (stream_load),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        step <= step_now;
        boundary_1 <= boundary;
        half_1 <= half;
        signal_1 <= sample[11:0];
        reference_1 <= sample[23:12];
        sweep_1 <= sweep;
        start_1 <= start_now;
        stop_1 <= stop_now;
        clamp_1 <= advance & (below | above);
    end

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            loop_valid <= 1'b0;
            load_valid <= 1'b0;
            clamp_low <= 1'b0;
            clamp_high <= 1'b0;
            phase_valid <= 1'b0;
            stream_valid <= 1'b0;
        end else begin
            loop_valid <= advance;
            load_valid <= stream_load;
            clamp_low <= advance & below;
            clamp_high <= advance & above;
            phase_valid <= loop_valid;
            stream_valid <= load_valid;
        end
    end

    // Advance the phase, restarting half a step inside each boundary
    assign phase_base = boundary_1 ? GRID_HALF : phase;
    assign phase_sum = phase_base + {{POINTS_LOG2{1'b0}}, step};
    assign carry = phase_sum[GRID_BITS] ^ phase_base[GRID_BITS];

    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (loop_valid),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        phase <= phase_sum;
    end

    // Register the stream entry
    clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (load_valid),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
        stream_signal <= signal_1;
        stream_crossing <= loop_valid & carry;
        stream_step <= step;
        stream_boundary <= boundary_1;
        stream_half <= half_1;
        stream_sweep <= sweep_1;
        stream_start <= start_1;
        stream_stop <= stop_1;
        stream_clamp <= clamp_1;
        phase_reference <= reference_1;
    end

    assign stream_residue = phase[GRID_BITS-1:0];
    assign fringe_phase = phase[25:14];
    assign busy = loop_valid | load_valid | phase_valid | stream_valid;

endmodule
