// Saturating event counter

module config_counter (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        event_strobe,
    input  logic        clear,
    output logic [15:0] count
);

    logic enable;
    logic counter_clk;

    // Clock only on a count or a clear
    assign enable = clear | (event_strobe & ~&count);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    // Let a clearing write win over a coincident event
    always_ff @(posedge counter_clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 16'd0;
        end else if (clear) begin
            count <= 16'd0;
        end else begin
            count <= count + 16'd1;
        end
    end

endmodule
