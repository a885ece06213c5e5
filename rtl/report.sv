// Report stream

module report (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        group_word_valid,
    input  logic        group_first,
    input  logic [2:0]  group_size,
    input  logic [63:0] group_word,

    input  logic        readback_valid,
    input  logic [63:0] readback_data,
    output logic        readback_ready,

    output logic [63:0] report_data,
    output logic        report_valid,
    input  logic        report_ready,

    output logic        report_loss,
    output logic        queue_full
);

    localparam logic [1:0] KIND_STATUS = 2'b10;

    logic        accepting;
    logic        loss_pending;
    logic        group_fits;
    logic        accept_first;
    logic        is_status;
    logic        push;
    logic [63:0] push_data;
    logic        head_valid;
    logic [63:0] head_data;
    logic [3:0]  free;
    logic        pop_taken;
    logic        pop_held;
    logic        group_enable;
    logic        group_clk;

    logic        holding_valid;
    logic [63:0] holding_data;
    logic        holding_clk;
    logic        warm;
    logic        take_holding;
    logic        next_valid;
    logic [63:0] next_data;

    // Keep both next states as nets, so that synthesis cannot fold
    // report_ready back into the data select as a load enable
    (* keep *) logic        holding_valid_taken;
    (* keep *) logic        holding_valid_held;
    (* keep *) logic        report_valid_taken;
    (* keep *) logic        report_valid_held;
    (* keep *) logic [63:0] report_data_taken;
    (* keep *) logic [63:0] report_data_held;

    // Accept a group only if every word fits
    // Free entries are counted before this cycle's pop, so a group that
    // would fit only thanks to the pop is dropped as well.
    assign group_fits = ({1'b0, group_size} <= free);
    assign accept_first = group_word_valid & group_first & group_fits;
    assign report_loss = group_word_valid & group_first & ~group_fits;
    assign is_status = (group_word[63:62] == KIND_STATUS);
    assign push = accept_first | (group_word_valid & ~group_first & accepting);

    // Mark lost groups in the next status word
    assign push_data = {group_word[63:62], group_word[61] | (is_status & loss_pending), group_word[60:0]};

    assign group_enable = report_loss | push;

    clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge reset_n) begin
        if (!reset_n) begin
            accepting <= 1'b0;
            loss_pending <= 1'b0;
        end else if (report_loss) begin
            accepting <= 1'b0;
            loss_pending <= 1'b1;
        end else begin
            accepting <= ~is_status;
            if (is_status) begin
                loss_pending <= 1'b0;
            end
        end
    end

    // Queue of whole groups
    report_queue #(
        .DEPTH_LOG2 (3)
    ) u_queue (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (push_data),
        .pop_taken  (pop_taken),
        .pop_held   (pop_held),
        .taken      (report_ready),
        .head_valid (head_valid),
        .head_data  (head_data),
        .free       (free)
    );

    assign queue_full = (free == 4'd0);

    // Hold one readback word outside the queue
    assign readback_ready = ~holding_valid;

    clock_gate u_holding_gate (
        .clk         (clk),
        .enable      (readback_valid),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk or negedge reset_n) begin
        if (!reset_n) begin
            holding_data <= 64'd0;
        end else begin
            holding_data <= readback_data;
        end
    end

    // Pick the next word, readback first
    assign take_holding = warm & holding_valid;
    assign next_valid = warm & (holding_valid | head_valid);
    assign next_data = holding_valid ? holding_data : head_data;

    // Form each next state for ready high and for ready low
    // The output register loads when it is taken or empty, so with ready low
    // it loads only while report_valid is low. An empty register loads
    // without ready, so a receiver may wait for valid.
    assign pop_taken = warm & ~holding_valid & head_valid;
    assign pop_held = ~report_valid & pop_taken;
    assign holding_valid_taken = readback_valid | (holding_valid & ~take_holding);
    assign holding_valid_held = readback_valid | (holding_valid & ~(~report_valid & take_holding));
    assign report_valid_taken = next_valid;
    assign report_valid_held = report_valid | next_valid;
    assign report_data_taken = next_valid ? next_data : report_data;
    assign report_data_held = (~report_valid & next_valid) ? next_data : report_data;

    // Select every next state by report_ready last
    // A registered ready would repeat one word and skip the next at a stall,
    // so report_ready reaches these registers directly. It only picks one of
    // two finished next states and enables no clock gate, to keep its path
    // from the pin short.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            holding_valid <= 1'b0;
            warm <= 1'b0;
        end else begin
            holding_valid <= report_ready ? holding_valid_taken : holding_valid_held;
            warm <= 1'b1;
        end
    end

    // Load the output register
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            report_valid <= 1'b0;
            report_data <= 64'd0;
        end else begin
            report_valid <= report_ready ? report_valid_taken : report_valid_held;
            report_data <= report_ready ? report_data_taken : report_data_held;
        end
    end

endmodule
