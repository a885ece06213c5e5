// Power spectrum writer

module power #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic                   memory_hold,
    input  logic                   start,

    input  logic                   fft_out_valid,
    input  logic [POINTS_LOG2-1:0] fft_out_position,
    input  logic [13:0]            fft_out_re,
    input  logic [13:0]            fft_out_im,

    input  logic                   record_done,
    input  logic [20:0]            record_info,
    input  logic                   record_stale,

    output logic                   spectrum_ready,
    output logic                   spectrum_bank,
    output logic                   read_bank,
    output logic [20:0]            spectrum_info,
    input  logic                   spectrum_read_enable,
    input  logic [POINTS_LOG2-1:0] spectrum_read_address,
    output logic [27:0]            spectrum_read_data,

    input  logic                   table_request,
    input  logic                   table_write,
    input  logic [POINTS_LOG2-1:0] table_address,
    output logic                   table_grant,
    output logic [31:0]            table_read_data,
    output logic                   table_read_valid
);

    localparam int BIN_BITS = POINTS_LOG2 - 1;
    localparam logic [POINTS_LOG2-1:0] LAST_POSITION = '1;

    logic                   unit_enable;
    logic                   unit_clk;

    logic                   completion;
    logic                   keep_record;
    logic [1:0]             empty_count;
    logic                   flag_pop;
    logic                   write_bank;
    logic [BIN_BITS-1:0]    output_bin;
    logic                   even_output;
    logic [20:0]            head_info;
    logic                   head_stale;

    logic                   capture_valid;
    logic                   capture_done;
    logic                   capture_clk;
    logic [13:0]            magnitude_re;
    logic [13:0]            magnitude_im;
    logic [13:0]            capture_re;
    logic [13:0]            capture_im;
    logic [POINTS_LOG2-1:0] capture_address;

    logic                   square_valid;
    logic                   square_done;
    logic                   square_clk;
    logic [26:0]            square_re;
    logic [26:0]            square_im;
    logic [POINTS_LOG2-1:0] square_address;

    logic                   sum_valid;
    logic                   sum_clk;
    logic [27:0]            sum_power;
    logic [POINTS_LOG2-1:0] sum_address;

    logic                   ready_clk;

    logic                   table_read;
    logic                   ram_read_enable;
    logic [POINTS_LOG2-1:0] ram_read_address;
    logic [31:0]            ram_read_data;
    logic                   read_issued;
    logic                   table_read_issued;
    logic                   read_clk;
    logic [31:0]            read_data_q;

    // Run the control registers only while work is pending
    assign unit_enable = start
                       | fft_out_valid
                       | record_done
                       | table_request
                       | spectrum_read_enable
                       | capture_valid
                       | capture_done
                       | square_valid
                       | square_done
                       | sum_valid
                       | spectrum_ready
                       | read_issued
                       | table_read_issued
                       | table_read_valid;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Map even output positions to bins
    always_comb begin
        for (int index = 0; index < BIN_BITS; index++) begin
            output_bin[index] = fft_out_position[POINTS_LOG2-1-index];
        end
    end

    assign even_output = fft_out_valid & ~fft_out_position[0];

    // Keep only records of the current run
    // Every record that has closed by a start carries the stale mark, and a completion in the start's own cycle is
    // one of them, so the records from before a start are told apart however soon after the stop it comes.
    assign completion = fft_out_valid & (fft_out_position == LAST_POSITION);
    assign keep_record = completion & (empty_count == 2'd0) & ~head_stale & ~start;

    always_ff @(posedge unit_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_bank <= 1'b0;
        end else if (keep_record) begin
            write_bank <= ~write_bank;
        end
    end

    // Count the two empty records that reset leaves in the FFT
    // Every other completion, kept or discarded, takes its own flags off the queue. The queue is never cleared at a
    // start, because the record that a stop closes can finish its fill and push its flags after the next start.
    assign flag_pop = completion & (empty_count == 2'd0);

    always_ff @(posedge unit_clk or negedge reset_n) begin
        if (!reset_n) begin
            empty_count <= 2'd2;
        end else if (completion && empty_count != 2'd0) begin
            empty_count <= empty_count - 2'd1;
        end
    end

    // Queue record flags until the record leaves the FFT
    power_flag_fifo u_flag_fifo (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .start      (start),
        .push       (record_done),
        .push_info  (record_info),
        .push_stale (record_stale),
        .pop        (flag_pop),
        .head_info  (head_info),
        .head_stale (head_stale)
    );

    // Pipeline valid and completion marks
    // A start drops a kept record that is not yet handed, so no search begins on a record from before it.
    always_ff @(posedge unit_clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_valid <= 1'b0;
            capture_done <= 1'b0;
            square_valid <= 1'b0;
            square_done <= 1'b0;
            sum_valid <= 1'b0;
            spectrum_ready <= 1'b0;
        end else begin
            capture_valid <= even_output;
            capture_done <= keep_record;
            square_valid <= capture_valid;
            square_done <= capture_done & ~start;
            sum_valid <= square_valid;
            spectrum_ready <= square_done & ~start;
        end
    end

    // Capture magnitudes of even outputs
    // The magnitude of -8192 still fits in 14 unsigned bits.
    assign magnitude_re = fft_out_re[13] ? 14'(-fft_out_re) : fft_out_re;
    assign magnitude_im = fft_out_im[13] ? 14'(-fft_out_im) : fft_out_im;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (even_output),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_re <= magnitude_re;
        capture_im <= magnitude_im;
        capture_address <= {write_bank, output_bin};
    end

    // Square both components
    clock_gate u_square_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk) begin
        square_re <= 27'(capture_re) * 27'(capture_re);
        square_im <= 27'(capture_im) * 27'(capture_im);
        square_address <= capture_address;
    end

    // Add the squares
    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (square_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_power <= {1'b0, square_re} + {1'b0, square_im};
        sum_address <= square_address;
    end

    // Show the bank not being written
    assign read_bank = ~write_bank;

    // Hold bank and flags of the finished record
    clock_gate u_ready_gate (
        .clk         (clk),
        .enable      (keep_record),
        .test_enable (scan_en),
        .gated_clk   (ready_clk)
    );

    always_ff @(posedge ready_clk) begin
        spectrum_bank <= write_bank;
        spectrum_info <= head_info;
    end

    // Share the read port, the peak finder first
    assign table_grant = table_request & ~spectrum_read_enable;
    assign table_read = table_grant & ~table_write;
    assign ram_read_enable = spectrum_read_enable | table_read;
    assign ram_read_address = spectrum_read_enable ? spectrum_read_address : table_address;

    generate
        if (POINTS_LOG2 == 8) begin : g_spectrum
            sram_2p_256x32 u_spectrum_ram (
                .clk           (clk),
                .hold          (memory_hold),
                .write_enable  (sum_valid),
                .write_address (sum_address),
                .write_data    ({4'b0000, sum_power}),
                .read_enable   (ram_read_enable),
                .read_address  (ram_read_address),
                .read_data     (ram_read_data)
            );
        end else if (POINTS_LOG2 == 9) begin : g_spectrum
            sram_2p_512x32 u_spectrum_ram (
                .clk           (clk),
                .hold          (memory_hold),
                .write_enable  (sum_valid),
                .write_address (sum_address),
                .write_data    ({4'b0000, sum_power}),
                .read_enable   (ram_read_enable),
                .read_address  (ram_read_address),
                .read_data     (ram_read_data)
            );
        end else begin : g_spectrum
            sram_2p_1024x32 u_spectrum_ram (
                .clk           (clk),
                .hold          (memory_hold),
                .write_enable  (sum_valid),
                .write_address (sum_address),
                .write_data    ({4'b0000, sum_power}),
                .read_enable   (ram_read_enable),
                .read_address  (ram_read_address),
                .read_data     (ram_read_data)
            );
        end
    endgenerate

    // Track reads in flight
    always_ff @(posedge unit_clk or negedge reset_n) begin
        if (!reset_n) begin
            read_issued <= 1'b0;
            table_read_issued <= 1'b0;
            table_read_valid <= 1'b0;
        end else begin
            read_issued <= ram_read_enable;
            table_read_issued <= table_read;
            table_read_valid <= table_read_issued;
        end
    end

    // Capture read data straight from the macro
    // The memory is held off with scan_mode high, so its output is unknown and scan capture keeps the shifted value.
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued & ~scan_mode),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_q <= ram_read_data;
    end

    assign spectrum_read_data = read_data_q[27:0];
    assign table_read_data = read_data_q;

endmodule
