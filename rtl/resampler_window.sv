// Window multiply

module resampler_window (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [1:0]         advance,
    input  logic signed [13:0] value,
    input  logic [15:0]        weight,
    output logic signed [13:0] point
);

    logic               product_clk;
    logic               point_clk;
    logic signed [29:0] product;
    logic signed [13:0] product_floor;
    logic               product_up;
    logic signed [13:0] point_next;

    // Multiply by the window weight
    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance[0]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product <= value * $signed({1'b0, weight});
    end

    // Round half to even and saturate
    // The weight stays below one, so the rounded product always fits 14 bits
    // and the saturation of the specification reduces to a plain truncation.
    assign product_floor = product[29:16];
    assign product_up = product[15] & ((|product[14:0]) | product[16]);
    assign point_next = product_floor + 14'(product_up);

    clock_gate u_point_gate (
        .clk         (clk),
        .enable      (advance[1]),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        point <= point_next;
    end

endmodule
