// Cubic Lagrange interpolator

module farrow (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [15:1]        advance,
    input  logic [11:0]        sample_next,
    input  logic [11:0]        sample_crossing,
    input  logic [11:0]        sample_previous,
    input  logic [11:0]        sample_oldest,
    input  logic [13:0]        fraction,
    output logic signed [13:0] value
);

    localparam logic signed [14:0] THIRD = 15'sd10923;

    logic [47:0]        samples_7;
    logic signed [11:0] y0;
    logic signed [11:0] y1;
    logic signed [11:0] y2;
    logic signed [11:0] y3;

    logic signed [15:0] h3_now;
    logic signed [15:0] c2_now;
    logic signed [15:0] c1_now;
    logic signed [14:0] c0_now;
    logic               combine_clk;
    logic signed [15:0] h3_8;
    logic signed [15:0] c2_8;
    logic signed [15:0] c1_8;
    logic signed [14:0] c0_8;

    logic signed [14:0] fraction_signed_8;
    logic signed [14:0] fraction_signed_10;
    logic signed [14:0] fraction_signed_12;
    logic [13:0]        fraction_10;
    logic [13:0]        fraction_12;
    logic signed [15:0] c1_10;
    logic signed [15:0] c1_11;
    logic signed [14:0] c0_12;
    logic signed [14:0] c0_13;

    logic               stage9_clk;
    logic               stage10_clk;
    logic               stage11_clk;
    logic               stage12_clk;
    logic               stage13_clk;
    logic               stage14_clk;
    logic               stage15_clk;
    logic               stage16_clk;
    logic signed [29:0] m3;
    logic signed [15:0] c2_9;
    logic signed [16:0] h2;
    logic signed [30:0] m2;
    logic signed [17:0] h1;
    logic signed [31:0] m1;
    logic signed [17:0] h0;
    logic signed [31:0] m0;

    logic signed [15:0] m3_floor;
    logic               m3_up;
    logic signed [16:0] h2_next;
    logic signed [16:0] m2_floor;
    logic               m2_up;
    logic signed [17:0] h1_next;
    logic signed [17:0] m1_floor;
    logic               m1_up;
    logic signed [17:0] h0_next;
    logic signed [17:0] m0_floor;
    logic               m0_up;
    logic signed [17:0] m0_rounded;
    logic signed [13:0] value_next;

    // Hold the four samples until the fraction is near
    resampler_delay #(
        .WIDTH (48),
        .DEPTH (6)
    ) u_sample_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[6:1]),
        .data_in  ({sample_next, sample_crossing, sample_previous, sample_oldest}),
        .data_out (samples_7)
    );

    assign y0 = samples_7[47:36];
    assign y1 = samples_7[35:24];
    assign y2 = samples_7[23:12];
    assign y3 = samples_7[11:0];

    // Form the polynomial coefficients
    assign h3_now = 16'(y3) - 16'(y0) + 16'sd3 * (16'(y1) - 16'(y2));
    assign c2_now = 16'sd3 * (16'(y0) + 16'(y2)) - 16'sd6 * 16'(y1);
    assign c1_now = 16'sd6 * 16'(y2) - 16'sd2 * 16'(y0) - 16'sd3 * 16'(y1) - 16'(y3);
    assign c0_now = 15'sd6 * 15'(y1);

    clock_gate u_combine_gate (
        .clk         (clk),
        .enable      (advance[7]),
        .test_enable (scan_en),
        .gated_clk   (combine_clk)
    );

    always_ff @(posedge combine_clk) begin
        h3_8 <= h3_now;
        c2_8 <= c2_now;
        c1_8 <= c1_now;
        c0_8 <= c0_now;
    end

    // Carry the fraction and later coefficients along
    assign fraction_signed_8 = {1'b0, fraction};
    assign fraction_signed_10 = {1'b0, fraction_10};
    assign fraction_signed_12 = {1'b0, fraction_12};

    resampler_delay #(
        .WIDTH (30),
        .DEPTH (2)
    ) u_middle_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[9:8]),
        .data_in  ({fraction, c1_8}),
        .data_out ({fraction_10, c1_10})
    );

    resampler_delay #(
        .WIDTH (16),
        .DEPTH (1)
    ) u_term_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[10]),
        .data_in  (c1_10),
        .data_out (c1_11)
    );

    resampler_delay #(
        .WIDTH (15),
        .DEPTH (4)
    ) u_constant_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[11:8]),
        .data_in  (c0_8),
        .data_out (c0_12)
    );

    resampler_delay #(
        .WIDTH (15),
        .DEPTH (1)
    ) u_last_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[12]),
        .data_in  (c0_12),
        .data_out (c0_13)
    );

    resampler_delay #(
        .WIDTH (14),
        .DEPTH (2)
    ) u_fraction_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[11:10]),
        .data_in  (fraction_10),
        .data_out (fraction_12)
    );

    // Multiply h3 by the fraction
    clock_gate u_stage9_gate (
        .clk         (clk),
        .enable      (advance[8]),
        .test_enable (scan_en),
        .gated_clk   (stage9_clk)
    );

    always_ff @(posedge stage9_clk) begin
        m3 <= h3_8 * fraction_signed_8;
        c2_9 <= c2_8;
    end

    // Round and add to form h2
    assign m3_floor = m3[29:14];
    assign m3_up = m3[13] & ((|m3[12:0]) | m3[14]);
    assign h2_next = 17'(m3_floor) + 17'(c2_9) + 17'(m3_up);

    clock_gate u_stage10_gate (
        .clk         (clk),
        .enable      (advance[9]),
        .test_enable (scan_en),
        .gated_clk   (stage10_clk)
    );

    always_ff @(posedge stage10_clk) begin
        h2 <= h2_next;
    end

    // Multiply h2 by the fraction
    clock_gate u_stage11_gate (
        .clk         (clk),
        .enable      (advance[10]),
        .test_enable (scan_en),
        .gated_clk   (stage11_clk)
    );

    always_ff @(posedge stage11_clk) begin
        m2 <= h2 * fraction_signed_10;
    end

    // Round and add to form h1
    assign m2_floor = m2[30:14];
    assign m2_up = m2[13] & ((|m2[12:0]) | m2[14]);
    assign h1_next = 18'(m2_floor) + 18'(c1_11) + 18'(m2_up);

    clock_gate u_stage12_gate (
        .clk         (clk),
        .enable      (advance[11]),
        .test_enable (scan_en),
        .gated_clk   (stage12_clk)
    );

    always_ff @(posedge stage12_clk) begin
        h1 <= h1_next;
    end

    // Multiply h1 by the fraction
    clock_gate u_stage13_gate (
        .clk         (clk),
        .enable      (advance[12]),
        .test_enable (scan_en),
        .gated_clk   (stage13_clk)
    );

    always_ff @(posedge stage13_clk) begin
        m1 <= h1 * fraction_signed_12;
    end

    // Round and add to form h0
    assign m1_floor = m1[31:14];
    assign m1_up = m1[13] & ((|m1[12:0]) | m1[14]);
    assign h0_next = m1_floor + 18'(c0_13) + 18'(m1_up);

    clock_gate u_stage14_gate (
        .clk         (clk),
        .enable      (advance[13]),
        .test_enable (scan_en),
        .gated_clk   (stage14_clk)
    );

    always_ff @(posedge stage14_clk) begin
        h0 <= h0_next;
    end

    // Scale by one sixth times four
    clock_gate u_stage15_gate (
        .clk         (clk),
        .enable      (advance[14]),
        .test_enable (scan_en),
        .gated_clk   (stage15_clk)
    );

    always_ff @(posedge stage15_clk) begin
        m0 <= h0 * THIRD;
    end

    // Round and saturate to 14 bits
    assign m0_floor = m0[31:14];
    assign m0_up = m0[13] & ((|m0[12:0]) | m0[14]);
    assign m0_rounded = m0_floor + 18'(m0_up);

    always_comb begin
        if (m0_rounded > 18'sd8191) begin
            value_next = 14'sd8191;
        end else if (m0_rounded < -18'sd8192) begin
            value_next = -14'sd8192;
        end else begin
            value_next = m0_rounded[13:0];
        end
    end

    clock_gate u_stage16_gate (
        .clk         (clk),
        .enable      (advance[15]),
        .test_enable (scan_en),
        .gated_clk   (stage16_clk)
    );

    always_ff @(posedge stage16_clk) begin
        value <= value_next;
    end

endmodule
