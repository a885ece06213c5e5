// Record flag queue

module power_flag_fifo (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        push,
    input  logic [20:0] push_info,
    input  logic        push_stale,
    input  logic        pop,
    output logic [20:0] head_info,
    output logic        head_stale
);

    logic [20:0] entry_info [2];
    logic [1:0]  entry_stale;
    logic [1:0]  entry_enable;
    logic [1:0]  entry_clk;
    logic        write_pointer;
    logic        read_pointer;
    logic        control_enable;
    logic        control_clk;

    // Gate the pointers on queue activity
    assign control_enable = start | push | pop;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Advance pointers and mark records of an earlier run
    // A start marks every entry, one pushed in its own cycle included.
    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            entry_stale <= 2'b00;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            for (int index = 0; index < 2; index++) begin
                if (push && write_pointer == index[0]) begin
                    entry_stale[index] <= push_stale | start;
                end else if (start) begin
                    entry_stale[index] <= 1'b1;
                end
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
    assign head_stale = entry_stale[read_pointer];

endmodule
