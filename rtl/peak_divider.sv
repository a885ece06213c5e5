// Interpolation divider

module peak_divider (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic [27:0] difference_left,
    input  logic [27:0] difference_right,
    output logic        done,
    output logic        negative,
    output logic [5:0]  quotient
);

    logic [2:0]  step;
    logic        busy;
    logic        control_enable;
    logic        control_clk;
    logic        data_enable;
    logic        data_clk;
    logic [29:0] remainder;
    logic [29:0] divisor;
    logic [30:0] doubled;
    logic        fits;
    logic        left_larger;
    logic [27:0] magnitude;
    logic [28:0] curvature;

    // Count one set-up step and six restoring steps
    // The numerator never exceeds half the divisor, so six quotient bits hold 0 to 32.
    assign control_enable = load | busy | done;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            step <= 3'd0;
            busy <= 1'b0;
            done <= 1'b0;
        end else if (load) begin
            step <= 3'd0;
            busy <= 1'b1;
            done <= 1'b0;
        end else if (busy) begin
            step <= step + 3'd1;
            busy <= (step != 3'd6);
            done <= (step == 3'd6);
        end else begin
            done <= 1'b0;
        end
    end

    // Form numerator and divisor from the held differences
    // With left = P[k] - P[k-1] and right = P[k] - P[k+1] the numerator is
    // left - right and the divisor 2 * (left + right).
    assign left_larger = (remainder[27:0] >= divisor[27:0]);
    assign magnitude = left_larger ? remainder[27:0] - divisor[27:0] : divisor[27:0] - remainder[27:0];
    assign curvature = {1'b0, remainder[27:0]} + {1'b0, divisor[27:0]};

    // Shift and subtract
    assign doubled = {remainder, 1'b0};
    assign fits = (doubled >= {1'b0, divisor});

    assign data_enable = load | busy;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (load) begin
            remainder <= {2'b00, difference_left};
            divisor <= {2'b00, difference_right};
        end else if (step == 3'd0) begin
            remainder <= {2'b00, magnitude};
            divisor <= {curvature, 1'b0};
            negative <= ~left_larger;
            quotient <= 6'd0;
        end else begin
            remainder <= fits ? 30'(doubled - {1'b0, divisor}) : doubled[29:0];
            quotient <= {quotient[4:0], fits};
        end
    end

endmodule
