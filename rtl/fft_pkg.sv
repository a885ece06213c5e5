// FFT arithmetic helpers

package fft_pkg;

    // Round half to even after an arithmetic right shift
    function automatic logic signed [31:0] round_shift(
        input logic signed [31:0] value,
        input int                 shift
    );
        logic signed [31:0] quotient;
        logic        [31:0] below_half;
        logic               round_up;
        quotient = value >>> shift;
        below_half = value & ((32'd1 << (shift - 1)) - 32'd1);
        round_up = value[shift-1] & ((below_half != 32'd0) | quotient[0]);
        return quotient + 32'(round_up);
    endfunction

    // Clamp to the 14-bit range
    function automatic logic [13:0] saturate(input logic signed [31:0] value);
        if (value > 32'sd8191) begin
            return 14'h1fff;
        end
        if (value < -32'sd8192) begin
            return 14'h2000;
        end
        return value[13:0];
    endfunction

    // Multiply by -j
    // Negating -8192 saturates to 8191.
    function automatic logic [27:0] rotate(input logic [27:0] value);
        logic signed [31:0] negated_re;
        negated_re = -32'(signed'(value[13:0]));
        return {saturate(negated_re), value[27:14]};
    endfunction

endpackage
