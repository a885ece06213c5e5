// Configuration unit testbench

module tb_config;

    localparam logic [1:0] OPCODE_NOP = 2'b00;
    localparam logic [1:0] OPCODE_WRITE = 2'b01;
    localparam logic [1:0] OPCODE_READ = 2'b10;
    localparam logic [1:0] OPCODE_ILLEGAL = 2'b11;

    logic        clk;
    logic        rst_n;
    logic        reset_pin;
    logic        memory_hold;
    logic [31:0] packet_data;
    logic        packet_valid;
    logic        packet_ready;
    logic        table_write;
    logic [8:0]  table_address;
    logic [31:0] table_write_data;
    logic        warp_request;
    logic        warp_grant;
    logic [31:0] warp_read_data;
    logic        warp_read_valid;
    logic        window_request;
    logic        window_grant;
    logic [31:0] window_read_data;
    logic        window_read_valid;
    logic        spectrum_request;
    logic        spectrum_grant;
    logic [31:0] spectrum_read_data;
    logic        spectrum_read_valid;
    logic        readback_valid;
    logic [63:0] readback_data;
    logic        readback_ready;
    logic [6:0]  events;
    logic        running;
    logic        queue_full;
    logic [15:0] sweep_number;
    logic        run;
    logic [3:0]  kp_shift;
    logic [3:0]  ki_shift;
    logic [27:0] threshold;
    logic [15:0] pair_window;
    logic [11:0] reference_phase;

    logic [1:0]  warp_busy;
    logic [1:0]  window_busy;
    logic [1:0]  spectrum_busy;
    int          gap_percent;
    int          drain_percent;
    int          errors;
    logic        checking;
    int          received;
    int          cycle;

    int          dut_clear_cycle;
    int          event_cycles;
    int          event_percent;
    logic [6:0]  event_mask;
    int          pulse_start_cycle;
    logic        fill_seen;

    logic [31:0] transmit [$];
    logic [63:0] expected [$];
    logic        holding_valid;
    logic [63:0] holding_data;

    logic [31:0] warp_model [512];
    logic [31:0] window_model [256];
    logic [31:0] spectrum_model [512];
    logic        model_run;
    logic [7:0]  model_loop;
    logic [27:0] model_threshold;
    logic [15:0] model_pair_window;
    logic [11:0] model_reference_phase;
    int          model_count [8];

    reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (reset_pin),
        .scan_mode   (1'b0),
        .reset_n_out (rst_n),
        .memory_hold (memory_hold)
    );

    config_unit dut (
        .clk                       (clk),
        .reset_n                   (rst_n),
        .scan_en                   (1'b0),
        .packet_data               (packet_data),
        .packet_valid              (packet_valid),
        .packet_ready              (packet_ready),
        .table_write               (table_write),
        .table_address             (table_address),
        .table_write_data          (table_write_data),
        .warp_table_request        (warp_request),
        .warp_table_grant          (warp_grant),
        .warp_table_read_data      (warp_read_data),
        .warp_table_read_valid     (warp_read_valid),
        .window_table_request      (window_request),
        .window_table_grant        (window_grant),
        .window_table_read_data    (window_read_data),
        .window_table_read_valid   (window_read_valid),
        .spectrum_table_request    (spectrum_request),
        .spectrum_table_grant      (spectrum_grant),
        .spectrum_table_read_data  (spectrum_read_data),
        .spectrum_table_read_valid (spectrum_read_valid),
        .readback_valid            (readback_valid),
        .readback_data             (readback_data),
        .readback_ready            (readback_ready),
        .clamp_low                 (events[0]),
        .clamp_high                (events[1]),
        .drop_excess               (events[2]),
        .drop_queue                (events[3]),
        .fill                      (events[4]),
        .invalid_record            (events[5]),
        .report_loss               (events[6]),
        .running                   (running),
        .queue_full                (queue_full),
        .sweep_number              (sweep_number),
        .run                       (run),
        .kp_shift                  (kp_shift),
        .ki_shift                  (ki_shift),
        .threshold                 (threshold),
        .pair_window               (pair_window),
        .reference_phase           (reference_phase)
    );

    table_model #(.WIDTH(9)) u_warp (
        .clk        (clk),
        .rst_n      (rst_n),
        .busy_mode  (warp_busy),
        .request    (warp_request),
        .write      (table_write),
        .address    (table_address),
        .write_data (table_write_data),
        .grant      (warp_grant),
        .read_data  (warp_read_data),
        .read_valid (warp_read_valid)
    );

    table_model #(.WIDTH(8)) u_window (
        .clk        (clk),
        .rst_n      (rst_n),
        .busy_mode  (window_busy),
        .request    (window_request),
        .write      (table_write),
        .address    (table_address[7:0]),
        .write_data (table_write_data),
        .grant      (window_grant),
        .read_data  (window_read_data),
        .read_valid (window_read_valid)
    );

    table_model #(.WIDTH(9)) u_spectrum (
        .clk        (clk),
        .rst_n      (rst_n),
        .busy_mode  (spectrum_busy),
        .request    (spectrum_request),
        .write      (table_write),
        .address    (table_address),
        .write_data (table_write_data),
        .grant      (spectrum_grant),
        .read_data  (spectrum_read_data),
        .read_valid (spectrum_read_valid)
    );

    // Run the clock
    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    // Offer packet words with random gaps
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if ((rst_n !== 1'b1) || !checking) begin
            packet_valid <= 1'b0;
        end else begin
            if (packet_valid && packet_ready) begin
                void'(transmit.pop_front());
            end
            if (packet_valid && !packet_ready) begin
                packet_valid <= 1'b1;
            end else if ((transmit.size() > 0) && (($urandom % 100) >= gap_percent)) begin
                packet_valid <= 1'b1;
                packet_data <= transmit[0];
            end else begin
                packet_valid <= 1'b0;
            end
        end
    end

    // Drain readback words like the report unit
    assign readback_ready = ~holding_valid;

    always @(posedge clk) begin
        if ((rst_n !== 1'b1) || !checking) begin
            holding_valid <= 1'b0;
        end else begin
            if (readback_valid && !readback_ready) begin
                fail("readback offered while the holding register is full");
            end
            if (holding_valid && (($urandom % 100) < drain_percent)) begin
                holding_valid <= 1'b0;
                received++;
                if (expected.size() == 0) begin
                    fail($sformatf("unexpected readback %h", holding_data));
                end else begin
                    if (holding_data !== expected[0]) begin
                        fail($sformatf("readback %h, expected %h", holding_data, expected[0]));
                    end
                    void'(expected.pop_front());
                end
            end
            if (readback_valid) begin
                holding_valid <= 1'b1;
                holding_data <= readback_data;
            end
        end
    end

    // Check the skid buffer never overflows
    always @(posedge clk) begin
        if (rst_n && dut.u_port.port_valid && (dut.u_port.count == 2'd2) && !dut.pop) begin
            fail("skid buffer overflow");
        end
        if (rst_n && spectrum_grant && table_write) begin
            fail("write reached the spectrum memory");
        end
    end

    // Find the clearing write for the counter check
    always @(posedge clk) begin
        if (dut.register_write && (dut.register_index == 4'hC)) begin
            dut_clear_cycle <= cycle;
        end
        if (events[4] && !fill_seen) begin
            pulse_start_cycle <= cycle;
        end
        fill_seen <= events[4];
    end

    // Count a failure and go on
    task automatic fail(input string message);
        $display("ERROR at cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // Model a register or table read
    function automatic logic [31:0] model_read(input logic [13:0] address);
        logic [31:0] value;
        value = 32'd0;
        if (address < 14'h0200) begin
            value = warp_model[address[8:0]];
        end else if (address < 14'h0300) begin
            value = window_model[address[7:0]] & 32'h0000_FFFF;
        end else if ((address >= 14'h0400) && (address < 14'h0600)) begin
            value = spectrum_model[address[8:0]] & 32'h0FFF_FFFF;
        end else begin
            case (address)
                14'h1000: value = {31'd0, model_run};
                14'h1001: value = {24'd0, model_loop};
                14'h1002: value = {4'd0, model_threshold};
                14'h1003: value = {16'd0, model_pair_window};
                14'h1004: value = {30'd0, queue_full, running};
                14'h1005: value = {16'd0, sweep_number};
                14'h1006: value = {20'd0, model_reference_phase};
                14'h1008, 14'h1009, 14'h100A, 14'h100B,
                14'h100C, 14'h100D, 14'h100E, 14'h100F: value = model_count[address[2:0]];
                default: value = 32'd0;
            endcase
        end
        return value;
    endfunction

    // Model a register or table write
    task automatic model_write(input logic [13:0] address, input logic [31:0] value);
        if (address < 14'h0200) begin
            warp_model[address[8:0]] = value;
        end else if (address < 14'h0300) begin
            window_model[address[7:0]] = value;
        end else begin
            case (address)
                14'h1000: model_run = value[0];
                14'h1001: model_loop = value[7:0];
                14'h1002: model_threshold = value[27:0];
                14'h1003: model_pair_window = value[15:0];
                14'h1006: model_reference_phase = value[11:0];
                14'h1008, 14'h1009, 14'h100A, 14'h100B,
                14'h100C, 14'h100D, 14'h100E, 14'h100F: model_count[address[2:0]] = 0;
                default: ;
            endcase
        end
    endtask

    task automatic send_header(input logic [1:0] opcode, input logic [13:0] address, input logic [15:0] count);
        transmit.push_back({opcode, address, count});
    endtask

    task automatic send_write(input logic [13:0] address, input int count);
        logic [31:0] value;
        send_header(OPCODE_WRITE, address, count[15:0]);
        for (int index = 0; index < count; index++) begin
            value = $urandom;
            transmit.push_back(value);
            model_write(address + index[13:0], value);
        end
    endtask

    task automatic send_read(input logic [13:0] address, input int count);
        logic [13:0] word_address;
        send_header(OPCODE_READ, address, count[15:0]);
        for (int index = 0; index < count; index++) begin
            word_address = address + index[13:0];
            expected.push_back({2'b11, 16'd0, word_address, model_read(word_address)});
        end
    endtask

    // Wait until every word is taken and answered
    task automatic drain(input string name);
        int limit;
        limit = 0;
        while ((transmit.size() != 0) || (expected.size() != 0) || holding_valid
               || dut.u_port.head_valid || dut.u_port.port_valid
               || (dut.u_decoder.state != 2'd0) || (|dut.u_decoder.request)) begin
            @(posedge clk);
            limit++;
            if (limit > 400000) begin
                fail($sformatf("%s: timed out with %0d words to send and %0d readbacks due", name, transmit.size(), expected.size()));
                transmit.delete();
                expected.delete();
                break;
            end
        end
        repeat (4) @(posedge clk);
        if ((run !== model_run) || ({ki_shift, kp_shift} !== model_loop)
            || (threshold !== model_threshold) || (pair_window !== model_pair_window)
            || (reference_phase !== model_reference_phase)) begin
            fail($sformatf("%s: control outputs differ from the model", name));
        end
        $display("%s: done at cycle %0d, %0d readbacks so far, %0d errors", name, cycle, received, errors);
    endtask

    task automatic copy_tables;
        for (int index = 0; index < 512; index++) begin
            warp_model[index] = u_warp.memory[index];
            spectrum_model[index] = u_spectrum.memory[index];
        end
        for (int index = 0; index < 256; index++) begin
            window_model[index] = u_window.memory[index];
        end
    endtask

    task automatic model_reset;
        model_run = 1'b0;
        model_loop = 8'hC6;
        model_threshold = 28'h0010000;
        model_pair_window = 16'h0200;
        model_reference_phase = 12'd0;
        for (int index = 0; index < 8; index++) begin
            model_count[index] = 0;
        end
    endtask

    // Apply reset and check ready stays low two cycles after
    task automatic apply_reset(input int length);
        int low_cycles;
        @(negedge clk);
        reset_pin = 1'b0;
        repeat (length) @(negedge clk);
        reset_pin = 1'b1;
        while (!rst_n) begin
            @(negedge clk);
        end
        checking = 1'b1;
        transmit.delete();
        expected.delete();
        low_cycles = 0;
        while (!packet_ready && (low_cycles < 10)) begin
            low_cycles++;
            @(negedge clk);
        end
        if (low_cycles != 2) begin
            fail($sformatf("packet_ready rose %0d cycles after reset, expected 2", low_cycles));
        end
        model_reset();
        copy_tables();
    endtask

    task automatic set_traffic(input int gap, input int drain_probability, input logic [1:0] busy);
        gap_percent = gap;
        drain_percent = drain_probability;
        warp_busy = busy;
        window_busy = busy;
        spectrum_busy = busy;
    endtask

    // Pulse events and keep the model count
    // Events come from an always block, because a value assigned in a task
    // right after a clock edge can reach gated flops too early in Verilator.
    task automatic pulse_events(input int cycles, input logic [6:0] mask, input int percent);
        event_mask = mask;
        event_percent = percent;
        event_cycles = cycles;
        while (event_cycles > 0) begin
            @(negedge clk);
        end
        @(negedge clk);
    endtask

    always @(posedge clk) begin
        if (event_cycles > 0) begin
            for (int bit_index = 0; bit_index < 7; bit_index++) begin
                events[bit_index] <= event_mask[bit_index] && (($urandom % 100) < event_percent);
            end
            event_cycles <= event_cycles - 1;
        end else begin
            events <= 7'd0;
        end
    end

    always @(posedge clk) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            if (events[bit_index] && (model_count[bit_index] < 65535)) begin
                model_count[bit_index]++;
            end
        end
        if (dut.u_decoder.framing_error && (model_count[7] < 65535)) begin
            model_count[7]++;
        end
    end

    initial begin
        int seed;
        int random_address;
        int random_count;
        int fill_after;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("tb_config: seed %0d", seed);
        errors = 0;
        checking = 1'b0;
        received = 0;
        cycle = 0;
        reset_pin = 1'b1;
        packet_valid = 1'b0;
        packet_data = 32'd0;
        events = 7'd0;
        event_cycles = 0;
        event_percent = 0;
        event_mask = 7'd0;
        running = 1'b0;
        queue_full = 1'b0;
        sweep_number = 16'd0;
        set_traffic(0, 100, 2'd0);
        model_reset();

        // Check ready after reset
        apply_reset(6);
        $display("reset: packet_ready low for two cycles after release");

        // Read every register at reset
        running = 1'b1;
        queue_full = 1'b1;
        sweep_number = 16'hBEEF;
        send_read(14'h1000, 16);
        drain("register defaults");
        running = 1'b0;
        queue_full = 1'b0;
        sweep_number = 16'h1234;

        // Send no-ops, illegal headers and empty packets
        send_header(OPCODE_NOP, 14'h1000, 16'd3);
        send_header(OPCODE_ILLEGAL, 14'h1000, 16'd1);
        send_header(OPCODE_NOP, 14'h0000, 16'd0);
        send_header(OPCODE_ILLEGAL, 14'h0000, 16'd0);
        send_header(OPCODE_WRITE, 14'h1002, 16'd0);
        send_header(OPCODE_READ, 14'h1002, 16'd0);
        send_header(OPCODE_ILLEGAL, 14'h3FFF, 16'hFFFF);
        transmit.push_back({OPCODE_WRITE, 14'h1002, 16'd1});
        transmit.push_back(32'hFFFF_FFFF);
        model_write(14'h1002, 32'hFFFF_FFFF);
        transmit.push_back({OPCODE_WRITE, 14'h1003, 16'd1});
        transmit.push_back({OPCODE_READ, 14'h1000, 16'd5});
        model_write(14'h1003, {OPCODE_READ, 14'h1000, 16'd5});
        drain("framing words");
        send_read(14'h1000, 16);
        drain("framing check");
        if (model_count[7] != 3) begin
            fail($sformatf("framing errors counted %0d, expected 3", model_count[7]));
        end

        // Write a dense burst at one word per cycle
        begin
            int start_cycle;
            set_traffic(0, 100, 2'd0);
            start_cycle = cycle;
            send_write(14'h0000, 512);
            drain("dense warp burst");
            if ((cycle - start_cycle) > 540) begin
                fail($sformatf("dense burst of 513 words took %0d cycles", cycle - start_cycle));
            end
            $display("dense warp burst: 513 words in %0d cycles", cycle - start_cycle);
        end

        // Load and read back every table
        for (int pass = 0; pass < 12; pass++) begin
            set_traffic((pass % 3) * 35, (pass % 4 == 3) ? 10 : 100 - (pass % 3) * 40, pass[1:0]);
            send_write(14'h0000, 512);
            send_write(14'h0200, 256);
            send_write(14'h0400, 8);
            send_write(14'h0300, 4);
            send_write(14'h0600, 4);
            send_write(14'h2000, 4);
            send_write(14'h1004, 4);
            send_read(14'h0000, 512);
            send_read(14'h0200, 256);
            send_read(14'h0400, 512);
            drain($sformatf("table pass %0d", pass));
        end

        // Mix short packets across region edges
        for (int pass = 0; pass < 8; pass++) begin
            set_traffic(pass * 10, 30 + pass * 10, pass[1:0]);
            for (int packet = 0; packet < 200; packet++) begin
                case ($urandom % 6)
                    0: random_address = $urandom % 14'h0800;
                    1: random_address = 14'h01F8 + ($urandom % 16);
                    2: random_address = 14'h02F8 + ($urandom % 16);
                    3: random_address = 14'h0FF8 + ($urandom % 32);
                    4: random_address = 14'h3FF8 + ($urandom % 8);
                    default: random_address = 14'h05F8 + ($urandom % 16);
                endcase
                random_count = $urandom % 12;
                if ((random_address >= 14'h1000) && (random_address < 14'h1010) && (($urandom % 4) != 0)) begin
                    random_address = 14'h1000 + ($urandom % 7);
                end
                if ($urandom % 2) begin
                    send_write(random_address[13:0], random_count);
                end else begin
                    send_read(random_address[13:0], random_count);
                end
            end
            drain($sformatf("mixed pass %0d", pass));
        end

        // Clear the counters before counting events
        set_traffic(0, 100, 2'd0);
        send_write(14'h1008, 8);
        drain("counter clear");

        // Count events below saturation
        pulse_events(3000, 7'b111_1111, 40);
        repeat (4) @(posedge clk);
        send_read(14'h1008, 8);
        drain("counters below saturation");

        // Saturate two counters
        pulse_events(70000, 7'b001_0010, 100);
        repeat (4) @(posedge clk);
        send_read(14'h1008, 8);
        drain("counters saturated");
        if ((model_count[1] != 65535) || (model_count[4] != 65535)) begin
            fail("saturation phase did not reach 65535");
        end

        // Clear a counter while its events keep coming
        fork
            pulse_events(400, 7'b001_0000, 100);
            begin
                repeat (50) @(posedge clk);
                transmit.push_back({OPCODE_WRITE, 14'h100C, 16'd1});
                transmit.push_back(32'd0);
            end
        join
        repeat (4) @(posedge clk);
        drain("counter clear under events");
        send_read(14'h100C, 1);
        void'(expected.pop_back());
        fill_after = 400 - (dut_clear_cycle - pulse_start_cycle);
        expected.push_back({2'b11, 16'd0, 14'h100C, 32'(fill_after)});
        model_count[4] = fill_after;
        drain("counter clear check");
        send_read(14'h1008, 8);
        drain("counters after clear");

        // Cut a table write by reset
        set_traffic(20, 100, 2'd1);
        send_write(14'h0000, 300);
        repeat (100) @(posedge clk);
        apply_reset(4);
        $display("reset: cut packet after %0d cycles", 100);
        send_read(14'h1000, 4);
        send_read(14'h0000, 512);
        drain("after reset");

        if ((u_warp.grants == 0) || (u_warp.busy_cycles == 0)) begin
            fail("table waits were never exercised");
        end
        $display("tb_config: %0d readbacks, %0d warp grants, %0d warp wait cycles",
                 received, u_warp.grants, u_warp.busy_cycles);
        if (errors == 0) begin
            $display("tb_config: PASS");
        end else begin
            $fatal(1, "tb_config: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
