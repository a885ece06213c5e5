// Vireo-RPU top-level testbench

module vireo_rpu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int PACKET_DEPTH = 1 << 14;
  localparam int REPORT_DEPTH = 1 << 14;
  localparam int READBACK_DEPTH = 1 << 14;
  localparam int CONTROL_DEPTH = 64;
  localparam int DIRECTED_DEPTH = 64;
  localparam int SWEEP_SLOTS = 1 << 16;
  localparam int SWEEP_LENGTH = 2400;
  localparam int HALF_LENGTH = 1200;
  localparam int RELEASE_QUIET = 2;
  localparam int ERROR_LIMIT = 10;
  localparam int PROGRESS_STEP = 10000;
  localparam int PACKET_STUCK_LIMIT = 4096;
  localparam int WATCHDOG_MARGIN = 20000;
  localparam int DEFAULT_RESET_LENGTH = 8;
  localparam int START_CYCLES = 4;
  localparam logic [13:0] CONTROL_ADDRESS = 14'h1000;
  localparam int READY_WAITS = 3;
`ifdef VIREO_P512
  localparam string CASE_ROOT = "tests/cases/p512/";
`else
  localparam string CASE_ROOT = "tests/cases/";
`endif

  // DUT ports
  logic clk;
  logic rst_n;
  logic [23:0] sample_data;
  logic sample_valid;
  logic sample_sweep;
  logic [31:0] packet_data;
  logic packet_valid;
  logic packet_ready;
  logic [63:0] report_data;
  logic report_valid;
  logic report_ready;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

`ifdef VIREO_P512
  vireo_rpu_p512 dut (
`else
  vireo_rpu dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .sample_sweep(sample_sweep),
    .packet_data(packet_data),
    .packet_valid(packet_valid),
    .packet_ready(packet_ready),
    .report_data(report_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  // Each entry has one spare top bit, set before loading, so that entries
  // left unfilled by a short file can be told from data.
  logic [26:0] samples [SAMPLE_DEPTH];
  logic [32:0] packets [PACKET_DEPTH];
  logic [32:0] packet_times [PACKET_DEPTH];
  logic [64:0] reports [REPORT_DEPTH];
  logic [64:0] readbacks [READBACK_DEPTH];
  logic [32:0] counts [CONTROL_DEPTH];
  logic [32:0] controls [CONTROL_DEPTH];
  logic [32:0] directed [DIRECTED_DEPTH];
  bit directed_seen [DIRECTED_DEPTH];

  string case_name;
  string case_path;
  real period_ns;
  longint unsigned period_ps;

  int sample_lines;
  int packet_total;
  int time_total;
  int report_total;
  int readback_total;
  int cycles_to_run;
  int window_first;
  int window_last;
  int window_records;
  int ready_mode;
  int ready_low_first;
  int ready_low_last;
  int packet_mode;
  int unsigned random_state;
  int reset_first_cycle [CONTROL_DEPTH];
  int reset_length;
  int reset_count;
  int initial_reset_length;
  int window_sample_cycles;
  int directed_total;
  bit loaded;
  bit case_open;
  int case_count;
  int case_errors;
  string next_case;

  // Run state
  int cycle;
  int error_count;
  string first_error;
  bit finished;

  int packet_index;
  int packet_gap;
  int packet_wait;
  int report_index;
  int readback_index;

  // Internal reset as the synchronizer sees it
  logic sync0;
  logic sync1;
  logic sync2;
  bit reset_seen;
  int release_cycles;

  // Report stability
  bit report_held;
  logic [63:0] report_held_data;

  // Packets as the block decodes them, for the run bit
  bit decode_header;
  int decode_left;
  logic [13:0] decode_address;
  bit run_written;

  // Sweeps as the block numbers them
  bit sweep_running;
  int sweep_position;
  int sweep_count;
  int sweep_start [SWEEP_SLOTS];
  int clean_records;

  // Stalls
  int stall_left;
  int report_stall_cycles;
  int packet_stall_cycles;

  // Receiver that waits for report_valid
  string ready_policy;
  bit ready_waits;
  logic valid_before;
  logic ready_before;
  int offers_without_ready;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string reason);
    error_count++;
    if (error_count == 1)
      first_error = reason;
    $display("ERROR cycle %0d: %s", cycle, reason);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // End checks and summary of the case that ran
  task automatic close_case();
    if (!case_open)
      return;
    case_open = 1'b0;
    if (error_count == case_errors && loaded) begin
      if (report_index != report_total)
        fail($sformatf("%0d of %0d report words received", report_index, report_total));
      if (readback_index != readback_total)
        fail($sformatf("%0d of %0d readback words received", readback_index, readback_total));
      if (packet_index != packet_total)
        fail($sformatf("%0d of %0d packet words accepted", packet_index, packet_total));
      for (int i = 0; i < directed_total; i++)
        if (!directed_seen[i])
          fail($sformatf("directed case %0d (%s): status word %0d was never compared", directed[i][31:24],
                         directed_name(int'(directed[i][31:24])), directed[i][15:0]));
    end
    if (window_records != 0 && error_count == case_errors) begin
      $display("record window: %0d raw-sample cycles, %0d clean records", window_sample_cycles, clean_records);
      if (clean_records == 0)
        fail("no clean record reported in the window");
      else if (window_sample_cycles % clean_records == 0)
        $display("FIGURE record_cycles %0d", window_sample_cycles / clean_records);
      else
        $display("FIGURE record_cycles %0.2f", real'(window_sample_cycles) / real'(clean_records));
      if (clean_records != window_records)
        fail($sformatf("%0d clean records reported in the window, case expects %0d", clean_records, window_records));
    end
    $display("cycle %0d: reports %0d/%0d, readbacks %0d/%0d, packets %0d/%0d", cycle, report_index,
             report_total, readback_index, readback_total, packet_index, packet_total);
    $display("stalls: %0d cycles with a report word waiting, %0d with a packet word waiting", report_stall_cycles,
             packet_stall_cycles);
    if (ready_mode == READY_WAITS) begin
      $display("report_ready waits for report_valid: %0d words offered while report_ready was low",
               offers_without_ready);
      if (offers_without_ready == 0 && error_count == case_errors)
        fail("report_ready waits for report_valid, but no word was offered while it was low");
    end
    if (directed_total != 0 && error_count == case_errors)
      $display("case %s: all %0d directed status words compared", case_name, directed_total);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    close_case();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // Directed cases of a case folder, by the numbers in its directed.hex
  function automatic string directed_name(input int number);
    case (number)
      1: return "exactly four peaks";
      2: return "five or more peaks in rising power";
      3: return "five or more peaks in falling power";
      4: return "a fifth peak of the power of the fourth";
      5: return "a forward record with overflow replaced by a later one without";
      6: return "a reverse record without a held forward record";
      7: return "a record with the invalid flag";
      8: return "stop and restart";
      9: return "reset";
      10: return "a reverse flag held while the next record follows at full rate";
      11: return "a forward record without peaks";
      12: return "a reverse record without peaks";
      default: return "unknown case";
    endcase
  endfunction

  // Folder that a run plays after its case
  function automatic string follow_on(input string name);
    case (name)
      "fft_stalls": return "overflow_peaks";
      "runbit": return "restart_early";
      "short_sweep": return "overflow_pairing";
      "reset": return "corners";
      "bins": return "status_bank";
      "reset_min": return "status_reset";
      default: return "";
    endcase
  endfunction

  // Follow-on folders that must list directed status words
  function automatic bit directed_folder(input string name);
    return name == "overflow_peaks" || name == "overflow_pairing" || name == "corners";
  endfunction

  // Load the case
  task automatic load_case();
    for (int i = 0; i < SAMPLE_DEPTH; i++)
      samples[i] = {1'b1, 26'd0};
    for (int i = 0; i < PACKET_DEPTH; i++) begin
      packets[i] = {1'b1, 32'd0};
      packet_times[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < REPORT_DEPTH; i++)
      reports[i] = {1'b1, 64'd0};
    for (int i = 0; i < READBACK_DEPTH; i++)
      readbacks[i] = {1'b1, 64'd0};
    for (int i = 0; i < CONTROL_DEPTH; i++) begin
      counts[i] = {1'b1, 32'd0};
      controls[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < DIRECTED_DEPTH; i++) begin
      directed[i] = {1'b1, 32'd0};
      directed_seen[i] = 1'b0;
    end

    case_path = {CASE_ROOT, case_name, "/"};
    $readmemh({case_path, "samples.hex"}, samples);
    $readmemh({case_path, "packets.hex"}, packets);
    $readmemh({case_path, "packet_times.hex"}, packet_times);
    $readmemh({case_path, "reports.hex"}, reports);
    $readmemh({case_path, "readbacks.hex"}, readbacks);
    $readmemh({case_path, "counts.hex"}, counts);
    $readmemh({case_path, "case.hex"}, controls);
    $readmemh({case_path, "directed.hex"}, directed);

    for (int i = 0; i < 6; i++)
      if (counts[i][32] !== 1'b0) begin
        fail($sformatf("counts.hex of case %s is missing or has no line %0d", case_name, i));
        return;
      end
    for (int i = 0; i < 7; i++)
      if (controls[i][32] !== 1'b0) begin
        fail($sformatf("case.hex of case %s is missing or has no line %0d", case_name, i));
        return;
      end

    // Count file lines
    sample_lines = SAMPLE_DEPTH;
    for (int i = 0; i < SAMPLE_DEPTH; i++)
      if (samples[i][26] === 1'b1) begin
        sample_lines = i;
        break;
      end
    packet_total = PACKET_DEPTH;
    for (int i = 0; i < PACKET_DEPTH; i++)
      if (packets[i][32] === 1'b1) begin
        packet_total = i;
        break;
      end
    time_total = PACKET_DEPTH;
    for (int i = 0; i < PACKET_DEPTH; i++)
      if (packet_times[i][32] === 1'b1) begin
        time_total = i;
        break;
      end
    report_total = REPORT_DEPTH;
    for (int i = 0; i < REPORT_DEPTH; i++)
      if (reports[i][64] === 1'b1) begin
        report_total = i;
        break;
      end
    readback_total = READBACK_DEPTH;
    for (int i = 0; i < READBACK_DEPTH; i++)
      if (readbacks[i][64] === 1'b1) begin
        readback_total = i;
        break;
      end
    directed_total = DIRECTED_DEPTH;
    for (int i = 0; i < DIRECTED_DEPTH; i++)
      if (directed[i][32] === 1'b1) begin
        directed_total = i;
        break;
      end

    cycles_to_run = int'(counts[2][31:0]);
    window_first = int'(counts[3][31:0]);
    window_last = int'(counts[4][31:0]);
    window_records = int'(counts[5][31:0]);
    ready_mode = int'(controls[0][31:0]);

    // Let the receiver wait for report_valid
    if (ready_waits) begin
      if (ready_mode != 0)
        fail($sformatf("+report_ready=wait needs a case with report_ready mode 0, %s has mode %0d", case_name,
                       ready_mode));
      ready_mode = READY_WAITS;
    end

    ready_low_first = int'(controls[1][31:0]);
    ready_low_last = int'(controls[2][31:0]);
    packet_mode = int'(controls[3][31:0]);
    random_state = controls[4][31:0];
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0)
      random_state = 32'h1234_5678;

    // Check the files against each other
    if (int'(counts[0][31:0]) != report_total)
      fail($sformatf("counts.hex gives %0d report words, reports.hex holds %0d", counts[0][31:0], report_total));
    if (int'(counts[1][31:0]) != readback_total)
      fail($sformatf("counts.hex gives %0d readback words, readbacks.hex holds %0d", counts[1][31:0], readback_total));
    if (sample_lines < cycles_to_run)
      fail($sformatf("samples.hex holds %0d lines, the case runs %0d cycles", sample_lines, cycles_to_run));
    if (packet_total != time_total)
      fail($sformatf("packets.hex holds %0d words, packet_times.hex %0d", packet_total, time_total));
    if (ready_mode > READY_WAITS || packet_mode > 1)
      fail($sformatf("case.hex modes out of range (report_ready %0d, packet %0d)", ready_mode, packet_mode));
    if (window_records != 0 && (window_first >= window_last || window_last > cycles_to_run))
      fail($sformatf("record window %0d to %0d lies outside the run", window_first, window_last));
    for (int i = 0; i < directed_total; i++)
      if (int'(directed[i][15:0]) >= report_total)
        fail($sformatf("directed.hex names report word %0d of %0d", directed[i][15:0], report_total));

    // Read the resets in traffic, the first on line 5 and more from line 7 on, all of the length on line 6
    reset_count = 0;
    reset_length = int'(controls[6][31:0]);
    for (int i = 5; i < CONTROL_DEPTH; i += (i == 5) ? 2 : 1) begin
      if (controls[i][32] !== 1'b0 || controls[i][31:0] == 0)
        break;
      reset_first_cycle[reset_count] = int'(controls[i][31:0]);
      reset_count++;
    end
    initial_reset_length = reset_length != 0 ? reset_length : DEFAULT_RESET_LENGTH;

    // Count raw-sample cycles in the record window
    window_sample_cycles = 0;
    if (window_records != 0)
      for (int t = window_first; t < window_last; t++)
        if (samples[t][24])
          window_sample_cycles++;

    loaded = (error_count == case_errors);
    case_open = loaded;
    case_count++;
    $display("case %s: %0d cycles, %0d packet words, %0d report words, %0d readback words", case_name,
             cycles_to_run, packet_total, report_total, readback_total);
    $display("case %s: report_ready mode %0d, packet mode %0d, seed %0d, %0d resets in traffic", case_name,
             ready_mode, packet_mode, random_state, reset_count);
    if (window_records != 0)
      $display("case %s: record window %0d to %0d, %0d raw-sample cycles, %0d records", case_name,
               window_first, window_last, window_sample_cycles, window_records);
    if (directed_total != 0)
      $display("case %s: %0d directed status words", case_name, directed_total);
  endtask

  // Play the follow-on folder after the case, from a reset of its own
  task automatic open_next_case();
    $display("case %s ends at cycle %0d, case %s follows", case_name, cycle, next_case);
    case_name = next_case;
    case_errors = error_count;
    next_case = "";
    packet_index = 0;
    packet_gap = 0;
    packet_wait = 0;
    report_index = 0;
    readback_index = 0;
    clean_records = 0;
    stall_left = 0;
    report_stall_cycles = 0;
    packet_stall_cycles = 0;
    offers_without_ready = 0;
    reset_count = 0;
    window_records = 0;
    clear_tracking();
    sample_data <= '0;
    sample_valid <= 1'b0;
    sample_sweep <= 1'b0;
    packet_valid <= 1'b0;
    loaded = 1'b0;
    load_case();
    if (loaded && directed_total == 0 && directed_folder(case_name))
      fail($sformatf("case %s has no directed status words", case_name));
    if (!loaded) begin
      finish_run();
      return;
    end
    cycle = -initial_reset_length - START_CYCLES - 1;
  endtask

  // Reset schedule in bench cycles
  function automatic bit reset_driven(input int t);
    if (t < -initial_reset_length)
      return 1'b0;
    if (t < 0)
      return 1'b1;
    for (int i = 0; i < reset_count; i++)
      if (t >= reset_first_cycle[i] && t < reset_first_cycle[i] + reset_length)
        return 1'b1;
    return 1'b0;
  endfunction

  // Track the run bit from the packets sent
  task automatic decode_packet(input logic [31:0] word);
    if (decode_header) begin
      if (word[31:30] == 2'b01 && word[15:0] != 0) begin
        decode_header = 1'b0;
        decode_left = int'(word[15:0]);
        decode_address = word[29:16];
      end
    end else begin
      if (decode_address == CONTROL_ADDRESS)
        run_written = word[0];
      decode_address++;
      decode_left--;
      if (decode_left == 0)
        decode_header = 1'b1;
    end
  endtask

  // Number sweeps as the block does
  task automatic start_sweep(input int t);
    sweep_start[sweep_count % SWEEP_SLOTS] = t;
    sweep_count++;
  endtask

  task automatic track_sample(input int t);
    int next_position;
    if (!samples[t][24])
      return;
    if (sweep_running) begin
      next_position = samples[t][25] ? 0 : (sweep_position + 1) % SWEEP_LENGTH;
      if ((next_position == 0 || next_position == HALF_LENGTH) && !run_written) begin
        sweep_running = 1'b0;
      end else begin
        sweep_position = next_position;
        if (next_position == 0)
          start_sweep(t);
      end
    end else if (run_written && samples[t][25]) begin
      sweep_running = 1'b1;
      sweep_position = 0;
      start_sweep(t);
    end
  endtask

  task automatic clear_tracking();
    decode_header = 1'b1;
    decode_left = 0;
    decode_address = '0;
    run_written = 1'b0;
    sweep_running = 1'b0;
    sweep_position = 0;
    sweep_count = 0;
  endtask

  // Count clean records of window sweeps
  task automatic count_window_records(input logic [63:0] word);
    int start;
    int number;
    if (window_records == 0 || word[63:62] != 2'b10)
      return;
    number = int'(word[31:16]);
    if (number >= sweep_count)
      return;
    start = sweep_start[number % SWEEP_SLOTS];
    if (start < window_first || start >= window_last)
      return;
    if (word[45:42] == 4'd0)
      clean_records++;
    if (word[41:38] == 4'd0)
      clean_records++;
  endtask

  // Report a directed status word that matched the model
  task automatic check_directed(input logic [63:0] word);
    for (int i = 0; i < directed_total; i++) begin
      if (int'(directed[i][15:0]) != report_index)
        continue;
      directed_seen[i] = 1'b1;
      if (word[63:62] != 2'b10 || word[47:46] != directed[i][17:16])
        fail($sformatf("directed case %0d (%s): report word %0d is %h, expected a status word with bits 47:46 = %b",
                       directed[i][31:24], directed_name(int'(directed[i][31:24])), report_index, word,
                       directed[i][17:16]));
      else
        $display("directed case %0d (%s): status word %0d of sweep %0d matched, bits 47:46 = %b as expected",
                 directed[i][31:24], directed_name(int'(directed[i][31:24])), report_index, word[31:16],
                 word[47:46]);
    end
  endtask

  // Check one report stream word
  task automatic check_report(input logic [63:0] word);
    if ($isunknown(word)) begin
      fail($sformatf("report word with unknown bits %h", word));
    end else if (word[63:62] == 2'b11) begin
      if (readback_index >= readback_total)
        fail($sformatf("extra readback word %0d: got %h", readback_index, word));
      else if (word !== readbacks[readback_index][63:0])
        fail($sformatf("readback word %0d: expected %h got %h", readback_index, readbacks[readback_index][63:0],
                       word));
      readback_index++;
    end else if (word[63:62] == 2'b01 || word[63:62] == 2'b10) begin
      if (report_index >= report_total)
        fail($sformatf("extra report word %0d: got %h", report_index, word));
      else if (word !== reports[report_index][63:0])
        fail($sformatf("report word %0d: expected %h got %h", report_index, reports[report_index][63:0], word));
      else begin
        count_window_records(word);
        check_directed(word);
      end
      report_index++;
    end else begin
      fail($sformatf("report word of unknown kind: got %h", word));
    end
  endtask

  // Draw report_ready for one cycle
  function automatic logic draw_report_ready(input int t);
    int unsigned draw;
    case (ready_mode)
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        draw = next_random();
        if (draw % 1024 == 0) begin
          stall_left = 31 + int'(draw / 1024 % 226);
          return 1'b0;
        end
        if (draw % 8 == 1)
          return 1'b0;
        if (draw % 32 == 2) begin
          stall_left = 1 + int'(draw / 32 % 7);
          return 1'b0;
        end
        return 1'b1;
      end
      2: return (t >= ready_low_first && t < ready_low_last) ? 1'b0 : 1'b1;
      READY_WAITS: return report_valid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Start state and case
  // Reset is released for the first cycles and then asserted, so that the
  // internal reset falls in every simulator. A two-state start may leave the
  // synchronizer at 0, and flops whose clock is gated off during reset would
  // then never see an edge of their asynchronous reset.
  initial begin
    rst_n = 1'b1;
    sample_data = '0;
    sample_valid = 1'b0;
    sample_sweep = 1'b0;
    packet_data = '0;
    packet_valid = 1'b0;
    report_ready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    first_error = "";
    finished = 1'b0;
    loaded = 1'b0;
    packet_index = 0;
    packet_gap = 0;
    packet_wait = 0;
    report_index = 0;
    readback_index = 0;
    sync0 = 1'b1;
    sync1 = 1'b1;
    sync2 = 1'b1;
    reset_seen = 1'b0;
    release_cycles = 0;
    report_held = 1'b0;
    report_held_data = '0;
    clean_records = 0;
    stall_left = 0;
    report_stall_cycles = 0;
    packet_stall_cycles = 0;
    offers_without_ready = 0;
    valid_before = 1'b0;
    ready_before = 1'b0;
    reset_count = 0;
    initial_reset_length = DEFAULT_RESET_LENGTH;
    cycles_to_run = 0;
    window_records = 0;
    directed_total = 0;
    case_open = 1'b0;
    case_count = 0;
    case_errors = 0;
    clear_tracking();

    cycle = 0;

    // Take the receiver policy, then the case
    ready_policy = "";
    void'($value$plusargs("report_ready=%s", ready_policy));
    ready_waits = (ready_policy == "wait");
    if (ready_policy != "" && !ready_waits) begin
      fail($sformatf("+report_ready=%s is unknown, the only policy is wait", ready_policy));
      finish_run();
    end else if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
      fail("no +case=NAME given");
      finish_run();
    end else begin
      next_case = follow_on(case_name);
      load_case();
      cycle = -initial_reset_length - START_CYCLES - 1;
      if (!loaded)
        finish_run();
    end
  end

  // Watchdog, armed again for each case of the run
  initial begin
    int armed;
    #1;
    wait (loaded || finished);
    do begin
      armed = case_count;
      #(real'(period_ps) / 1000.0 * real'(cycles_to_run + initial_reset_length + START_CYCLES + WATCHDOG_MARGIN));
    end while (case_count != armed && !finished);
    if (!finished) begin
      fail("watchdog: run did not end in time");
      finish_run();
    end
  end

  // Per-cycle check and drive
  always @(posedge clk) begin
    if (loaded && !finished) begin

      // Check the cycle that ends here
      if (sync2 === 1'b0)
        reset_seen = 1'b1;
      if (reset_seen) begin
        if ($isunknown(packet_ready) || $isunknown(report_valid) || $isunknown(scan_out))
          fail($sformatf("unknown control output: packet_ready %b report_valid %b scan_out %b", packet_ready,
                         report_valid, scan_out));
        if ((sync2 === 1'b0 || release_cycles < RELEASE_QUIET) && (packet_ready !== 1'b0 || report_valid !== 1'b0))
          fail($sformatf("packet_ready %b report_valid %b in reset or %0d cycles after", packet_ready,
                         report_valid, RELEASE_QUIET));
      end

      if (report_held && sync2 === 1'b1) begin
        if (report_valid !== 1'b1)
          fail($sformatf("report_valid fell with word %h not taken", report_held_data));
        else if (report_data !== report_held_data)
          fail($sformatf("report_data changed under a stall: held %h now %h", report_held_data, report_data));
      end
      // Judge no transfer before the first reset has acted
      // A random start state may show report_valid high until then.
      report_held = 1'b0;
      // Count words that filled the empty output register while report_ready was low
      if (reset_seen && sync2 === 1'b1 && report_valid === 1'b1 && valid_before === 1'b0 && ready_before === 1'b0)
        offers_without_ready++;
      valid_before = report_valid;
      ready_before = report_ready;
      if (reset_seen && report_valid === 1'b1 && report_ready === 1'b1)
        check_report(report_data);
      else if (reset_seen && report_valid === 1'b1 && report_ready === 1'b0 && sync2 === 1'b1) begin
        report_held = 1'b1;
        report_held_data = report_data;
        report_stall_cycles++;
      end

      if (packet_valid === 1'b1 && packet_ready === 1'b1) begin
        decode_packet(packet_data);
        packet_index++;
        packet_wait = 0;
        if (packet_mode == 1 && next_random() % 4 == 0)
          packet_gap = 1 + int'(next_random() % 3);
      end else if (packet_valid === 1'b1) begin
        packet_wait++;
        packet_stall_cycles++;
        if (packet_wait == PACKET_STUCK_LIMIT + (ready_mode == 2 ? ready_low_last - ready_low_first : 0))
          fail($sformatf("packet word %0d offered for %0d cycles without packet_ready", packet_index,
                         packet_wait));
      end

      if (cycle >= 0) begin
        if (!rst_n)
          clear_tracking();
        else
          track_sample(cycle);
      end

      // Follow the reset synchronizer
      if (sync2 === 1'b0)
        release_cycles = 0;
      else if (release_cycles < RELEASE_QUIET)
        release_cycles++;
      sync2 = sync1;
      sync1 = sync0;
      sync0 = rst_n;

      // Next cycle
      cycle++;
      if (cycle >= cycles_to_run) begin
        close_case();
        if (next_case != "" && !finished)
          open_next_case();
        else
          finish_run();
      end else begin
        if (cycle >= 0 && cycle % PROGRESS_STEP == 0)
          $display("cycle %0d: reports %0d/%0d, readbacks %0d/%0d, packets %0d/%0d", cycle, report_index,
                   report_total, readback_index, readback_total, packet_index, packet_total);

        // Drive the cycle that starts here
        rst_n <= !reset_driven(cycle);
        if (cycle >= 0) begin
          sample_data <= samples[cycle][23:0];
          sample_valid <= samples[cycle][24];
          sample_sweep <= samples[cycle][25];
        end
        report_ready <= draw_report_ready(cycle);

        // Offer packets in order, never while reset is driven
        if (reset_driven(cycle) || packet_index >= packet_total) begin
          packet_valid <= 1'b0;
          packet_wait = 0;
        end else if (packet_valid === 1'b1 && packet_ready !== 1'b1) begin
          packet_valid <= 1'b1;
        end else if (packet_gap > 0) begin
          packet_valid <= 1'b0;
          packet_gap--;
        end else if (cycle >= int'(packet_times[packet_index][31:0])) begin
          packet_valid <= 1'b1;
          packet_data <= packets[packet_index][31:0];
        end else begin
          packet_valid <= 1'b0;
        end
      end
    end
  end

endmodule
