// Table owner model for the configuration tests

module table_model #(
    parameter int WIDTH = 9,
    parameter int SEED = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0]       busy_mode,
    input  logic             request,
    input  logic             write,
    input  logic [WIDTH-1:0] address,
    input  logic [31:0]      write_data,
    output logic             grant,
    output logic [31:0]      read_data,
    output logic             read_valid
);

    logic [31:0]      memory [1 << WIDTH];
    logic             busy;
    int               burst;
    logic             pending;
    logic             last_write;
    logic [WIDTH-1:0] last_address;
    logic [31:0]      last_data;
    logic [31:0]      stage_data;
    logic             stage_valid;
    int               grants;
    int               busy_cycles;

    // Grant whenever the datapath leaves the table free
    assign grant = request & ~busy;

    // Make datapath traffic
    // Mode 0 never blocks, 1 blocks at random, 2 blocks in long bursts and
    // 3 blocks every other cycle.
    always @(posedge clk) begin
        case (busy_mode)
            2'd0: busy <= 1'b0;
            2'd1: busy <= ($urandom % 100) < 60;
            2'd2: begin
                if (burst > 0) begin
                    burst <= burst - 1;
                end else begin
                    busy <= ~busy;
                    burst <= $urandom % 40;
                end
            end
            default: busy <= ~busy;
        endcase
    end

    // Check that a waiting request holds still
    always @(posedge clk) begin
        if (rst_n && pending) begin
            if (!request || write !== last_write || address !== last_address || (write && write_data !== last_data)) begin
                $error("table request changed while waiting");
            end
        end
        pending <= rst_n & request & ~grant;
        last_write <= write;
        last_address <= address;
        last_data <= write_data;
        if (request && busy) begin
            busy_cycles <= busy_cycles + 1;
        end
    end

    // Access the memory in the granted cycle
    always @(posedge clk) begin
        stage_valid <= 1'b0;
        read_valid <= stage_valid;
        read_data <= stage_data;
        if (grant) begin
            grants <= grants + 1;
            if (write) begin
                memory[address] <= write_data;
            end else begin
                stage_data <= memory[address];
                stage_valid <= 1'b1;
            end
        end
    end

    initial begin
        busy = 1'b0;
        burst = 0;
        pending = 1'b0;
        grants = 0;
        busy_cycles = 0;
        stage_valid = 1'b0;
        read_valid = 1'b0;
        read_data = 32'd0;
        stage_data = 32'd0;
        for (int index = 0; index < (1 << WIDTH); index++) begin
            memory[index] = $urandom;
        end
    end

endmodule
