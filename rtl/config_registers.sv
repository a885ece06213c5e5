// Configuration and status registers

module config_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        register_write,
    input  logic [3:0]  register_index,
    input  logic [27:0] register_write_data,
    output logic [31:0] register_read_data,

    input  logic        clamp_low,
    input  logic        clamp_high,
    input  logic        drop_excess,
    input  logic        drop_queue,
    input  logic        fill,
    input  logic        invalid_record,
    input  logic        report_loss,
    input  logic        framing_error,

    input  logic        running,
    input  logic        queue_full,
    input  logic        read_bank,
    input  logic [15:0] sweep_number,

    output logic        run,
    output logic [3:0]  kp_shift,
    output logic [3:0]  ki_shift,
    output logic [27:0] threshold,
    output logic [15:0] pair_window,
    output logic [11:0] reference_phase
);

    localparam logic [3:0] INDEX_CONTROL = 4'h0;
    localparam logic [3:0] INDEX_LOOP = 4'h1;
    localparam logic [3:0] INDEX_THRESHOLD = 4'h2;
    localparam logic [3:0] INDEX_PAIR_WINDOW = 4'h3;
    localparam logic [3:0] INDEX_STATUS = 4'h4;
    localparam logic [3:0] INDEX_SWEEP = 4'h5;
    localparam logic [3:0] INDEX_REFERENCE_PHASE = 4'h6;

    logic [7:0]  event_input;
    logic [7:0]  event_strobe;
    logic        event_clk;
    logic [15:0] count [8];
    logic        control_clk;
    logic        loop_clk;
    logic        threshold_clk;
    logic        pair_window_clk;
    logic        reference_phase_clk;

    // Register the event strobes
    assign event_input = {framing_error, report_loss, invalid_record, fill,
                          drop_queue, drop_excess, clamp_high, clamp_low};

    clock_gate u_event_gate (
        .clk         (clk),
        .enable      (|event_input | |event_strobe),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk or negedge reset_n) begin
        if (!reset_n) begin
            event_strobe <= 8'd0;
        end else begin
            event_strobe <= event_input;
        end
    end

    // Count events from 0x1008 upwards
    for (genvar index = 0; index < 8; index++) begin : g_counter
        logic clear;

        assign clear = register_write & (register_index == (4'h8 + index[3:0]));

        config_counter u_counter (
            .clk          (clk),
            .reset_n      (reset_n),
            .scan_en      (scan_en),
            .event_strobe (event_strobe[index]),
            .clear        (clear),
            .count        (count[index])
        );
    end

    // Gate each control register by its write
    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (register_write & (register_index == INDEX_CONTROL)),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (register_write & (register_index == INDEX_LOOP)),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (register_write & (register_index == INDEX_THRESHOLD)),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    clock_gate u_pair_window_gate (
        .clk         (clk),
        .enable      (register_write & (register_index == INDEX_PAIR_WINDOW)),
        .test_enable (scan_en),
        .gated_clk   (pair_window_clk)
    );

    clock_gate u_reference_phase_gate (
        .clk         (clk),
        .enable      (register_write & (register_index == INDEX_REFERENCE_PHASE)),
        .test_enable (scan_en),
        .gated_clk   (reference_phase_clk)
    );

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            run <= 1'b0;
        end else begin
            run <= register_write_data[0];
        end
    end

    always_ff @(posedge loop_clk or negedge reset_n) begin
        if (!reset_n) begin
            kp_shift <= 4'd6;
            ki_shift <= 4'd12;
        end else begin
            kp_shift <= register_write_data[3:0];
            ki_shift <= register_write_data[7:4];
        end
    end

    always_ff @(posedge threshold_clk or negedge reset_n) begin
        if (!reset_n) begin
            threshold <= 28'h0010000;
        end else begin
            threshold <= register_write_data[27:0];
        end
    end

    always_ff @(posedge pair_window_clk or negedge reset_n) begin
        if (!reset_n) begin
            pair_window <= 16'h0200;
        end else begin
            pair_window <= register_write_data[15:0];
        end
    end

    always_ff @(posedge reference_phase_clk or negedge reset_n) begin
        if (!reset_n) begin
            reference_phase <= 12'd0;
        end else begin
            reference_phase <= register_write_data[11:0];
        end
    end

    // Read back by word index
    always_comb begin
        register_read_data = 32'd0;
        case (register_index)
            INDEX_CONTROL:     register_read_data[0] = run;
            INDEX_LOOP:        register_read_data[7:0] = {ki_shift, kp_shift};
            INDEX_THRESHOLD:   register_read_data[27:0] = threshold;
            INDEX_PAIR_WINDOW: register_read_data[15:0] = pair_window;
            INDEX_STATUS:      register_read_data[2:0] = {read_bank, queue_full, running};
            INDEX_SWEEP:       register_read_data[15:0] = sweep_number;
            INDEX_REFERENCE_PHASE: register_read_data[11:0] = reference_phase;
            4'h8,
            4'h9,
            4'hA,
            4'hB,
            4'hC,
            4'hD,
            4'hE,
            4'hF:              register_read_data[15:0] = count[register_index[2:0]];
            default:           register_read_data = 32'd0;
        endcase
    end

endmodule
