// FFT twiddle multiply

module fft_twiddle_multiply #(
    parameter int POINTS_LOG2 = 9,
    parameter int DEPTH_LOG2 = 6
) (
    input  logic                   clk,
    input  logic [27:0]            data_in,
    input  logic [POINTS_LOG2-1:0] ahead_position,
    output logic [27:0]            data_out
);

    import fft_pkg::*;

    localparam int SIZE_LOG2 = DEPTH_LOG2 + 3;

    logic [2:0]            column;
    logic [SIZE_LOG2-1:0]  exponent;
    logic [SIZE_LOG2-1:0]  exponent_q;
    logic [27:0]           coefficient;
    logic [27:0]           twiddle_q;

    logic signed [13:0]    data_re;
    logic signed [13:0]    data_im;
    logic signed [13:0]    twiddle_re;
    logic signed [13:0]    twiddle_im;
    logic signed [27:0]    product_re_re_q;
    logic signed [27:0]    product_im_im_q;
    logic signed [27:0]    product_re_im_q;
    logic signed [27:0]    product_im_re_q;

    logic signed [31:0]    result_re;
    logic signed [31:0]    result_im;

    // Form the exponent two steps ahead of the data
    assign column = {ahead_position[DEPTH_LOG2], ahead_position[DEPTH_LOG2+1], ahead_position[DEPTH_LOG2+2]};
    assign exponent = SIZE_LOG2'(ahead_position[DEPTH_LOG2-1:0]) * SIZE_LOG2'(column);

    always_ff @(posedge clk) begin
        exponent_q <= exponent;
    end

    // Look up the twiddle factor
    fft_twiddle_rom #(
        .SIZE_LOG2 (SIZE_LOG2)
    ) u_rom (
        .exponent    (exponent_q),
        .coefficient (coefficient)
    );

    always_ff @(posedge clk) begin
        twiddle_q <= coefficient;
    end

    // Multiply the four partial products
    assign data_re = data_in[13:0];
    assign data_im = data_in[27:14];
    assign twiddle_re = twiddle_q[13:0];
    assign twiddle_im = twiddle_q[27:14];

    always_ff @(posedge clk) begin
        product_re_re_q <= data_re * twiddle_re;
        product_im_im_q <= data_im * twiddle_im;
        product_re_im_q <= data_re * twiddle_im;
        product_im_re_q <= data_im * twiddle_re;
    end

    // Sum, round and saturate
    assign result_re = round_shift(32'(product_re_re_q) - 32'(product_im_im_q), 12);
    assign result_im = round_shift(32'(product_re_im_q) + 32'(product_im_re_q), 12);
    assign data_out = {saturate(result_im), saturate(result_re)};

endmodule
