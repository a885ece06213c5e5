// FFT second stage with a single-port delay memory

module fft_stage_sram1p #(
    parameter int                     POINTS_LOG2 = 9,
    parameter int                     ADDRESS_WIDTH = 6,
    parameter logic [POINTS_LOG2-1:0] COUNT_START = '0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     scan_mode,
    input  logic                     step_next,
    input  logic [27:0]              data_in,
    output logic [27:0]              data_out,

    output logic                     ram_enable,
    output logic                     ram_write,
    output logic [ADDRESS_WIDTH-1:0] ram_address,
    output logic [63:0]              ram_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]              ram_read_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    import fft_pkg::*;

    localparam int DEPTH_LOG2 = POINTS_LOG2 - 2;
    localparam logic [POINTS_LOG2-1:0] MUX_OFFSET = POINTS_LOG2'((1 << DEPTH_LOG2) + 1);

    logic                   step_q;
    logic                   gated_clk;
    logic                   read_clk;
    logic [POINTS_LOG2-1:0] count_q;
    logic [27:0]            write_q [2:0];
    logic [27:0]            read_q [1:0];
    logic [27:0]            mux_q;
    logic [27:0]            pipe_q;

    logic                   second_half;
    logic                   odd_step;
    logic [27:0]            delayed;
    logic [27:0]            sum;
    logic [27:0]            difference;
    logic [DEPTH_LOG2-2:0]  word_index;
    logic [DEPTH_LOG2-2:0]  word_slot;
    logic [2:0]             position_bits;
    logic [27:0]            product;

    // Register this stage's copy of the step enable
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= 1'b0;
        end else begin
            step_q <= step_next;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (step_q),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Hold the read data in scan capture
    // The memory is held off with scan_mode high, so its output is unknown and the register keeps its shifted value.
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (step_q & ~scan_mode),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Count the position of the input point
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= COUNT_START;
        end else begin
            count_q <= count_q + 1'b1;
        end
    end

    assign second_half = count_q[DEPTH_LOG2];
    assign odd_step = count_q[0];

    // Take the delayed point from the captured word
    // A word read in even step c is captured in step c + 1 and used in steps c + 2 and c + 3.
    assign delayed = odd_step ? read_q[1] : read_q[0];

    fft_butterfly #(
        .SCALE (1'b0)
    ) u_butterfly (
        .top        (delayed),
        .bottom     (data_in),
        .sum        (sum),
        .difference (difference)
    );

    // Collect three feedback points so that a whole even-odd pair waits for the next odd step
    always_ff @(posedge gated_clk) begin
        write_q[0] <= second_half ? difference : data_in;
        write_q[1] <= write_q[0];
        write_q[2] <= write_q[1];
    end

    // Capture the memory output in every step
    // Writes leave the read data unchanged, so the word stays until the next read.
    always_ff @(posedge read_clk) begin
        read_q[0] <= ram_read_data[27:0];
        read_q[1] <= ram_read_data[59:32];
    end

    // Read on even steps, write on odd steps
    // The pair starting at point 2w sits in word w mod depth/2.
    assign word_index = count_q[DEPTH_LOG2-1:1];
    assign word_slot = odd_step ? word_index - 1'b1 : word_index + 1'b1;

    assign ram_enable = step_q;
    assign ram_write = odd_step;
    assign ram_address = ADDRESS_WIDTH'(word_slot);
    assign ram_write_data = {4'd0, write_q[1], 4'd0, write_q[2]};

    // Select the butterfly output or the delayed point
    always_ff @(posedge gated_clk) begin
        mux_q <= second_half ? sum : delayed;
    end

    // Multiply by the W8 factor
    assign position_bits = 3'((count_q - MUX_OFFSET) >> (DEPTH_LOG2 - 1));

    fft_w8_multiply u_multiply (
        .clk           (gated_clk),
        .data_in       (mux_q),
        .position_bits (position_bits),
        .data_out      (product)
    );

    always_ff @(posedge gated_clk) begin
        pipe_q <= product;
    end

    assign data_out = pipe_q;

endmodule
