// Peak finder

module peak #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic                          clk,
    input  logic                          reset_n,
    input  logic                          scan_en,
    input  logic                          start,
    input  logic [27:0]                   threshold,

    input  logic                          spectrum_ready,
    input  logic                          spectrum_bank,
    input  logic [20:0]                   spectrum_info,
    output logic                          spectrum_read_enable,
    output logic [POINTS_LOG2-1:0]        spectrum_read_address,
    input  logic [27:0]                   spectrum_read_data,

    output logic                          peak_valid,
    output logic [2:0]                    peak_count,
    output logic                          peak_overflow,
    output logic [3:0][POINTS_LOG2+4:0]   peak_position,
    output logic [3:0][27:0]              peak_power,
    output logic [20:0]                   peak_info
);

    localparam int BIN_BITS = POINTS_LOG2 - 1;
    localparam logic [BIN_BITS-1:0] LAST_BIN = '1;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_SCAN,
        STATE_DRAIN,
        STATE_FETCH_LEFT,
        STATE_FETCH_RIGHT,
        STATE_WAIT_DATA,
        STATE_DIVIDE
    } state_t;

    state_t                    state;
    logic                      unit_enable;
    logic                      unit_clk;

    logic                      record_clk;
    logic                      record_bank;

    logic [BIN_BITS-1:0]       issue_bin;
    logic                      issue;
    logic                      issue_neighbor;
    logic [BIN_BITS-1:0]       issue_address;
    logic                      address_clk;
    logic                      read_neighbor;
    logic                      flight_valid;
    logic                      flight_neighbor;
    logic                      arrive_valid;
    logic                      arrive_neighbor;
    logic                      arrive_scan;
    logic                      arrive_left;
    logic                      arrive_right;
    logic                      right_pending;
    logic [BIN_BITS-1:0]       arrive_bin;

    logic                      window_clk;
    logic [27:0]               power_left;
    logic [27:0]               power_centre;
    logic                      is_peak;

    logic                      list_clear;
    logic [3:0][BIN_BITS-1:0]  entry_bin;
    logic [1:0]                entry_index;
    logic [BIN_BITS-1:0]       selected_bin;
    logic [27:0]               selected_power;

    logic                      divider_done;
    logic                      divider_negative;
    logic [5:0]                quotient;
    logic [POINTS_LOG2+4:0]    position;
    logic                      last_entry;
    logic                      report;
    logic [3:0]                position_clk;

    // Run the control registers while a record is in progress
    assign unit_enable = start
                       | spectrum_ready
                       | (state != STATE_IDLE)
                       | spectrum_read_enable
                       | flight_valid
                       | arrive_valid
                       | peak_valid;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Take bank and flags of a finished spectrum
    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (spectrum_ready & (state == STATE_IDLE)),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_bank <= spectrum_bank;
        peak_info <= spectrum_info;
    end

    // Select the entry being interpolated
    assign selected_bin = entry_bin[entry_index];
    assign selected_power = peak_power[entry_index];
    assign last_entry = ({1'b0, entry_index} == peak_count - 3'd1);

    // Issue reads in bin order, then the neighbours of each entry
    assign issue = (state == STATE_SCAN) | (state == STATE_FETCH_LEFT) | (state == STATE_FETCH_RIGHT);
    assign issue_neighbor = (state != STATE_SCAN);

    always_comb begin
        if (state == STATE_FETCH_LEFT) begin
            issue_address = selected_bin - 1'b1;
        end else if (state == STATE_FETCH_RIGHT) begin
            issue_address = selected_bin + 1'b1;
        end else begin
            issue_address = issue_bin;
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        spectrum_read_address <= {record_bank, issue_address};
    end

    // Follow each read to its data, two cycles later
    always_ff @(posedge unit_clk or negedge reset_n) begin
        if (!reset_n) begin
            spectrum_read_enable <= 1'b0;
            read_neighbor <= 1'b0;
            flight_valid <= 1'b0;
            flight_neighbor <= 1'b0;
            arrive_valid <= 1'b0;
            arrive_neighbor <= 1'b0;
        end else if (start) begin
            spectrum_read_enable <= 1'b0;
            read_neighbor <= 1'b0;
            flight_valid <= 1'b0;
            flight_neighbor <= 1'b0;
            arrive_valid <= 1'b0;
            arrive_neighbor <= 1'b0;
        end else begin
            spectrum_read_enable <= issue;
            read_neighbor <= issue_neighbor;
            flight_valid <= spectrum_read_enable;
            flight_neighbor <= read_neighbor;
            arrive_valid <= flight_valid;
            arrive_neighbor <= flight_neighbor;
        end
    end

    assign arrive_scan = arrive_valid & ~arrive_neighbor;
    assign arrive_left = arrive_valid & arrive_neighbor & ~right_pending;
    assign arrive_right = arrive_valid & arrive_neighbor & right_pending;

    // Shift the three-bin window
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (arrive_scan | arrive_left),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (arrive_scan) begin
            power_left <= power_centre;
            power_centre <= spectrum_read_data;
        end else begin
            power_left <= spectrum_read_data;
        end
    end

    // Test the centre bin once its right neighbour arrives
    assign is_peak = arrive_scan
                   & (arrive_bin > 1)
                   & (power_centre > power_left)
                   & (power_centre >= spectrum_read_data)
                   & (power_centre > threshold);

    // Keep the four strongest
    assign list_clear = spectrum_ready & (state == STATE_IDLE);

    peak_list #(
        .BIN_BITS (BIN_BITS)
    ) u_list (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .clear           (list_clear),
        .insert          (is_peak),
        .candidate_bin   (arrive_bin - 1'b1),
        .candidate_power (power_centre),
        .entry_bin       (entry_bin),
        .entry_power     (peak_power),
        .count           (peak_count),
        .overflow        (peak_overflow)
    );

    // Divide for the sub-bin offset
    peak_divider u_divider (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .load             (arrive_right & (state == STATE_WAIT_DATA)),
        .difference_left  (selected_power - power_left),
        .difference_right (selected_power - spectrum_read_data),
        .done             (divider_done),
        .negative         (divider_negative),
        .quotient         (quotient)
    );

    assign position = divider_negative ? {selected_bin, 6'd0} - {{(POINTS_LOG2-1){1'b0}}, quotient}
                                       : {selected_bin, 6'd0} + {{(POINTS_LOG2-1){1'b0}}, quotient};

    // Store each position
    for (genvar index = 0; index < 4; index++) begin : g_position
        logic [POINTS_LOG2+4:0] position_q;

        clock_gate u_position_gate (
            .clk         (clk),
            .enable      (divider_done & (entry_index == index[1:0]) & (state == STATE_DIVIDE)),
            .test_enable (scan_en),
            .gated_clk   (position_clk[index])
        );

        always_ff @(posedge position_clk[index]) begin
            position_q <= position;
        end

        assign peak_position[index] = position_q;
    end

    // Hand the result over after the last entry
    assign report = ((state == STATE_DRAIN) & ~spectrum_read_enable & ~flight_valid & ~arrive_valid & (peak_count == 3'd0))
                  | ((state == STATE_DIVIDE) & divider_done & last_entry);

    // Sequence the record
    always_ff @(posedge unit_clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            issue_bin <= '0;
            arrive_bin <= '0;
            entry_index <= 2'd0;
            right_pending <= 1'b0;
            peak_valid <= 1'b0;
        end else if (start) begin
            state <= STATE_IDLE;
            right_pending <= 1'b0;
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= report;

            if (arrive_scan) begin
                arrive_bin <= arrive_bin + 1'b1;
            end

            if (arrive_left) begin
                right_pending <= 1'b1;
            end else if (arrive_right) begin
                right_pending <= 1'b0;
            end

            case (state)
                STATE_IDLE: begin
                    if (spectrum_ready) begin
                        issue_bin <= '0;
                        arrive_bin <= '0;
                        state <= STATE_SCAN;
                    end
                end
                STATE_SCAN: begin
                    issue_bin <= issue_bin + 1'b1;
                    if (issue_bin == LAST_BIN) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (~spectrum_read_enable & ~flight_valid & ~arrive_valid) begin
                        entry_index <= 2'd0;
                        state <= (peak_count == 3'd0) ? STATE_IDLE : STATE_FETCH_LEFT;
                    end
                end
                STATE_FETCH_LEFT: begin
                    state <= STATE_FETCH_RIGHT;
                end
                STATE_FETCH_RIGHT: begin
                    state <= STATE_WAIT_DATA;
                end
                STATE_WAIT_DATA: begin
                    if (arrive_right) begin
                        state <= STATE_DIVIDE;
                    end
                end
                STATE_DIVIDE: begin
                    if (divider_done) begin
                        entry_index <= entry_index + 2'd1;
                        state <= last_entry ? STATE_IDLE : STATE_FETCH_LEFT;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
