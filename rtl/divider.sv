// Pipelined fraction divider

module divider #(
    parameter int WIDTH = 23,
    parameter int QUOTIENT_BITS = 14
) (
    input  logic                       clk,
    input  logic                       scan_en,
    input  logic [QUOTIENT_BITS/2-1:0] advance,
    input  logic [WIDTH-1:0]           dividend,
    input  logic [WIDTH-1:0]           divisor,
    output logic [QUOTIENT_BITS-1:0]   quotient
);

    localparam int STAGES = QUOTIENT_BITS / 2;

    // Resolve two quotient bits per stage by restoring division
    // The dividend is always below the divisor, so every partial remainder
    // fits the divisor width.
    for (genvar index = 0; index < STAGES; index++) begin : g_stage
        logic                 stage_clk;
        logic [WIDTH-1:0]     remainder_in;
        logic [WIDTH-1:0]     divisor_in;
        logic [WIDTH:0]       doubled_first;
        logic [WIDTH+1:0]     difference_first;
        logic                 bit_first;
        logic [WIDTH-1:0]     remainder_first;
        logic [WIDTH:0]       doubled_second;
        logic [WIDTH+1:0]     difference_second;
        logic                 bit_second;
        logic [2*index+1:0]   quotient_held;

        if (index == 0) begin : g_first
            assign remainder_in = dividend;
            assign divisor_in = divisor;
        end else begin : g_next
            assign remainder_in = g_stage[index-1].g_carry.remainder;
            assign divisor_in = g_stage[index-1].g_carry.divisor_held;
        end

        // Subtract the divisor from the doubled remainder twice
        assign doubled_first = {remainder_in, 1'b0};
        assign difference_first = {1'b0, doubled_first} - {2'b00, divisor_in};
        assign bit_first = ~difference_first[WIDTH+1];
        assign remainder_first = bit_first ? difference_first[WIDTH-1:0] : doubled_first[WIDTH-1:0];

        assign doubled_second = {remainder_first, 1'b0};
        assign difference_second = {1'b0, doubled_second} - {2'b00, divisor_in};
        assign bit_second = ~difference_second[WIDTH+1];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (advance[index]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        // Append the new quotient bits
        if (index == 0) begin : g_quotient
            always_ff @(posedge stage_clk) begin
                quotient_held <= {bit_first, bit_second};
            end
        end else begin : g_quotient
            always_ff @(posedge stage_clk) begin
                quotient_held <= {g_stage[index-1].quotient_held, bit_first, bit_second};
            end
        end

        // Carry remainder and divisor to the next stage
        if (index < STAGES - 1) begin : g_carry
            logic [WIDTH-1:0] remainder_second;
            logic [WIDTH-1:0] remainder;
            logic [WIDTH-1:0] divisor_held;

            assign remainder_second = bit_second ? difference_second[WIDTH-1:0] : doubled_second[WIDTH-1:0];

            always_ff @(posedge stage_clk) begin
                remainder <= remainder_second;
                divisor_held <= divisor_in;
            end
        end
    end

    assign quotient = g_stage[STAGES-1].quotient_held;

endmodule
