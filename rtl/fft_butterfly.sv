// FFT radix-2 butterfly

module fft_butterfly #(
    parameter bit SCALE = 1'b0
) (
    input  logic [27:0] top,
    input  logic [27:0] bottom,
    output logic [27:0] sum,
    output logic [27:0] difference
);

    import fft_pkg::*;

    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;
    logic signed [31:0] difference_re;
    logic signed [31:0] difference_im;

    // Add and subtract each component
    assign sum_re = 32'(signed'(top[13:0])) + 32'(signed'(bottom[13:0]));
    assign sum_im = 32'(signed'(top[27:14])) + 32'(signed'(bottom[27:14]));
    assign difference_re = 32'(signed'(top[13:0])) - 32'(signed'(bottom[13:0]));
    assign difference_im = 32'(signed'(top[27:14])) - 32'(signed'(bottom[27:14]));

    // Halve in odd stages, saturate in even stages
    // A halved difference of 16383 rounds to 8192, so the difference still saturates.
    if (SCALE) begin : halve
        assign sum = {saturate(round_shift(sum_im, 1)), saturate(round_shift(sum_re, 1))};
        assign difference = {saturate(round_shift(difference_im, 1)), saturate(round_shift(difference_re, 1))};
    end else begin : clamp
        assign sum = {saturate(sum_im), saturate(sum_re)};
        assign difference = {saturate(difference_im), saturate(difference_re)};
    end

endmodule
