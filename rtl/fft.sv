// Single-path delay-feedback FFT

module fft #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic                   memory_hold,
    input  logic                   step_next,
    input  logic [13:0]            point_in,
    output logic                   out_valid,
    output logic [POINTS_LOG2-1:0] out_position,
    output logic [13:0]            out_re,
    output logic [13:0]            out_im
);

    localparam bit LONG = POINTS_LOG2 == 10;

    // Stage whose input takes a register of its own, because the register stages run in two lanes from 512 points
    // and this stage starts the second
    localparam int HOP_STAGE = (POINTS_LOG2 >= 9) ? 4 : 0;

    // Steps from a stage's input register to its output register
    function automatic int stage_latency(input int stage);
        int latency;
        latency = 0;
        if (stage <= POINTS_LOG2) begin
            latency = (1 << (POINTS_LOG2 - stage)) + 1;
            if (stage < POINTS_LOG2 && (stage - 1) % 3 != 0) begin
                latency = latency + 2;
            end
            if (stage + 1 == HOP_STAGE) begin
                latency = latency + 1;
            end
        end
        return latency;
    endfunction

    // Position held by a stage's input register in the first step after reset
    function automatic logic [POINTS_LOG2-1:0] count_start(input int stage);
        int position;
        position = -1;
        for (int earlier = 1; earlier < stage; earlier++) begin
            position = position - stage_latency(earlier);
        end
        return POINTS_LOG2'(position);
    endfunction

    // Output position in the first step after reset
    function automatic logic [POINTS_LOG2-1:0] output_start();
        int position;
        position = -1;
        for (int stage = 1; stage <= POINTS_LOG2; stage++) begin
            position = position - stage_latency(stage);
        end
        return POINTS_LOG2'(position);
    endfunction

    localparam int RAM256_WIDTH = LONG ? 9 : 8;
    localparam int RAM128_WIDTH = LONG ? 8 : 6;

    logic [27:0]             stage_data [1:10];

    logic                    delay256_write_enable;
    logic [RAM256_WIDTH-1:0] delay256_write_address;
    logic [31:0]             delay256_write_data;
    logic                    delay256_read_enable;
    logic [RAM256_WIDTH-1:0] delay256_read_address;
    logic [31:0]             delay256_read_data;

    logic                    delay128_enable;
    logic                    delay128_write;
    logic [RAM128_WIDTH-1:0] delay128_address;
    logic [63:0]             delay128_write_data;
    logic [63:0]             delay128_read_data;

    logic                    valid_q;
    logic [POINTS_LOG2-1:0]  position_q;

    // Stage 1 with its delay line in the two-port memory
    fft_stage_sram2p #(
        .POINTS_LOG2   (POINTS_LOG2),
        .ADDRESS_WIDTH (RAM256_WIDTH),
        .COUNT_START   (count_start(1))
    ) u_stage1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .step_next         (step_next),
        .point_in          (point_in),
        .data_out          (stage_data[1]),
        .ram_write_enable  (delay256_write_enable),
        .ram_write_address (delay256_write_address),
        .ram_write_data    (delay256_write_data),
        .ram_read_enable   (delay256_read_enable),
        .ram_read_address  (delay256_read_address),
        .ram_read_data     (delay256_read_data)
    );

    // Select the stage 1 memory for the record length
    if (LONG) begin : delay512
        sram_2p_512x32 u_delay256_ram (
            .clk           (clk),
            .hold          (memory_hold),
            .write_enable  (delay256_write_enable),
            .write_address (delay256_write_address),
            .write_data    (delay256_write_data),
            .read_enable   (delay256_read_enable),
            .read_address  (delay256_read_address),
            .read_data     (delay256_read_data)
        );
    end else begin : delay256
        sram_2p_256x32 u_delay256_ram (
            .clk           (clk),
            .hold          (memory_hold),
            .write_enable  (delay256_write_enable),
            .write_address (delay256_write_address),
            .write_data    (delay256_write_data),
            .read_enable   (delay256_read_enable),
            .read_address  (delay256_read_address),
            .read_data     (delay256_read_data)
        );
    end

    // Stage 2 with its delay line in the single-port memory
    fft_stage_sram1p #(
        .POINTS_LOG2   (POINTS_LOG2),
        .ADDRESS_WIDTH (RAM128_WIDTH),
        .COUNT_START   (count_start(2))
    ) u_stage2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .step_next      (step_next),
        .data_in        (stage_data[1]),
        .data_out       (stage_data[2]),
        .ram_enable     (delay128_enable),
        .ram_write      (delay128_write),
        .ram_address    (delay128_address),
        .ram_write_data (delay128_write_data),
        .ram_read_data  (delay128_read_data)
    );

    // Select the stage 2 memory for the record length
    if (LONG) begin : delay256_words
        sram_1p_256x64 u_delay128_ram (
            .clk        (clk),
            .hold       (memory_hold),
            .enable     (delay128_enable),
            .write      (delay128_write),
            .address    (delay128_address),
            .write_data (delay128_write_data),
            .read_data  (delay128_read_data)
        );
    end else begin : delay64_words
        sram_1p_64x64 u_delay128_ram (
            .clk        (clk),
            .hold       (memory_hold),
            .enable     (delay128_enable),
            .write      (delay128_write),
            .address    (delay128_address),
            .write_data (delay128_write_data),
            .read_data  (delay128_read_data)
        );
    end

    // Stages 3 to 10 with register delay lines
    // Stages past the record length pass their input straight through.
    fft_stage #(.POINTS_LOG2(POINTS_LOG2), .STAGE(3), .COUNT_START(count_start(3))) u_stage3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[2]),
        .data_out  (stage_data[3])
    );

    fft_stage #(
        .POINTS_LOG2    (POINTS_LOG2),
        .STAGE          (4),
        .COUNT_START    (count_start(4)),
        .INPUT_REGISTER (HOP_STAGE == 4)
    ) u_stage4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[3]),
        .data_out  (stage_data[4])
    );

    fft_stage #(.POINTS_LOG2(POINTS_LOG2), .STAGE(5), .COUNT_START(count_start(5))) u_stage5 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[4]),
        .data_out  (stage_data[5])
    );

    fft_stage #(.POINTS_LOG2(POINTS_LOG2), .STAGE(6), .COUNT_START(count_start(6))) u_stage6 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[5]),
        .data_out  (stage_data[6])
    );

    fft_stage #(.POINTS_LOG2(POINTS_LOG2), .STAGE(7), .COUNT_START(count_start(7))) u_stage7 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[6]),
        .data_out  (stage_data[7])
    );

    fft_stage #(.POINTS_LOG2(POINTS_LOG2), .STAGE(8), .COUNT_START(count_start(8))) u_stage8 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[7]),
        .data_out  (stage_data[8])
    );

    fft_stage #(.POINTS_LOG2(POINTS_LOG2), .STAGE(9), .COUNT_START(count_start(9))) u_stage9 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[8]),
        .data_out  (stage_data[9])
    );

    fft_stage #(.POINTS_LOG2(POINTS_LOG2), .STAGE(10), .COUNT_START(count_start(10))) u_stage10 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .step_next (step_next),
        .data_in   (stage_data[9]),
        .data_out  (stage_data[10])
    );

    // Mark output steps and count output positions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= step_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_q <= output_start();
        end else if (valid_q) begin
            position_q <= position_q + 1'b1;
        end
    end

    assign out_valid = valid_q;
    assign out_position = position_q;
    assign out_re = stage_data[10][13:0];
    assign out_im = stage_data[10][27:14];

endmodule
