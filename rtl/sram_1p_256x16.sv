// Single-port 256x16 memory

module sram_1p_256x16 (
    input  logic        clk,
    input  logic        hold,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [15:0] write_data,
    output logic [15:0] read_data
);

    logic memory_select;
    logic write_select;
    logic read_select;

    // Force every access off while the memory is held
    assign memory_select = enable & ~hold;
    assign write_select = enable & write & ~hold;
    assign read_select = enable & ~write & ~hold;

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_select),
        .A_WEN       (write_select),
        .A_REN       (read_select),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

endmodule
