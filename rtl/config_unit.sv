// Configuration unit

module config_unit #(
    parameter int POINTS_LOG2 = 9,
    parameter int TABLE_WIDTH = (POINTS_LOG2 > 9) ? POINTS_LOG2 : 9
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,

    input  logic [31:0]            packet_data,
    input  logic                   packet_valid,
    output logic                   packet_ready,

    output logic                   table_write,
    output logic [TABLE_WIDTH-1:0] table_address,
    output logic [31:0]            table_write_data,

    output logic                   warp_table_request,
    input  logic                   warp_table_grant,
    input  logic [31:0]            warp_table_read_data,
    input  logic                   warp_table_read_valid,

    output logic                   window_table_request,
    input  logic                   window_table_grant,
    input  logic [31:0]            window_table_read_data,
    input  logic                   window_table_read_valid,

    output logic                   spectrum_table_request,
    input  logic                   spectrum_table_grant,
    input  logic [31:0]            spectrum_table_read_data,
    input  logic                   spectrum_table_read_valid,

    output logic                   readback_valid,
    output logic [63:0]            readback_data,
    input  logic                   readback_ready,

    input  logic                   clamp_low,
    input  logic                   clamp_high,
    input  logic                   drop_excess,
    input  logic                   drop_queue,
    input  logic                   fill,
    input  logic                   invalid_record,
    input  logic                   report_loss,

    input  logic                   running,
    input  logic                   queue_full,
    input  logic                   read_bank,
    input  logic [15:0]            sweep_number,

    output logic                   run,
    output logic [3:0]             kp_shift,
    output logic [3:0]             ki_shift,
    output logic [27:0]            threshold,
    output logic [15:0]            pair_window,
    output logic [11:0]            reference_phase
);

    logic        head_valid;
    logic [31:0] head_data;
    logic        pop;
    logic [2:0]  table_request;
    logic        register_write;
    logic [3:0]  register_index;
    logic [27:0] register_write_data;
    logic [31:0] register_read_data;
    logic        framing_error;

    // Port register and skid buffer
    config_port u_port (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .packet_data  (packet_data),
        .packet_valid (packet_valid),
        .packet_ready (packet_ready),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .pop          (pop)
    );

    // Decoder and table access
    config_decoder #(
        .POINTS_LOG2 (POINTS_LOG2),
        .TABLE_WIDTH (TABLE_WIDTH)
    ) u_decoder (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .head_valid          (head_valid),
        .head_data           (head_data),
        .pop                 (pop),
        .table_request       (table_request),
        .table_write         (table_write),
        .table_address       (table_address),
        .table_write_data    (table_write_data),
        .table_grant         ({spectrum_table_grant, window_table_grant, warp_table_grant}),
        .table_read_valid    ({spectrum_table_read_valid, window_table_read_valid, warp_table_read_valid}),
        .warp_read_data      (warp_table_read_data),
        .window_read_data    (window_table_read_data),
        .spectrum_read_data  (spectrum_table_read_data),
        .register_write      (register_write),
        .register_index      (register_index),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .readback_valid      (readback_valid),
        .readback_data       (readback_data),
        .readback_ready      (readback_ready),
        .framing_error       (framing_error)
    );

    assign warp_table_request = table_request[0];
    assign window_table_request = table_request[1];
    assign spectrum_table_request = table_request[2];

    // Register file and counters
    config_registers u_registers (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .register_write      (register_write),
        .register_index      (register_index),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .clamp_low           (clamp_low),
        .clamp_high          (clamp_high),
        .drop_excess         (drop_excess),
        .drop_queue          (drop_queue),
        .fill                (fill),
        .invalid_record      (invalid_record),
        .report_loss         (report_loss),
        .framing_error       (framing_error),
        .running             (running),
        .queue_full          (queue_full),
        .read_bank           (read_bank),
        .sweep_number        (sweep_number),
        .run                 (run),
        .kp_shift            (kp_shift),
        .ki_shift            (ki_shift),
        .threshold           (threshold),
        .pair_window         (pair_window),
        .reference_phase     (reference_phase)
    );

endmodule
