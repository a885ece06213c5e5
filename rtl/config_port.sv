// Packet port and skid buffer

module config_port (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [31:0] packet_data,
    input  logic        packet_valid,
    output logic        packet_ready,
    output logic        head_valid,
    output logic [31:0] head_data,
    input  logic        pop
);

    logic        port_valid;
    logic [31:0] port_data;
    logic        warm;
    logic [1:0]  count;
    logic        write_pointer;
    logic        read_pointer;
    logic [2:0]  pending;
    logic        bypass;
    logic        push;
    logic        pointer_enable;
    logic        pointer_clk;

    // Register the port
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
            port_data <= 32'd0;
        end else begin
            port_valid <= packet_valid & packet_ready;
            port_data <= packet_data;
        end
    end

    // Count words that may still land in the buffer
    // The word on the bus this cycle is assumed taken whenever ready is high,
    // which keeps packet_valid out of the ready path.
    assign pending = {1'b0, count} + {2'b00, port_valid} + {2'b00, packet_ready} - {2'b00, pop};

    // Drive ready from a register
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            warm <= 1'b0;
            packet_ready <= 1'b0;
        end else begin
            warm <= 1'b1;
            packet_ready <= warm & (pending <= 3'd1);
        end
    end

    // Pass the port word straight on while the buffer is empty
    // The buffer fills only when the decoder stalls, so a dense stream keeps
    // one word per cycle.
    assign bypass = (count == 2'd0);
    assign push = port_valid & ~(bypass & pop);

    // Write the two entries
    for (genvar index = 0; index < 2; index++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [31:0] value;

        assign entry_enable = push & (write_pointer == index[0]);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge reset_n) begin
            if (!reset_n) begin
                value <= 32'd0;
            end else begin
                value <= port_data;
            end
        end
    end

    // Move the pointers
    assign pointer_enable = push | (pop & ~bypass);

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pointer_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ (pop & ~bypass);
            count <= count + {1'b0, push} - {1'b0, pop & ~bypass};
        end
    end

    // Present the oldest word
    assign head_valid = ~bypass | port_valid;
    assign head_data = bypass ? port_data : (read_pointer ? g_entry[1].value : g_entry[0].value);

endmodule
