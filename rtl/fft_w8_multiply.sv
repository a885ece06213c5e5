// FFT W8 constant multiply

module fft_w8_multiply (
    input  logic        clk,
    input  logic [27:0] data_in,
    input  logic [2:0]  position_bits,
    output logic [27:0] data_out
);

    import fft_pkg::*;

    // 2896 = 181 * 16, so the product keeps 181 * x and rounds at bit 8
    localparam logic signed [21:0] FACTOR = 22'sd181;

    logic               multiply_one;
    logic               multiply_three;
    logic               multiply_two;
    logic signed [21:0] extended_re;
    logic signed [21:0] extended_im;

    logic signed [21:0] term_re_q;
    logic signed [21:0] term_im_q;
    logic               multiply_one_q;
    logic               multiply_three_q;
    logic               multiply_two_q;

    logic signed [31:0] term_sum;
    logic signed [31:0] term_difference;
    logic signed [31:0] rounded_sum;
    logic signed [31:0] rounded_difference;
    logic signed [31:0] negated_sum;
    logic        [27:0] passed;

    // Decode the factor from the position bits {2D, D, D/2}
    assign multiply_one = position_bits[0] & position_bits[2] & ~position_bits[1];
    assign multiply_two = position_bits[0] & ~position_bits[2] & position_bits[1];
    assign multiply_three = position_bits[0] & position_bits[2] & position_bits[1];

    // Scale both components
    assign extended_re = 22'(signed'(data_in[13:0]));
    assign extended_im = 22'(signed'(data_in[27:14]));

    always_ff @(posedge clk) begin
        if (multiply_one | multiply_three) begin
            term_re_q <= extended_re * FACTOR;
            term_im_q <= extended_im * FACTOR;
        end else begin
            term_re_q <= extended_re <<< 8;
            term_im_q <= extended_im <<< 8;
        end
        multiply_one_q <= multiply_one;
        multiply_two_q <= multiply_two;
        multiply_three_q <= multiply_three;
    end

    // Form both sums and round them
    assign term_sum = 32'(term_re_q) + 32'(term_im_q);
    assign term_difference = 32'(term_im_q) - 32'(term_re_q);
    assign rounded_sum = round_shift(term_sum, 8);
    assign rounded_difference = round_shift(term_difference, 8);
    assign negated_sum = -rounded_sum;
    assign passed = {term_im_q[21:8], term_re_q[21:8]};

    // Select the result for the factor
    always_comb begin
        if (multiply_one_q) begin
            data_out = {saturate(rounded_difference), saturate(rounded_sum)};
        end else if (multiply_three_q) begin
            data_out = {saturate(negated_sum), saturate(rounded_difference)};
        end else if (multiply_two_q) begin
            data_out = rotate(passed);
        end else begin
            data_out = passed;
        end
    end

endmodule
