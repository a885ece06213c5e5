// Tracker phase detector

module tracker_detector #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic               clk,
    input  logic               control_clk,
    input  logic               reset_n,
    input  logic               scan_en,

    input  logic               start_now,
    input  logic               phase_valid,
    input  logic [11:0]        fringe_phase,
    input  logic               half,
    input  logic [11:0]        reference_phase,
    input  logic [11:0]        reference,

    output logic               error_valid,
    output logic signed [23:0] error,
    output logic               busy
);

    localparam int GRID_BITS = 32 - POINTS_LOG2;
    localparam logic [11:0] FRINGE_OFFSET = 12'd1 << (GRID_BITS - 15);

    logic [11:0]        grid_theta;
    logic [11:0]        theta;
    logic [10:0]        position;
    logic [10:0]        complement;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0]        parabola;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0]        magnitude;
    logic               negate;
    logic signed [12:0] reference_wide;
    logic signed [12:0] reference_signed;

    logic               sine_clk;
    logic               sine_valid;
    logic [10:0]        sine;
    logic signed [12:0] reference_3;

    logic               error_clk;
    logic signed [23:0] product;

    // Take the fringe phase from the grid-centred phase
    assign grid_theta = fringe_phase - FRINGE_OFFSET;

    // Add the reference phase forward, subtract it in reverse
    // The reference runs cos(theta + phase) forward and cos(theta - phase) in
    // reverse, because the NCO counts up in both halves.
    assign theta = half ? grid_theta - reference_phase : grid_theta + reference_phase;
    assign position = theta[10:0];

    // Form the parabolic sine x * (2048 - x)
    assign complement = ~position;
    assign parabola = position * complement + {9'd0, position};
    // Only x = 1024 reaches 2048, so its value is forced
    assign magnitude = (position == 11'd1024) ? 11'd2047 : parabola[19:9];

    // Fold the sine sign into the reference
    assign negate = theta[11];
    assign reference_wide = {reference[11], reference};
    assign reference_signed = negate ? -reference_wide : reference_wide;

    clock_gate u_sine_gate (
        .clk         (clk),
        .enable      (phase_valid),
        .test_enable (scan_en),
        .gated_clk   (sine_clk)
    );

    always_ff @(posedge sine_clk) begin
        sine <= magnitude;
        reference_3 <= reference_signed;
    end

    // Multiply by the reference
    assign product = reference_3 * $signed({1'b0, sine});

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (sine_valid),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
        error <= product;
    end

    // Drop samples of an earlier run at a start
    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            sine_valid <= 1'b0;
            error_valid <= 1'b0;
        end else begin
            sine_valid <= phase_valid & ~start_now;
            error_valid <= sine_valid & ~start_now;
        end
    end

    assign busy = sine_valid | error_valid;

endmodule
