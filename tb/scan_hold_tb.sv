// Scan-mode read hold testbench

module scan_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int PACKET_DEPTH = 1 << 14;
  localparam int REPORT_DEPTH = 1 << 14;
  localparam int START_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int READY_TIMEOUT = 64;
  localparam int WORD_TIMEOUT = 512;
  localparam int RESPONSE_TIMEOUT = 1024;
  localparam int IDLE_CYCLES = 4;
  localparam int OFFSET_MARGIN = 3;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int PROGRESS_STEP = 2000;
`ifdef VIREO_P512
  localparam int BINS = 256;
  localparam string CASE_ROOT = "tests/cases/p512/";
`else
  localparam int BINS = 128;
  localparam string CASE_ROOT = "tests/cases/";
`endif

  // Sweep number 1 runs from line 4,800 to 7,199 of the workload, with its reverse half from line 6,000.
  // Clearing run in the middle of that half stops the datapath at the marker on line 7,200, after the
  // records of sweep number 0 have been reported to both spectrum banks.
  localparam int STOP_LINE = 6600;
  localparam int STREAM_LINES = 7400;
  localparam int DRAIN_CYCLES = 3000;

  localparam logic [13:0] WARP_BASE = 14'h0000;
  localparam logic [13:0] WINDOW_BASE = 14'h0200;
  localparam logic [13:0] SPECTRUM_BASE = 14'h0400;
  localparam logic [13:0] CONTROL_ADDRESS = 14'h1000;
  localparam logic [13:0] STATUS_ADDRESS = 14'h1004;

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

  string case_name;
  int sample_lines;
  int packet_total;
  int report_total;

  // Bench state
  real period_ns;
  longint unsigned period_ps;
  int cycle;
  bit monitoring;
  bit packet_taken;
  logic [63:0] response_words [$];
  int response_cycles [$];
  logic [63:0] report_words [$];

  task automatic fail(input string reason);
    $display("cycle %0d: BENCH FAIL: %s", cycle, reason);
    $fatal(1, "scan hold test failed");
  endtask

  // Clock, in whole picoseconds so that the period is exact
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

  // Watchdog
  initial begin
    real watchdog_period;
    watchdog_period = 8.333;
    void'($value$plusargs("period_ns=%f", watchdog_period));
    #(watchdog_period * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: no result after %0d cycles", WATCHDOG_CYCLES));
  end

  // Finish the current cycle
  // The bench drives and samples a quarter period after each rising edge, so
  // no drive races the edge in either simulator. Outputs are registered, so
  // their values here are the ones the next edge transfers.
  task automatic tick();
    packet_taken = packet_valid === 1'b1 && packet_ready === 1'b1;
    if (monitoring && report_valid === 1'b1 && report_ready === 1'b1) begin
      if ($isunknown(report_data)) begin
        fail($sformatf("report word with unknown bits %h", report_data));
      end else if (report_data[63:62] == 2'b11) begin
        response_words.push_back(report_data);
        response_cycles.push_back(cycle + 1);
      end else begin
        report_words.push_back(report_data);
      end
    end
    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
  endtask

  // Packet words
  task automatic send_word(input logic [31:0] word);
    int waited;
    waited = 0;
    packet_data = word;
    packet_valid = 1'b1;
    do begin
      tick();
      waited++;
      if (waited > WORD_TIMEOUT)
        fail($sformatf("packet word %h offered for %0d cycles without packet_ready", word, waited));
    end while (!packet_taken);
    packet_valid = 1'b0;
  endtask

  task automatic write_word(input logic [13:0] address, input logic [31:0] data);
    send_word({2'b01, address, 16'd1});
    send_word(data);
  endtask

  // Take the next readback response and check its address
  task automatic take_response(input logic [13:0] address, output logic [31:0] data, output int response_cycle);
    logic [63:0] word;
    int waited;
    waited = 0;
    while (response_words.size() == 0) begin
      tick();
      waited++;
      if (waited > RESPONSE_TIMEOUT)
        fail($sformatf("no readback response for address %h within %0d cycles", address, RESPONSE_TIMEOUT));
    end
    word = response_words.pop_front();
    response_cycle = response_cycles.pop_front();
    if (word[63:32] !== {2'b11, 16'd0, address})
      fail($sformatf("readback for address %h returned word %h", address, word));
    data = word[31:0];
  endtask

  function automatic string offset_list(input int offsets [$]);
    string text;
    text = "";
    foreach (offsets[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", offsets[i])};
    return text;
  endfunction

  // Read one word, optionally with a one-cycle scan_mode pulse
  // The pulse is high in the cycle that starts pulse_offset edges after the
  // edge that transfers the header, and latency counts edges from that one.
  task automatic read_word(input logic [13:0] address, input int pulse_offset, output logic [31:0] data,
                           output int latency);
    int accepted;
    int response_cycle;
    if (response_words.size() != 0)
      fail($sformatf("readback word %h arrived with no read outstanding", response_words[0]));
    send_word({2'b10, address, 16'd1});
    accepted = cycle;
    if (pulse_offset >= 0) begin
      repeat (pulse_offset) tick();
      scan_mode = 1'b1;
      tick();
      scan_mode = 1'b0;
    end
    take_response(address, data, response_cycle);
    latency = response_cycle - accepted;
    repeat (IDLE_CYCLES) tick();
  endtask

  // Read a block of words with one packet
  task automatic read_block(input logic [13:0] address, input int count, output logic [31:0] data [$]);
    logic [31:0] word;
    int response_cycle;
    data.delete();
    send_word({2'b10, address, 16'(count)});
    for (int i = 0; i < count; i++) begin
      take_response(address + 14'(i), word, response_cycle);
      data.push_back(word);
    end
    repeat (IDLE_CYCLES) tick();
  endtask

  // Sweep the scan_mode pulse over a read of b that follows a read of a
  // A window or warp read waits through a cycle with scan_mode high, so a pulse on its grant cycle
  // delays the response by one cycle and still returns B. A pulse on the next cycle, in which the
  // read data is captured, finds the read-data register holding and returns A. A spectrum readback is
  // granted with the memory disabled, so the memory keeps A on its pins and a pulse on the grant cycle
  // returns A as well, with no delay. Every other offset returns B on time.
  task automatic scan_trials(input string memory, input logic [13:0] address_a, input logic [13:0] address_b,
                             input bit granted_in_scan);
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word;
    int base_latency;
    int latency;
    int offsets;
    string seen;
    int held [$];
    int delayed [$];

    // Read both words without a pulse
    read_word(address_a, -1, word_a, latency);
    read_word(address_b, -1, word_b, base_latency);
    if ($isunknown(word_a) || $isunknown(word_b))
      fail($sformatf("%s words hold unknown bits: A %h, B %h", memory, word_a, word_b));
    if (word_a == word_b)
      fail($sformatf("%s words at %h and %h are equal (%h)", memory, address_a, address_b, word_a));
    $display("cycle %0d: %s A = %h at %h, B = %h at %h, response latency %0d", cycle, memory, word_a, address_a,
             word_b, address_b, base_latency);

    // Pulse at every offset up to beyond the response
    offsets = base_latency + OFFSET_MARGIN;
    for (int offset = 0; offset < offsets; offset++) begin
      read_word(address_a, -1, word, latency);
      if (word !== word_a || latency != base_latency)
        fail($sformatf("%s read of A before offset %0d returned %h after %0d cycles", memory, offset, word,
                       latency));
      read_word(address_b, offset, word, latency);
      if (word === word_a)
        seen = "A";
      else if (word === word_b)
        seen = "B";
      else
        seen = "neither";
      $display("cycle %0d: %s pulse at offset %2d: %h (%s) after %0d cycles", cycle, memory, offset, word, seen,
               latency);
      if (word === word_a)
        held.push_back(offset);
      else if (word !== word_b)
        fail($sformatf("%s pulse at offset %0d returned %h, neither A nor B", memory, offset, word));
      if (latency == base_latency + 1)
        delayed.push_back(offset);
      else if (latency != base_latency)
        fail($sformatf("%s pulse at offset %0d gave latency %0d, expected %0d or %0d", memory, offset, latency,
                       base_latency, base_latency + 1));
    end

    // Judge the offsets
    if (granted_in_scan) begin
      if (held.size() != 2 || held[1] != held[0] + 1)
        fail($sformatf("%s returned A at offsets (%s), expected two adjacent", memory, offset_list(held)));
      if (delayed.size() != 0)
        fail($sformatf("%s response delayed at offsets (%s), expected none", memory, offset_list(delayed)));
    end else begin
      if (held.size() != 1)
        fail($sformatf("%s returned A at offsets (%s), expected one", memory, offset_list(held)));
      if (delayed.size() != 1 || delayed[0] != held[0] - 1)
        fail($sformatf("%s response delayed at offsets (%s), expected %0d alone", memory, offset_list(delayed),
                       held[0] - 1));
    end
    $display("cycle %0d: %s held at offsets (%s), delayed at (%s): pass", cycle, memory, offset_list(held),
             offset_list(delayed));
  endtask

  // Load the case named by +case
  task automatic load_case();
    for (int i = 0; i < SAMPLE_DEPTH; i++)
      samples[i] = {1'b1, 26'd0};
    for (int i = 0; i < PACKET_DEPTH; i++) begin
      packets[i] = {1'b1, 32'd0};
      packet_times[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < REPORT_DEPTH; i++)
      reports[i] = {1'b1, 64'd0};

    $readmemh({CASE_ROOT, case_name, "/samples.hex"}, samples);
    $readmemh({CASE_ROOT, case_name, "/packets.hex"}, packets);
    $readmemh({CASE_ROOT, case_name, "/packet_times.hex"}, packet_times);
    $readmemh({CASE_ROOT, case_name, "/reports.hex"}, reports);

    sample_lines = 0;
    while (sample_lines < SAMPLE_DEPTH && samples[sample_lines][26] === 1'b0)
      sample_lines++;
    packet_total = 0;
    while (packet_total < PACKET_DEPTH && packets[packet_total][32] === 1'b0)
      packet_total++;
    report_total = 0;
    while (report_total < REPORT_DEPTH && reports[report_total][64] === 1'b0)
      report_total++;

    if (sample_lines < STREAM_LINES)
      fail($sformatf("case %s holds %0d sample lines, the bench streams %0d", case_name, sample_lines,
                     STREAM_LINES));
    if (packet_total == 0)
      fail($sformatf("case %s holds no packet words", case_name));
    for (int i = 0; i < packet_total; i++)
      if (packet_times[i][32] !== 1'b0 || packet_times[i][31:0] >= STOP_LINE)
        fail($sformatf("packet word %0d of case %s has no time before line %0d", i, case_name, STOP_LINE));
    $display("case %s: %0d sample lines, %0d packet words, %0d report words", case_name, sample_lines,
             packet_total, report_total);
  endtask

  // Stream the case until the datapath stops, then let the back end drain
  task automatic fill_spectrum();
    logic [31:0] words [$];
    int times [$];
    int sent;
    logic [31:0] status;
    int latency;

    for (int i = 0; i < packet_total; i++) begin
      words.push_back(packets[i][31:0]);
      times.push_back(int'(packet_times[i][31:0]));
    end
    words.push_back({2'b01, CONTROL_ADDRESS, 16'd1});
    times.push_back(STOP_LINE);
    words.push_back(32'd0);
    times.push_back(STOP_LINE);

    sent = 0;
    for (int line = 0; line < STREAM_LINES + DRAIN_CYCLES; line++) begin
      if (line < STREAM_LINES) begin
        sample_data = samples[line][23:0];
        sample_valid = samples[line][24];
        sample_sweep = samples[line][25];
      end else begin
        sample_data = '0;
        sample_valid = 1'b0;
        sample_sweep = 1'b0;
      end
      if (sent < words.size() && line >= times[sent]) begin
        packet_valid = 1'b1;
        packet_data = words[sent];
      end else begin
        packet_valid = 1'b0;
      end
      tick();
      if (packet_taken)
        sent++;
      if (line % PROGRESS_STEP == 0)
        $display("cycle %0d: stream line %0d, %0d of %0d packet words sent, %0d report words", cycle, line,
                 sent, words.size(), report_words.size());
    end
    packet_valid = 1'b0;
    if (sent != words.size())
      fail($sformatf("%0d of %0d packet words sent while streaming", sent, words.size()));

    // Check the reports against the case and the stop
    if (report_words.size() == 0)
      fail("no report word before the stop, so no record reached the spectrum");
    for (int i = 0; i < report_words.size(); i++)
      if (i >= report_total || report_words[i] !== reports[i][63:0])
        fail($sformatf("report word %0d: got %h, case expects %h", i, report_words[i], reports[i][63:0]));
    read_word(STATUS_ADDRESS, -1, status, latency);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %h: datapath still running after the stop", status));
    $display("cycle %0d: stopped with %0d report words, all as the case expects", cycle, report_words.size());
  endtask

  // Sequence
  initial begin
    logic [31:0] bank [$];
    int strongest;
    int contrast;
    int report_count;

    rst_n = 1'b1;
    sample_data = '0;
    sample_valid = 1'b0;
    sample_sweep = 1'b0;
    packet_data = '0;
    packet_valid = 1'b0;
    report_ready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    monitoring = 1'b0;
    packet_taken = 1'b0;

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given for the spectrum stream");
    load_case();

    // Reset after a few cycles released, so that the internal reset falls in a two-state start
    @(posedge clk);
    #(period_ns / 4.0);
    repeat (START_CYCLES) tick();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    for (int waited = 0; packet_ready !== 1'b1; waited++) begin
      if (waited > READY_TIMEOUT)
        fail("packet_ready did not rise after reset");
      tick();
    end
    if (report_valid !== 1'b0)
      fail($sformatf("report_valid %b after reset", report_valid));
    monitoring = 1'b1;
    $display("cycle %0d: reset done", cycle);

    // Window and warp tables with the datapath idle
    write_word(WINDOW_BASE + 14'h015, 32'h0000_5a3c);
    write_word(WINDOW_BASE + 14'h06a, 32'h0000_a5c3);
    write_word(WARP_BASE + 14'h025, 32'h3c5a_96e1);
    write_word(WARP_BASE + 14'h1da, 32'hc3a5_691e);
    scan_trials("window", WINDOW_BASE + 14'h015, WINDOW_BASE + 14'h06a, 1'b0);
    scan_trials("warp", WARP_BASE + 14'h025, WARP_BASE + 14'h1da, 1'b0);

    // Spectrum, filled by the case's stream and then stopped
    fill_spectrum();
    report_count = report_words.size();
    read_block(SPECTRUM_BASE, BINS, bank);
    strongest = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if ($isunknown(bank[bin]))
        fail($sformatf("spectrum bin %0d of bank 0 holds unknown bits %h", bin, bank[bin]));
      if (bank[bin] > bank[strongest])
        strongest = bin;
    end

    // Pair the strongest bin with the nonzero bin that differs from it in the most bits
    contrast = -1;
    for (int bin = 0; bin < BINS; bin++)
      if (bank[bin] != 0 && (contrast < 0 || $countones(bank[bin] ^ bank[strongest]) >
                                              $countones(bank[contrast] ^ bank[strongest])))
        contrast = bin;
    if (contrast < 0 || bank[contrast] == bank[strongest])
      fail("bank 0 holds no two distinct nonzero powers");
    $display("cycle %0d: bank 0 read, strongest bin %0d (%h), paired with bin %0d (%h)", cycle, strongest,
             bank[strongest], contrast, bank[contrast]);
    scan_trials("spectrum", SPECTRUM_BASE + 14'(strongest), SPECTRUM_BASE + 14'(contrast), 1'b1);

    if (report_words.size() != report_count)
      fail($sformatf("%0d report words arrived after the stop", report_words.size() - report_count));
    if (response_words.size() != 0)
      fail($sformatf("%0d readback words arrived with no read outstanding", response_words.size()));
    $display("cycle %0d: window, warp and spectrum hold in scan capture", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
