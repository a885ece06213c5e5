// Four strongest peaks

module peak_list #(
    parameter int BIN_BITS = 8
) (
    input  logic                     clk,
    input  logic                     reset_n,
    input  logic                     scan_en,
    input  logic                     clear,
    input  logic                     insert,
    input  logic [BIN_BITS-1:0]      candidate_bin,
    input  logic [27:0]              candidate_power,
    output logic [3:0][BIN_BITS-1:0] entry_bin,
    output logic [3:0][27:0]         entry_power,
    output logic [2:0]               count,
    output logic                     overflow
);

    logic [3:0]                occupied;
    logic [3:0]                stronger;
    logic                      room;
    logic                      count_enable;
    logic                      count_clk;
    logic                      entry_enable;
    logic                      entry_clk;
    logic [3:0][BIN_BITS-1:0]  next_bin;
    logic [3:0][27:0]          next_power;

    // Mark entries that stay ahead of the candidate
    // Bins arrive in rising order, so an equal power already listed stays ahead.
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            occupied[index] = (count > 3'(index));
            stronger[index] = occupied[index] & (entry_power[index] >= candidate_power);
        end
    end

    assign room = ~stronger[3];

    // Shift weaker entries down behind the candidate
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            if (stronger[index]) begin
                next_bin[index] = entry_bin[index];
                next_power[index] = entry_power[index];
            end else if (index == 0 || stronger[(index == 0) ? 0 : index - 1]) begin
                next_bin[index] = candidate_bin;
                next_power[index] = candidate_power;
            end else begin
                next_bin[index] = entry_bin[(index == 0) ? 0 : index - 1];
                next_power[index] = entry_power[(index == 0) ? 0 : index - 1];
            end
        end
    end

    // Count entries and note a peak beyond the fourth
    // The gate also runs for an insert into a full list, which leaves the count at 4 and sets the overflow flag.
    assign count_enable = clear | insert;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 3'd0;
        end else if (clear) begin
            count <= 3'd0;
        end else if (count != 3'd4) begin
            count <= count + 3'd1;
        end
    end

    always_ff @(posedge count_clk or negedge reset_n) begin
        if (!reset_n) begin
            overflow <= 1'b0;
        end else if (clear) begin
            overflow <= 1'b0;
        end else if (count == 3'd4) begin
            overflow <= 1'b1;
        end
    end

    // Load the reordered entries
    assign entry_enable = insert & room & ~clear;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_bin <= next_bin;
        entry_power <= next_power;
    end

endmodule
