// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic reset_n_out,
    output logic memory_hold
);

    logic stage0;
    logic stage1;
    logic stage2;

    // Synchronize assertion and release alike
    // These flops carry no asynchronous reset, so a falling rst_n reaches the
    // SRAM controls only on a clock edge and never inside a cycle.
    always_ff @(posedge clk) begin
        stage0 <= rst_n;
        stage1 <= stage0;
        stage2 <= stage1;
    end

    // Hold SRAMs one cycle ahead of reset
    assign memory_hold = scan_mode | ~stage1 | ~stage2;

    // Bypass in scan so capture never resets
    assign reset_n_out = scan_mode ? rst_n : stage2;

endmodule
