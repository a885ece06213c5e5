// Grid resampler

module resampler #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    scan_en,
    input  logic                    scan_mode,
    input  logic                    memory_hold,
    input  logic                    start,

    input  logic                    stream_valid,
    input  logic [11:0]             stream_signal,
    input  logic                    stream_crossing,
    input  logic [31-POINTS_LOG2:0] stream_residue,
    input  logic [31-POINTS_LOG2:0] stream_step,
    input  logic                    stream_boundary,
    input  logic                    stream_half,
    input  logic [15:0]             stream_sweep,
    input  logic                    stream_start,
    input  logic                    stream_stop,
    input  logic                    stream_clamp,

    input  logic                    table_request,
    input  logic                    table_write,
    input  logic [(POINTS_LOG2 == 10 ? 8 : 7):0] table_address,
    input  logic [15:0]             table_write_data,
    output logic                    table_grant,
    output logic [31:0]             table_read_data,
    output logic                    table_read_valid,

    output logic                    fft_step_next,
    output logic [13:0]             fft_point,
    output logic                    record_done,
    output logic [20:0]             record_info,
    output logic                    record_stale,
    output logic                    waiting_below_three,
    output logic                    waiting_below_four,

    output logic                    drop_excess,
    output logic                    drop_queue,
    output logic                    fill,
    output logic                    invalid_record
);

    localparam int GRID_BITS = 32 - POINTS_LOG2;
    localparam int WINDOW_BITS = (POINTS_LOG2 == 10) ? 9 : 8;

    // Pipeline stages counted from the launch register (stage 1) to the
    // arrival at the point queue (stage 34), which sits 36 cycles after the
    // port register cycle of the sample that launches the point.
    localparam int LAST_STAGE = 34;
    localparam int WINDOW_STAGE = 14;
    localparam int POINT_STAGE = 18;

    logic                    input_clk;
    logic [11:0]             history [3];
    logic                    pending;
    logic [GRID_BITS-1:0]    pending_residue;
    logic [GRID_BITS-1:0]    pending_step;
    logic [POINTS_LOG2-1:0]  pending_position;
    logic [POINTS_LOG2:0]    position_count;
    logic                    record_open;
    logic [15:0]             record_sweep;
    logic                    record_half;
    logic                    record_drop;
    logic                    record_clamp;
    logic                    record_invalid;
    logic                    record_space;

    logic                    closing;
    logic                    ignored;
    logic                    close_accept;
    logic                    opening;
    logic [POINTS_LOG2:0]    position_now;
    logic                    excess;
    logic                    keep;
    logic                    launch;

    logic                    launch_clk;
    logic [11:0]             sample_next;
    logic [11:0]             sample_crossing;
    logic [11:0]             sample_previous;
    logic [11:0]             sample_oldest;
    logic [GRID_BITS-1:0]    launch_residue;
    logic [GRID_BITS-1:0]    launch_step;
    logic [POINTS_LOG2-1:0]  launch_position;

    logic                    control_clk;
    logic                    control_enable;
    logic [LAST_STAGE:1]     point_valid;
    logic [LAST_STAGE:1]     marker_valid;

    logic [13:0]             fraction;
    logic signed [13:0]      value;
    logic signed [13:0]      point;
    logic [13:0]             arrival_value;
    logic [POINTS_LOG2-1:0]  window_position;
    logic [POINTS_LOG2-2:0]  window_index;
    logic [WINDOW_BITS-1:0]  window_address;
    logic                    window_read;
    logic                    window_enable;
    logic                    window_write;
    logic [WINDOW_BITS-1:0]  window_ram_address;
    logic [15:0]             window_read_data;
    logic                    window_issued;
    logic                    table_read_issued;
    logic                    weight_clk;
    logic                    table_clk;
    logic [15:0]             weight;
    logic [15:0]             table_word;

    // Place the stream sample in its record
    assign closing = stream_valid & stream_boundary & ~stream_start & record_open;
    assign ignored = closing & ~stream_stop & ~record_space;
    assign close_accept = closing & ~ignored;
    assign opening = stream_valid & stream_boundary & ~stream_stop & ~ignored;

    // A boundary with three records already waiting is ignored: the record
    // goes on and is marked invalid, so the queue never holds more records
    // than its information store.
    assign position_now = opening ? '0 : position_count;
    assign excess = stream_crossing & position_now[POINTS_LOG2];
    assign keep = stream_crossing & ~position_now[POINTS_LOG2];
    assign launch = stream_valid & pending;

    // Track crossings and records of the input
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (stream_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge reset_n) begin
        if (!reset_n) begin
            pending <= 1'b0;
            position_count <= '0;
            record_open <= 1'b0;
            record_sweep <= 16'd0;
            record_half <= 1'b0;
            record_drop <= 1'b0;
            record_clamp <= 1'b0;
            record_invalid <= 1'b0;
        end else begin
            pending <= keep;
            position_count <= position_now + {{POINTS_LOG2{1'b0}}, keep};
            if (opening) begin
                record_open <= 1'b1;
                record_sweep <= stream_sweep;
                record_half <= stream_half;
                record_drop <= 1'b0;
                record_clamp <= stream_clamp;
                record_invalid <= 1'b0;
            end else begin
                if (stream_stop) begin
                    record_open <= 1'b0;
                end
                record_drop <= record_drop | excess;
                record_clamp <= record_clamp | stream_clamp;
                record_invalid <= record_invalid | ignored;
            end
        end
    end

    // Hold the crossing and the last three samples
    // History restarts from zero at a start and runs across boundaries.
    always_ff @(posedge input_clk) begin
        if (keep) begin
            pending_residue <= stream_residue;
            pending_step <= stream_step;
            pending_position <= position_now[POINTS_LOG2-1:0];
        end
        history[0] <= stream_signal;
        history[1] <= stream_start ? 12'd0 : history[0];
        history[2] <= stream_start ? 12'd0 : history[1];
    end

    // Launch the point when the next sample arrives
    clock_gate u_launch_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
        sample_next <= stream_signal;
        sample_crossing <= history[0];
        sample_previous <= history[1];
        sample_oldest <= history[2];
        launch_residue <= pending_residue;
        launch_step <= pending_step;
        launch_position <= pending_position;
    end

    // Move points and markers down the pipeline
    assign control_enable = stream_valid
                          | (|point_valid)
                          | (|marker_valid)
                          | table_request
                          | window_issued
                          | table_read_issued
                          | table_read_valid
                          | drop_excess;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            point_valid <= '0;
            marker_valid <= '0;
            drop_excess <= 1'b0;
        end else begin
            point_valid <= {point_valid[LAST_STAGE-1:1], launch};
            marker_valid <= {marker_valid[LAST_STAGE-1:1], close_accept};
            drop_excess <= stream_valid & excess;
        end
    end

    // Divide the residue by the step
    divider #(
        .WIDTH         (GRID_BITS),
        .QUOTIENT_BITS (14)
    ) u_divider (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (point_valid[7:1]),
        .dividend (launch_residue),
        .divisor  (launch_step),
        .quotient (fraction)
    );

    // Interpolate at the fraction
    farrow u_farrow (
        .clk             (clk),
        .scan_en         (scan_en),
        .advance         (point_valid[15:1]),
        .sample_next     (sample_next),
        .sample_crossing (sample_crossing),
        .sample_previous (sample_previous),
        .sample_oldest   (sample_oldest),
        .fraction        (fraction),
        .value           (value)
    );

    // Carry the record position to the window read
    resampler_delay #(
        .WIDTH (POINTS_LOG2),
        .DEPTH (WINDOW_STAGE - 1)
    ) u_position_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (point_valid[WINDOW_STAGE-1:1]),
        .data_in  (launch_position),
        .data_out (window_position)
    );

    // Read the symmetric window
    assign window_index = window_position[POINTS_LOG2-1] ? ~window_position[POINTS_LOG2-2:0] : window_position[POINTS_LOG2-2:0];
    assign window_address = WINDOW_BITS'(window_index);
    assign window_read = point_valid[WINDOW_STAGE];
    assign table_grant = table_request & ~window_read & ~memory_hold;
    assign window_enable = window_read | table_grant;
    assign window_write = table_grant & table_write;
    assign window_ram_address = window_read ? window_address : table_address;

    generate
        if (POINTS_LOG2 == 10) begin : g_window
            sram_1p_512x16 u_window_ram (
                .clk        (clk),
                .hold       (memory_hold),
                .enable     (window_enable),
                .write      (window_write),
                .address    (window_ram_address),
                .write_data (table_write_data),
                .read_data  (window_read_data)
            );
        end else begin : g_window
            sram_1p_256x16 u_window_ram (
                .clk        (clk),
                .hold       (memory_hold),
                .enable     (window_enable),
                .write      (window_write),
                .address    (window_ram_address),
                .write_data (table_write_data),
                .read_data  (window_read_data)
            );
        end
    endgenerate

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            window_issued <= 1'b0;
            table_read_issued <= 1'b0;
            table_read_valid <= 1'b0;
        end else begin
            window_issued <= window_read;
            table_read_issued <= table_grant & ~table_write;
            table_read_valid <= table_read_issued;
        end
    end

    // Capture read data behind the macro
    // The memory is held off with scan_mode high, so its output is unknown and scan capture keeps the shifted value.
    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (window_issued & ~scan_mode),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        weight <= window_read_data;
    end

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_read_issued & ~scan_mode),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_word <= window_read_data;
    end

    assign table_read_data = {16'd0, table_word};

    // Apply the window
    resampler_window u_window (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (point_valid[POINT_STAGE-1:POINT_STAGE-2]),
        .value   (value),
        .weight  (weight),
        .point   (point)
    );

    // Pad to the fixed point latency
    resampler_delay #(
        .WIDTH (14),
        .DEPTH (LAST_STAGE - POINT_STAGE)
    ) u_point_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (point_valid[LAST_STAGE-1:POINT_STAGE]),
        .data_in  (point),
        .data_out (arrival_value)
    );

    // Queue points for the FFT
    point_queue #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_queue (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .start               (start),
        .record_close        (close_accept),
        .close_sweep         (record_sweep),
        .close_half          (record_half),
        .close_drop          (record_drop),
        .close_clamp         (record_clamp),
        .close_invalid       (record_invalid),
        .record_space        (record_space),
        .waiting_below_three (waiting_below_three),
        .waiting_below_four  (waiting_below_four),
        .arrival_point_next  (point_valid[LAST_STAGE-1]),
        .arrival_marker_next (marker_valid[LAST_STAGE-1]),
        .arrival_value       (arrival_value),
        .fft_step_next       (fft_step_next),
        .fft_point           (fft_point),
        .record_done         (record_done),
        .record_info         (record_info),
        .record_stale        (record_stale),
        .drop_queue          (drop_queue),
        .fill                (fill),
        .invalid_record      (invalid_record)
    );

endmodule
