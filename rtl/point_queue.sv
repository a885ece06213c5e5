// Point queue and FFT feed

module point_queue #(
    parameter int POINTS_LOG2 = 9
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        start,

    input  logic        record_close,
    input  logic [15:0] close_sweep,
    input  logic        close_half,
    input  logic        close_drop,
    input  logic        close_clamp,
    input  logic        close_invalid,
    output logic        record_space,
    output logic        waiting_below_three,
    output logic        waiting_below_four,

    input  logic        arrival_point_next,
    input  logic        arrival_marker_next,
    input  logic [13:0] arrival_value,

    output logic        fft_step_next,
    output logic [13:0] fft_point,
    output logic        record_done,
    output logic [20:0] record_info,
    output logic        record_stale,

    output logic        drop_queue,
    output logic        fill,
    output logic        invalid_record
);

    localparam logic [POINTS_LOG2:0] RECORD_POINTS = (POINTS_LOG2 + 1)'(1 << POINTS_LOG2);
    localparam int QUEUE_BITS = 6;
    localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;
    localparam logic [QUEUE_BITS:0] QUEUE_FULL = (QUEUE_BITS + 1)'(QUEUE_DEPTH);
    localparam logic [QUEUE_BITS:0] NO_POINTS = '0;
    localparam logic [QUEUE_BITS:0] ONE_POINT = (QUEUE_BITS + 1)'(1);

    // The control state below always describes the end of the current cycle:
    // it is computed one cycle ahead from the arrivals of the last padding
    // stage, so the FFT enable leaves a register.
    logic                   control_clk;
    logic                   control_enable;
    logic [QUEUE_BITS:0]    point_count;
    logic [QUEUE_BITS-1:0]  read_pointer;
    logic [QUEUE_BITS-1:0]  write_pointer;
    logic [QUEUE_BITS:0]    newest_points;
    logic                   newest_invalid;
    logic [QUEUE_BITS:0]    marker_points [4];
    logic                   marker_invalid [4];
    logic [1:0]             marker_head;
    logic [2:0]             marker_count;
    logic [POINTS_LOG2:0]   given;
    logic                   push_pending;
    logic [QUEUE_BITS-1:0]  push_address;

    logic [19:0]            info_entry [4];
    logic [3:0]             info_stale;
    logic [1:0]             info_head;
    logic [1:0]             info_tail;
    logic [2:0]             closed_count;
    logic [2:0]             closed_count_next;

    logic [QUEUE_BITS:0]    open_points;
    logic                   take_point;
    logic                   take_fill;
    logic [QUEUE_BITS:0]    count_after_take;
    logic                   push;
    logic                   drop;
    logic [QUEUE_BITS:0]    point_count_next;
    logic                   head_take;
    logic                   newest_take;
    logic [QUEUE_BITS:0]    newest_after;
    logic                   newest_invalid_after;
    logic [POINTS_LOG2:0]   given_after;
    logic [1:0]             marker_tail;
    logic [2:0]             marker_count_after;
    logic                   close_now;
    logic [2:0]             marker_count_next;
    logic                   popped_invalid;
    logic [19:0]            info_head_entry;
    logic [3:0]             flags;

    logic [QUEUE_DEPTH-1:0][13:0] storage;
    logic                   bypass;
    logic [13:0]            head_value;
    logic                   point_clk;

    // Find the points left of the oldest open record
    assign open_points = (marker_count != 3'd0) ? marker_points[marker_head] : newest_points;

    // Take from the queue first, then accept the arrival
    assign take_point = fft_step_next & (open_points != NO_POINTS);
    assign take_fill = fft_step_next & (open_points == NO_POINTS);
    assign count_after_take = point_count - (take_point ? ONE_POINT : NO_POINTS);
    assign push = arrival_point_next & (count_after_take != QUEUE_FULL);
    assign drop = arrival_point_next & (count_after_take == QUEUE_FULL);
    assign point_count_next = count_after_take + (push ? ONE_POINT : NO_POINTS);

    // Count points per record
    assign head_take = take_point & (marker_count != 3'd0);
    assign newest_take = take_point & (marker_count == 3'd0);
    assign newest_after = newest_points - (newest_take ? ONE_POINT : NO_POINTS) + (push ? ONE_POINT : NO_POINTS);
    assign newest_invalid_after = newest_invalid | drop;
    assign given_after = given + {{POINTS_LOG2{1'b0}}, fft_step_next};

    // Close the open record once it is complete and its marker is in
    assign marker_tail = marker_head + marker_count[1:0];
    assign marker_count_after = marker_count + {2'd0, arrival_marker_next};
    assign close_now = (given_after == RECORD_POINTS) & (marker_count_after != 3'd0);
    assign marker_count_next = marker_count_after - {2'd0, close_now};
    assign popped_invalid = (marker_count != 3'd0) ? marker_invalid[marker_head] : newest_invalid_after;

    assign info_head_entry = info_entry[info_head];
    // A record with fill ends on a fill zero, so the take that closes it tells
    assign flags = {popped_invalid | info_head_entry[0], info_head_entry[1], take_fill, info_head_entry[2]};

    // Gate the control state while nothing moves
    assign control_enable = start
                          | arrival_point_next
                          | arrival_marker_next
                          | record_close
                          | fft_step_next
                          | push_pending
                          | drop_queue
                          | fill
                          | record_done;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            point_count <= NO_POINTS;
            read_pointer <= '0;
            write_pointer <= '0;
            newest_points <= NO_POINTS;
            newest_invalid <= 1'b0;
            marker_head <= 2'd0;
            marker_count <= 3'd0;
            given <= '0;
            fft_step_next <= 1'b0;
            push_pending <= 1'b0;
            push_address <= '0;
            drop_queue <= 1'b0;
            fill <= 1'b0;
            record_done <= 1'b0;
            invalid_record <= 1'b0;
            record_info <= '0;
            record_stale <= 1'b0;
            for (int index = 0; index < 4; index++) begin
                marker_points[index] <= NO_POINTS;
                marker_invalid[index] <= 1'b0;
            end
        end else begin
            point_count <= point_count_next;
            read_pointer <= read_pointer + QUEUE_BITS'(take_point);
            write_pointer <= write_pointer + QUEUE_BITS'(push);
            push_pending <= push;
            push_address <= write_pointer;
            drop_queue <= drop;
            fill <= take_fill;
            record_done <= close_now;
            invalid_record <= close_now & flags[3];
            fft_step_next <= (point_count_next != NO_POINTS) | (marker_count_next != 3'd0);

            if (close_now) begin
                record_info <= {info_head_entry[19:4], info_head_entry[3], flags};
                record_stale <= info_stale[info_head] | start;
            end

            if (head_take) begin
                marker_points[marker_head] <= marker_points[marker_head] - ONE_POINT;
            end

            if (arrival_marker_next) begin
                marker_points[marker_tail] <= newest_after;
                marker_invalid[marker_tail] <= newest_invalid_after;
                newest_points <= NO_POINTS;
                newest_invalid <= 1'b0;
            end else begin
                newest_points <= newest_after;
                newest_invalid <= newest_invalid_after;
            end

            marker_count <= marker_count_next;
            if (close_now) begin
                marker_head <= marker_head + 2'd1;
                given <= '0;
            end else begin
                given <= given_after;
            end
        end
    end

    // Count closed records, with copies of the tracker's start tests
    // The copies equal the tests of closed_count in every cycle, and leave registers because the start reaches far.
    assign closed_count_next = closed_count + {2'd0, record_close} - {2'd0, close_now};

    // Keep the information of closed records
    // Entries are written on the input side when a record closes there and
    // leave with its record_done, at least one pipeline length later. A start
    // marks every entry as a record of an earlier run, including one written
    // in its own cycle, because the start sample's record opens a cycle later.
    always_ff @(posedge control_clk or negedge reset_n) begin
        if (!reset_n) begin
            info_head <= 2'd0;
            info_tail <= 2'd0;
            closed_count <= 3'd0;
            waiting_below_three <= 1'b1;
            waiting_below_four <= 1'b1;
            info_stale <= 4'd0;
        end else begin
            if (record_close) begin
                info_tail <= info_tail + 2'd1;
            end
            if (close_now) begin
                info_head <= info_head + 2'd1;
            end
            closed_count <= closed_count_next;
            waiting_below_three <= closed_count_next < 3'd3;
            waiting_below_four <= closed_count_next < 3'd4;
            for (int index = 0; index < 4; index++) begin
                if (record_close && info_tail == 2'(index)) begin
                    info_stale[index] <= start;
                end else if (start) begin
                    info_stale[index] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (record_close) begin
            info_entry[info_tail] <= {close_sweep, close_half, close_drop, close_clamp, close_invalid};
        end
    end

    // Leave one slot for the record that a stop closes
    assign record_space = closed_count < 3'd3;

    // Store arriving points
    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        logic        entry_clk;
        logic [13:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push_pending & (push_address == QUEUE_BITS'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= arrival_value;
        end

        assign storage[index] = value;
    end

    // Hand the head or a fill zero to the FFT
    assign bypass = push_pending & (push_address == read_pointer);
    assign head_value = bypass ? arrival_value : storage[read_pointer];

    clock_gate u_point_gate (
        .clk         (clk),
        .enable      (fft_step_next),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        fft_point <= take_fill ? 14'd0 : head_value;
    end

endmodule
