// Resampler alignment delay

module resampler_delay #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic [DEPTH-1:0] advance,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // Load each stage only when its point moves in
    for (genvar index = 0; index < DEPTH; index++) begin : g_stage
        logic             stage_clk;
        logic [WIDTH-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (advance[index]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        if (index == 0) begin : g_first
            always_ff @(posedge stage_clk) begin
                value <= data_in;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk) begin
                value <= g_stage[index-1].value;
            end
        end
    end

    assign data_out = g_stage[DEPTH-1].value;

endmodule
