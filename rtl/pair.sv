// Forward and reverse pairing

module pair #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic                          clk,
    input  logic                          reset_n,
    input  logic                          scan_en,
    input  logic                          start,
    input  logic [15:0]                   pair_window,

    input  logic                          peak_valid,
    input  logic [2:0]                    peak_count,
    input  logic                          peak_overflow,
    input  logic [3:0][POINTS_LOG2+4:0]   peak_position,
    input  logic [3:0][27:0]              peak_power,
    input  logic [20:0]                   peak_info,

    output logic                          group_word_valid,
    output logic                          group_first,
    output logic [2:0]                    group_size,
    output logic [63:0]                   group_word
);

    localparam int POSITION_BITS = POINTS_LOG2 + 5;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_DISTANCE,
        STATE_SELECT,
        STATE_EMIT
    } state_t;

    state_t                          state;
    logic                            unit_enable;
    logic                            unit_clk;

    logic [15:0]                     reverse_sweep;
    logic                            reverse_half;
    logic [3:0]                      reverse_flags;
    logic                            take_forward;
    logic                            take_reverse;

    logic                            held_valid;
    logic [2:0]                      held_count;
    logic                            held_clk;
    logic [15:0]                     held_sweep;
    logic [3:0]                      held_flags;
    logic [3:0][POSITION_BITS-1:0]   held_position;
    logic [3:0][7:0]                 held_power;
    logic                            held_overflow;

    logic                            have_forward;
    logic                            pairing_allowed;
    logic [2:0]                      forward_count;
    logic [3:0]                      forward_flags;
    logic                            forward_overflow;

    logic [1:0]                      forward_index;
    logic [POSITION_BITS-1:0]        forward_position;
    logic [3:0][POSITION_BITS:0]     difference;
    logic [3:0][POSITION_BITS-1:0]   distance_next;
    logic [3:0]                      in_window_next;
    logic                            distance_clk;
    logic [3:0][POSITION_BITS-1:0]   distance;
    logic [3:0]                      in_window;
    logic [3:0]                      used;

    logic                            low_pick;
    logic                            high_pick;
    logic [1:0]                      low_index;
    logic [1:0]                      high_index;
    logic [POSITION_BITS-1:0]        low_distance;
    logic [POSITION_BITS-1:0]        high_distance;
    logic                            low_any;
    logic                            high_any;
    logic                            found;
    logic [1:0]                      chosen;
    logic                            last_forward;

    logic [3:0]                      matched;
    logic [3:0][1:0]                 match_index;
    logic [2:0]                      target_count;

    logic [2:0]                      emit_index;
    logic [1:0]                      target_number;
    logic                            emit_started;
    logic                            next_found;
    logic [1:0]                      next_index;
    logic [POSITION_BITS-1:0]        emit_forward;
    logic [POSITION_BITS-1:0]        emit_reverse;
    logic [15:0]                     emit_range;
    logic [15:0]                     emit_doppler;
    logic [63:0]                     target_word;
    logic [63:0]                     status_word;
    logic                            word_clk;

    assign reverse_sweep = peak_info[20:5];
    assign reverse_half = peak_info[4];
    assign reverse_flags = peak_info[3:0];

    assign take_forward = peak_valid & ~reverse_half & (state == STATE_IDLE);
    assign take_reverse = peak_valid & reverse_half & (state == STATE_IDLE);

    // Run the control registers while a record is in progress
    assign unit_enable = start | peak_valid | (state != STATE_IDLE) | group_word_valid;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Hold the forward record
    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (take_forward),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_sweep <= peak_info[20:5];
        held_flags <= peak_info[3:0];
        held_overflow <= peak_overflow;
        held_position <= peak_position;
        for (int index = 0; index < 4; index++) begin
            held_power[index] <= peak_power[index][27:20];
        end
    end

    // Decide whether the held record belongs to this sweep
    // The reverse peaks stay on the peak finder outputs until its next record starts.
    assign have_forward = held_valid & (held_sweep == reverse_sweep);
    assign pairing_allowed = have_forward & ~held_flags[3] & ~reverse_flags[3];
    assign forward_count = have_forward ? held_count : 3'd0;
    assign forward_flags = have_forward ? held_flags : 4'b1000;
    assign forward_overflow = have_forward & held_overflow;

    // Measure the forward peak against every reverse peak
    assign forward_position = held_position[forward_index];

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            difference[index] = {1'b0, forward_position} - {1'b0, peak_position[index]};
            distance_next[index] = difference[index][POSITION_BITS] ? POSITION_BITS'(-difference[index]) : difference[index][POSITION_BITS-1:0];
            in_window_next[index] = (peak_count > 3'(index)) & ~used[index] & ({{(16-POSITION_BITS){1'b0}}, distance_next[index]} <= pair_window);
        end
    end

    clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (state == STATE_DISTANCE),
        .test_enable (scan_en),
        .gated_clk   (distance_clk)
    );

    always_ff @(posedge distance_clk) begin
        distance <= distance_next;
        in_window <= in_window_next;
    end

    // Pick the nearest, the earlier reverse peak on a tie
    assign low_pick = in_window[1] & (~in_window[0] | (distance[1] < distance[0]));
    assign low_index = low_pick ? 2'd1 : 2'd0;
    assign low_distance = low_pick ? distance[1] : distance[0];
    assign low_any = in_window[0] | in_window[1];

    assign high_pick = in_window[3] & (~in_window[2] | (distance[3] < distance[2]));
    assign high_index = high_pick ? 2'd3 : 2'd2;
    assign high_distance = high_pick ? distance[3] : distance[2];
    assign high_any = in_window[2] | in_window[3];

    assign found = low_any | high_any;
    assign chosen = (high_any & (~low_any | (high_distance < low_distance))) ? high_index : low_index;
    assign last_forward = ({1'b0, forward_index} == forward_count - 3'd1);

    // Sequence pairing and emission
    always_ff @(posedge unit_clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            held_valid <= 1'b0;
            held_count <= 3'd0;
            forward_index <= 2'd0;
            used <= 4'd0;
            matched <= 4'd0;
            match_index <= '0;
            target_count <= 3'd0;
            emit_index <= 3'd0;
            target_number <= 2'd0;
            emit_started <= 1'b0;
            group_word_valid <= 1'b0;
            group_first <= 1'b0;
            group_size <= 3'd0;
        end else begin
            group_word_valid <= 1'b0;
            group_first <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        held_valid <= 1'b0;
                    end else if (take_forward) begin
                        held_valid <= 1'b1;
                        held_count <= peak_count;
                    end else if (take_reverse) begin
                        forward_index <= 2'd0;
                        used <= 4'd0;
                        matched <= 4'd0;
                        target_count <= 3'd0;
                        emit_index <= 3'd0;
                        target_number <= 2'd0;
                        emit_started <= 1'b0;
                        state <= (pairing_allowed & (held_count != 3'd0)) ? STATE_DISTANCE : STATE_EMIT;
                    end
                end
                STATE_DISTANCE: begin
                    state <= start ? STATE_IDLE : STATE_SELECT;
                    if (start) begin
                        held_valid <= 1'b0;
                    end
                end
                STATE_SELECT: begin
                    if (found) begin
                        used[chosen] <= 1'b1;
                        matched[forward_index] <= 1'b1;
                        match_index[forward_index] <= chosen;
                        target_count <= target_count + 3'd1;
                    end
                    forward_index <= forward_index + 2'd1;
                    if (start) begin
                        held_valid <= 1'b0;
                        state <= STATE_IDLE;
                    end else begin
                        state <= last_forward ? STATE_EMIT : STATE_DISTANCE;
                    end
                end
                STATE_EMIT: begin
                    group_word_valid <= 1'b1;
                    group_first <= ~emit_started;
                    emit_started <= 1'b1;
                    group_size <= target_count + 3'd1;
                    if (next_found) begin
                        emit_index <= {1'b0, next_index} + 3'd1;
                        target_number <= target_number + 2'd1;
                    end else begin
                        held_valid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Find the next paired forward peak
    always_comb begin
        next_found = 1'b0;
        next_index = 2'd0;
        for (int index = 3; index >= 0; index--) begin
            if (matched[index] & (3'(index) >= emit_index)) begin
                next_found = 1'b1;
                next_index = 2'(index);
            end
        end
    end

    // Form the target and status words
    assign emit_forward = held_position[next_index];
    assign emit_reverse = peak_position[match_index[next_index]];
    assign emit_range = 16'(emit_forward) + 16'(emit_reverse);
    assign emit_doppler = 16'(emit_forward) - 16'(emit_reverse);

    assign target_word = {2'b01, 4'b0000, target_number, reverse_sweep, emit_range, emit_doppler, held_power[next_index]};
    assign status_word = {2'b10, 1'b0, 3'b000, target_count, forward_count, peak_count, 1'b0, forward_overflow, peak_overflow, forward_flags, reverse_flags, 6'b000000, reverse_sweep, 16'h0000};

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (state == STATE_EMIT),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        group_word <= next_found ? target_word : status_word;
    end

endmodule
