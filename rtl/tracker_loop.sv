// Tracker loop filter

module tracker_loop (
    input  logic               clk,
    input  logic               control_clk,
    input  logic               reset_n,
    input  logic               scan_en,

    input  logic               start_now,
    input  logic               error_valid,
    input  logic signed [23:0] error,
    input  logic [3:0]         kp_shift,
    input  logic [3:0]         ki_shift,

    output logic [23:0]        correction,
    output logic               busy
);

    localparam logic signed [25:0] LIMIT_HIGH = 26'sd8388607;
    localparam logic signed [25:0] LIMIT_LOW = -26'sd8388608;

    logic signed [23:0] integral_term;
    logic signed [24:0] integral_sum;
    logic signed [23:0] integral_next;
    logic signed [23:0] integral;
    logic               integral_clk;

    logic signed [23:0] proportional;
    logic               proportional_clk;
    logic               term_valid;

    logic signed [25:0] loop_sum;
    logic signed [25:0] loop_negated;
    logic signed [23:0] correction_next;
    logic               correction_clk;

    // Integrate the shifted error with saturation
    assign integral_term = error >>> ki_shift;
    assign integral_sum = {integral[23], integral} + {integral_term[23], integral_term};

    always_comb begin
        if (integral_sum > 25'sd8388607) begin
            integral_next = 24'sh7FFFFF;
        end else if (integral_sum < -25'sd8388608) begin
            integral_next = -24'sh800000;
        end else begin
            integral_next = integral_sum[23:0];
        end
    end

    // Clear the integrator at a start
    clock_gate u_integral_gate (
        .clk         (clk),
        .enable      (error_valid | start_now),
        .test_enable (scan_en),
        .gated_clk   (integral_clk)
    );

    always_ff @(posedge integral_clk or negedge reset_n) begin
        if (!reset_n) begin
            integral <= '0;
        end else if (start_now) begin
            integral <= '0;
        end else begin
            integral <= integral_next;
        end
    end

    // Register the proportional term
    clock_gate u_proportional_gate (
        .clk         (clk),
        .enable      (error_valid),
        .test_enable (scan_en),
        .gated_clk   (proportional_clk)
    );

    always_ff @(posedge proportional_clk) begin
        proportional <= error >>> kp_shift;
    end

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= error_valid & ~start_now;
        end
    end

    // Negate the sum of both terms with saturation
    assign loop_sum = {{2{proportional[23]}}, proportional} + {{2{integral[23]}}, integral};
    assign loop_negated = -loop_sum;

    always_comb begin
        if (loop_negated > LIMIT_HIGH) begin
            correction_next = 24'sh7FFFFF;
        end else if (loop_negated < LIMIT_LOW) begin
            correction_next = -24'sh800000;
        end else begin
            correction_next = loop_negated[23:0];
        end
    end

    // Clear the correction at a start
    clock_gate u_correction_gate (
        .clk         (clk),
        .enable      (term_valid | start_now),
        .test_enable (scan_en),
        .gated_clk   (correction_clk)
    );

    always_ff @(posedge correction_clk or negedge reset_n) begin
        if (!reset_n) begin
            correction <= '0;
        end else if (start_now) begin
            correction <= '0;
        end else begin
            correction <= correction_next;
        end
    end

    assign busy = term_valid;

endmodule
