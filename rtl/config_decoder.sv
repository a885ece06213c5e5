// Packet decoder

module config_decoder #(
    parameter int POINTS_LOG2 = 9,
    parameter int TABLE_WIDTH = 9
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,

    input  logic                   head_valid,
    input  logic [31:0]            head_data,
    output logic                   pop,

    output logic [2:0]             table_request,
    output logic                   table_write,
    output logic [TABLE_WIDTH-1:0] table_address,
    output logic [31:0]            table_write_data,
    input  logic [2:0]             table_grant,
    input  logic [2:0]             table_read_valid,
    input  logic [31:0]            warp_read_data,
    input  logic [31:0]            window_read_data,
    input  logic [31:0]            spectrum_read_data,

    output logic                   register_write,
    output logic [3:0]             register_index,
    output logic [27:0]            register_write_data,
    input  logic [31:0]            register_read_data,

    output logic                   readback_valid,
    output logic [63:0]            readback_data,
    input  logic                   readback_ready,

    output logic                   framing_error
);

    localparam logic [1:0] STATE_HEADER = 2'd0;
    localparam logic [1:0] STATE_WRITE = 2'd1;
    localparam logic [1:0] STATE_READ = 2'd2;

    localparam logic [1:0] OPCODE_WRITE = 2'b01;
    localparam logic [1:0] OPCODE_READ = 2'b10;
    localparam logic [1:0] OPCODE_ILLEGAL = 2'b11;

    localparam int WINDOW_TAG = 'h200 >> (POINTS_LOG2 - 1);
    localparam int SPECTRUM_TAG = 'h400 >> POINTS_LOG2;

    localparam int WARP = 0;
    localparam int WINDOW = 1;
    localparam int SPECTRUM = 2;

    logic [1:0]             state;
    logic [13:0]            address;
    logic [15:0]            remaining;

    logic [2:0]             request;
    logic [2:0]             select;
    logic                   waiting;
    logic                   write_flag;
    logic [TABLE_WIDTH-1:0] request_address;
    logic [31:0]            request_data;

    logic                   in_warp;
    logic                   in_window;
    logic                   in_spectrum;
    logic                   in_register;
    logic                   in_table;
    logic [2:0]             target;
    logic [TABLE_WIDTH-1:0] target_address;

    logic                   header_pop;
    logic                   write_pop;
    logic                   write_table;
    logic                   read_start;
    logic                   read_issue;
    logic                   read_direct;
    logic                   table_return;
    logic                   granted;
    logic                   advance;
    logic                   request_load;
    logic [31:0]            table_data;
    logic [31:0]            read_data;

    logic                   state_enable;
    logic                   state_clk;
    logic                   request_enable;
    logic                   request_clk;

    // Decode the current word address
    assign in_warp = (address[13:9] == 5'd0);
    assign in_window = (address[13:POINTS_LOG2-1] == WINDOW_TAG[14-POINTS_LOG2:0]);
    assign in_spectrum = (address[13:POINTS_LOG2] == SPECTRUM_TAG[13-POINTS_LOG2:0]);
    assign in_register = (address[13:4] == 10'h100);
    assign in_table = in_warp | in_window | in_spectrum;
    assign target = {in_spectrum, in_window, in_warp};

    // Select the table word index
    always_comb begin
        target_address = '0;
        if (in_warp) begin
            target_address[8:0] = address[8:0];
        end else if (in_window) begin
            target_address[POINTS_LOG2-2:0] = address[POINTS_LOG2-2:0];
        end else begin
            target_address[POINTS_LOG2-1:0] = address[POINTS_LOG2-1:0];
        end
    end

    // Take headers and write data
    // Every data word waits for the previous table access to be granted, so
    // register writes never overtake table writes.
    assign granted = |(table_grant & request);
    assign header_pop = (state == STATE_HEADER) & head_valid;
    assign write_pop = (state == STATE_WRITE) & head_valid & (~|request | granted);
    assign pop = header_pop | write_pop;
    assign write_table = write_pop & (in_warp | in_window);
    assign framing_error = header_pop & (head_data[31:30] == OPCODE_ILLEGAL);

    // Start reads one at a time
    // A read starts only while the holding register in the report unit is
    // empty, and nothing else fills it, so a table response always has room.
    assign read_start = (state == STATE_READ) & ~waiting & ~|request & readback_ready;
    assign read_issue = read_start & in_table;
    assign read_direct = read_start & ~in_table;
    assign table_return = waiting & |(table_read_valid & select);

    // Format the readback word
    always_comb begin
        table_data = 32'd0;
        if (select[WARP]) begin
            table_data = warp_read_data;
        end else if (select[WINDOW]) begin
            table_data = window_read_data & 32'h0000_FFFF;
        end else if (select[SPECTRUM]) begin
            table_data = spectrum_read_data & 32'h0FFF_FFFF;
        end
    end

    assign read_data = waiting ? table_data : (in_register ? register_read_data : 32'd0);
    assign readback_valid = read_direct | table_return;
    assign readback_data = {2'b11, 16'd0, address, read_data};

    // Write registers in place
    assign register_write = write_pop & in_register;
    assign register_index = address[3:0];
    assign register_write_data = head_data[27:0];

    // Step through the packet
    assign advance = write_pop | readback_valid;
    assign state_enable = header_pop | advance;

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_enable),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_HEADER;
            address <= 14'd0;
            remaining <= 16'd0;
        end else if (header_pop) begin
            address <= head_data[29:16];
            remaining <= head_data[15:0];
            if (head_data[15:0] == 16'd0) begin
                state <= STATE_HEADER;
            end else if (head_data[31:30] == OPCODE_WRITE) begin
                state <= STATE_WRITE;
            end else if (head_data[31:30] == OPCODE_READ) begin
                state <= STATE_READ;
            end else begin
                state <= STATE_HEADER;
            end
        end else begin
            address <= address + 14'd1;
            remaining <= remaining - 16'd1;
            if (remaining == 16'd1) begin
                state <= STATE_HEADER;
            end
        end
    end

    // Hold a table request until granted
    assign request_load = write_table | read_issue;
    assign request_enable = request_load | granted | table_return;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_enable),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge reset_n) begin
        if (!reset_n) begin
            request <= 3'd0;
            select <= 3'd0;
            waiting <= 1'b0;
            write_flag <= 1'b0;
            request_address <= '0;
            request_data <= 32'd0;
        end else if (request_load) begin
            request <= target;
            select <= target;
            waiting <= read_issue;
            write_flag <= write_table;
            request_address <= target_address;
            request_data <= head_data;
        end else begin
            if (granted) begin
                request <= 3'd0;
            end
            if (table_return) begin
                waiting <= 1'b0;
            end
        end
    end

    assign table_request = request;
    assign table_write = write_flag;
    assign table_address = request_address;
    assign table_write_data = request_data;

endmodule
