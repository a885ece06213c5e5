// Record flag queue

module power_flag_fifo (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [20:0] push_info,
    input  logic        pop,
    output logic [20:0] head_info
);

    logic [20:0] entry_info [2];
    logic [1:0]  entry_enable;
    logic [1:0]  entry_clk;
    logic        write_pointer;
    logic        read_pointer;
    logic        control_enable;
    logic        control_clk;

    // Gate the pointers on queue activity
    assign control_enable = push | pop;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Advance pointers
    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    // Store one record info per entry
    for (genvar index = 0; index < 2; index++) begin : g_entry
        logic [20:0] info_q;

        assign entry_enable[index] = push & (write_pointer == index[0]);

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_enable[index]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[index])
        );

        always_ff @(posedge entry_clk[index]) begin
            info_q <= push_info;
        end

        assign entry_info[index] = info_q;
    end

    assign head_info = entry_info[read_pointer];

endmodule
