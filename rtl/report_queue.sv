// Report word queue

module report_queue #(
    parameter int DEPTH_LOG2 = 3
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_en,
    input  logic                push,
    input  logic [63:0]         push_data,
    input  logic                pop_taken,
    input  logic                pop_held,
    input  logic                taken,
    output logic                head_valid,
    output logic [63:0]         head_data,
    output logic [DEPTH_LOG2:0] free
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [DEPTH_LOG2-1:0] write_pointer;
    logic [DEPTH_LOG2-1:0] read_pointer;
    logic [DEPTH_LOG2:0]   count;
    logic [63:0]           value [DEPTH];
    logic                  pointer_clk;

    // Keep both next states as nets, so that synthesis cannot fold taken
    // back into the adders
    (* keep *) logic [DEPTH_LOG2-1:0] read_pointer_taken;
    (* keep *) logic [DEPTH_LOG2-1:0] read_pointer_held;
    (* keep *) logic [DEPTH_LOG2:0]   count_taken;
    (* keep *) logic [DEPTH_LOG2:0]   count_held;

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

    // Move the write pointer on a push
    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + {{(DEPTH_LOG2-1){1'b0}}, push};
        end
    end

    // Form the read side for either state of taken
    assign read_pointer_taken = read_pointer + {{(DEPTH_LOG2-1){1'b0}}, pop_taken};
    assign read_pointer_held = read_pointer + {{(DEPTH_LOG2-1){1'b0}}, pop_held};
    assign count_taken = count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop_taken};
    assign count_held = count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop_held};

    // Select the read side by taken last
    // taken comes from the report_ready pin, so it only selects between two
    // finished values and never reaches a clock gate. The read pointer and the
    // count run on the free clock for that reason.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer <= '0;
            count <= '0;
        end else begin
            read_pointer <= taken ? read_pointer_taken : read_pointer_held;
            count <= taken ? count_taken : count_held;
        end
    end

    // Present the oldest word
    assign head_valid = (count != '0);
    assign head_data = value[read_pointer];
    assign free = DEPTH[DEPTH_LOG2:0] - count;

endmodule
