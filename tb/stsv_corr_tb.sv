`timescale 1ns/1ps

// Partition testbench: stsv_corr driven and checked at its own ports
module stsv_corr_tb;

  localparam int TAPS = 40;
  localparam int WINDOW = 64;
  localparam int MAX_BEATS = 17000;
  localparam int MAX_WORDS = 512;
  localparam int READ_DEPTH = 8;
  localparam int READ_LATENCY = 4;
  localparam int ERROR_LIMIT = 20;

  // Bench tolerances in core cycles. The interface gives no latency for arming, for an abort after its
  // cause, or for a counter after its event, so each is given a window.
  localparam int ARM_WINDOW = 12;
  localparam int ABORT_WINDOW = 40;
  localparam int EMPTY_LIMIT = 64;
  localparam int SEGMENT_WINDOW = 200;

  localparam int ARM_OFF = 0;
  localparam int ARM_ON = 1;
  localparam int ARM_ANY = 2;

  localparam int MARK_NONE = 0;
  localparam int MARK_LAST_PULSE = 10;
  localparam int MARK_TAIL = 20;
  localparam int MARK_CAUSE = 30;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_EDGE = 1;
  localparam int DATA_FULL_POS = 2;
  localparam int DATA_FULL_NEG = 3;

  localparam int POL_RANDOM = 0;
  localparam int POL_ZERO = 1;
  localparam int POL_ONES = 2;

  localparam int READ_OFF = 0;
  localparam int READ_ANY = 1;
  localparam int READ_OTHER = 2;
  localparam int READ_LIVE = 3;

  localparam int EVENT_NONE = 0;
  localparam int EVENT_SOF = 1;
  localparam int EVENT_PAUSE = 2;
  localparam int EVENT_STALL = 3;
  localparam int EVENT_SMP_RESET = 4;
  localparam int EVENT_CORE_RESET = 5;
  localparam int EVENT_SECOND_TIMING = 6;
  localparam int EVENT_EMPTY_ARMED = 7;
  localparam int EVENT_TAIL_RESET = 8;
  localparam int EVENT_TAIL_HOLD = 9;

  // Tail sweeps
  localparam int HOLD_BEATS = 12;
  localparam real ALIGN_NS = 1.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  real core_period = 7.14;
  real smp_period = 16.02;
  bit core_running = 1'b1;

  // Sample interface
  logic smp_valid = 1'b0;
  logic smp_sof = 1'b0;
  logic [95:0] smp_beat = '0;

  // Preamble timing
  logic pre_valid = 1'b0;
  logic [3:0] pre_frame = '0;
  logic [17:0] pre_start = '0;
  logic [2:0] pre_offset = '0;

  // Polarity
  logic pol_valid = 1'b0;
  logic pol_first = 1'b0;
  logic [3:0] pol_frame = '0;
  logic [31:0] pol_data = '0;
  logic pol_ready;

  // Bank reads
  logic rd_req = 1'b0;
  logic rd_bank = 1'b0;
  logic [7:0] rd_addr = '0;
  logic rd_valid;
  logic [31:0] rd_data;

  // Events and status
  logic seg_done;
  logic seg_abort;
  logic [1:0] seg_index;
  logic seg_bank;
  logic [3:0] seg_frame;
  logic stat_armed;
  logic [3:0] stat_frame;
  logic [15:0] stat_lost;
  logic [7:0] stat_aborts;
  logic [7:0] stat_missed;

  // Configuration and test
  logic [6:0] cfg_words = 7'd2;
  logic [7:0] cfg_gap = 8'd64;
  logic [1:0] cfg_shift = 2'd0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  stsv_corr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_beat(smp_beat),
    .pre_valid(pre_valid),
    .pre_frame(pre_frame),
    .pre_start(pre_start),
    .pre_offset(pre_offset),
    .pol_valid(pol_valid),
    .pol_first(pol_first),
    .pol_frame(pol_frame),
    .pol_data(pol_data),
    .pol_ready(pol_ready),
    .rd_req(rd_req),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .seg_done(seg_done),
    .seg_abort(seg_abort),
    .seg_index(seg_index),
    .seg_bank(seg_bank),
    .seg_frame(seg_frame),
    .stat_armed(stat_armed),
    .stat_frame(stat_frame),
    .stat_lost(stat_lost),
    .stat_aborts(stat_aborts),
    .stat_missed(stat_missed),
    .cfg_words(cfg_words),
    .cfg_gap(cfg_gap),
    .cfg_shift(cfg_shift),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and random numbers

  string test_name = "";
  int errors = 0;
  real watchdog_ns = 100000.0;
  logic [31:0] random_state = 32'h2545f491;

  bit trace = 1'b0;

  function automatic void fail(input string message);
    if (errors >= ERROR_LIMIT)
      return;
    errors++;
    $display("error %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [15:0] saturate16(input int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic int saturate_count(input int value, input int limit);
    return value > limit ? limit : value;
  endfunction

  // Clocks. The core clock can be held low to freeze the read side of the beat FIFO.

  initial begin
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(smp_period / 2.0);
      smp_clk = ~smp_clk;
    end
  end

  int cycle = 0;
  real core_rise_time = 0.0;
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_rise_time = $realtime;
  end

  // Frame under test and its expected windows

  typedef struct {
    int words;
    int gap;
    int shift;
    int start;
    int offset;
    int frame;
    int data_kind;
    int pol_kind;
    int timing_beat;
    int pol_wait;
    bit pol_gaps;
    int idle_percent;
    bit junk;
    bit tail_pause;
    int read_mode;
    int event_kind;
    int event_beat;
    int event_length;
    int abort_index;
    int abort_also;
    int done_before;
    bit exact_timing;
    int smp_reset_first;
    bit aligned;
    int event_delay;
    int after_words;
    int after_gap;
    int after_shift;
  } frame_t;

  // Loop bounds kept in variables, so the simulator does not unroll the window loops
  int window_words = WINDOW;
  int segment_count = 4;
  int bank_words = 256;

  logic [95:0] frame_beats [MAX_BEATS];
  logic [31:0] frame_pol [MAX_WORDS];
  logic [31:0] expected_word [4][WINDOW];
  int frame_length = 0;
  int frame_words = 0;
  int seg_pulses = 0;
  int seg_first_beat [4];
  int seg_last_beat [4];
  int seg_tail_beat [4];

  function automatic int chip_sample(input logic [95:0] beat, input int chip, input bit quadrature);
    logic [5:0] raw;
    int value;
    raw = quadrature ? beat[12 * chip +: 6] : beat[12 * chip + 6 +: 6];
    value = int'($signed(raw));
    return value == -32 ? -31 : value;
  endfunction

  function automatic logic [5:0] edge_sample();
    case (random_below(6))
      0: return 6'b100000;
      1: return 6'b100001;
      2: return 6'b011111;
      3: return 6'b011110;
      4: return 6'b111111;
      default: return 6'(next_random());
    endcase
  endfunction

  function automatic logic [95:0] make_beat(input int kind);
    logic [95:0] beat;
    case (kind)
      DATA_EDGE: begin
        for (int k = 0; k < 16; k++)
          beat[6 * k +: 6] = edge_sample();
      end
      DATA_FULL_POS: begin
        for (int k = 0; k < 8; k++)
          beat[12 * k +: 12] = {6'b011111, 6'b100000};
      end
      DATA_FULL_NEG: begin
        for (int k = 0; k < 8; k++)
          beat[12 * k +: 12] = {6'b100000, 6'b011111};
      end
      default: beat = {next_random(), next_random(), next_random()};
    endcase
    return beat;
  endfunction

  function automatic void build_frame(input frame_t f);
    int words;
    int pulse;
    int chip;
    int sign_index;
    int acc_i;
    int acc_q;
    int sample_i;
    int sample_q;
    bit positive;

    words = f.words == 0 ? 128 : f.words;
    seg_pulses = 32 * words;
    for (int s = 0; s < 4; s++) begin
      seg_first_beat[s] = f.start + s * (seg_pulses + f.gap);
      seg_last_beat[s] = seg_first_beat[s] + seg_pulses - 1;
      seg_tail_beat[s] = seg_last_beat[s] + 8;
    end
    frame_length = seg_tail_beat[3] + 4;
    if (frame_length > MAX_BEATS)
      fail("frame longer than the bench buffer");

    for (int b = 0; b < frame_length; b++)
      frame_beats[b] = make_beat(f.data_kind);
    frame_words = 4 * words;
    for (int w = 0; w < frame_words; w++) begin
      case (f.pol_kind)
        POL_ZERO: frame_pol[w] = 32'h0;
        POL_ONES: frame_pol[w] = 32'hffffffff;
        default: frame_pol[w] = next_random();
      endcase
    end

    // Windows from the interface formula
    for (int s = 0; s < segment_count; s++) begin
      for (int t = 0; t < window_words; t++) begin
        acc_i = 0;
        acc_q = 0;
        if (t < TAPS) begin
          for (int p = 0; p < seg_pulses; p++) begin
            pulse = seg_first_beat[s] + p;
            chip = 8 * pulse + f.offset + t;
            sign_index = s * seg_pulses + p;
            positive = frame_pol[sign_index / 32][sign_index % 32];
            sample_i = chip_sample(frame_beats[chip / 8], chip % 8, 1'b0);
            sample_q = chip_sample(frame_beats[chip / 8], chip % 8, 1'b1);
            acc_i += positive ? sample_i : -sample_i;
            acc_q += positive ? sample_q : -sample_q;
          end
        end
        expected_word[s][t] = {saturate16(acc_i >>> f.shift), saturate16(acc_q >>> f.shift)};
      end
    end
  endfunction

  // Bench view of the partition

  int arm_expect = ARM_OFF;
  bit frame_live = 1'b0;
  int live_frame = 0;
  int live_bank = 0;
  int live_next_segment = 0;
  int next_bank = 0;

  // The bank moves on only when a frame completes. After an abort the next frame must write the bank of
  // the aborted one.
  bit bank_after_abort = 1'b0;
  int aborted_bank = 0;
  int aborted_frame = 0;
  int frames_after_abort = 0;

  // A frame is complete once its last tail beat is read, so the next one may arm while its segment 3 window is
  // still being written back. That window keeps its own bank and frame until its seg_done.
  bit finishing = 1'b0;
  bit finishing_done = 1'b0;
  int frames_complete = 0;
  int finishing_frame = 0;
  int finishing_bank = 0;
  int finishing_tail = 0;
  int finishing_done_cycle = 0;

  bit abort_allowed = 1'b0;
  bit [3:0] abort_mask = '0;
  int abort_count = 0;
  int abort_cycle = 0;
  bit tail_driven [4];
  int tail_cycle [4];
  int cause_cycle = 0;
  int abort_index_seen = 0;
  int timing_edge = 0;
  bit cause_is_pause = 1'b0;
  bit cause_timed = 1'b1;

  // Values that the interface leaves open and the bench holds: seg_index, seg_bank and seg_frame keep the
  // last event and stat_frame the last armed frame, all 0 after core_rst_n
  logic [1:0] held_index = '0;
  logic held_bank = 1'b0;
  logic [3:0] held_frame = '0;
  logic [3:0] held_stat_frame = '0;

  int expected_aborts = 0;
  int expected_missed = 0;
  int expected_lost = 0;
  int lost_ceiling = 0;
  bit counters_may_drop = 1'b1;
  int previous_lost = 0;
  int previous_aborts = 0;
  int previous_missed = 0;
  bit in_core_reset = 1'b1;
  real core_reset_time = 0.0;
  int release_cycle = -100;

  // Bank model. Each word has two allowed values, equal when it is settled.
  logic [31:0] bank_old [2][256];
  logic [31:0] bank_new [2][256];
  bit bank_known [2][256];
  bit window_open = 1'b0;
  int window_segment = 0;
  int window_bank = 0;

  // A writeback cut short. Taps are written one per cycle in tap order after the tail beat, so taps beyond the
  // cycles since the tail beat was sent still hold the old word, and with no tail beat none was written.
  function automatic void forget_window();
    int written;
    int address;
    if (window_open) begin
      written = tail_driven[window_segment] ? cycle - tail_cycle[window_segment] + 1 : 0;
      for (int t = 0; t < window_words; t++) begin
        address = 64 * window_segment + t;
        if (t < written)
          bank_known[window_bank][address] = 1'b0;
        else
          bank_new[window_bank][address] = bank_old[window_bank][address];
      end
      window_open = 1'b0;
    end
  endfunction

  // Beats, driven on the rising edge of smp_clk and captured by the partition on the falling one

  typedef struct {
    bit valid;
    bit sof;
    logic [95:0] data;
    int mark;
  } beat_item_t;

  beat_item_t beat_queue [$];
  int beats_driven = 0;
  int smp_edges = 0;

  // Sof and last tail beat of each frame of a stream, as driven
  bit stream_on = 1'b0;
  real stream_sof_time [$];
  real stream_tail_time [$];
  int stream_sof_count [$];
  int stream_tail_count [$];

  function automatic void open_window(input int segment);
    if (!frame_live)
      return;
    for (int t = 0; t < window_words; t++) begin
      bank_new[live_bank][64 * segment + t] = expected_word[segment][t];
      if (!bank_known[live_bank][64 * segment + t])
        bank_old[live_bank][64 * segment + t] = expected_word[segment][t];
    end
    window_open = 1'b1;
    window_segment = segment;
    window_bank = live_bank;
  endfunction

  always @(posedge smp_clk) begin
    beat_item_t item;
    smp_edges++;
    if (beat_queue.size() > 0) begin
      item = beat_queue.pop_front();
    end else begin
      item.valid = 1'b0;
      item.sof = 1'b0;
      item.data = '0;
      item.mark = MARK_NONE;
    end

    smp_valid <= item.valid;
    if (item.valid) begin
      smp_sof <= item.sof;
      smp_beat <= item.data;
      beats_driven++;
      if (stream_on && item.sof) begin
        stream_sof_time.push_back($realtime);
        stream_sof_count.push_back(beats_driven);
      end
      if (stream_on && item.mark == MARK_TAIL + 3) begin
        stream_tail_time.push_back($realtime);
        stream_tail_count.push_back(beats_driven);
      end
    end else begin
      smp_sof <= next_random() % 3 == 0;
      smp_beat <= {next_random(), next_random(), next_random()};
    end

    // Marks
    if (item.mark >= MARK_LAST_PULSE && item.mark < MARK_LAST_PULSE + 4)
      open_window(item.mark - MARK_LAST_PULSE);
    if (item.mark >= MARK_TAIL && item.mark < MARK_TAIL + 4) begin
      tail_driven[item.mark - MARK_TAIL] = 1'b1;
      tail_cycle[item.mark - MARK_TAIL] = cycle;
      if (item.mark == MARK_TAIL + 3 && arm_expect == ARM_ON)
        arm_expect = ARM_ANY;
    end
    if (item.mark == MARK_CAUSE)
      start_cause(cause_is_pause);
  end

  function automatic void start_cause(input bit pause);
    cause_timed = 1'b1;
    abort_allowed = 1'b1;
    expected_aborts++;
    arm_expect = ARM_ANY;
    cause_cycle = cycle;
    cause_is_pause = pause;
  endfunction

  // Preamble timing, polarity and reads, driven at the falling edge of core_clk

  typedef struct {
    int edge_index;
    int frame;
    int start;
    int offset;
  } pre_item_t;

  typedef struct {
    bit first;
    logic [3:0] frame;
    logic [31:0] data;
    bit credit;
  } pol_item_t;

  typedef struct {
    int issue;
    bit bank;
    int address;
    bit free;
    bit known;
    logic [31:0] value_old;
    logic [31:0] value_new;
    bit must_wait;
    bit new_known;
    logic [31:0] new_value;
    int answer;
    logic [31:0] data;
  } read_t;

  typedef struct {
    int edge_index;
    bit bank;
    int address;
    bit answered;
  } forced_read_t;

  typedef struct {
    bit bank;
    int address;
  } wanted_read_t;

  pre_item_t pre_schedule [$];
  pol_item_t pol_queue [$];
  int pol_taken = 0;
  int pol_limit = 0;
  bit pol_gaps = 1'b0;
  read_t read_pending [$];
  read_t read_history [$];
  forced_read_t read_forced [$];
  wanted_read_t read_wanted [$];
  int read_mode = READ_OFF;
  int read_percent = 30;
  int reads_blocked_until = 0;
  int reads_checked = 0;
  int reads_waited = 0;
  int most_outstanding = 0;
  int words_checked = 0;
  int windows_checked = 0;
  logic [31:0] read_word [2][256];

  function automatic void drive_preamble();
    pre_valid = 1'b0;
    pre_frame = 4'(next_random());
    pre_start = 18'(next_random());
    pre_offset = 3'(next_random());
    while (pre_schedule.size() > 0 && pre_schedule[0].edge_index < cycle + 1) begin
      fail("bench: preamble timing scheduled for a past edge");
      void'(pre_schedule.pop_front());
    end
    if (pre_schedule.size() > 0 && pre_schedule[0].edge_index == cycle + 1) begin
      pre_valid = 1'b1;
      pre_frame = 4'(pre_schedule[0].frame);
      pre_start = 18'(pre_schedule[0].start);
      pre_offset = 3'(pre_schedule[0].offset);
      void'(pre_schedule.pop_front());
    end
  endfunction

  // A word is sent only while fewer than 4 have gone since pol_ready was last seen high
  function automatic void drive_polarity();
    pol_item_t item;
    if (pol_ready)
      pol_limit = pol_taken + 4;
    pol_valid = 1'b0;
    pol_first = next_random() % 2 == 0;
    pol_frame = 4'(next_random());
    pol_data = next_random();
    if (pol_queue.size() == 0)
      return;
    if (pol_queue[0].credit && pol_taken >= pol_limit)
      return;
    if (pol_gaps && random_below(3) == 0)
      return;
    item = pol_queue.pop_front();
    pol_valid = 1'b1;
    pol_first = item.first;
    pol_frame = item.frame;
    pol_data = item.data;
    pol_taken++;
  endfunction

  function automatic void issue_read(input bit bank, input int address, input bit answered);
    read_t request;
    rd_req = 1'b1;
    rd_bank = bank;
    rd_addr = 8'(address);
    if (!answered)
      return;
    request.issue = cycle;
    request.bank = bank;
    request.address = address;
    request.free = !(window_open && bank == 1'(window_bank));
    foreach (read_pending[i])
      if (!read_pending[i].free)
        request.free = 1'b0;
    request.known = bank_known[bank][address];
    request.value_old = bank_old[bank][address];
    request.value_new = bank_new[bank][address];
    request.must_wait = 1'b0;
    request.new_known = 1'b0;
    request.new_value = '0;
    request.answer = 0;
    request.data = '0;
    read_pending.push_back(request);
    if (read_pending.size() > most_outstanding)
      most_outstanding = read_pending.size();
  endfunction

  function automatic void drive_reads();
    wanted_read_t wanted;
    bit bank;
    rd_req = 1'b0;
    rd_bank = 1'(next_random());
    rd_addr = 8'(next_random());
    if (read_forced.size() > 0 && read_forced[0].edge_index == cycle + 1) begin
      issue_read(read_forced[0].bank, read_forced[0].address, read_forced[0].answered);
      void'(read_forced.pop_front());
      return;
    end
    if (!core_rst_n || in_core_reset || cycle + 1 < reads_blocked_until || read_pending.size() >= READ_DEPTH)
      return;
    if (read_wanted.size() > 0) begin
      wanted = read_wanted.pop_front();
      issue_read(wanted.bank, wanted.address, 1'b1);
    end else if (read_mode != READ_OFF && random_below(100) < read_percent) begin
      case (read_mode)
        READ_OTHER: bank = !1'(live_bank);
        READ_LIVE: bank = 1'(live_bank);
        default: bank = 1'(next_random());
      endcase
      issue_read(bank, random_below(256), 1'b1);
    end
  endfunction

  // Read answers

  function automatic bit read_matches(input read_t request, input logic [31:0] data);
    if (!request.known || !bank_known[request.bank][request.address])
      return 1'b1;
    return data == request.value_old || data == request.value_new ||
           data == bank_old[request.bank][request.address] || data == bank_new[request.bank][request.address];
  endfunction

  function automatic void check_read_answer();
    read_t request;
    int latency;
    if (read_pending.size() == 0) begin
      fail("rd_valid with no read outstanding");
      return;
    end
    request = read_pending.pop_front();
    request.answer = cycle;
    request.data = rd_data;
    read_word[request.bank][request.address] = rd_data;
    latency = cycle - request.issue;
    if (latency < READ_LATENCY)
      fail($sformatf("read of bank %0d address %0d answered after %0d cycles", request.bank, request.address,
                     latency));
    else if (request.free && latency != READ_LATENCY)
      fail($sformatf("unblocked read of bank %0d address %0d answered after %0d cycles, not %0d", request.bank,
                     request.address, latency, READ_LATENCY));
    if (request.must_wait) begin
      reads_waited++;
      if (latency <= READ_LATENCY)
        fail($sformatf("read of bank %0d address %0d during its writeback answered without waiting",
                       request.bank, request.address));
      if (request.new_known && rd_data != request.new_value)
        fail($sformatf("read of bank %0d address %0d during its writeback gave %08h, not the new word %08h",
                       request.bank, request.address, rd_data, request.new_value));
    end else if (!read_matches(request, rd_data)) begin
      fail($sformatf("read of bank %0d address %0d (issued at cycle %0d) gave %08h, expected %08h", request.bank,
                     request.address, request.issue, rd_data, bank_new[request.bank][request.address]));
    end
    if (request.known && bank_known[request.bank][request.address])
      words_checked++;
    reads_checked++;
    read_history.push_back(request);
    if (read_history.size() > 128)
      void'(read_history.pop_front());
  endfunction

  // Reads of the bank that were issued well inside the writeback that seg_done ends must have waited for it
  function automatic void mark_writeback_reads(input int bank, input int segment);
    int first;
    int last;
    bit in_segment;
    first = cycle - 56;
    last = cycle - 8;
    foreach (read_pending[i]) begin
      if (read_pending[i].bank == 1'(bank) && read_pending[i].issue >= first && read_pending[i].issue <= last) begin
        in_segment = read_pending[i].address / 64 == segment;
        read_pending[i].must_wait = 1'b1;
        read_pending[i].new_known = in_segment || bank_known[bank][read_pending[i].address];
        read_pending[i].new_value = bank_new[bank][read_pending[i].address];
      end
    end
    foreach (read_history[i]) begin
      if (read_history[i].bank == 1'(bank) && read_history[i].issue >= first && read_history[i].issue <= last) begin
        if (read_history[i].answer - read_history[i].issue <= READ_LATENCY)
          fail($sformatf("read of bank %0d address %0d at cycle %0d, inside the writeback, did not wait", bank,
                         read_history[i].address, read_history[i].issue));
        else if (read_history[i].address / 64 == segment &&
                 read_history[i].data != bank_new[bank][read_history[i].address])
          fail($sformatf("read of bank %0d address %0d inside the writeback gave %08h, not the new word %08h",
                         bank, read_history[i].address, read_history[i].data,
                         bank_new[bank][read_history[i].address]));
      end
    end
  endfunction

  // Segment events

  function automatic void check_bank_after_abort();
    if (!bank_after_abort)
      return;
    frames_after_abort++;
    bank_after_abort = 1'b0;
    if (seg_bank != 1'(aborted_bank))
      fail($sformatf("frame %0d after the aborted frame %0d uses bank %0d, expected bank %0d of the aborted frame",
                     seg_frame, aborted_frame, seg_bank, aborted_bank));
  endfunction

  function automatic void finish_writeback();
    if (seg_index != 2'd3 || seg_bank != 1'(finishing_bank) || seg_frame != 4'(finishing_frame))
      fail($sformatf("seg_done gave segment %0d bank %0d frame %0d, expected 3 %0d %0d of the complete frame",
                     seg_index, seg_bank, seg_frame, finishing_bank, finishing_frame));
    if (cycle - finishing_tail > SEGMENT_WINDOW)
      fail($sformatf("seg_done of segment 3 came %0d cycles after its tail beat", cycle - finishing_tail));
    if (!window_open || window_segment != 3 || window_bank != finishing_bank) begin
      fail("seg_done of segment 3 of the complete frame without its window");
    end else begin
      for (int t = 0; t < window_words; t++) begin
        bank_old[finishing_bank][192 + t] = bank_new[finishing_bank][192 + t];
        bank_known[finishing_bank][192 + t] = 1'b1;
        read_wanted.push_back('{bank: 1'(finishing_bank), address: 192 + t});
      end
      window_open = 1'b0;
      mark_writeback_reads(finishing_bank, 3);
      windows_checked++;
      frames_complete++;
    end
    finishing = 1'b0;
    finishing_done = 1'b1;
    finishing_done_cycle = cycle;
  endfunction

  function automatic void handle_done();
    int segment;
    segment = live_next_segment;
    if (finishing) begin
      finish_writeback();
      return;
    end
    if (!frame_live) begin
      fail($sformatf("seg_done (segment %0d, bank %0d, frame %0d) with no frame armed", seg_index, seg_bank,
                     seg_frame));
      return;
    end
    check_bank_after_abort();
    if (seg_index != 2'(segment) || seg_bank != 1'(live_bank) || seg_frame != 4'(live_frame))
      fail($sformatf("seg_done gave segment %0d bank %0d frame %0d, expected %0d %0d %0d", seg_index, seg_bank,
                     seg_frame, segment, live_bank, live_frame));
    if (!tail_driven[segment])
      fail($sformatf("seg_done of segment %0d before its tail beat was sent", segment));
    if (!window_open || window_segment != segment) begin
      fail($sformatf("seg_done of segment %0d without its window", segment));
    end else begin
      for (int t = 0; t < window_words; t++) begin
        bank_old[live_bank][64 * segment + t] = bank_new[live_bank][64 * segment + t];
        bank_known[live_bank][64 * segment + t] = 1'b1;
        read_wanted.push_back('{bank: 1'(live_bank), address: 64 * segment + t});
      end
      window_open = 1'b0;
      mark_writeback_reads(live_bank, segment);
      windows_checked++;
    end
    if (segment < 3 && !stat_armed)
      fail($sformatf("stat_armed low at seg_done of segment %0d", segment));
    if (segment == 3 && stat_armed)
      fail("stat_armed still high at seg_done of segment 3");
    if (tail_driven[segment] && cycle - tail_cycle[segment] > SEGMENT_WINDOW)
      fail($sformatf("seg_done of segment %0d came %0d cycles after its tail beat", segment,
                     cycle - tail_cycle[segment]));
    live_next_segment++;
    if (live_next_segment == 4) begin
      frame_live = 1'b0;
      next_bank = 1 - live_bank;
      frames_complete++;
    end
  endfunction

  function automatic void handle_abort();
    int since_cause;
    if (!frame_live) begin
      fail($sformatf("seg_abort (segment %0d, frame %0d) with no frame armed", seg_index, seg_frame));
      return;
    end
    check_bank_after_abort();

    // The abort cut the writeback of the complete frame before, whose segment 3 words are then unknown
    if (finishing) begin
      finishing = 1'b0;
      window_open = 1'b0;
      for (int t = 0; t < window_words; t++)
        bank_known[finishing_bank][192 + t] = 1'b0;
    end

    // An abort may wait for the writeback of a complete frame, so its window counts from that seg_done
    since_cause = cycle - cause_cycle;
    if (finishing_done && finishing_done_cycle > cause_cycle)
      since_cause = cycle - finishing_done_cycle;
    if (!abort_allowed) begin
      fail($sformatf("seg_abort of frame %0d segment %0d with no cause", seg_frame, seg_index));
    end else begin
      if (!abort_mask[seg_index])
        fail($sformatf("seg_abort names segment %0d, expected mask %04b", seg_index, abort_mask));
      if (seg_frame != 4'(live_frame) || seg_bank != 1'(live_bank))
        fail($sformatf("seg_abort gave bank %0d frame %0d, expected %0d %0d", seg_bank, seg_frame, live_bank,
                       live_frame));
      if (cause_is_pause && cycle - cause_cycle < EMPTY_LIMIT)
        fail($sformatf("seg_abort %0d cycles after the last beat, before the FIFO was empty for %0d",
                       cycle - cause_cycle, EMPTY_LIMIT));
      if (cause_timed && since_cause > (cause_is_pause ? EMPTY_LIMIT : 0) + ABORT_WINDOW)
        fail($sformatf("seg_abort %0d cycles after its cause", since_cause));
    end
    forget_window();
    frame_live = 1'b0;
    abort_allowed = 1'b0;
    abort_index_seen = seg_index;
    abort_cycle = cycle;
    abort_count++;

    // An abort in the cycle after the last tail beat of segment 3 was read names segment 0, and that
    // frame keeps the bank as well, since it ends without its window
    bank_after_abort = 1'b1;
    aborted_bank = live_bank;
    aborted_frame = live_frame;
  endfunction

  // Checks on every cycle

  function automatic void check_outputs();
    int since_release;
    since_release = cycle - release_cycle;

    if (!core_rst_n) begin
      if ($realtime > core_reset_time + 1.0 && (pol_ready || rd_valid || seg_done || seg_abort || stat_armed || stat_lost != 0 || stat_aborts != 0 ||
          stat_missed != 0))
        fail($sformatf("outputs not at reset values during core_rst_n (pol_ready %0d rd_valid %0d seg %0d%0d armed %0d lost %0d aborts %0d missed %0d)",
                       pol_ready, rd_valid, seg_done, seg_abort, stat_armed, stat_lost, stat_aborts, stat_missed));
      return;
    end
    if (since_release >= 0 && since_release <= 3 && pol_ready)
      fail($sformatf("pol_ready high in core cycle %0d after core_rst_n", since_release + 1));

    // Segment events
    if (seg_done && seg_abort)
      fail("seg_done and seg_abort in one cycle");
    else if (seg_done)
      handle_done();
    else if (seg_abort)
      handle_abort();
    if (seg_done || seg_abort) begin
      held_index = seg_index;
      held_bank = seg_bank;
      held_frame = seg_frame;
    end else if (seg_index != held_index || seg_bank != held_bank || seg_frame != held_frame) begin
      // An abort that waits for the last writeback of the complete frame before it may show its values early
      if (!(abort_allowed && frame_live && (finishing || finishing_done)))
        fail($sformatf("seg_index, seg_bank, seg_frame changed to %0d %0d %0d without an event", seg_index, seg_bank,
                       seg_frame));
      held_index = seg_index;
      held_bank = seg_bank;
      held_frame = seg_frame;
    end
    if (stat_armed) begin
      held_stat_frame = stat_frame;
    end else if (stat_frame != held_stat_frame && !(arm_expect == ARM_ANY && frame_live && stat_frame == 4'(live_frame))) begin
      fail($sformatf("stat_frame changed from %0d to %0d while unarmed", held_stat_frame, stat_frame));
      held_stat_frame = stat_frame;
    end

    // Arming
    case (arm_expect)
      ARM_OFF: begin
        if (stat_armed)
          fail("stat_armed high while the partition should be unarmed");
        if (pol_ready)
          fail("pol_ready high while the partition is unarmed");
      end
      ARM_ON: begin
        if (!stat_armed)
          fail($sformatf("stat_armed low during frame %0d", live_frame));
        if (stat_frame != 4'(live_frame))
          fail($sformatf("stat_frame %0d while armed for frame %0d", stat_frame, live_frame));
      end
      default: ;
    endcase
    if (!stat_armed && pol_ready)
      fail("pol_ready high while stat_armed is low");

    // Counters
    if (stat_aborts > 8'(saturate_count(expected_aborts, 255)))
      fail($sformatf("stat_aborts %0d above the %0d aborts caused", stat_aborts, expected_aborts));
    if (stat_missed > 8'(saturate_count(expected_missed, 255)))
      fail($sformatf("stat_missed %0d above the %0d timings refused", stat_missed, expected_missed));
    if (stat_lost > 16'(saturate_count(lost_ceiling, 65535)))
      fail($sformatf("stat_lost %0d above the %0d beats that can have been lost", stat_lost, lost_ceiling));
    if (!counters_may_drop) begin
      if (int'(stat_lost) < previous_lost)
        fail($sformatf("stat_lost fell from %0d to %0d", previous_lost, stat_lost));
      if (int'(stat_aborts) < previous_aborts || int'(stat_aborts) > previous_aborts + 1)
        fail($sformatf("stat_aborts went from %0d to %0d", previous_aborts, stat_aborts));
      if (int'(stat_missed) < previous_missed || int'(stat_missed) > previous_missed + 1)
        fail($sformatf("stat_missed went from %0d to %0d", previous_missed, stat_missed));
    end
    previous_lost = int'(stat_lost);
    previous_aborts = int'(stat_aborts);
    previous_missed = int'(stat_missed);

    // Reads
    if (rd_valid)
      check_read_answer();

    if (trace) begin
      if (seg_done || seg_abort)
        $display("trace %0.1f: seg_done %0d seg_abort %0d index %0d bank %0d frame %0d", $realtime, seg_done,
                 seg_abort, seg_index, seg_bank, seg_frame);
      if (pol_valid)
        $display("trace %0.1f: pol word first %0d frame %0d ready %0d taken %0d limit %0d", $realtime, pol_first,
                 pol_frame, pol_ready, pol_taken, pol_limit);
      if (pre_valid)
        $display("trace %0.1f: timing frame %0d start %0d", $realtime, pre_frame, pre_start);
      $display("trace %0.1f: c%0d armed %0d frame %0d ready %0d lost %0d aborts %0d missed %0d segment %0d/%0d/%0d", $realtime, cycle,
               stat_armed, stat_frame, pol_ready, stat_lost, stat_aborts, stat_missed, seg_index, seg_bank, seg_frame);
    end
  endfunction

  always @(negedge core_clk) begin
    if (in_core_reset == 1'b0 || !core_rst_n)
      check_outputs();
    drive_preamble();
    drive_polarity();
    drive_reads();
  end

  // Waits and checkpoints

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_smp_cycles(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  task automatic wait_beats_driven(input int count, input string what);
    int limit;
    limit = smp_edges + 4 * count + 2000;
    while (beats_driven < count && smp_edges < limit)
      @(posedge smp_clk);
    if (beats_driven < count)
      fail($sformatf("bench: beats not sent in time (%s)", what));
  endtask

  task automatic wait_beat_queue_empty();
    while (beat_queue.size() > 0)
      @(posedge smp_clk);
  endtask

  task automatic wait_reads_done();
    int limit;
    limit = cycle + 3000;
    while ((read_wanted.size() > 0 || read_pending.size() > 0) && cycle < limit)
      @(negedge core_clk);
    if (read_wanted.size() > 0 || read_pending.size() > 0)
      fail($sformatf("reads not answered: %0d outstanding, %0d waiting", read_pending.size(), read_wanted.size()));
  endtask

  task automatic check_counters(input string where);
    if (stat_aborts != 8'(saturate_count(expected_aborts, 255)))
      fail($sformatf("%s: stat_aborts %0d, expected %0d", where, stat_aborts, saturate_count(expected_aborts, 255)));
    if (stat_missed != 8'(saturate_count(expected_missed, 255)))
      fail($sformatf("%s: stat_missed %0d, expected %0d", where, stat_missed, saturate_count(expected_missed, 255)));
    if (stat_lost != 16'(saturate_count(expected_lost, 65535)))
      fail($sformatf("%s: stat_lost %0d, expected %0d", where, stat_lost, saturate_count(expected_lost, 65535)));
  endtask

  function automatic void push_beat(input logic [95:0] data, input bit sof, input int mark);
    beat_item_t item;
    item.valid = 1'b1;
    item.sof = sof;
    item.data = data;
    item.mark = mark;
    beat_queue.push_back(item);
  endfunction

  function automatic void push_idle(input int count, input int mark);
    beat_item_t item;
    for (int i = 0; i < count; i++) begin
      item.valid = 1'b0;
      item.sof = 1'b0;
      item.data = '0;
      item.mark = i == 0 ? mark : MARK_NONE;
      beat_queue.push_back(item);
    end
  endfunction

  function automatic void push_words(input int frame);
    for (int w = 0; w < frame_words; w++)
      pol_queue.push_back('{first: w == 0, frame: 4'(frame), data: frame_pol[w], credit: 1'b1});
  endfunction

  function automatic void flush_stimulus();
    beat_queue.delete();
    pol_queue.delete();
  endfunction

  // Mark of a beat of the current frame
  function automatic int beat_mark(input int b);
    for (int s = 0; s < 4; s++) begin
      if (b == seg_last_beat[s])
        return MARK_LAST_PULSE + s;
      if (b == seg_tail_beat[s])
        return MARK_TAIL + s;
    end
    return MARK_NONE;
  endfunction

  // Frame beats from first to last, with random idle cycles and pauses before the tail beats
  function automatic void push_frame_beats(input frame_t f, input int first, input int last);
    int mark;
    for (int b = first; b <= last && b < frame_length; b++) begin
      mark = beat_mark(b);
      if (f.tail_pause && mark >= MARK_TAIL && mark < MARK_TAIL + 4)
        push_idle(4, MARK_NONE);
      else if (f.idle_percent > 0 && b > 0 && random_below(100) < f.idle_percent)
        push_idle(1 + random_below(3), MARK_NONE);
      push_beat(frame_beats[b], b == 0, mark);
    end
  endfunction

  // Preamble timing that must arm the partition
  task automatic timing_accepted(input int frame, input int start, input int offset);
    int limit;
    live_frame = frame;
    live_bank = next_bank;
    live_next_segment = 0;
    frame_live = 1'b1;
    abort_allowed = 1'b0;
    cause_is_pause = 1'b0;
    for (int s = 0; s < 4; s++)
      tail_driven[s] = 1'b0;
    arm_expect = ARM_ANY;
    timing_edge = cycle + 2;
    pre_schedule.push_back('{edge_index: timing_edge, frame: frame, start: start, offset: offset});
    limit = cycle + 2 + ARM_WINDOW;
    while (!stat_armed && cycle < limit)
      @(negedge core_clk);
    if (!stat_armed) begin
      fail($sformatf("timing for frame %0d (start %0d) did not arm the partition", frame, start));
      frame_live = 1'b0;
      arm_expect = ARM_ANY;
      return;
    end
    if (stat_frame != 4'(frame))
      fail($sformatf("stat_frame %0d after arming for frame %0d", stat_frame, frame));
    arm_expect = ARM_ON;
  endtask

  // Preamble timing that must be refused, armed or not
  task automatic timing_refused(input int frame, input int start, input int offset, input string why);
    expected_missed++;
    pre_schedule.push_back('{edge_index: cycle + 2, frame: frame, start: start, offset: offset});
    wait_cycles(2 + ARM_WINDOW);
    if (stat_missed != 8'(saturate_count(expected_missed, 255)))
      fail($sformatf("timing refused (%s): stat_missed %0d, expected %0d", why, stat_missed,
                     saturate_count(expected_missed, 255)));
  endtask

  task automatic wait_disarmed(input string where);
    int limit;
    limit = cycle + ABORT_WINDOW;
    while (stat_armed && cycle < limit)
      @(negedge core_clk);
    if (stat_armed)
      fail($sformatf("stat_armed still high (%s)", where));
    arm_expect = ARM_OFF;
  endtask

  task automatic wait_frame_over(input int limit_cycles, input string where);
    int limit;
    limit = cycle + limit_cycles;
    while (frame_live && cycle < limit)
      @(negedge core_clk);
    if (frame_live) begin
      fail($sformatf("frame %0d not over (%s): %0d segments done", live_frame, where, live_next_segment));
      frame_live = 1'b0;
    end
  endtask

  function automatic frame_t plain_frame(input int words, input int gap, input int shift, input int start,
                                         input int offset, input int frame);
    frame_t f;
    f.words = words;
    f.gap = gap;
    f.shift = shift;
    f.start = start;
    f.offset = offset;
    f.frame = frame;
    f.data_kind = DATA_RANDOM;
    f.pol_kind = POL_RANDOM;
    f.timing_beat = start > 12 ? start - 10 : 1;
    f.pol_wait = -1;
    f.pol_gaps = 1'b0;
    f.idle_percent = 0;
    f.junk = 1'b0;
    f.tail_pause = 1'b0;
    f.read_mode = READ_ANY;
    f.event_kind = EVENT_NONE;
    f.event_beat = 0;
    f.event_length = 0;
    f.abort_index = -1;
    f.abort_also = -1;
    f.done_before = -1;
    f.exact_timing = 1'b0;
    f.smp_reset_first = 0;
    f.aligned = 1'b0;
    f.event_delay = 0;
    f.after_words = words;
    f.after_gap = gap;
    f.after_shift = -1;
    return f;
  endfunction

  // One frame from sof to its last event

  task automatic run_frame(input frame_t f);
    int cause_beat;
    int limit;
    int frame_cycles;
    bit preceded;

    // A frame still armed here is ended by this frame's sof, so SEG_CFG must stay as it is
    preceded = frame_live;
    if (preceded) begin
      wait_beat_queue_empty();
      if (7'(f.words) != cfg_words || 8'(f.gap) != cfg_gap || 2'(f.shift) != cfg_shift)
        fail("bench: a frame that aborts the armed one must keep SEG_CFG");
      build_frame(f);
    end else begin
      build_frame(f);
      @(negedge core_clk);
      cfg_words = 7'(f.words);
      cfg_gap = 8'(f.gap);
      cfg_shift = 2'(f.shift);

      // Words sent while unarmed are discarded, even a matching first word
      if (f.junk) begin
        pol_queue.push_back('{first: 1'b1, frame: 4'(f.frame), data: next_random(), credit: 1'b0});
        pol_queue.push_back('{first: 1'b0, frame: 4'(f.frame), data: next_random(), credit: 1'b0});
        pol_queue.push_back('{first: 1'b1, frame: 4'(f.frame), data: next_random(), credit: 1'b0});
        while (pol_queue.size() > 0)
          @(negedge core_clk);
        wait_cycles(6);
      end
    end
    pol_gaps = f.pol_gaps;
    read_mode = f.read_mode;

    // A receive reset just before the frame, with its sof in cycle 4
    beats_driven = 0;
    if (f.smp_reset_first > 0 && !preceded) begin
      sample_reset(f.smp_reset_first);
      push_idle(3, MARK_NONE);
    end

    if (f.aligned && !preceded)
      align_clocks();

    // Beats up to the timing
    if (preceded) begin
      push_beat(frame_beats[0], 1'b1, MARK_CAUSE);
      push_frame_beats(f, 1, f.timing_beat - 1);
    end else begin
      push_frame_beats(f, 0, f.timing_beat - 1);
    end
    wait_beats_driven(f.timing_beat, "before the timing");
    if (preceded) begin
      wait_frame_over(ABORT_WINDOW * 2, "abort by the next sof");
      wait_disarmed("after the abort by the next sof");
      pol_queue.delete();
    end

    // The timing itself. An exact timing comes once every beat sent has been read.
    if (f.exact_timing) begin
      wait_cycles(40);
      timing_refused(f.frame, f.timing_beat, f.offset, "start equal to the beats read");
      timing_refused(f.frame, 1, f.offset, "start below the beats read");
    end
    timing_accepted(f.frame, f.start, f.offset);
    if (f.smp_reset_first > 0)
      counters_may_drop = 1'b0;

    // Armed with an empty FIFO and no beats, so the empty count starts at the timing
    if (f.event_kind == EVENT_EMPTY_ARMED) begin
      abort_mask = 4'(1 << f.abort_index);
      start_cause(1'b1);
      cause_cycle = timing_edge;
      wait_frame_over(ABORT_WINDOW + EMPTY_LIMIT + 20, "armed with an empty FIFO");
      wait_disarmed("after the empty FIFO");
      wait_reads_done();
      return;
    end

    // Words before the first matching one are discarded
    if (f.junk) begin
      pol_queue.push_back('{first: 1'b0, frame: 4'(f.frame), data: next_random(), credit: 1'b1});
      pol_queue.push_back('{first: 1'b1, frame: 4'(f.frame) ^ (4'd1 << random_below(4)), data: next_random(),
                            credit: 1'b1});
      pol_queue.push_back('{first: 1'b0, frame: 4'(f.frame), data: next_random(), credit: 1'b1});
    end
    if (f.pol_wait < 0 && f.event_kind != EVENT_STALL)
      push_words(f.frame);

    // Remaining beats and the event
    abort_mask = f.abort_index >= 0 ? 4'(1 << f.abort_index) : 4'b0;
    if (f.abort_also >= 0)
      abort_mask[f.abort_also] = 1'b1;
    case (f.event_kind)
      EVENT_SOF: begin
        cause_beat = f.event_beat;
        push_frame_beats(f, f.timing_beat, cause_beat - 1);
        if (f.pol_wait >= 0 && f.start + f.pol_wait < cause_beat) begin
          wait_beats_driven(f.start + f.pol_wait, "before the first polarity word");
          push_words(f.frame);
        end
        if (f.done_before >= 0) begin
          limit = cycle + 40000;
          while (live_next_segment <= f.done_before && frame_live && cycle < limit)
            @(negedge core_clk);
          if (beat_queue.size() < 2)
            fail("bench: the sof after a segment came too late to keep the beats going");
        end
        return;
      end
      EVENT_PAUSE: begin
        push_frame_beats(f, f.timing_beat, f.event_beat - 1);
        cause_is_pause = 1'b0;
        if (f.abort_index >= 0) begin
          cause_is_pause = 1'b1;
          push_idle(f.event_length, MARK_CAUSE);
        end else begin
          push_idle(f.event_length, MARK_NONE);
        end
        push_frame_beats(f, f.event_beat, frame_length - 1);
      end
      EVENT_STALL: begin
        push_frame_beats(f, f.timing_beat, f.start - 1);
        wait_beat_queue_empty();
        cause_is_pause = 1'b0;
        // The lost beat is not known in advance, so the abort is not timed. Beats come 12 cycles apart, so
        // a slow abort would lose a second beat.
        start_cause(1'b0);
        cause_timed = 1'b0;
        lost_ceiling++;
        expected_lost++;
        for (int b = f.start; b < f.start + 40; b++) begin
          push_frame_beats(f, b, b);
          push_idle(11, MARK_NONE);
        end
      end
      default: push_frame_beats(f, f.timing_beat, frame_length - 1);
    endcase

    // Late polarity
    if (f.pol_wait >= 0 && f.event_kind != EVENT_STALL) begin
      wait_beats_driven(f.start + f.pol_wait, "before the first polarity word");
      push_words(f.frame);
    end

    // Events that the scenario applies itself
    case (f.event_kind)
      EVENT_SECOND_TIMING: begin
        wait_beats_driven(f.event_beat, "before the second timing");
        timing_refused(f.frame ^ 5, f.start + 100, f.offset, "already armed");
      end
      EVENT_SMP_RESET: begin
        wait_beats_driven(f.event_beat, "before smp_rst_n");
        flush_stimulus();
        start_cause(1'b0);
        sample_reset(f.event_length);
      end
      EVENT_TAIL_RESET: begin
        abort_index_seen = -1;
        wait_beats_driven(f.event_beat, "before the swept smp_rst_n");
        wait_cycles(f.event_delay);
        flush_stimulus();
        start_cause(1'b0);
        pulse_sample_reset(f.event_length);
      end
      EVENT_TAIL_HOLD: begin
        abort_index_seen = -1;
        wait_beats_driven(f.event_beat, "before the core clock is held");
        wait_cycles(f.event_delay);
        hold_core_clock();
      end
      EVENT_CORE_RESET: begin
        wait_beats_driven(f.event_beat, "before core_rst_n");
        flush_stimulus();
        core_reset(f.event_length);
        core_release();
        wait_cycles(20);
        check_counters("after core_rst_n in a frame");
        return;
      end
      default: ;
    endcase

    // Wait for the frame to end
    frame_cycles = (frame_length + 200) * 3 + 2000;
    if (f.after_shift >= 0)
      change_config_at_disarm(f, frame_cycles);
    wait_frame_over(frame_cycles, "end of frame");
    if (f.abort_index >= 0) begin
      wait_disarmed("after the abort");
      flush_stimulus();
    end else begin
      wait_disarmed("after the last segment");
    end
    if (f.event_kind == EVENT_SMP_RESET || f.event_kind == EVENT_TAIL_RESET)
      sample_settle();
    wait_beat_queue_empty();
    wait_reads_done();
    wait_cycles(20);
    if (f.event_kind == EVENT_TAIL_RESET || f.event_kind == EVENT_TAIL_HOLD)
      check_cut_bank(f);
  endtask

  // SEG_CFG moves on at the first falling edge after stat_armed falls, before segment 3 is written back.
  // The words of that segment must keep the shift that the frame armed with.
  int config_changes = 0;

  task automatic change_config_at_disarm(input frame_t f, input int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while (stat_armed && cycle < limit)
      @(negedge core_clk);
    if (stat_armed) begin
      fail($sformatf("frame %0d: stat_armed still high after %0d cycles", f.frame, limit_cycles));
      return;
    end
    if (!frame_live || live_next_segment != 3) begin
      fail($sformatf("frame %0d: stat_armed fell with %0d segments written back, expected segment 3 still to come",
                     f.frame, live_next_segment));
      return;
    end
    cfg_words = 7'(f.after_words);
    cfg_gap = 8'(f.after_gap);
    cfg_shift = 2'(f.after_shift);
    config_changes++;
  endtask

  // A complete frame and, on the beat after its last tail beat, the sof of a frame that arms while the segment 3
  // window is still being written back. The sof of a third frame or smp_rst_n ends that frame event_beat beats
  // after its own sof. The complete frame must still get its seg_done with every word of its window, and the
  // abort must come after it and name the frame that was armed.
  localparam int CUT_TIMING_BEAT = 3;
  localparam int CUT_START = 300;


  task automatic writeback_cut(input frame_t f);
    int complete_beats;
    int cut_frame;
    int limit;
    int written;
    int delay;
    string cause;
    string outcome;
    logic [31:0] word;

    build_frame(f);
    @(negedge core_clk);
    cfg_words = 7'(f.words);
    cfg_gap = 8'(f.gap);
    cfg_shift = 2'(f.shift);
    pol_gaps = f.pol_gaps;
    read_mode = f.read_mode;
    beats_driven = 0;
    abort_mask = 4'b0;
    cut_frame = (f.frame + 1) % 16;
    finishing_done = 1'b0;

    // The complete frame, up to its last tail beat
    push_frame_beats(f, 0, f.timing_beat - 1);
    wait_beats_driven(f.timing_beat, "before the timing");
    timing_accepted(f.frame, f.start, f.offset);
    push_words(f.frame);
    complete_beats = seg_tail_beat[3] + 1;
    push_frame_beats(f, f.timing_beat, seg_tail_beat[3]);

    // The next frame at once, and its end
    push_beat(make_beat(DATA_RANDOM), 1'b1, MARK_NONE);
    for (int b = 1; b < f.event_beat; b++)
      push_beat(make_beat(DATA_RANDOM), 1'b0, MARK_NONE);
    if (f.event_kind == EVENT_SOF) begin
      push_beat(make_beat(DATA_RANDOM), 1'b1, MARK_CAUSE);
      for (int b = 1; b < 8; b++)
        push_beat(make_beat(DATA_RANDOM), 1'b0, MARK_NONE);
    end
    wait_beats_driven(complete_beats + CUT_TIMING_BEAT + 1, "before the timing of the next frame");
    if (live_next_segment != 3 || !tail_driven[3])
      fail($sformatf("frame %0d: %0d segments done when its last tail beat was sent", f.frame, live_next_segment));
    finishing = 1'b1;
    finishing_frame = f.frame;
    finishing_bank = live_bank;
    finishing_tail = tail_cycle[3];
    frame_live = 1'b0;
    next_bank = 1 - live_bank;
    timing_accepted(cut_frame, CUT_START, f.offset);
    abort_mask = 4'b0001;
    if (f.event_kind == EVENT_SMP_RESET) begin
      wait_beats_driven(complete_beats + f.event_beat, "before smp_rst_n");
      flush_stimulus();
      start_cause(1'b0);
      pulse_sample_reset(f.event_length);
    end

    // Both events, in either order
    limit = cycle + 2 * SEGMENT_WINDOW;
    while ((frame_live || finishing) && cycle < limit)
      @(negedge core_clk);
    if (frame_live) begin
      fail($sformatf("frame %0d, armed in the last writeback of frame %0d, got no seg_abort", cut_frame, f.frame));
      frame_live = 1'b0;
    end
    if (finishing) begin
      finishing = 1'b0;
      window_open = 1'b0;
      for (int t = 0; t < window_words; t++)
        bank_known[finishing_bank][192 + t] = 1'b0;
    end
    wait_disarmed("after the end of the frame armed in the writeback");
    if (f.event_kind == EVENT_SMP_RESET)
      sample_settle();
    wait_beat_queue_empty();
    wait_reads_done();

    // Segment 3 of the complete frame, read back whole
    for (int t = 0; t < window_words; t++)
      read_wanted.push_back('{bank: 1'(finishing_bank), address: 192 + t});
    wait_reads_done();
    written = 0;
    for (int t = 0; t < window_words; t++) begin
      word = read_word[finishing_bank][192 + t];
      if (word == expected_word[3][t])
        written++;
      bank_old[finishing_bank][192 + t] = word;
      bank_new[finishing_bank][192 + t] = word;
      bank_known[finishing_bank][192 + t] = 1'b1;
    end
    delay = cause_cycle - finishing_tail;
    if (f.event_kind == EVENT_SOF)
      cause = "sof";
    else
      cause = "smp_rst_n";
    if (!finishing_done)
      fail($sformatf("frame %0d got no seg_done for segment 3: a %s ended frame %0d %0d cycles after its last tail beat, and %0d of the 64 words are new",
                     f.frame, cause, cut_frame, delay, written));
    else if (written != window_words)
      fail($sformatf("frame %0d: %0d of the 64 words of segment 3 are new after its seg_done", f.frame, written));
    if (finishing_done)
      outcome = $sformatf("seg_done of segment 3, seg_abort %0d cycles after it", abort_cycle - finishing_done_cycle);
    else
      outcome = "seg_abort and no seg_done";
    $display("cut by %s %0d beats after the next sof, %0d cycles after the last tail beat: %s, %0d words new", cause,
             f.event_beat, delay, outcome, written);
    finishing_done = 1'b0;
    wait_cycles(20);
  endtask

  // Resets

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    held_index = '0;
    held_bank = 1'b0;
    held_frame = '0;
    held_stat_frame = '0;
    in_core_reset = 1'b1;
    counters_may_drop = 1'b1;
    forget_window();
    frame_live = 1'b0;
    abort_allowed = 1'b0;
    arm_expect = ARM_OFF;
    next_bank = 0;
    bank_after_abort = 1'b0;
    expected_aborts = 0;
    expected_missed = 0;
    expected_lost = 0;
    lost_ceiling = 0;
    read_pending.delete();
    read_wanted.delete();
    read_forced.delete();
    pre_schedule.delete();
    pol_queue.delete();
    pol_limit = pol_taken;
    wait_cycles(length);
  endtask

  // Release at a falling edge, so the next rising edge is the first to see core_rst_n high
  task automatic core_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    reads_blocked_until = cycle + 5;
    @(negedge core_clk);
    in_core_reset = 1'b0;
    wait_cycles(4);
    counters_may_drop = 1'b0;
  endtask

  // smp_rst_n is moved a quarter period before a rising edge of smp_clk
  task automatic sample_reset(input int length);
    @(negedge smp_clk);
    #(smp_period / 4.0);
    pulse_sample_reset(length);
  endtask

  // Asserted now, released a quarter period before a rising edge of smp_clk
  task automatic pulse_sample_reset(input int length);
    smp_rst_n = 1'b0;
    counters_may_drop = 1'b1;
    repeat (length) @(posedge smp_clk);
    @(negedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 1'b1;
    expected_lost = 0;
    lost_ceiling = 0;
  endtask

  task automatic sample_settle();
    wait_cycles(24);
    counters_may_drop = 1'b0;
  endtask

  // The core clock stops low while 12 beats arrive, so at least 4 find the FIFO full. The frame's own beats
  // go first, so the partition reads an intact tail whenever it gets that far.
  task automatic hold_core_clock();
    int target;
    while (beat_queue.size() < HOLD_BEATS)
      push_beat(make_beat(DATA_RANDOM), 1'b0, MARK_NONE);
    lost_ceiling += HOLD_BEATS;
    target = beats_driven + HOLD_BEATS;
    core_running = 1'b0;
    wait_beats_driven(target, "while the core clock is held");
    wait_smp_cycles(4);
    flush_stimulus();
    core_running = 1'b1;
    start_cause(1'b0);
  endtask

  // Wait for a rising edge of smp_clk at a set delay after one of core_clk. The standard clocks come back to
  // one phase every 119 sample cycles, and their phases lie on a 0.06 ns grid, so a window that wide picks
  // exactly one of them.
  task automatic align_clocks();
    int limit;
    real phase;
    limit = smp_edges + 1000;
    do begin
      @(posedge smp_clk);
      phase = $realtime - core_rise_time;
    end while ((phase < ALIGN_NS || phase >= ALIGN_NS + 0.06) && smp_edges < limit);
    if (phase < ALIGN_NS || phase >= ALIGN_NS + 0.06)
      fail("bench: the clocks never came back to the aligned phase");
    @(negedge smp_clk);
  endtask

  // Sweep of an abort around the tail of one segment, one case per core cycle of delay
  string sweep_cause = "";
  int sweep_delay [$];
  int sweep_index [$];
  int sweep_written [$];

  // Every word of the bank after an abort near the end of a segment. The writes of a cut writeback go in tap
  // order, so the new words of the segment may only form a prefix of its taps, and no other word changes.
  task automatic check_cut_bank(input frame_t f);
    int segment;
    int bank;
    int address;
    int written;
    int first_old;
    logic [31:0] word;
    segment = f.abort_index;
    bank = live_bank;

    // The partition disarms once the last tail beat of segment 3 is read, so a later cause ends nothing
    if (segment == 3 && abort_index_seen < 0 && live_next_segment == 4)
      expected_aborts--;
    for (int a = 0; a < bank_words; a++)
      read_wanted.push_back('{bank: 1'(bank), address: a});
    wait_reads_done();
    written = 0;
    first_old = window_words;
    for (int t = 0; t < window_words; t++) begin
      address = 64 * segment + t;
      word = read_word[bank][address];
      if (bank_old[bank][address] == expected_word[segment][t])
        continue;
      if (word == expected_word[segment][t])
        written = t + 1;
      else if (word != bank_old[bank][address])
        fail($sformatf("tap %0d of segment %0d after the abort gave %08h, neither the old word %08h nor the new %08h",
                       t, segment, word, bank_old[bank][address], expected_word[segment][t]));
      else if (first_old == window_words)
        first_old = t;
    end
    if (written > first_old)
      fail($sformatf("segment %0d after the abort has a new word at tap %0d but the old one at tap %0d", segment,
                     written - 1, first_old));
    for (int a = 0; a < bank_words; a++) begin
      bank_old[bank][a] = read_word[bank][a];
      bank_new[bank][a] = read_word[bank][a];
      bank_known[bank][a] = 1'b1;
    end
    if (abort_index_seen >= 0 && live_next_segment != segment)
      fail($sformatf("seg_done of segment %0d although the abort came %0d cycles from its tail", segment,
                     f.event_delay));
    sweep_cause = f.event_kind == EVENT_TAIL_RESET ? "smp_rst_n" : "lost beat";
    sweep_delay.push_back(f.event_delay);
    sweep_index.push_back(abort_index_seen);
    sweep_written.push_back(written);
    if (trace)
      $display("trace: %s, segment %0d, delay %0d: abort names %0d, %0d segments done, %0d taps written",
               sweep_cause, segment, f.event_delay, abort_index_seen, live_next_segment, written);
  endtask

  // The cases of one sweep differ only in the delay, so their outcomes must come in order: the abort names
  // the segment while its tail is being read, then the next one, and the writes that the abort cuts short
  // grow by at most one tap per cycle. Segment 3 ends instead with its seg_done once the partition disarms.
  // The sweep must cover both sides of the last tail beat and, for segments 0 to 2, reach the writeback.
  function automatic void check_sweep(input int segment);
    int stage;
    int previous_stage;
    int previous_written;
    int first_after;
    int last_stage;
    stage = 0;
    previous_stage = 0;
    previous_written = 0;
    first_after = -1;
    last_stage = segment == 3 ? 2 : 1;
    foreach (sweep_index[k]) begin
      if (sweep_index[k] == segment)
        stage = 0;
      else if (sweep_index[k] >= 0)
        stage = 1;
      else
        stage = 2;
      if (stage < previous_stage)
        fail($sformatf("%s sweep of segment %0d: delay %0d gives an earlier outcome than the delay before",
                       sweep_cause, segment, sweep_delay[k]));
      if (stage > 0 && first_after < 0)
        first_after = sweep_delay[k];
      if (stage < 2) begin
        if (stage == 0 && sweep_written[k] != 0)
          fail($sformatf("%s sweep of segment %0d: %0d taps written before the last tail beat was read",
                         sweep_cause, segment, sweep_written[k]));
        if (sweep_written[k] < previous_written || sweep_written[k] > previous_written + 1)
          fail($sformatf("%s sweep of segment %0d: %0d taps written at delay %0d, %0d at the delay before",
                         sweep_cause, segment, sweep_written[k], sweep_delay[k], previous_written));
        previous_written = sweep_written[k];
      end
      previous_stage = stage;
    end
    if (sweep_index.size() == 0 || sweep_index[0] != segment)
      fail($sformatf("%s sweep of segment %0d starts after the last tail beat was read", sweep_cause, segment));
    if (stage != last_stage)
      fail($sformatf("%s sweep of segment %0d ends before the partition is done with the tail", sweep_cause,
                     segment));
    if (segment < 3 && previous_written == 0)
      fail($sformatf("%s sweep of segment %0d never reaches the writeback", sweep_cause, segment));
    $display("sweep %s, segment %0d: %0d delays, the first after the tail beat is %0d, at most %0d taps written",
             sweep_cause, segment, sweep_index.size(), first_after, previous_written);
    sweep_delay.delete();
    sweep_index.delete();
    sweep_written.delete();
  endfunction

  // Frames back to back, each sof in the sample cycle after the last tail beat of the frame before. The first
  // frame that follows arms at its beat 4 with S at 28, as the top's rate case does, so its first pulses arrive
  // while segment 3 of the frame before is still being written back.
  localparam int FOLLOW_START = 28;
  localparam int FOLLOW_TIMING_BEAT = 4;

  // At 14.28 ns those pulses wait for the writeback, and since beats then come exactly as fast as the partition
  // reads them, about 5 beats stay in the FIFO for good. Later frames therefore arm at beat 12 with S at 40. At
  // beat 4 the partition is still reading the frame before and refuses the timing, and with S at 28 a beat is lost.
  localparam int LATE_FOLLOW_START = 40;
  localparam int LATE_FOLLOW_TIMING_BEAT = 12;

  bit rate_figure = 1'b0;
  real min_beat_rate = 0.0;
  bit rate_measured = 1'b0;

  task automatic stream_frames(input frame_t first, input int count);
    frame_t f;
    int pushed;
    int sof_beat;
    int last;
    int lost_at_start;
    int beats;
    real rate;

    stream_sof_time.delete();
    stream_tail_time.delete();
    stream_sof_count.delete();
    stream_tail_count.delete();
    wait_beat_queue_empty();
    wait_reads_done();
    lost_at_start = int'(stat_lost);
    frames_complete = 0;
    finishing_done = 1'b0;
    beats_driven = 0;
    pushed = 0;
    stream_on = 1'b1;

    for (int k = 0; k < count; k++) begin
      f = first;
      f.frame = (first.frame + k) % 16;
      f.offset = (first.offset + 3 * k) % 8;

      // The windows of a segment are taken from the frame buffer as its last pulse goes out, so the next frame
      // is built only once the last pulse of this one has left the queue. Its 8 tail beats are still queued.
      if (k > 0) begin
        f.start = k == 1 ? FOLLOW_START : LATE_FOLLOW_START;
        f.timing_beat = k == 1 ? FOLLOW_TIMING_BEAT : LATE_FOLLOW_TIMING_BEAT;
        while (beat_queue.size() > 8)
          @(posedge smp_clk);
        if (beat_queue.size() == 0)
          fail($sformatf("bench: the beats ran out before frame %0d of the stream", k));
      end
      build_frame(f);
      if (k == 0) begin
        @(negedge core_clk);
        cfg_words = 7'(f.words);
        cfg_gap = 8'(f.gap);
        cfg_shift = 2'(f.shift);
        pol_gaps = f.pol_gaps;
        read_mode = f.read_mode;
      end
      last = k == count - 1 ? frame_length - 1 : seg_tail_beat[3];

      // Beats up to S, so that they keep coming while the timing arms the partition
      sof_beat = pushed;
      push_frame_beats(f, 0, f.start - 1);
      pushed += f.start;
      wait_beats_driven(sof_beat + f.timing_beat, "before the timing of a streamed frame");

      // The frame before is complete once its last tail beat is read, and its segment 3 may still be written back
      if (k > 0 && frame_live) begin
        if (live_next_segment != 3 || !tail_driven[3])
          fail($sformatf("frame %0d: %0d segments done at the timing of the next frame", live_frame,
                         live_next_segment));
        finishing = 1'b1;
        finishing_frame = live_frame;
        finishing_bank = live_bank;
        finishing_tail = tail_cycle[3];
        frame_live = 1'b0;
        next_bank = 1 - live_bank;
      end
      timing_accepted(f.frame, f.start, f.offset);
      push_words(f.frame);
      push_frame_beats(f, f.start, last);
      pushed += last - f.start + 1;
    end

    // The last frame
    wait_frame_over((frame_length + 200) * 3 + 2000, "end of the stream");
    wait_disarmed("after the stream");
    wait_beat_queue_empty();
    wait_reads_done();
    wait_cycles(20);
    stream_on = 1'b0;

    // Rate of each complete frame, from the beats driven between its sof and its last tail beat
    if (frames_complete != count)
      fail($sformatf("%0d of the %0d streamed frames complete", frames_complete, count));
    if (int'(stat_lost) != lost_at_start)
      fail($sformatf("stat_lost went from %0d to %0d over the stream", lost_at_start, stat_lost));
    if (stream_sof_time.size() != count || stream_tail_time.size() != count)
      fail($sformatf("bench: %0d sofs and %0d last tail beats driven for %0d frames", stream_sof_time.size(),
                     stream_tail_time.size(), count));
    for (int k = 0; k < frames_complete && k < stream_tail_time.size() && k < stream_sof_time.size(); k++) begin
      beats = stream_tail_count[k] - stream_sof_count[k] + 1;
      rate = beats * 1000.0 / (stream_tail_time[k] - stream_sof_time[k] + smp_period);
      $display("stream frame %0d: %0d beats in %.2f ns, %.2f Mbeat/s", k, beats,
               stream_tail_time[k] - stream_sof_time[k] + smp_period, rate);
      if (int'(stat_lost) == lost_at_start) begin
        if (!rate_measured || rate < min_beat_rate)
          min_beat_rate = rate;
        rate_measured = 1'b1;
      end
    end
  endtask

  // Power-on
  task automatic power_on();
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    in_core_reset = 1'b1;
    for (int a = 0; a < bank_words; a++) begin
      bank_known[0][a] = 1'b0;
      bank_known[1][a] = 1'b0;
    end
    wait_cycles(6);
    @(negedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 1'b1;
    core_release();
    wait_cycles(10);
  endtask

  // Runs

  // Steps between frames

  // Timings with no sof read since the last reset, lost beat or abort
  task automatic refused_without_sof(input int count);
    wait_beat_queue_empty();
    for (int i = 0; i < count; i++)
      timing_refused(i % 16, 4000 + i, i % 8, "no sof since reset, lost beat or abort");
  endtask

  // Every sof ends the frame armed before it, so the counter reaches its ceiling
  task automatic abort_loop(input int count);
    int limit;
    wait_beat_queue_empty();
    cfg_words = 7'd2;
    cfg_gap = 8'd64;
    abort_mask = 4'b0001;
    for (int i = 0; i <= count; i++) begin
      beats_driven = 0;
      push_beat(make_beat(DATA_RANDOM), 1'b1, frame_live ? MARK_CAUSE : MARK_NONE);
      for (int b = 1; b < 4; b++)
        push_beat(make_beat(DATA_RANDOM), 1'b0, MARK_NONE);
      wait_beats_driven(4, "abort loop");
      limit = cycle + ABORT_WINDOW;
      while (frame_live && cycle < limit)
        @(negedge core_clk);
      if (frame_live) begin
        fail("sof while armed gave no seg_abort");
        frame_live = 1'b0;
      end
      if (i == count)
        break;
      wait_disarmed("abort loop");
      timing_accepted(i % 16, 600 + i, i % 8);
    end
    wait_disarmed("end of the abort loop");
    wait_cycles(10);
    check_counters("abort loop");
  endtask

  // With the core clock held the FIFO keeps exactly 8 beats and loses every later one
  task automatic exact_loss(input int count);
    wait_beat_queue_empty();
    push_beat(make_beat(DATA_RANDOM), 1'b1, MARK_NONE);
    for (int b = 1; b < 10; b++)
      push_beat(make_beat(DATA_RANDOM), 1'b0, MARK_NONE);
    wait_beat_queue_empty();
    wait_cycles(60);
    core_running = 1'b0;
    expected_lost += count - 8;
    lost_ceiling += count - 8;
    if (count > 1000)
      smp_period = 4.0;
    for (int b = 0; b < count; b++)
      push_beat(make_beat(DATA_RANDOM), 1'b0, MARK_NONE);
    wait_beat_queue_empty();
    wait_smp_cycles(4);
    smp_period = 16.02;
    wait_smp_cycles(4);
    core_running = 1'b1;
    wait_cycles(40);
    check_counters($sformatf("%0d beats into a held FIFO", count));
  endtask

  // Receive reset while unarmed, which clears stat_lost
  task automatic idle_sample_reset();
    wait_beat_queue_empty();
    sample_reset(5);
    sample_settle();
    check_counters("after smp_rst_n");
  endtask

  // Core reset while unarmed, which clears the counters and restarts the bank order
  task automatic idle_core_reset();
    wait_beat_queue_empty();
    wait_reads_done();
    core_reset(5);
    core_release();
    wait_cycles(10);
    check_counters("after core_rst_n");
  endtask

  // Beats during smp_rst_n and in cycles 1 and 2 after it carry sof and are dropped, cycle 3 stays idle
  task automatic sample_reset_cycles();
    wait_beat_queue_empty();
    @(negedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 1'b0;
    counters_may_drop = 1'b1;
    for (int b = 0; b < 6; b++)
      push_beat(make_beat(DATA_RANDOM), 1'b1, MARK_NONE);
    wait_beat_queue_empty();
    @(negedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 1'b1;
    push_beat(make_beat(DATA_RANDOM), 1'b1, MARK_NONE);
    push_beat(make_beat(DATA_RANDOM), 1'b1, MARK_NONE);
    push_idle(1, MARK_NONE);
    for (int b = 0; b < 12; b++)
      push_beat(make_beat(DATA_RANDOM), 1'b0, MARK_NONE);
    expected_lost = 0;
    lost_ceiling = 0;
    wait_beat_queue_empty();
    wait_cycles(10);
    timing_refused(11, 3000, 2, "sof only in smp cycles 1 and 2");
    sample_settle();
    check_counters("smp_rst_n cycles");
  endtask

  // Timings and reads in core cycles 1 and 2 are ignored and those of cycle 4 taken
  task automatic core_reset_cycles();
    int release_at;
    wait_beat_queue_empty();
    wait_reads_done();
    core_reset(6);
    for (int b = 0; b < 4; b++)
      push_beat(make_beat(DATA_RANDOM), 1'b1, MARK_NONE);
    wait_beat_queue_empty();
    @(negedge core_clk);
    release_at = cycle + 1;
    for (int k = 1; k <= 4; k++) begin
      if (k == 3)
        continue;
      pre_schedule.push_back('{edge_index: release_at + k, frame: k, start: 3000, offset: k});
      read_forced.push_back('{edge_index: release_at + k, bank: 1'(k), address: 7 * k, answered: k == 4});
    end
    expected_missed = 1;
    core_release();
    wait_cycles(20);
    check_counters("core_rst_n cycles");
    timing_refused(12, 3000, 5, "sof only during core_rst_n");
  endtask

  // Every known word of both banks, which no reset clears
  task automatic read_banks();
    wait_reads_done();
    for (int a = 0; a < bank_words; a++) begin
      if (bank_known[0][a])
        read_wanted.push_back('{bank: 1'b0, address: a});
      if (bank_known[1][a])
        read_wanted.push_back('{bank: 1'b1, address: a});
    end
    wait_reads_done();
  endtask

  // Run plans. Each kind of step has one call site in the dispatcher, because the simulator inlines tasks.

  localparam int STEP_FRAME = 0;
  localparam int STEP_COUNTERS = 1;
  localparam int STEP_REFUSED = 2;
  localparam int STEP_ABORT_LOOP = 3;
  localparam int STEP_LOST = 5;
  localparam int STEP_SMP_RESET = 6;
  localparam int STEP_CORE_RESET = 7;
  localparam int STEP_SMP_RESET_CYCLES = 8;
  localparam int STEP_CORE_RESET_CYCLES = 9;
  localparam int STEP_READ_BANKS = 10;
  localparam int STEP_FAST_BEATS = 11;
  localparam int STEP_SWEEP_END = 12;
  localparam int STEP_WRITEBACK_CUT = 13;
  localparam int STEP_STREAM = 14;

  typedef struct {
    int kind;
    frame_t frame;
    int count;
  } step_t;

  step_t plan [$];

  function automatic void plan_frame(input frame_t f);
    step_t step;
    step.kind = STEP_FRAME;
    step.frame = f;
    step.count = 0;
    plan.push_back(step);
  endfunction

  function automatic void plan_step(input int kind, input int count);
    step_t step;
    step.kind = kind;
    step.frame = plain_frame(2, 64, 0, 20, 0, 0);
    step.count = count;
    plan.push_back(step);
  endfunction

  function automatic void plan_frames();
    frame_t f;

    // Plain frame with discarded words around arming
    f = plain_frame(2, 40, 0, 20, 0, 3);
    f.junk = 1'b1;
    plan_frame(f);
    plan_step(STEP_COUNTERS, 0);

    f = plain_frame(3, 57, 1, 37, 5, 4);
    f.data_kind = DATA_EDGE;
    f.pol_gaps = 1'b1;
    f.idle_percent = 10;
    f.tail_pause = 1'b1;
    f.read_mode = READ_OTHER;
    plan_frame(f);

    // First word after S, the beats wait in the FIFO
    f = plain_frame(2, 64, 2, 300, 7, 5);
    f.pol_kind = POL_ZERO;
    f.pol_wait = 4;
    f.junk = 1'b1;
    f.read_mode = READ_LIVE;
    f.timing_beat = 250;
    plan_frame(f);

    f = plain_frame(5, 83, 3, 25, 3, 6);
    f.pol_gaps = 1'b1;
    f.idle_percent = 5;
    f.tail_pause = 1'b1;
    f.event_kind = EVENT_SECOND_TIMING;
    f.event_beat = 200;
    plan_frame(f);

    f = plain_frame(3, 200, 0, 44, 6, 7);
    f.data_kind = DATA_EDGE;
    f.pol_kind = POL_ONES;
    f.pol_wait = 2;
    f.junk = 1'b1;
    f.read_mode = READ_OTHER;
    plan_frame(f);

    f = plain_frame(12, 40, 1, 1100, 1, 8);
    f.idle_percent = 3;
    f.timing_beat = 1050;
    plan_frame(f);

    f = plain_frame(17, 57, 2, 18, 2, 9);
    f.pol_gaps = 1'b1;
    f.junk = 1'b1;
    f.read_mode = READ_LIVE;
    plan_frame(f);

    f = plain_frame(2, 41, 3, 23, 4, 15);
    f.data_kind = DATA_EDGE;
    f.tail_pause = 1'b1;
    plan_frame(f);
    plan_step(STEP_COUNTERS, 0);
  endfunction

  function automatic void plan_scale();
    frame_t f;

    // Full scale saturates 16 bits with shift 0
    f = plain_frame(34, 64, 0, 30, 0, 1);
    f.data_kind = DATA_FULL_POS;
    f.pol_kind = POL_ONES;
    plan_frame(f);

    f = plain_frame(34, 40, 0, 30, 3, 2);
    f.data_kind = DATA_FULL_NEG;
    f.pol_kind = POL_ONES;
    f.pol_gaps = 1'b1;
    plan_frame(f);

    f = plain_frame(34, 57, 1, 22, 6, 3);
    f.data_kind = DATA_FULL_POS;
    f.pol_kind = POL_ZERO;
    plan_frame(f);

    f = plain_frame(34, 64, 0, 40, 2, 4);
    f.data_kind = DATA_EDGE;
    f.read_mode = READ_OTHER;
    plan_frame(f);

    // Standard 4,096-pulse segments fill the 18-bit range
    f = plain_frame(0, 64, 2, 28, 5, 5);
    f.data_kind = DATA_FULL_NEG;
    f.pol_kind = POL_ZERO;
    plan_frame(f);
    plan_step(STEP_COUNTERS, 0);
  endfunction

  function automatic void plan_aborts();
    frame_t f;

    f = plain_frame(2, 64, 1, 30, 1, 2);
    plan_frame(f);

    // sof before S, in segment 1, in the gap after segment 1 and in the writeback of segment 2
    f = plain_frame(2, 64, 0, 60, 2, 3);
    f.event_kind = EVENT_SOF;
    f.event_beat = 45;
    f.timing_beat = 30;
    f.abort_index = 0;
    plan_frame(f);
    f = plain_frame(2, 64, 0, 40, 3, 4);
    f.event_kind = EVENT_SOF;
    f.event_beat = 40 + 128 + 30;
    f.abort_index = 1;
    plan_frame(f);
    f = plain_frame(2, 64, 0, 25, 4, 5);
    f.event_kind = EVENT_SOF;
    f.event_beat = 25 + 128 + 63 + 60;
    f.done_before = 1;
    f.abort_index = 2;
    plan_frame(f);
    f = plain_frame(2, 64, 0, 22, 5, 6);
    f.event_kind = EVENT_SOF;
    f.event_beat = 22 + 2 * 128 + 63 + 8 + 10;
    f.abort_index = 3;
    f.read_mode = READ_LIVE;
    plan_frame(f);
    f = plain_frame(2, 64, 0, 30, 6, 7);
    f.read_mode = READ_LIVE;
    plan_frame(f);

    // sof in the tail of segment 1, and in place of the last tail beat of segment 3. The partition names
    // segment 0 for the second, which the edges run reports.
    f = plain_frame(2, 64, 2, 30, 3, 7);
    f.event_kind = EVENT_SOF;
    f.event_beat = 30 + 128 + 63 + 4;
    f.abort_index = 1;
    plan_frame(f);
    f = plain_frame(2, 64, 2, 40, 4, 0);
    f.event_kind = EVENT_SOF;
    f.event_beat = 40 + 3 * 128 + 63 + 8;
    f.abort_index = 3;
    f.abort_also = 0;
    f.read_mode = READ_LIVE;
    plan_frame(f);
    f = plain_frame(2, 64, 2, 40, 5, 1);
    plan_frame(f);

    // FIFO empty. Beats 28 cycles of smp_clk apart arrive 62.8 core cycles apart, so the FIFO is never empty
    // for 64, and a pause of 100 is enough.
    f = plain_frame(3, 57, 2, 30, 0, 8);
    f.event_kind = EVENT_PAUSE;
    f.event_beat = 30 + 50;
    f.event_length = 27;
    plan_frame(f);
    f = plain_frame(3, 57, 2, 30, 7, 9);
    f.event_kind = EVENT_PAUSE;
    f.event_beat = 30 + 153 + 40;
    f.event_length = 100;
    f.abort_index = 1;
    plan_frame(f);
    plan_step(STEP_REFUSED, 2);
    f = plain_frame(2, 64, 0, 21, 1, 1);
    f.timing_beat = 12;
    f.exact_timing = 1'b1;
    f.event_kind = EVENT_EMPTY_ARMED;
    f.abort_index = 0;
    plan_frame(f);
    plan_step(STEP_REFUSED, 1);

    // Armed and stalled for polarity, one beat is lost
    f = plain_frame(2, 40, 1, 26, 3, 10);
    f.event_kind = EVENT_STALL;
    f.abort_index = 0;
    plan_frame(f);
    plan_step(STEP_REFUSED, 1);
    plan_step(STEP_COUNTERS, 0);

    // Receive reset in segment 3
    f = plain_frame(2, 57, 3, 24, 1, 11);
    f.event_kind = EVENT_SMP_RESET;
    f.event_beat = 24 + 3 * 121 + 20;
    f.event_length = 5;
    f.abort_index = 3;
    plan_frame(f);
    plan_step(STEP_REFUSED, 1);

    // Timing exactly at the beats read
    f = plain_frame(2, 40, 2, 13, 4, 12);
    f.timing_beat = 12;
    f.exact_timing = 1'b1;
    f.pol_gaps = 1'b1;
    plan_frame(f);

    // Core reset in segment 1, then the bank order starts again
    f = plain_frame(3, 64, 1, 28, 2, 13);
    f.event_kind = EVENT_CORE_RESET;
    f.event_beat = 28 + 160 + 40;
    f.event_length = 4;
    plan_frame(f);
    f = plain_frame(2, 64, 1, 30, 5, 14);
    plan_frame(f);

    plan_step(STEP_ABORT_LOOP, 258);
    plan_step(STEP_COUNTERS, 0);
  endfunction

  // Cases at the edges of the rules that the aborts run keeps away from
  function automatic void plan_edges();
    frame_t f;

    // sof in place of the last tail beat of segments 1 and 3, whose windows are not yet complete
    f = plain_frame(2, 64, 1, 30, 1, 2);
    f.event_kind = EVENT_SOF;
    f.event_beat = 30 + 128 + 63 + 8;
    f.abort_index = 1;
    plan_frame(f);
    f = plain_frame(2, 64, 1, 30, 2, 3);
    f.event_kind = EVENT_SOF;
    f.event_beat = 30 + 3 * 128 + 63 + 8;
    f.abort_index = 3;
    plan_frame(f);

    // A sof ends the armed frame just before its S, and the next frame starts 20 beats after that sof
    f = plain_frame(2, 64, 1, 60, 4, 4);
    f.event_kind = EVENT_SOF;
    f.timing_beat = 30;
    f.event_beat = 55;
    f.abort_index = 0;
    plan_frame(f);
    f = plain_frame(2, 64, 1, 20, 5, 5);
    plan_frame(f);

    // A frame armed and ended two beats later by a sof, by smp_rst_n or by an empty FIFO keeps the bank
    // choice, so the frame after it writes the aborted frame's bank and the bank of the last complete
    // frame keeps its windows. Segments and gaps are the shortest, as where a sum at the top still reads
    // that bank.
    f = plain_frame(2, 40, 2, 28, 3, 6);
    plan_frame(f);
    f = plain_frame(2, 40, 2, 40, 6, 7);
    f.event_kind = EVENT_SOF;
    f.event_beat = f.timing_beat + 2;
    f.abort_index = 0;
    plan_frame(f);
    f = plain_frame(2, 40, 2, 28, 1, 8);
    plan_frame(f);
    plan_step(STEP_READ_BANKS, 0);

    f = plain_frame(2, 40, 1, 28, 2, 9);
    plan_frame(f);
    f = plain_frame(2, 40, 1, 40, 5, 10);
    f.event_kind = EVENT_SMP_RESET;
    f.event_beat = f.timing_beat + 2;
    f.event_length = 5;
    f.abort_index = 0;
    plan_frame(f);
    f = plain_frame(2, 40, 1, 28, 7, 11);
    plan_frame(f);
    plan_step(STEP_READ_BANKS, 0);

    // The bank choice is 1 here, and core_rst_n alone brings it back to 0 after an abort
    f = plain_frame(2, 40, 0, 21, 1, 12);
    f.timing_beat = 12;
    f.event_kind = EVENT_EMPTY_ARMED;
    f.abort_index = 0;
    plan_frame(f);
    plan_step(STEP_CORE_RESET, 0);
    f = plain_frame(2, 40, 0, 28, 4, 13);
    plan_frame(f);
    plan_step(STEP_READ_BANKS, 0);
    plan_step(STEP_COUNTERS, 0);
  endfunction

  function automatic void plan_resets();
    frame_t f;

    f = plain_frame(2, 64, 1, 30, 1, 2);
    plan_frame(f);
    plan_step(STEP_SMP_RESET_CYCLES, 0);
    f = plain_frame(3, 40, 0, 21, 3, 3);
    f.smp_reset_first = 4;
    plan_frame(f);
    plan_step(STEP_CORE_RESET_CYCLES, 0);
    plan_step(STEP_READ_BANKS, 0);
    f = plain_frame(2, 57, 2, 19, 6, 4);
    plan_frame(f);
    plan_step(STEP_READ_BANKS, 0);
  endfunction

  function automatic void plan_lost();
    frame_t f;

    plan_step(STEP_LOST, 300);
    plan_step(STEP_REFUSED, 1);
    f = plain_frame(2, 64, 1, 30, 1, 2);
    plan_frame(f);
    plan_step(STEP_SMP_RESET, 0);
    plan_step(STEP_LOST, 40);
    plan_step(STEP_CORE_RESET, 0);
    plan_step(STEP_REFUSED, 262);
    plan_step(STEP_LOST, 65560);
    f = plain_frame(2, 40, 3, 20, 7, 3);
    plan_frame(f);
    plan_step(STEP_COUNTERS, 0);
  endfunction

  function automatic void plan_tails();
    frame_t f;

    // Both banks full of known words
    f = plain_frame(2, 64, 1, 30, 1, 1);
    plan_frame(f);
    f = plain_frame(2, 64, 1, 30, 2, 2);
    plan_frame(f);

    // Delays count in core cycles from the beat two before the last tail beat. A lost beat is made by holding
    // the core clock, and the smp_rst_n after it clears stat_lost, which the bench cannot predict exactly.
    for (int kind = EVENT_TAIL_RESET; kind <= EVENT_TAIL_HOLD; kind++) begin
      for (int segment = 0; segment < 4; segment++) begin
        for (int delay = 0; delay < 16; delay++) begin
          f = plain_frame(2, 64, 1, 30, delay % 8, delay % 16);
          f.aligned = 1'b1;
          f.event_kind = kind;
          f.event_beat = 30 + segment * 128 + 63 + 8 - 1;
          f.event_delay = delay;
          f.event_length = 5;
          f.abort_index = segment;
          f.abort_also = (segment + 1) % 4;
          plan_frame(f);
          if (kind == EVENT_TAIL_HOLD)
            plan_step(STEP_SMP_RESET, 0);
        end
        plan_step(STEP_SWEEP_END, segment);
      end
    end
    plan_step(STEP_COUNTERS, 0);
  endfunction

  // Each frame hands SEG_CFG on to the next one as soon as it disarms, and every shift differs from the one
  // before. The full-scale frame saturates its words at shift 0 and not at the shift after it.
  localparam int SEG_CFG_FRAMES = 6;

  function automatic void plan_seg_cfg();
    frame_t f;
    int words [SEG_CFG_FRAMES] = '{2, 3, 2, 4, 34, 3};
    int gaps [SEG_CFG_FRAMES] = '{40, 57, 64, 45, 64, 71};
    int shifts [SEG_CFG_FRAMES] = '{0, 2, 1, 3, 0, 2};
    int next;
    for (int k = 0; k < SEG_CFG_FRAMES; k++) begin
      next = (k + 1) % SEG_CFG_FRAMES;
      f = plain_frame(words[k], gaps[k], shifts[k], 24 + 3 * k, (5 * k + 2) % 8, k + 1);
      f.after_words = words[next];
      f.after_gap = gaps[next];
      f.after_shift = shifts[next];
      if (words[k] == 34) begin
        f.data_kind = DATA_FULL_POS;
        f.pol_kind = POL_ONES;
      end else if (k % 2 == 1) begin
        f.data_kind = DATA_EDGE;
        f.read_mode = READ_LIVE;
      end
      plan_frame(f);
    end
    plan_step(STEP_COUNTERS, 0);
  endfunction

  // Frames ended in the segment 3 writeback of the complete frame before them, beat by beat from past the end of
  // that writeback down to 8 beats after their sof, and twice by smp_rst_n. An end at beat 17 or earlier falls
  // while taps below TAPS are written, a later one while the taps that are always 0 are.
  localparam int CUT_FIRST = 8;
  localparam int CUT_LAST = 30;
  localparam int CUT_RESETS [2] = '{24, 12};

  function automatic void plan_cut(input int index, input int beat, input int kind);
    step_t step;
    step.kind = STEP_WRITEBACK_CUT;
    step.frame = plain_frame(2, 40, 2, 28, index % 8, (2 * index) % 16);
    step.frame.timing_beat = 14;
    step.frame.event_kind = kind;
    step.frame.event_beat = beat;
    step.frame.event_length = 3;
    step.count = 0;
    plan.push_back(step);
  endfunction

  function automatic void plan_writeback_cuts();
    int index;
    index = 0;
    plan_cut(index++, CUT_LAST + 2, EVENT_SOF);
    for (int beat = CUT_LAST; beat >= CUT_FIRST; beat--) begin
      plan_cut(index++, beat, EVENT_SOF);
      if (beat == CUT_RESETS[0] || beat == CUT_RESETS[1])
        plan_cut(index++, beat, EVENT_SMP_RESET);
    end
    plan_step(STEP_COUNTERS, 0);
  endfunction

  function automatic void plan_stream(input frame_t f, input int count);
    step_t step;
    step.kind = STEP_STREAM;
    step.frame = f;
    step.count = count;
    plan.push_back(step);
  endfunction

  // Full-size frames at the standard SEG_CFG, with reads of both banks in 30 % of the cycles besides the window
  // reads. The workload lets the polarity words come with gaps, as the broadcast paces them.
  localparam int RATE_FRAMES = 3;
  localparam int WORKLOAD_FRAMES = 3;

  function automatic void plan_rate();
    frame_t f;
    f = plain_frame(0, 64, 2, 40, 1, 1);
    plan_stream(f, RATE_FRAMES);
    plan_step(STEP_COUNTERS, 0);
  endfunction

  function automatic void plan_workload();
    frame_t f;
    f = plain_frame(0, 64, 2, 60, 5, 6);
    f.pol_gaps = 1'b1;
    plan_stream(f, WORKLOAD_FRAMES);
    plan_step(STEP_COUNTERS, 0);
  endfunction

  task automatic run_plan();
    step_t step;
    while (plan.size() > 0) begin
      step = plan.pop_front();
      case (step.kind)
        STEP_FRAME: run_frame(step.frame);
        STEP_COUNTERS: check_counters("counters");
        STEP_REFUSED: refused_without_sof(step.count);
        STEP_ABORT_LOOP: abort_loop(step.count);
        STEP_LOST: exact_loss(step.count);
        STEP_SMP_RESET: idle_sample_reset();
        STEP_CORE_RESET: idle_core_reset();
        STEP_SMP_RESET_CYCLES: sample_reset_cycles();
        STEP_CORE_RESET_CYCLES: core_reset_cycles();
        STEP_READ_BANKS: read_banks();
        STEP_FAST_BEATS: smp_period = 14.4;
        STEP_SWEEP_END: check_sweep(step.count);
        STEP_WRITEBACK_CUT: writeback_cut(step.frame);
        STEP_STREAM: stream_frames(step.frame, step.count);
        default: fail($sformatf("bench: unknown step %0d", step.kind));
      endcase
    end
  endtask

  // Watchdog
  initial begin
    #1;
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.14;
    power_on();

    case (test_name)
      "workload": begin
        watchdog_ns = 1200000.0;
        random_state = 32'h3c0ffee5;
        plan_workload();
      end
      "rate": begin
        watchdog_ns = 1000000.0;
        random_state = 32'h14280a7e;
        smp_period = 14.28;
        rate_figure = 1'b1;
        plan_rate();
      end
      "frames": begin
        watchdog_ns = 600000.0;
        random_state = 32'h1f2e3d4c;
        plan_frames();
        plan_step(STEP_FAST_BEATS, 0);
        plan_frames();
      end
      "scale": begin
        watchdog_ns = 900000.0;
        random_state = 32'h0badcafe;
        plan_scale();
      end
      "aborts": begin
        watchdog_ns = 300000.0;
        random_state = 32'h600dfeed;
        plan_aborts();
      end
      "edges": begin
        watchdog_ns = 200000.0;
        random_state = 32'h4ea4a11;
        plan_edges();
      end
      "tails": begin
        watchdog_ns = 2000000.0;
        random_state = 32'h7a11ab07;
        plan_tails();
      end
      "resets": begin
        watchdog_ns = 300000.0;
        random_state = 32'h7e57ab1e;
        plan_resets();
      end
      "wb_abort": begin
        watchdog_ns = 500000.0;
        random_state = 32'h0e2ab047;
        plan_writeback_cuts();
      end
      "lost": begin
        watchdog_ns = 900000.0;
        random_state = 32'h10571057;
        plan_lost();
      end
      "seg_cfg": begin
        watchdog_ns = 300000.0;
        random_state = 32'h5e6cf601;
        plan_seg_cfg();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    run_plan();
    if (test_name == "seg_cfg" && config_changes != SEG_CFG_FRAMES)
      fail($sformatf("SEG_CFG changed after %0d of %0d frames", config_changes, SEG_CFG_FRAMES));

    if (rate_figure && !rate_measured)
      fail("no frame of the rate run was complete without a lost beat");

    wait_cycles(20);
    $display("run %s: %0d windows, %0d reads (%0d waited for a writeback, at most %0d outstanding), %0d words compared, %0d aborts, %0d frames on the bank of an aborted one, %0d cycles",
             test_name, windows_checked, reads_checked, reads_waited, most_outstanding, words_checked, abort_count,
             frames_after_abort, cycle);
    if (rate_figure && rate_measured)
      $display("FIGURE beat_rate_mbeat_s %.2f", min_beat_rate);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
