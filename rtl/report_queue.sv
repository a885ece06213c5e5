// Report word queue

module report_queue #(
    parameter int DEPTH_LOG2 = 3
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_en,
    input  logic                push,
    input  logic [63:0]         push_data,
    input  logic                pop,
    output logic                head_valid,
    output logic [63:0]         head_data,
    output logic [DEPTH_LOG2:0] free
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [DEPTH_LOG2-1:0] write_pointer;
    logic [DEPTH_LOG2-1:0] read_pointer;
    logic [DEPTH_LOG2:0]   count;
    logic [63:0]           value [DEPTH];
    logic                  pointer_enable;
    logic                  pointer_clk;

    // Store each entry behind its own gate
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [63:0] data;

        assign entry_enable = push & (write_pointer == index[DEPTH_LOG2-1:0]);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge reset_n) begin
            if (!reset_n) begin
                data <= 64'd0;
            end else begin
                data <= push_data;
            end
        end

        assign value[index] = data;
    end

    // Move the pointers
    assign pointer_enable = push | pop;

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pointer_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            write_pointer <= write_pointer + {{(DEPTH_LOG2-1){1'b0}}, push};
            read_pointer <= read_pointer + {{(DEPTH_LOG2-1){1'b0}}, pop};
            count <= count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};
        end
    end

    // Present the oldest word
    assign head_valid = (count != '0);
    assign head_data = value[read_pointer];
    assign free = DEPTH[DEPTH_LOG2:0] - count;

endmodule
