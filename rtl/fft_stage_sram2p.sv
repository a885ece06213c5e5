// FFT first stage with a two-port delay memory

module fft_stage_sram2p #(
    parameter int                     POINTS_LOG2 = 9,
    parameter int                     ADDRESS_WIDTH = 8,
    parameter logic [POINTS_LOG2-1:0] COUNT_START = '1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     scan_mode,
    input  logic                     step_next,
    input  logic [13:0]              point_in,
    output logic [27:0]              data_out,

    output logic                     ram_write_enable,
    output logic [ADDRESS_WIDTH-1:0] ram_write_address,
    output logic [31:0]              ram_write_data,
    output logic                     ram_read_enable,
    output logic [ADDRESS_WIDTH-1:0] ram_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]              ram_read_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    import fft_pkg::*;

    localparam int DEPTH_LOG2 = POINTS_LOG2 - 1;

    logic                   step_q;
    logic                   gated_clk;
    logic                   read_clk;
    logic [POINTS_LOG2-1:0] count_q;
    logic [13:0]            input_q;
    logic [27:0]            write_q;
    logic [27:0]            read_q;
    logic [27:0]            mux_q;

    logic                   second_half;
    logic [27:0]            bottom;
    logic [27:0]            sum;
    logic [27:0]            difference;
    logic [27:0]            delayed;
    logic [DEPTH_LOG2-1:0]  write_slot;
    logic [DEPTH_LOG2-1:0]  read_slot;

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

    // Take the real input point
    always_ff @(posedge gated_clk) begin
        input_q <= point_in;
    end

    assign bottom = {14'd0, input_q};

    // Combine the delayed point with the input point
    fft_butterfly #(
        .SCALE (1'b1)
    ) u_butterfly (
        .top        (read_q),
        .bottom     (bottom),
        .sum        (sum),
        .difference (difference)
    );

    // Write the feedback point one step later
    always_ff @(posedge gated_clk) begin
        write_q <= second_half ? difference : bottom;
    end

    // Capture the memory output in every step
    // The read issued two steps ahead is held by the memory through any stall.
    always_ff @(posedge read_clk) begin
        read_q <= ram_read_data[27:0];
    end

    // Address the point written at count c at slot c mod depth
    assign write_slot = DEPTH_LOG2'(count_q - 1'b1);
    assign read_slot = DEPTH_LOG2'(count_q + 2'd2);

    assign ram_write_enable = step_q;
    assign ram_write_address = ADDRESS_WIDTH'(write_slot);
    assign ram_write_data = {4'd0, write_q};
    assign ram_read_enable = step_q;
    assign ram_read_address = ADDRESS_WIDTH'(read_slot);

    // Apply -j on the way out of the delay line
    assign delayed = count_q[DEPTH_LOG2-1] ? rotate(read_q) : read_q;

    always_ff @(posedge gated_clk) begin
        mux_q <= second_half ? sum : delayed;
    end

    assign data_out = mux_q;

endmodule
