// Sweep-phase tracker

module tracker #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic                   memory_hold,

    input  logic [23:0]            sample_data,
    input  logic                   sample_valid,
    input  logic                   sample_sweep,

    input  logic                   run,
    input  logic [3:0]             kp_shift,
    input  logic [3:0]             ki_shift,
    input  logic [11:0]            reference_phase,
    input  logic                   waiting_below_three,
    input  logic                   waiting_below_four,

    input  logic                   table_request,
    input  logic                   table_write,
    input  logic [8:0]             table_address,
    input  logic [31:0]            table_write_data,
    output logic                   table_grant,
    output logic [31:0]            table_read_data,
    output logic                   table_read_valid,

    output logic                   clamp_low,
    output logic                   clamp_high,
    output logic                   running,
    output logic [15:0]            sweep_number,
    output logic                   start,

    output logic                   stream_valid,
    output logic [11:0]            stream_signal,
    output logic                   stream_crossing,
    output logic [31-POINTS_LOG2:0] stream_residue,
    output logic [31-POINTS_LOG2:0] stream_step,
    output logic                   stream_boundary,
    output logic                   stream_half,
    output logic [15:0]            stream_sweep,
    output logic                   stream_start,
    output logic                   stream_stop,
    output logic                   stream_clamp
);

    localparam logic [11:0] SWEEP_LAST = 12'd2399;
    localparam logic [11:0] HALF_LAST = 12'd1199;

    logic [23:0] sample_data_q;
    logic        sample_valid_q;
    logic        sample_sweep_q;

    logic        control_clk;
    logic        control_enable;
    logic [11:0] count;
    logic [2:0]  group_slot;
    logic [8:0]  word;
    logic        half;
    logic        sweep_started;
    logic [1:0]  stop_recent;
    logic        start_space;

    logic        sweep_begin;
    logic        boundary;
    logic        start_now;
    logic        stop_now;
    logic        advance;
    logic        stream_load;
    logic [11:0] count_next;
    logic        half_next;
    logic        group_first;
    logic [2:0]  group_slot_next;
    logic [8:0]  word_next;
    logic        sweep_step;
    logic [15:0] sample_sweep_number;

    logic [31:0] increment;
    logic [31:0] held_word;
    logic [31:0] next_word;
    logic [31:0] zero_word;
    logic [31:0] warp_read_data;
    logic        held_clk;
    logic        next_clk;
    logic        zero_clk;
    logic        table_clk;
    logic        prefetch_due;
    logic [8:0]  prefetch_address;
    logic        prefetch_clk;
    logic        prefetch_issued;
    logic        zero_pending;
    logic        zero_read;
    logic        zero_issued;
    logic        zero_written;
    logic        table_read_issued;
    logic        warp_enable;
    logic        warp_write;
    logic [8:0]  warp_address;

    logic [23:0] correction;
    logic        loop_busy;
    logic        nco_busy;
    logic        detector_busy;
    logic        filter_busy;
    logic [11:0] fringe_phase;
    logic        phase_valid;
    logic [11:0] phase_reference;
    logic        error_valid;
    logic signed [23:0] error;

    // Register the sample port
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_valid_q <= 1'b0;
            sample_sweep_q <= 1'b0;
        end else begin
            sample_valid_q <= sample_valid;
            sample_sweep_q <= sample_sweep;
        end
    end

    always_ff @(posedge clk) begin
        sample_data_q <= sample_data;
    end

    // Start only where the new record finds an entry
    // The record that a stop closes enters the resampler's count three cycles after the stop sample, so a start in
    // the two cycles before counts it here.
    assign start_space = waiting_below_three | (waiting_below_four & ~(|stop_recent));

    // Count samples within the sweep
    assign start_now = ~running & run & sample_valid_q & sample_sweep_q & start_space;
    assign sweep_begin = sample_sweep_q | (count == SWEEP_LAST);
    assign boundary = sweep_begin | (count == HALF_LAST);
    assign stop_now = running & sample_valid_q & boundary & ~run;
    assign advance = (running & sample_valid_q & ~stop_now) | start_now;
    assign stream_load = advance | stop_now;

    assign count_next = sweep_begin ? 12'd0 : count + 12'd1;
    assign half_next = sweep_begin ? 1'b0 : (boundary | half);
    assign group_first = sweep_begin | (group_slot == 3'd4);
    assign group_slot_next = group_first ? 3'd0 : group_slot + 3'd1;
    assign word_next = sweep_begin ? 9'd0 : word + {8'd0, group_first};

    // Number the sweeps that start while running
    assign sweep_step = advance & sweep_begin & sweep_started;
    assign sample_sweep_number = sweep_number + {15'd0, sweep_step};

    // Select the warp increment of this sample
    assign increment = sweep_begin ? zero_word : (group_first ? next_word : held_word);

    // Gate control registers while idle
    assign control_enable = running
                          | run
                          | sample_valid_q
                          | table_request
                          | prefetch_due
                          | prefetch_issued
                          | zero_pending
                          | zero_issued
                          | table_read_issued
                          | table_read_valid
                          | clamp_low
                          | clamp_high
                          | start
                          | (|stop_recent)
                          | loop_busy;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            running <= 1'b0;
            count <= 12'd0;
            group_slot <= 3'd0;
            word <= 9'd0;
            half <= 1'b0;
            sweep_started <= 1'b0;
            sweep_number <= 16'd0;
            start <= 1'b0;
            stop_recent <= 2'b00;
        end else begin
            start <= start_now;
            stop_recent <= {stop_recent[0], stop_now};
            if (start_now) begin
                running <= 1'b1;
            end else if (stop_now) begin
                running <= 1'b0;
            end
            if (advance) begin
                count <= count_next;
                group_slot <= group_slot_next;
                word <= word_next;
                half <= half_next;
                sweep_number <= sample_sweep_number;
            end
            if (advance & sweep_begin) begin
                sweep_started <= 1'b1;
            end
        end
    end

    // Schedule warp reads
    // A prefetch follows every first sample of a five-sample group. Word 0 is
    // kept in its own register because a sweep marker can ask for it at any
    // sample; it is reread after reset and after every table write to it.
    assign zero_read = zero_pending & ~prefetch_due & ~memory_hold;
    assign table_grant = table_request & ~prefetch_due & ~zero_pending & ~memory_hold;
    assign zero_written = table_grant & table_write & (table_address == 9'd0);

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            prefetch_due <= 1'b0;
            prefetch_issued <= 1'b0;
            zero_pending <= 1'b1;
            zero_issued <= 1'b0;
            table_read_issued <= 1'b0;
            table_read_valid <= 1'b0;
        end else begin
            prefetch_due <= advance & group_first;
            prefetch_issued <= prefetch_due;
            zero_pending <= (zero_pending & ~zero_read) | zero_written;
            zero_issued <= zero_read;
            table_read_issued <= table_grant & ~table_write;
            table_read_valid <= table_read_issued;
        end
    end

    clock_gate u_prefetch_gate (
        .clk         (clk),
        .enable      (advance & group_first),
        .test_enable (scan_en),
        .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
        prefetch_address <= word_next + 9'd1;
    end

    // Access the warp table
    assign warp_enable = prefetch_due | zero_read | table_grant;
    assign warp_write = table_grant & table_write;

    always_comb begin
        if (prefetch_due) begin
            warp_address = prefetch_address;
        end else if (zero_pending) begin
            warp_address = 9'd0;
        end else begin
            warp_address = table_address;
        end
    end

    sram_1p_512x32 u_warp_ram (
        .clk        (clk),
        .hold       (memory_hold),
        .enable     (warp_enable),
        .write      (warp_write),
        .address    (warp_address),
        .write_data (table_write_data),
        .read_data  (warp_read_data)
    );

    // Capture read data behind the macro
    // The memory is held off with scan_mode high, so its output is unknown and scan capture keeps the shifted value.
    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (prefetch_issued & ~scan_mode),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
        next_word <= warp_read_data;
    end

    clock_gate u_zero_gate (
        .clk         (clk),
        .enable      (zero_issued & ~scan_mode),
        .test_enable (scan_en),
        .gated_clk   (zero_clk)
    );

    always_ff @(posedge zero_clk) begin
        zero_word <= warp_read_data;
    end

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_read_issued & ~scan_mode),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_read_data <= warp_read_data;
    end

    // Hold the increment of the current group
    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_word <= increment;
    end

    // Step, accumulator and stream
    tracker_nco #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_nco (
        .clk             (clk),
        .control_clk     (control_clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .stream_load     (stream_load),
        .start_now       (start_now),
        .stop_now        (stop_now),
        .increment       (increment),
        .correction      (correction),
        .boundary        (boundary),
        .half            (half_next),
        .sample          (sample_data_q),
        .sweep           (sample_sweep_number),
        .clamp_low       (clamp_low),
        .clamp_high      (clamp_high),
        .stream_valid    (stream_valid),
        .stream_signal   (stream_signal),
        .stream_crossing (stream_crossing),
        .stream_residue  (stream_residue),
        .stream_step     (stream_step),
        .stream_boundary (stream_boundary),
        .stream_half     (stream_half),
        .stream_sweep    (stream_sweep),
        .stream_start    (stream_start),
        .stream_stop     (stream_stop),
        .stream_clamp    (stream_clamp),
        .fringe_phase    (fringe_phase),
        .phase_valid     (phase_valid),
        .phase_reference (phase_reference),
        .busy            (nco_busy)
    );

    // Sine of the phase times the reference
    tracker_detector #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_detector (
        .clk         (clk),
        .control_clk (control_clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .start_now   (start_now),
        .phase_valid (phase_valid),
        .fringe_phase (fringe_phase),
        .half        (stream_half),
        .reference_phase (reference_phase),
        .reference   (phase_reference),
        .error_valid (error_valid),
        .error       (error),
        .busy        (detector_busy)
    );

    // Proportional and integral terms
    tracker_loop u_loop (
        .clk         (clk),
        .control_clk (control_clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .start_now   (start_now),
        .error_valid (error_valid),
        .error       (error),
        .kp_shift    (kp_shift),
        .ki_shift    (ki_shift),
        .correction  (correction),
        .busy        (filter_busy)
    );

    assign loop_busy = nco_busy | detector_busy | filter_busy;

endmodule
