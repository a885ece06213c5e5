// Vireo range processor

module vireo_rpu #(
    parameter int POINTS_LOG2 = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [23:0] sample_data,
    input  logic        sample_valid,
    input  logic        sample_sweep,

    input  logic [31:0] packet_data,
    input  logic        packet_valid,
    output logic        packet_ready,

    output logic [63:0] report_data,
    output logic        report_valid,
    input  logic        report_ready,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int TABLE_WIDTH = (POINTS_LOG2 > 9) ? POINTS_LOG2 : 9;
    localparam int RESIDUE_WIDTH = 32 - POINTS_LOG2;
    localparam int WINDOW_WIDTH = (POINTS_LOG2 == 10) ? 9 : 8;

    // Reset and memory hold
    logic                   reset_n;
    logic                   memory_hold;

    // Configuration outputs
    logic                   run;
    logic [3:0]             kp_shift;
    logic [3:0]             ki_shift;
    logic [27:0]            threshold;
    logic [15:0]            pair_window;
    logic [11:0]            reference_phase;

    // Table access
    logic                   table_write;
    logic [TABLE_WIDTH-1:0] table_address;
    logic [31:0]            table_write_data;
    logic                   warp_table_request;
    logic                   warp_table_grant;
    logic [31:0]            warp_table_read_data;
    logic                   warp_table_read_valid;
    logic                   window_table_request;
    logic                   window_table_grant;
    logic [31:0]            window_table_read_data;
    logic                   window_table_read_valid;
    logic                   spectrum_table_request;
    logic                   spectrum_table_grant;
    logic [31:0]            spectrum_table_read_data;
    logic                   spectrum_table_read_valid;

    // Readback and status
    logic                   readback_valid;
    logic [63:0]            readback_data;
    logic                   readback_ready;
    logic                   running;
    logic [15:0]            sweep_number;
    logic                   queue_full;

    // Event strobes
    logic                   clamp_low;
    logic                   clamp_high;
    logic                   drop_excess;
    logic                   drop_queue;
    logic                   fill;
    logic                   invalid_record;
    logic                   report_loss;

    // Tracker to resampler
    logic                   start;
    logic                   stream_valid;
    logic [11:0]            stream_signal;
    logic                   stream_crossing;
    logic [RESIDUE_WIDTH-1:0] stream_residue;
    logic [RESIDUE_WIDTH-1:0] stream_step;
    logic                   stream_boundary;
    logic                   stream_half;
    logic [15:0]            stream_sweep;
    logic                   stream_start;
    logic                   stream_stop;
    logic                   stream_clamp;

    // Resampler to FFT and power
    logic                   fft_step_next;
    logic [13:0]            fft_point;
    logic                   record_done;
    logic [20:0]            record_info;
    logic                   record_stale;

    // Resampler to tracker
    logic                   waiting_below_three;
    logic                   waiting_below_four;

    // FFT to power
    logic                   fft_out_valid;
    logic [POINTS_LOG2-1:0] fft_out_position;
    logic [13:0]            fft_out_re;
    logic [13:0]            fft_out_im;

    // Power to peak
    logic                   spectrum_ready;
    logic                   spectrum_bank;
    logic                   read_bank;
    logic [20:0]            spectrum_info;
    logic                   spectrum_read_enable;
    logic [POINTS_LOG2-1:0] spectrum_read_address;
    logic [27:0]            spectrum_read_data;

    // Peak to pair
    logic                   peak_valid;
    logic [2:0]             peak_count;
    logic                   peak_overflow;
    logic [3:0][POINTS_LOG2+4:0] peak_position;
    logic [3:0][27:0]       peak_power;
    logic [20:0]            peak_info;

    // Pair to report
    logic                   group_word_valid;
    logic                   group_first;
    logic [2:0]             group_size;
    logic [63:0]            group_word;

    // Synchronize reset
    reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (reset_n),
        .memory_hold (memory_hold)
    );

    // Decode packets
    config_unit #(
        .POINTS_LOG2 (POINTS_LOG2),
        .TABLE_WIDTH (TABLE_WIDTH)
    ) u_config (
        .clk                       (clk),
        .reset_n                   (reset_n),
        .scan_en                   (scan_en),
        .packet_data               (packet_data),
        .packet_valid              (packet_valid),
        .packet_ready              (packet_ready),
        .table_write               (table_write),
        .table_address             (table_address),
        .table_write_data          (table_write_data),
        .warp_table_request        (warp_table_request),
        .warp_table_grant          (warp_table_grant),
        .warp_table_read_data      (warp_table_read_data),
        .warp_table_read_valid     (warp_table_read_valid),
        .window_table_request      (window_table_request),
        .window_table_grant        (window_table_grant),
        .window_table_read_data    (window_table_read_data),
        .window_table_read_valid   (window_table_read_valid),
        .spectrum_table_request    (spectrum_table_request),
        .spectrum_table_grant      (spectrum_table_grant),
        .spectrum_table_read_data  (spectrum_table_read_data),
        .spectrum_table_read_valid (spectrum_table_read_valid),
        .readback_valid            (readback_valid),
        .readback_data             (readback_data),
        .readback_ready            (readback_ready),
        .clamp_low                 (clamp_low),
        .clamp_high                (clamp_high),
        .drop_excess               (drop_excess),
        .drop_queue                (drop_queue),
        .fill                      (fill),
        .invalid_record            (invalid_record),
        .report_loss               (report_loss),
        .running                   (running),
        .queue_full                (queue_full),
        .read_bank                 (read_bank),
        .sweep_number              (sweep_number),
        .run                       (run),
        .kp_shift                  (kp_shift),
        .ki_shift                  (ki_shift),
        .threshold                 (threshold),
        .pair_window               (pair_window),
        .reference_phase           (reference_phase)
    );

    // Track the sweep phase
    tracker #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_tracker (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .memory_hold      (memory_hold),
        .sample_data      (sample_data),
        .sample_valid     (sample_valid),
        .sample_sweep     (sample_sweep),
        .run              (run),
        .kp_shift         (kp_shift),
        .ki_shift         (ki_shift),
        .reference_phase  (reference_phase),
        .waiting_below_three (waiting_below_three),
        .waiting_below_four  (waiting_below_four),
        .table_request    (warp_table_request),
        .table_write      (table_write),
        .table_address    (table_address[8:0]),
        .table_write_data (table_write_data),
        .table_grant      (warp_table_grant),
        .table_read_data  (warp_table_read_data),
        .table_read_valid (warp_table_read_valid),
        .clamp_low        (clamp_low),
        .clamp_high       (clamp_high),
        .running          (running),
        .sweep_number     (sweep_number),
        .start            (start),
        .stream_valid     (stream_valid),
        .stream_signal    (stream_signal),
        .stream_crossing  (stream_crossing),
        .stream_residue   (stream_residue),
        .stream_step      (stream_step),
        .stream_boundary  (stream_boundary),
        .stream_half      (stream_half),
        .stream_sweep     (stream_sweep),
        .stream_start     (stream_start),
        .stream_stop      (stream_stop),
        .stream_clamp     (stream_clamp)
    );

    // Resample onto the grid
    resampler #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_resampler (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .memory_hold      (memory_hold),
        .start            (start),
        .stream_valid     (stream_valid),
        .stream_signal    (stream_signal),
        .stream_crossing  (stream_crossing),
        .stream_residue   (stream_residue),
        .stream_step      (stream_step),
        .stream_boundary  (stream_boundary),
        .stream_half      (stream_half),
        .stream_sweep     (stream_sweep),
        .stream_start     (stream_start),
        .stream_stop      (stream_stop),
        .stream_clamp     (stream_clamp),
        .table_request    (window_table_request),
        .table_write      (table_write),
        .table_address    (table_address[WINDOW_WIDTH-1:0]),
        .table_write_data (table_write_data[15:0]),
        .table_grant      (window_table_grant),
        .table_read_data  (window_table_read_data),
        .table_read_valid (window_table_read_valid),
        .drop_excess      (drop_excess),
        .drop_queue       (drop_queue),
        .fill             (fill),
        .invalid_record   (invalid_record),
        .fft_step_next    (fft_step_next),
        .fft_point        (fft_point),
        .record_done      (record_done),
        .record_info      (record_info),
        .record_stale     (record_stale),
        .waiting_below_three (waiting_below_three),
        .waiting_below_four  (waiting_below_four)
    );

    // Transform each record
    fft #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_fft (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .memory_hold  (memory_hold),
        .step_next    (fft_step_next),
        .point_in     (fft_point),
        .out_valid    (fft_out_valid),
        .out_position (fft_out_position),
        .out_re       (fft_out_re),
        .out_im       (fft_out_im)
    );

    // Write power spectra
    power #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_power (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .scan_mode             (scan_mode),
        .memory_hold           (memory_hold),
        .start                 (start),
        .fft_out_valid         (fft_out_valid),
        .fft_out_position      (fft_out_position),
        .fft_out_re            (fft_out_re),
        .fft_out_im            (fft_out_im),
        .record_done           (record_done),
        .record_info           (record_info),
        .record_stale          (record_stale),
        .spectrum_ready        (spectrum_ready),
        .spectrum_bank         (spectrum_bank),
        .read_bank             (read_bank),
        .spectrum_info         (spectrum_info),
        .spectrum_read_enable  (spectrum_read_enable),
        .spectrum_read_address (spectrum_read_address),
        .spectrum_read_data    (spectrum_read_data),
        .table_request         (spectrum_table_request),
        .table_write           (table_write),
        .table_address         (table_address[POINTS_LOG2-1:0]),
        .table_grant           (spectrum_table_grant),
        .table_read_data       (spectrum_table_read_data),
        .table_read_valid      (spectrum_table_read_valid)
    );

    // Find peaks
    peak #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_peak (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .start                 (start),
        .threshold             (threshold),
        .spectrum_ready        (spectrum_ready),
        .spectrum_bank         (spectrum_bank),
        .spectrum_info         (spectrum_info),
        .spectrum_read_enable  (spectrum_read_enable),
        .spectrum_read_address (spectrum_read_address),
        .spectrum_read_data    (spectrum_read_data),
        .peak_valid            (peak_valid),
        .peak_count            (peak_count),
        .peak_overflow         (peak_overflow),
        .peak_position         (peak_position),
        .peak_power            (peak_power),
        .peak_info             (peak_info)
    );

    // Pair forward and reverse peaks
    pair #(
        .POINTS_LOG2 (POINTS_LOG2)
    ) u_pair (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .start            (start),
        .pair_window      (pair_window),
        .peak_valid       (peak_valid),
        .peak_count       (peak_count),
        .peak_overflow    (peak_overflow),
        .peak_position    (peak_position),
        .peak_power       (peak_power),
        .peak_info        (peak_info),
        .group_word_valid (group_word_valid),
        .group_first      (group_first),
        .group_size       (group_size),
        .group_word       (group_word)
    );

    // Queue and send reports
    report u_report (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .group_word_valid (group_word_valid),
        .group_first      (group_first),
        .group_size       (group_size),
        .group_word       (group_word),
        .readback_valid   (readback_valid),
        .readback_data    (readback_data),
        .readback_ready   (readback_ready),
        .report_data      (report_data),
        .report_valid     (report_valid),
        .report_ready     (report_ready),
        .report_loss      (report_loss),
        .queue_full       (queue_full)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 8'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] scan_in_unused;
    assign scan_in_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
