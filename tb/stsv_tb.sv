`timescale 1ns/1ps

// Self-checking top-level testbench of stsv_top
module stsv_tb;
  import stsv_tb_pkg::*;

  // Bench tolerances, in core cycles. The interface does not give the delay from rngN_valid to the
  // registers, so we allow EVENT_WINDOW cycles for EVENT, ANT_STAT and ANT_COUNT to follow a verdict,
  // and SUM_SETTLE cycles for the accepted-segment sum to reach the top bank.
  localparam int EVENT_WINDOW = 16;
  localparam int SUM_SETTLE = 2048;
  localparam int VERDICT_DEADLINE = 360;
  localparam int VERDICT_WAIT = 1500;
  localparam int ERROR_LIMIT = 60;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rx_clk [4] = '{default: 1'b0};
  logic core_rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic rx_rst_n [4] = '{default: 1'b1};

  // Power-on reset with a real falling edge before the first clock edge, so
  // that every flop with an asynchronous reset is cleared at once rather than
  // keeping its random start value until a clock edge finds the reset low
  initial begin : power_on_reset
    #0.001;
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rx_rst_n = '{default: 1'b0};
  end

  // Front ends and preamble timing
  logic rx_valid [4] = '{default: 1'b0};
  logic rx_sof [4] = '{default: 1'b0};
  logic [95:0] rx_beat [4] = '{default: '0};
  logic pre_valid [4] = '{default: 1'b0};
  logic [3:0] pre_frame [4] = '{default: '0};
  logic [17:0] pre_start [4] = '{default: '0};
  logic [2:0] pre_offset [4] = '{default: '0};

  // Polarity generator
  logic pol_valid = 1'b0;
  logic pol_first = 1'b0;
  logic [3:0] pol_frame = '0;
  logic [31:0] pol_data = '0;
  logic pol_ready;

  // Ranging controllers
  logic rng_valid [4];
  logic [3:0] rng_frame [4];
  logic [5:0] rng_index [4];
  logic [15:0] rng_phase [4];
  logic rng_verdict [4];

  // AXI4-Lite master
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // Test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [22:0] scan_in = '0;
  logic [22:0] scan_out;

  stsv_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .rx0_clk(rx_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_sof(rx_sof[0]),
    .rx0_beat(rx_beat[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_sof(rx_sof[1]),
    .rx1_beat(rx_beat[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_valid(rx_valid[2]),
    .rx2_sof(rx_sof[2]),
    .rx2_beat(rx_beat[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_valid(rx_valid[3]),
    .rx3_sof(rx_sof[3]),
    .rx3_beat(rx_beat[3]),
    .pre0_valid(pre_valid[0]),
    .pre0_frame(pre_frame[0]),
    .pre0_start(pre_start[0]),
    .pre0_offset(pre_offset[0]),
    .pre1_valid(pre_valid[1]),
    .pre1_frame(pre_frame[1]),
    .pre1_start(pre_start[1]),
    .pre1_offset(pre_offset[1]),
    .pre2_valid(pre_valid[2]),
    .pre2_frame(pre_frame[2]),
    .pre2_start(pre_start[2]),
    .pre2_offset(pre_offset[2]),
    .pre3_valid(pre_valid[3]),
    .pre3_frame(pre_frame[3]),
    .pre3_start(pre_start[3]),
    .pre3_offset(pre_offset[3]),
    .pol_valid(pol_valid),
    .pol_ready(pol_ready),
    .pol_first(pol_first),
    .pol_frame(pol_frame),
    .pol_data(pol_data),
    .rng0_valid(rng_valid[0]),
    .rng0_frame(rng_frame[0]),
    .rng0_index(rng_index[0]),
    .rng0_phase(rng_phase[0]),
    .rng0_verdict(rng_verdict[0]),
    .rng1_valid(rng_valid[1]),
    .rng1_frame(rng_frame[1]),
    .rng1_index(rng_index[1]),
    .rng1_phase(rng_phase[1]),
    .rng1_verdict(rng_verdict[1]),
    .rng2_valid(rng_valid[2]),
    .rng2_frame(rng_frame[2]),
    .rng2_index(rng_index[2]),
    .rng2_phase(rng_phase[2]),
    .rng2_verdict(rng_verdict[2]),
    .rng3_valid(rng_valid[3]),
    .rng3_frame(rng_frame[3]),
    .rng3_index(rng_index[3]),
    .rng3_phase(rng_phase[3]),
    .rng3_verdict(rng_verdict[3]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings and case data

  string test_name = "";
  string case_path = "";
  real core_period = 7.14;
  real rx_period [4] = '{default: 16.02};
  real rx_phase [4] = '{default: 0.0};
  bit fixed_rx_period = 1'b0;
  bit setup_done = 1'b0;

  // Behaviour that the case layout does not carry
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_READS = 1;
  localparam int TRAFFIC_ALL = 2;
  bit polarity_gaps = 1'b1;
  int traffic_mode = TRAFFIC_NONE;
  bit timing_together = 1'b0;

  // Runs whose verdicts rest on the frame protocol alone. The bench fails such a run when a timing reaches the
  // block less than TIMING_LEAD beats before its S, or the STS reaches the antennas that arm more than
  // STS_SPREAD beats apart, since the block need not give a verdict then.
  localparam int TIMING_LEAD = 24;
  localparam int STS_SPREAD = 64;
  bit protocol_checked = 1'b0;

  logic [31:0] case_mem [CASE_WORDS];
  int frame_count = 0;
  logic [31:0] seg_cfg_case = '0;
  logic [31:0] test_cfg_case = '0;
  logic [31:0] arm_cfg_case = '0;
  int seg_pulses = 0;
  int seg_gap = 0;
  int frame_words = 0;

  function automatic logic [31:0] frame_word(input int frame, input int offset);
    return case_mem[HEADER_WORDS + FRAME_WORDS * frame + offset];
  endfunction

  function automatic logic [31:0] antenna_word(input int frame, input int antenna, input int offset);
    return frame_word(frame, 16 + ANTENNA_WORDS * antenna + offset);
  endfunction

  function automatic logic [31:0] expected_flags(input int frame, input int antenna);
    return antenna_word(frame, antenna, 48);
  endfunction

  function automatic int frame_number(input int frame);
    return int'(frame_word(frame, 0) & 32'hF);
  endfunction

  function automatic int frame_event(input int frame);
    if (frame < 0 || frame >= frame_count)
      return EVENT_NONE;
    return int'(frame_word(frame, 4));
  endfunction

  // A frame that follows starts right after the last beat of the frame before it, which is either its
  // last tail beat or the end of a cut after its segment 0
  function automatic bit frame_follows(input int frame);
    if (frame < 1 || frame >= frame_count)
      return 1'b0;
    return frame_word(frame, 8) != FOLLOW_NONE;
  endfunction

  function automatic bit frame_cut_before(input int frame);
    if (frame < 1 || frame >= frame_count)
      return 1'b0;
    return frame_word(frame, 8) == FOLLOW_CUT;
  endfunction

  // A frame whose sof ends the frame before it after the beats that the frame before gives as its length
  function automatic bit frame_sof_before(input int frame);
    if (frame < 1 || frame >= frame_count)
      return 1'b0;
    return frame_word(frame, 8) == FOLLOW_SOF;
  endfunction

  // Antennas whose sums of this frame are read back in full while frames follow one another
  function automatic logic [3:0] readback_antennas(input int frame);
    if (frame < 0 || frame >= frame_count)
      return '0;
    return 4'(frame_word(frame, 12));
  endfunction

  // A frame's own SEG_CFG, or that of the case header
  function automatic logic [31:0] frame_seg_cfg(input int frame);
    if (frame >= 0 && frame < frame_count && frame_word(frame, 10) != 0)
      return frame_word(frame, 10);
    return seg_cfg_case;
  endfunction

  function automatic int frame_pulses(input int frame);
    logic [31:0] value;
    value = frame_seg_cfg(frame);
    return 32 * (value[6:0] == 0 ? 128 : int'(value[6:0]));
  endfunction

  function automatic int frame_gap(input int frame);
    logic [31:0] value;
    value = frame_seg_cfg(frame);
    return int'(value[15:8]);
  endfunction

  // Beats by which the last polarity word of a frame is held back past the beat of its first pulse, on every
  // antenna that sends beats
  function automatic int held_beats(input int frame);
    if (frame < 0 || frame >= frame_count)
      return 0;
    return int'(frame_word(frame, 13));
  endfunction

  // Core cycles from the handover of the held word of the frame before to the preamble timing of this one, or 0
  // when the timing follows its beat as usual
  function automatic int race_cycles(input int frame);
    if (frame < 1 || frame >= frame_count)
      return 0;
    return int'(frame_word(frame, 14));
  endfunction

  // Antenna that releases the polarity words of a paced frame, or -1
  function automatic int pace_antenna(input int frame);
    if (frame < 0 || frame >= frame_count)
      return -1;
    return int'(frame_word(frame, 9)) - 1;
  endfunction

  // Error reporting

  int error_count = 0;
  int max_latency = -1;
  real min_beat_rate = 0.0;
  bit rate_measured = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %t: %s", $realtime, message);
    if (error_count == ERROR_LIMIT)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void finish_run();
    if (traffic_mode != TRAFFIC_NONE)
      $display("traffic: %0d ANT_STAT reads within %0d cycles of a verdict, %0d EVENT bits read while open, %0d reads of a bank being summed, %0d sums read within %0d cycles before their verdict, %0d of them also after",
               reads_near_verdict, EVENT_WINDOW, event_reads_open, reads_of_bank_in_write, sums_read_before,
               SUM_BEFORE, sums_read_both_ways);
    if (traffic_mode == TRAFFIC_ALL && sums_read_both_ways == 0)
      fail("no sum had its area read both before it and after it");
    if (max_latency >= 0)
      $display("FIGURE verdict_latency_cycles %0d", max_latency);
    else
      fail("no verdict was measured in this run");
    if (rate_measured)
      $display("FIGURE beat_rate_mbeat_s %.2f", min_beat_rate);
    $display("errors: %0d", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Bench random numbers, one stream per process so that the draw order stays fixed
  logic [31:0] random_state [8] = '{32'h2545_F491, 32'h9E37_79B9, 32'h7F4A_7C15, 32'h1B87_3593,
                                    32'hCC9E_2D51, 32'h85EB_CA6B, 32'hC2B2_AE35, 32'h27D4_EB2F};

  function automatic int unsigned random_below(input int stream, input int unsigned limit);
    random_state[stream] = xorshift(random_state[stream]);
    return random_state[stream] % limit;
  endfunction

  localparam int RANDOM_POLARITY = 0;
  localparam int RANDOM_TRAFFIC = 1;
  localparam int RANDOM_ENGINE = 2;
  localparam int RANDOM_PREAMBLE = 3;
  localparam int RANDOM_IDLE = 4;

  // Clocks. axi_aclk is core_clk divided by two, both changed by one process so that their rising
  // edges fall in the same time step. Each rx clock runs from its own phase on an absolute time grid.

  int core_edges = 0;
  int rx_edges [4] = '{default: 0};

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      core_edges = core_edges + 1;
      core_clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  function automatic realtime rx_rise_time(input int antenna, input int edge_index);
    return rx_phase[antenna] + edge_index * rx_period[antenna];
  endfunction

  // First rising edge of an rx clock strictly after a given time
  function automatic int rx_edge_after(input int antenna, input realtime moment);
    int edge_index;
    edge_index = int'($floor((moment - rx_phase[antenna]) / rx_period[antenna])) + 1;
    if (edge_index < 0)
      edge_index = 0;
    while (rx_rise_time(antenna, edge_index) <= moment)
      edge_index++;
    while (edge_index > 0 && rx_rise_time(antenna, edge_index - 1) > moment)
      edge_index--;
    return edge_index;
  endfunction

  // A period asked for in rx_new_period starts at the next rising edge, and the grid moves with it
  real rx_new_period [4] = '{default: 0.0};

  for (genvar a = 0; a < 4; a++) begin : g_rx_clock
    initial begin
      int edge_index;
      wait (setup_done);
      edge_index = 0;
      forever begin
        #(rx_rise_time(a, edge_index) - $realtime);
        rx_edges[a] = edge_index;
        rx_clk[a] = 1'b1;
        if (rx_new_period[a] > 0.0) begin
          rx_phase[a] = $realtime - edge_index * rx_new_period[a];
          rx_period[a] = rx_new_period[a];
          rx_new_period[a] = 0.0;
        end
        #(rx_rise_time(a, edge_index) + rx_period[a] / 2.0 - $realtime);
        rx_clk[a] = 1'b0;
        edge_index++;
      end
    end
  end

  // Frame state shared by the drivers, the monitors and the main sequence

  int current_frame = -1;
  bit frame_live = 1'b0;
  bit power_on_release = 1'b0;
  bit monitors_on = 1'b0;

  int sof_edge [4] = '{default: 0};
  int beats_total [4] = '{default: 0};
  int last_pulse_beat [4] = '{default: 0};
  bit antenna_sending [4] = '{default: 1'b0};
  bit antenna_done [4] = '{default: 1'b0};
  int antenna_0_beat = -1;
  int antenna_beat [4] = '{default: -1};
  realtime first_beat_time [4] = '{default: 0.0};
  realtime last_beat_time [4] = '{default: 0.0};
  realtime take_time [4] = '{default: 0.0};
  bit take_known [4] = '{default: 1'b0};

  // Per-frame stimulus of each antenna
  int antenna_flags [4];
  int sts_start [4];
  int chip_offset [4];
  int sof_skew [4];
  logic [31:0] noise_state [4];
  int noise_amplitude [4];
  int path_count [4];
  int timing_beat [4];
  int path_delay [4][4];
  int path_amp_i [4][4][4];
  int path_amp_q [4][4][4];
  logic [31:0] sign_words [4][4][512];

  // Event of the current frame
  int event_kind = EVENT_NONE;
  int event_antenna = 0;
  int event_beat = 0;
  int event_length = 0;
  bit event_fired = 1'b0;
  realtime event_time = 0.0;
  bit event_finished = 1'b1;

  function automatic bit beats_stopped(input int antenna);
    return event_kind == EVENT_BEATS_STOP && event_antenna == antenna && event_fired;
  endfunction

  // rx resets in mid-frame and before the next frame's sof
  bit rx_event_started [4] = '{default: 1'b0};
  int rx_event_release [4] = '{default: 0};
  bit pulse_before_sof [4] = '{default: 1'b0};
  bit pulse_next_frame [4] = '{default: 1'b0};
  int release_edge [4] = '{default: -100};
  bit rx_reset_in_frame [4] = '{default: 1'b0};

  // Cut of a frame right after the last tail beat of its segment 0. The next CUT_BURST beats come
  // eight to every a + 1 core cycles on antenna a, far faster than a partition reads, so that the
  // FIFO, which holds eight beats, overflows from about a + 1 cycles after it has stored that tail
  // beat. CUT_IDLE cycles without beats follow, in which the partition reads what the FIFO holds.
  localparam int CUT_BURST = 10;
  localparam int CUT_IDLE = 4;
  real cut_saved_period [4] = '{default: 0.0};

  function automatic int cut_beat(input int antenna);
    return sts_start[antenna] + seg_pulses + 7;
  endfunction

  // Last tail beat of the last complete frame on each antenna, and whether the frame before this one armed
  // there and was ended by this frame's sof
  realtime tail_time [4] = '{default: 0.0};
  int tail_frame [4] = '{default: -1};
  bit ended_by_sof [4] = '{default: 1'b0};

  // Where a frame that followed a complete one at once was ended, counted from the last tail beat of that one
  function automatic void note_end(input int a, input int complete, input string cause);
    realtime since;
    if (tail_frame[a] != complete || !frame_follows(complete + 1))
      return;
    since = $realtime - tail_time[a];
    $display("note %t: %s on antenna %0d, %0d beats and %.1f core cycles after the last tail beat of frame %0d",
             $realtime, cause, a, int'(since / rx_period[a]), since / core_period, complete);
  endfunction

  // A false start on every antenna ahead of the frame: a sof, a preamble timing of the frame
  // before it and beats up to the frame's own sof, which ends it early
  localparam int DECOY_BEATS = 16;
  localparam int DECOY_TIMING_BEAT = 4;
  localparam int DECOY_START = 4000;
  int decoy_frame = -1;
  bit decoy_on = 1'b0;
  int decoy_edge [4] = '{default: 0};

  // Beats sent at a faster clock outside any frame, to overflow one FIFO
  int burst_left [4] = '{default: 0};
  int burst_sent [4] = '{default: 0};
  realtime burst_first [4] = '{default: 0.0};
  realtime burst_last [4] = '{default: 0.0};

  // What the partitions have seen, for the expected counts
  bit sof_since_reset [4] = '{default: 1'b0};
  bit timing_accepted [4] = '{default: 1'b0};
  int expected_refused [4] = '{default: 0};
  int expected_aborted [4] = '{default: 0};

  // Timings whose outcome the interface leaves open between refused and aborted
  int open_timings [4] = '{default: 0};
  bit core_reset_in_frame = 1'b0;
  realtime core_reset_times [$];

  // Preamble timings waiting for their core cycle
  typedef struct {
    realtime due;
    int frame;
    int start;
    int offset;
    int beat;
    bit probe;
    bit decoy;
    bit open;
  } timing_t;

  timing_t timing_queue [4][$];

  // Stimulus of one frame

  function automatic void prepare_frame(input int frame);
    logic [31:0] seed;
    logic [31:0] value;
    seg_pulses = frame_pulses(frame);
    seg_gap = frame_gap(frame);
    frame_words = 4 * seg_pulses / 32;
    for (int a = 0; a < 4; a++) begin
      antenna_flags[a] = int'(antenna_word(frame, a, 0));
      sts_start[a] = int'(antenna_word(frame, a, 1));
      chip_offset[a] = int'(antenna_word(frame, a, 2));
      sof_skew[a] = int'(antenna_word(frame, a, 3));
      noise_state[a] = antenna_word(frame, a, 4);
      noise_amplitude[a] = int'(antenna_word(frame, a, 5));
      path_count[a] = int'(antenna_word(frame, a, 6));
      timing_beat[a] = int'(antenna_word(frame, a, 7));
      beats_total[a] = sts_start[a] + 3 * seg_gap + 4 * seg_pulses + (frame_follows(frame + 1) ? 8 : 16);
      if (frame_cut_before(frame + 1))
        beats_total[a] = sts_start[a] + seg_pulses + 8 + CUT_BURST + CUT_IDLE;
      if (frame_sof_before(frame + 1))
        beats_total[a] = int'(frame_word(frame, 11));
      last_pulse_beat[a] = sts_start[a] + 3 * (seg_pulses + seg_gap) + seg_pulses - 1;
      if (path_count[a] > 4) begin
        fail($sformatf("case frame %0d antenna %0d: %0d paths", frame, a, path_count[a]));
        path_count[a] = 4;
      end
      for (int p = 0; p < path_count[a]; p++) begin
        path_delay[a][p] = int'(antenna_word(frame, a, 8 + 10 * p));
        seed = antenna_word(frame, a, 9 + 10 * p);
        if (seed == 0)
          seed = frame_word(frame, 1);
        for (int s = 0; s < 4; s++) begin
          path_amp_i[a][p][s] = int'(antenna_word(frame, a, 10 + 10 * p + s));
          path_amp_q[a][p][s] = int'(antenna_word(frame, a, 14 + 10 * p + s));
        end
        value = seed;
        for (int w = 0; w < frame_words; w++) begin
          value = xorshift(value);
          sign_words[a][p][w] = value;
        end
      end
    end
  endfunction

  function automatic logic [95:0] make_beat(input int antenna, input int beat);
    logic [95:0] result;
    logic [31:0] draw;
    int chip;
    int m;
    int pulse;
    int segment;
    int position;
    int bit_index;
    int sample_i;
    int sample_q;
    bit positive;
    for (int k = 0; k < 8; k++) begin
      chip = 8 * beat + k;
      draw = xorshift(noise_state[antenna]);
      noise_state[antenna] = draw;
      sample_i = noise_value(draw, noise_amplitude[antenna], 1'b0);
      sample_q = noise_value(draw, noise_amplitude[antenna], 1'b1);
      for (int p = 0; p < path_count[antenna]; p++) begin
        m = chip - 8 * sts_start[antenna] - chip_offset[antenna] - path_delay[antenna][p];
        if (m >= 0 && m % 8 == 0) begin
          pulse = m / 8;
          segment = pulse / (seg_pulses + seg_gap);
          position = pulse % (seg_pulses + seg_gap);
          if (segment < 4 && position < seg_pulses) begin
            bit_index = segment * seg_pulses + position;
            positive = sign_words[antenna][p][bit_index / 32][bit_index % 32];
            sample_i += positive ? path_amp_i[antenna][p][segment] : -path_amp_i[antenna][p][segment];
            sample_q += positive ? path_amp_q[antenna][p][segment] : -path_amp_q[antenna][p][segment];
          end
        end
      end
      sample_i = clamp_sample(sample_i);
      sample_q = clamp_sample(sample_q);
      result[12 * k +: 12] = {sample_i[5:0], sample_q[5:0]};
    end
    return result;
  endfunction

  // Front ends, one per antenna

  for (genvar a = 0; a < 4; a++) begin : g_front_end
    always @(posedge rx_clk[a]) begin
      int edge_index;
      int beat;
      int since_release;
      bit drive_valid;
      bit drive_sof;
      bit cut_now;
      logic [95:0] drive_beat;
      timing_t timing;
      edge_index = rx_edges[a];
      cut_now = frame_live && frame_cut_before(current_frame + 1);
      drive_valid = 1'b0;
      drive_sof = random_below(RANDOM_IDLE, 4) == 0;
      drive_beat = {random_state[RANDOM_IDLE], xorshift(random_state[RANDOM_IDLE]), ~random_state[RANDOM_IDLE]};

      // Power-on release
      if (power_on_release && !rx_rst_n[a] && !rx_event_started[a] && !pulse_before_sof[a] && current_frame < 0)
        rx_rst_n[a] <= 1'b1;

      // Reset pulse that ends three cycles before this frame's sof
      if (frame_live && pulse_before_sof[a]) begin
        if (edge_index == sof_edge[a] - 7) begin
          rx_rst_n[a] <= 1'b0;
          sof_since_reset[a] = 1'b0;
          rx_reset_in_frame[a] = 1'b1;
        end
        if (edge_index == sof_edge[a] - 3) begin
          rx_rst_n[a] <= 1'b1;
          release_edge[a] = edge_index;
          pulse_before_sof[a] = 1'b0;
        end
      end

      // False start, ended by the frame's own sof
      if (frame_live && decoy_on && antenna_flags[a] == 3 && edge_index >= decoy_edge[a] && edge_index < sof_edge[a]) begin
        beat = edge_index - decoy_edge[a];
        drive_valid = 1'b1;
        drive_sof = beat == 0;
        if (beat == 0 && rx_rst_n[a] && core_rst_n)
          sof_since_reset[a] = 1'b1;
        if (beat == DECOY_TIMING_BEAT) begin
          if (a == 0)
            $display("note %t: false start with a timing of frame %0d ahead of frame %0d", $realtime,
                     (frame_number(current_frame) + 15) % 16, frame_number(current_frame));
          timing.due = $realtime + rx_period[a];
          timing.frame = (frame_number(current_frame) + 15) % 16;
          timing.start = DECOY_START;
          timing.offset = random_state[RANDOM_IDLE] % 8;
          timing.beat = beat;
          timing.probe = 1'b0;
          timing.decoy = 1'b1;
          timing.open = 1'b0;
          timing_queue[a].push_back(timing);
        end
      end

      // Beats at the burst clock, without sof
      if (burst_left[a] > 0) begin
        drive_valid = 1'b1;
        drive_sof = 1'b0;
        if (burst_sent[a] == 0)
          burst_first[a] = $realtime;
        burst_last[a] = $realtime;
        burst_sent[a]++;
        burst_left[a]--;
      end

      // Frame schedule
      if (frame_live && !antenna_sending[a] && !antenna_done[a] && edge_index == sof_edge[a])
        antenna_sending[a] = 1'b1;
      if (antenna_sending[a]) begin
        beat = edge_index - sof_edge[a];
        if (a == 0)
          antenna_0_beat = beat;
        antenna_beat[a] = beat;
        if (antenna_flags[a][0] && !beats_stopped(a) && !(cut_now && beat > cut_beat(a) + CUT_BURST)) begin
          drive_valid = 1'b1;
          drive_sof = beat == 0;
          drive_beat = make_beat(a, beat);
          if (beat == 0 && rx_rst_n[a] && core_rst_n)
            sof_since_reset[a] = 1'b1;
        end

        // Fast beats of a cut, from the rx edge that stores its tail beat, and back to the own period
        // at the edge that stores the last of them
        if (cut_now && beat == cut_beat(a)) begin
          cut_saved_period[a] = rx_period[a];
          rx_new_period[a] = ((a + 1) * core_period + 0.01) / 8.0;
        end
        if (cut_now && beat == cut_beat(a) + CUT_BURST)
          rx_new_period[a] = cut_saved_period[a];
        if (beat == 0)
          first_beat_time[a] = $realtime;
        last_beat_time[a] = $realtime;
        if (antenna_flags[a][1] && beat == timing_beat[a] && race_cycles(current_frame) == 0) begin
          timing.due = $realtime + rx_period[a];
          timing.frame = frame_number(current_frame);
          timing.start = sts_start[a];
          timing.offset = chip_offset[a];
          timing.beat = beat;
          timing.probe = 1'b0;
          timing.decoy = 1'b0;
          timing.open = 1'b0;
          timing_queue[a].push_back(timing);
        end
        if (beat == last_pulse_beat[a]) begin
          take_time[a] = $realtime + rx_period[a] / 2.0;
          take_known[a] = 1'b1;
        end
        if (beat == last_pulse_beat[a] + 8 && antenna_flags[a][0]) begin
          tail_time[a] = $realtime;
          tail_frame[a] = current_frame;
        end
        if (beat == 0 && ended_by_sof[a])
          note_end(a, current_frame - 2, $sformatf("sof of frame %0d ends frame %0d", current_frame, current_frame - 1));
        if (a == 0 && event_kind != EVENT_NONE && beat == event_beat) begin
          event_fired = 1'b1;
          event_time = $realtime;
        end
        if (beat == beats_total[a] - 1) begin
          antenna_sending[a] = 1'b0;
          antenna_done[a] = 1'b1;
        end
      end

      // Reset of this antenna alone, from the event beat of antenna 0
      if (event_kind == EVENT_RX_RESET && event_antenna == a && event_fired && !rx_event_started[a]) begin
        rx_rst_n[a] <= 1'b0;
        rx_event_started[a] = 1'b1;
        rx_event_release[a] = edge_index + (event_length > 0 ? event_length : 1);
        $display("note %t: rx%0d_rst_n asserted at beat %0d of antenna 0 for %0d cycles", $realtime, a, antenna_0_beat,
                 rx_event_release[a] - edge_index);
        if (timing_accepted[a])
          note_end(a, current_frame - 1, $sformatf("rx%0d_rst_n ends frame %0d", a, current_frame));
        sof_since_reset[a] = 1'b0;
        rx_reset_in_frame[a] = 1'b1;
      end else if (rx_event_started[a] && !event_finished && edge_index == rx_event_release[a]) begin
        rx_rst_n[a] <= 1'b1;
        release_edge[a] = edge_index;
        event_finished = 1'b1;

        // When the next frame follows at once, its sof comes too soon for a second pulse, and the timing
        // that must be refused comes 8 cycles after the release, by when a sof of cycles 1 and 2 that was
        // taken would have reached the core side
        pulse_next_frame[a] = !frame_follows(current_frame + 1);
        timing.due = $realtime + (frame_follows(current_frame + 1) ? 8 : 16) * rx_period[a];
        timing.frame = frame_number(current_frame);
        timing.start = sts_start[a];
        timing.offset = chip_offset[a];
        timing.beat = -1;
        timing.probe = 1'b1;
        timing.decoy = 1'b0;
        timing.open = 1'b0;
        timing_queue[a].push_back(timing);
      end

      // Beats in cycles 1 and 2 after a release carry sof and must be dropped, cycle 3 is left idle
      since_release = edge_index - release_edge[a];
      if (since_release == 0 || since_release == 1) begin
        drive_valid = 1'b1;
        drive_sof = 1'b1;
      end else if (since_release == 2) begin
        drive_valid = 1'b0;
        drive_sof = 1'b0;
      end

      rx_valid[a] <= drive_valid;
      rx_sof[a] <= drive_sof;
      rx_beat[a] <= drive_beat;
    end
  end

  // Core side: core reset, preamble timing and the pol_ready rules

  int core_event_state = 0;
  int core_event_left = 0;
  int core_event_waited = 0;
  int core_release_edge = -100;
  int core_probe = -1;
  int early_offers_before = 0;
  int early_polarity_offers = 0;
  int axi_done_count = 0;
  logic [31:0] config_shadow [3];

  function automatic void reset_config_shadow();
    config_shadow[0] = SEG_CFG_RESET;
    config_shadow[1] = TEST_CFG_RESET;
    config_shadow[2] = ARM_CFG_RESET;
  endfunction

  function automatic void core_reset_models();
    reset_config_shadow();
    core_reset_in_frame = 1'b1;
    core_reset_times.push_back($realtime);
    for (int a = 0; a < 4; a++) begin
      sof_since_reset[a] = 1'b0;
      timing_accepted[a] = 1'b0;
      expected_refused[a] = 0;
      expected_aborted[a] = 0;
      open_timings[a] = 0;
    end
    forget_status();
  endfunction

  // Timings that the ranging controller gives together wait until the last of them is due
  function automatic bit timings_due();
    for (int a = 0; a < 4; a++) begin
      if (antenna_flags[a][1] && !(timing_queue[a].size() > 0 && timing_queue[a][0].due <= $realtime))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    int since_release;
    bit asserting;
    bit blocked;
    timing_t timing;
    asserting = 1'b0;
    since_release = core_edges - core_release_edge;

    // Power-on release
    if (power_on_release && !core_rst_n && core_event_state == 0 && current_frame < 0) begin
      core_rst_n <= 1'b1;
      core_release_edge = core_edges;
      since_release = 0;
    end

    // core_rst_n alone, after an odd number of AXI transfers
    case (core_event_state)
      0: begin
        if (event_kind == EVENT_CORE_RESET && event_fired) begin
          core_event_waited++;
          if ((axi_done_count % 2 == 1 && (read_state == 2 || write_state == 2) || traffic_mode == TRAFFIC_NONE)
              || core_event_waited > 64) begin
            core_rst_n <= 1'b0;
            asserting = 1'b1;
            core_event_left = event_length > 0 ? event_length : 1;
            core_event_state = 1;
            core_reset_models();

            // An ID read waits at the port through the reset, so that it is offered in AXI cycles 1 and 2
            core_probe = new_transfer(1'b0, REG_ID, '0, '0, 0, 0, 0);
            read_queue.push_front(core_probe);
            early_offers_before = early_read_offers;
            $display("note %t: core_rst_n asserted for %0d cycles after %0d AXI transfers, %0d accepted and not answered",
                     $realtime, core_event_left, axi_done_count, (read_state == 2) + (write_state == 2));
          end
        end
      end
      1: begin
        core_event_left--;
        if (core_event_left == 0) begin
          core_rst_n <= 1'b1;
          core_release_edge = core_edges;
          since_release = 0;
          core_event_state = 2;
          event_finished = 1'b1;
        end
      end
      default: ;
    endcase

    // pol_ready is 0 in reset and in cycles 1 and 2 after it
    if (monitors_on) begin
      if ($isunknown(pol_ready))
        fail("pol_ready is unknown");
      if (!core_rst_n && pol_ready)
        fail("pol_ready high while core_rst_n is asserted");
      if ((since_release == 1 || since_release == 2) && pol_ready)
        fail($sformatf("pol_ready high in core cycle %0d after core_rst_n", since_release));
    end

    if (core_event_state == 2 && (since_release == 1 || since_release == 2) && pol_valid)
      early_polarity_offers++;

    // Preamble timing
    blocked = asserting || !core_rst_n || core_event_state == 1 || (since_release >= 0 && since_release <= 3);
    if (timing_together && !timings_due())
      blocked = 1'b1;
    for (int a = 0; a < 4; a++) begin
      pre_valid[a] <= 1'b0;
      pre_frame[a] <= 4'(random_below(RANDOM_PREAMBLE, 16));
      pre_start[a] <= 18'(random_state[RANDOM_PREAMBLE]);
      pre_offset[a] <= 3'(random_state[RANDOM_PREAMBLE] >> 20);
      if (core_event_state == 2 && (since_release == 0 || since_release == 1 || since_release == 3)) begin
        // Timing of cycles 1 and 2 is ignored, that of cycle 4 is taken and refused since no sof came
        pre_valid[a] <= 1'b1;
        pre_frame[a] <= 4'(frame_number(current_frame));
        pre_start[a] <= 18'(sts_start[a]);
        pre_offset[a] <= 3'(chip_offset[a]);
        if (since_release == 3)
          expected_refused[a]++;
      end else if (!blocked && timing_queue[a].size() > 0 && timing_queue[a][0].due <= $realtime) begin
        timing = timing_queue[a].pop_front();
        pre_valid[a] <= 1'b1;
        pre_frame[a] <= 4'(timing.frame);
        pre_start[a] <= 18'(timing.start);
        pre_offset[a] <= 3'(timing.offset);
        if (protocol_checked && !timing.probe && !timing.decoy && !timing.open) begin
          $display("note %t: timing of antenna %0d at its beat %0d, %0d beats before its S", $realtime, a,
                   antenna_beat[a], timing.start - antenna_beat[a]);
          if (timing.start - antenna_beat[a] < TIMING_LEAD)
            fail($sformatf("antenna %0d: timing %0d beats before S, the frame protocol asks for %0d", a,
                           timing.start - antenna_beat[a], TIMING_LEAD));
        end
        if (timing.open)
          open_timings[a]++;
        else if (timing.probe || !sof_since_reset[a] || !antenna_flags[a][0] || timing.start <= timing.beat)
          expected_refused[a]++;
        else if (timing.decoy)
          expected_aborted[a]++;
        else
          timing_accepted[a] = 1'b1;
      end
    end
  end

  // Polarity generator. It runs ahead of the front ends, so the first word of a frame is usually
  // offered long before that frame's preamble timing.

  int generator_frame = 0;
  int generator_word = 0;
  bit generator_loaded = 1'b0;
  logic [31:0] generator_value = '0;

  // In a paced frame each word after the first waits until the pacing antenna sends the beat of the
  // word's first pulse, and then a few core cycles more, word by word from pace_delay. With no delay
  // the word reaches that partition in the cycle in which it uses up the word before, or in the next
  // one, as the phase of the two clocks falls.
  localparam int PACE_STEPS = 4;
  int pace_delay [PACE_STEPS] = '{1, 0, 2, 0};
  int pace_word = -1;
  int pace_edge = 0;

  function automatic int pulse_beat(input int antenna, input int pulse);
    return sts_start[antenna] + pulse / seg_pulses * (seg_pulses + seg_gap) + pulse % seg_pulses;
  endfunction

  // Timing of a race frame on every antenna that the case times, a fixed number of core cycles after the
  // handover of the held last word of the frame before. Every partition is waiting for that word, so they all
  // read the rest of that frame in step, and the timing meets the same cycle of its end in each.
  function automatic void queue_race_timings(input int frame);
    timing_t timing;
    logic [31:0] flags;
    if (race_cycles(frame) == 0)
      return;
    $display("note %t: timing of frame %0d due %0d cycles after the last word of frame %0d", $realtime, frame,
             race_cycles(frame), frame - 1);
    for (int a = 0; a < 4; a++) begin
      flags = antenna_word(frame, a, 0);
      if (!flags[1])
        continue;
      timing.due = $realtime + (race_cycles(frame) - 0.5) * core_period;
      timing.frame = frame_number(frame);
      timing.start = int'(antenna_word(frame, a, 1));
      timing.offset = int'(antenna_word(frame, a, 2));
      timing.beat = -1;
      timing.probe = 1'b0;
      timing.decoy = 1'b0;
      timing.open = 1'b1;
      timing_queue[a].push_back(timing);
    end
  endfunction

  always @(posedge core_clk) begin
    bit hold;
    int pacer;
    if (pol_valid && pol_ready) begin
      if (held_beats(generator_frame) > 0 && generator_word == 4 * frame_pulses(generator_frame) / 32 - 1)
        queue_race_timings(generator_frame + 1);
      generator_word++;
      generator_value = xorshift(generator_value);
      if (generator_word == 4 * frame_pulses(generator_frame) / 32) begin
        generator_loaded = 1'b0;
        generator_frame++;
      end
    end

    if (!generator_loaded && setup_done) begin
      while (generator_frame < frame_count && frame_word(generator_frame, 2) == 0)
        generator_frame++;
      if (generator_frame < frame_count) begin
        generator_loaded = 1'b1;
        generator_word = 0;
        generator_value = xorshift(frame_word(generator_frame, 1));
      end
    end

    // Frame with its first word held back until antenna 0 passes the event's last beat
    hold = !generator_loaded || !monitors_on;
    if (generator_loaded && generator_word == 0 && frame_event(generator_frame) == EVENT_POL_HELD) begin
      if (current_frame < generator_frame)
        hold = 1'b1;
      else if (current_frame == generator_frame && frame_live
               && antenna_0_beat < int'(frame_word(generator_frame, 6) + frame_word(generator_frame, 7)))
        hold = 1'b1;
    end

    // Paced frame
    pacer = pace_antenna(generator_frame);
    if (generator_loaded && generator_word > 0 && pacer >= 0) begin
      if (current_frame != generator_frame || !frame_live
          || antenna_beat[pacer] < pulse_beat(pacer, 32 * generator_word)) begin
        hold = 1'b1;
      end else begin
        if (pace_word != generator_word) begin
          pace_word = generator_word;
          pace_edge = core_edges;
        end
        if (core_edges < pace_edge + pace_delay[generator_word % PACE_STEPS])
          hold = 1'b1;
      end
    end

    // Held last word
    if (generator_loaded && held_beats(generator_frame) > 0
        && generator_word == 4 * frame_pulses(generator_frame) / 32 - 1) begin
      if (current_frame != generator_frame || !frame_live)
        hold = 1'b1;
      for (int a = 0; a < 4; a++) begin
        if (antenna_flags[a][0]
            && antenna_beat[a] < pulse_beat(a, 32 * generator_word) + held_beats(generator_frame))
          hold = 1'b1;
      end
    end
    if (!hold && polarity_gaps && (!pol_valid || pol_ready) && random_below(RANDOM_POLARITY, 8) == 0)
      hold = 1'b1;

    // Offered through a core reset and its cycles 1 and 2, in which pol_ready must stay 0
    if (generator_loaded && monitors_on
        && (core_event_state == 1 || (core_event_state == 2 && core_edges - core_release_edge <= 1)))
      hold = 1'b0;

    if (hold && (!pol_valid || pol_ready || !generator_loaded)) begin
      pol_valid <= 1'b0;
    end else if (!hold) begin
      pol_valid <= 1'b1;
      pol_data <= generator_value;
      pol_first <= generator_word == 0;
      pol_frame <= generator_word == 0 ? 4'(frame_word(generator_frame, 3)) : 4'(generator_word);
    end
  end

  // Verdict monitor

  bit verdict_seen [4] = '{default: 1'b0};
  realtime verdict_time [4] = '{default: 0.0};

  // Verdicts still due from the frame before, when this frame follows it
  bit carry_open [4] = '{default: 1'b0};
  bit carry_expected [4] = '{default: 1'b0};
  int carry_frame [4] = '{default: -1};
  realtime carry_take_time [4] = '{default: 0.0};
  bit carry_take_known [4] = '{default: 1'b0};
  realtime carry_verdict_time [4] = '{default: 0.0};
  realtime last_core_edge = 0.0;
  bit hold_known [4] = '{default: 1'b0};
  logic [26:0] held_fields [4];

  // Register models that follow the verdicts
  realtime event_verdicts [4][$];
  realtime event_clear_accept [4][$];
  realtime event_clear_done [4][$];
  realtime count_verdicts [4][$];
  logic [31:0] status_old [4];
  logic [31:0] status_new [4];
  bit status_old_known [4] = '{default: 1'b0};
  bit status_new_known [4] = '{default: 1'b0};
  realtime status_time [4] = '{default: -1.0};

  // Top banks and the sums pending in them
  logic [31:0] bank_word [2][256];
  bit bank_known [2][256];
  bit pending_active [4] = '{default: 1'b0};
  int pending_bank [4] = '{default: 0};
  realtime pending_time [4] = '{default: 0.0};
  bit pending_known [4] = '{default: 1'b0};
  logic [31:0] pending_word [4][64];

  // Frame and verdict of the last sum to start in each area of the top banks
  int area_frame [2][4];
  realtime area_verdict_time [2][4];

  // Sums that are read back in full while frames follow one another
  typedef struct {
    int frame;
    int antenna;
    realtime verdict;
  } readback_t;

  readback_t readback_queue [$];

  function automatic void forget_status();
    for (int a = 0; a < 4; a++) begin
      status_old_known[a] = 1'b0;
      status_new_known[a] = 1'b0;
      status_time[a] = -1.0;
      count_verdicts[a].delete();
      hold_known[a] = 1'b0;
    end
  endfunction

  function automatic logic [26:0] output_fields(input int a);
    return {rng_frame[a], rng_index[a], rng_phase[a], rng_verdict[a]};
  endfunction

  function automatic void take_verdict(input int a, input realtime raised);
    int frame;
    logic [31:0] expected;
    int expected_index;
    int expected_phase;
    int expected_accepted;
    int latency;
    bit carried;
    realtime taken;
    bit taken_known;
    carried = carry_open[a];
    frame = carried ? carry_frame[a] : current_frame;
    taken = carried ? carry_take_time[a] : take_time[a];
    taken_known = carried ? carry_take_known[a] : take_known[a];
    if (frame < 0) begin
      fail($sformatf("antenna %0d: verdict before any frame", a));
      return;
    end
    expected = antenna_word(frame, a, 48);
    expected_index = int'(antenna_word(frame, a, 49)) & 63;
    expected_phase = int'(antenna_word(frame, a, 50)) & 16'hFFFF;
    expected_accepted = int'(antenna_word(frame, a, 51)) & 7;
    if (!expected[0]) begin
      fail($sformatf("antenna %0d frame %0d: verdict %0d (index %0d, phase %0d) where none is expected",
                     a, frame, rng_verdict[a], rng_index[a], rng_phase[a]));
      return;
    end
    if (carried) begin
      carry_open[a] = 1'b0;
      carry_verdict_time[a] = raised;
    end else if (verdict_seen[a]) begin
      fail($sformatf("antenna %0d frame %0d: second verdict", a, frame));
      return;
    end else begin
      verdict_seen[a] = 1'b1;
      verdict_time[a] = raised;
    end
    if (rng_frame[a] != 4'(frame_number(frame)) || rng_verdict[a] != expected[1]
        || rng_index[a] != 6'(expected_index) || rng_phase[a] != 16'(expected_phase))
      fail($sformatf("antenna %0d frame %0d: seen frame %0d verdict %0d index %0d phase %0d, expected frame %0d verdict %0d index %0d phase %0d",
                     a, frame, rng_frame[a], rng_verdict[a], rng_index[a], rng_phase[a],
                     frame_number(frame), expected[1], expected_index, expected_phase));

    // Latency from the rx edge that takes the beat of the last pulse
    if (taken_known) begin
      latency = int'($ceil((raised - taken) / core_period - 1.0e-6));
      if (latency > max_latency)
        max_latency = latency;
      if (latency > VERDICT_DEADLINE)
        fail($sformatf("antenna %0d frame %0d: verdict %0d cycles after the last pulse, over %0d",
                       a, frame, latency, VERDICT_DEADLINE));
    end else begin
      fail($sformatf("antenna %0d frame %0d: verdict before the beat of its last pulse", a, frame));
    end

    // Register and bank models
    event_verdicts[a].push_back(raised);
    count_verdicts[a].push_back(raised);
    status_old[a] = status_new[a];
    status_old_known[a] = status_new_known[a];
    status_new[a] = {16'(expected_phase), 2'b00, 6'(expected_index), 3'(expected_accepted), expected[1],
                     4'(frame_number(frame))};
    status_new_known[a] = 1'b1;
    status_time[a] = raised;
    pending_active[a] = 1'b1;
    pending_bank[a] = frame_number(frame) % 2;
    pending_time[a] = raised;
    pending_known[a] = expected[2];
    for (int t = 0; t < 64; t++)
      pending_word[a][t] = antenna_word(frame, a, 56 + t);
    area_frame[pending_bank[a]][a] = frame;
    area_verdict_time[pending_bank[a]][a] = raised;
    if (watch_on && readback_antennas(frame)[a])
      readback_queue.push_back('{frame: frame, antenna: a, verdict: raised});
    else if (watch_on)
      watch_add(a, frame);
  endfunction

  always @(posedge core_clk) begin
    for (int a = 0; a < 4; a++) begin
      if (monitors_on && core_rst_n) begin
        if ($isunknown({rng_valid[a], output_fields(a)}))
          fail($sformatf("rng%0d outputs unknown", a));
        if (rng_valid[a]) begin
          take_verdict(a, last_core_edge);
          held_fields[a] = output_fields(a);
          hold_known[a] = 1'b1;
        end else if (hold_known[a] && output_fields(a) != held_fields[a]) begin
          fail($sformatf("rng%0d outputs changed without rng%0d_valid", a, a));
          held_fields[a] = output_fields(a);
        end else if (!hold_known[a]) begin
          held_fields[a] = output_fields(a);
          hold_known[a] = 1'b1;
        end
      end else begin
        if (monitors_on && rng_valid[a] === 1'b1)
          fail($sformatf("rng%0d_valid while core_rst_n is asserted", a));
        hold_known[a] = 1'b0;
      end
    end
    last_core_edge = $realtime;
  end

  // AXI4-Lite master. Requests queue here and one engine drives the port, so that a write and a
  // read can be offered in the same cycle and an AXI reset drops exactly what is in flight. Address
  // and data change to random values once the slave has taken them, so a slave that samples them
  // later reads the wrong ones.

  typedef struct {
    bit is_write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    int address_delay;
    int data_delay;
    int response_delay;
    logic [31:0] rdata;
    logic [1:0] resp;
    bit done;
    bit dropped;
    realtime accepted;
    realtime responded;
  } transfer_t;

  localparam int TRANSFER_SLOTS = 256;
  transfer_t transfers [TRANSFER_SLOTS];
  int next_transfer = 0;
  int read_queue [$];
  int write_queue [$];

  int read_state = 0;
  int read_id = 0;
  int read_wait = 0;
  int read_timer = 0;
  int write_state = 0;
  int write_id = 0;
  int write_timer = 0;
  int address_wait = 0;
  int data_wait = 0;
  int response_wait = 0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;

  int axi_event_state = 0;
  int axi_event_left = 0;
  int axi_event_waited = 0;
  int axi_probe = -1;
  int axi_offers_before = 0;

  function automatic int new_transfer(input bit is_write, input logic [11:0] address, input logic [31:0] wdata,
                                      input logic [3:0] wstrb, input int address_delay, input int data_delay,
                                      input int response_delay);
    int id;
    id = next_transfer;
    next_transfer = (next_transfer + 1) % TRANSFER_SLOTS;
    transfers[id].is_write = is_write;
    transfers[id].address = address;
    transfers[id].wdata = wdata;
    transfers[id].wstrb = wstrb;
    transfers[id].address_delay = address_delay;
    transfers[id].data_delay = data_delay;
    transfers[id].response_delay = response_delay;
    transfers[id].rdata = '0;
    transfers[id].resp = '0;
    transfers[id].done = 1'b0;
    transfers[id].dropped = 1'b0;
    transfers[id].accepted = 0.0;
    transfers[id].responded = 0.0;
    return id;
  endfunction

  // Model effects of a write, applied when the slave has taken both address and data
  function automatic void write_taken(input int id);
    logic [11:0] address;
    logic [31:0] data;
    address = transfers[id].address;
    data = transfers[id].wdata;
    case (address)
      REG_SEG_CFG: begin
        if (!seg_cfg_refused(data))
          config_shadow[0] = data & SEG_CFG_MASK;
      end
      REG_TEST_CFG: config_shadow[1] = data & TEST_CFG_MASK;
      REG_ARM_CFG: config_shadow[2] = data & ARM_CFG_MASK;
      REG_EVENT: begin
        for (int a = 0; a < 4; a++) begin
          if (data[a]) begin
            event_clear_accept[a].push_back($realtime);
            event_clear_done[a].push_back(1.0e18);
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void write_answered(input int id);
    if (transfers[id].address != REG_EVENT)
      return;
    for (int a = 0; a < 4; a++) begin
      if (transfers[id].wdata[a] && event_clear_done[a].size() > 0)
        event_clear_done[a][event_clear_done[a].size() - 1] = $realtime;
    end
  endfunction

  always @(posedge axi_aclk) begin
    bit asserting;
    bit releasing;
    asserting = 1'b0;
    releasing = 1'b0;

    // AXI reset: power-on release, then axi_aresetn alone with a transfer in flight after an odd
    // number of transfers
    if (power_on_release && !axi_aresetn && axi_event_state == 0 && current_frame < 0) begin
      axi_aresetn <= 1'b1;
      releasing = 1'b1;
    end
    case (axi_event_state)
      0: begin
        if (event_kind == EVENT_AXI_RESET && event_fired) begin
          axi_event_waited++;
          if ((axi_done_count % 2 == 1 && (read_state != 0 || write_state != 0)) || axi_event_waited > 64) begin
            axi_aresetn <= 1'b0;
            asserting = 1'b1;
            axi_event_left = event_length > 0 ? event_length : 1;
            axi_event_state = 1;
            $display("note %t: axi_aresetn asserted for %0d cycles after %0d transfers, %0d in flight, EVENT bits pending %0d%0d%0d%0d",
                     $realtime, axi_event_left, axi_done_count, (read_state != 0) + (write_state != 0),
                     event_expected(3, $realtime, $realtime) == 1,
                     event_expected(2, $realtime, $realtime) == 1, event_expected(1, $realtime, $realtime) == 1,
                     event_expected(0, $realtime, $realtime) == 1);
          end
        end
      end
      1: begin
        axi_event_left--;
        if (axi_event_left == 0) begin
          axi_aresetn <= 1'b1;
          releasing = 1'b1;
          axi_event_state = 2;
          event_finished = 1'b1;

          // EVENT is read first, offered from cycle 1, and must keep the bits pending across the reset
          axi_probe = new_transfer(1'b0, REG_EVENT, '0, '0, 0, 0, 0);
          axi_offers_before = early_read_offers;
          read_queue.push_front(axi_probe);
        end
      end
      default: ;
    endcase

    if (!axi_aresetn || asserting) begin
      if (read_state != 0) begin
        transfers[read_id].dropped = 1'b1;
        transfers[read_id].done = 1'b1;
        read_state = 0;
      end
      if (write_state != 0) begin
        transfers[write_id].dropped = 1'b1;
        transfers[write_id].done = 1'b1;
        write_state = 0;
      end
      s_axi_arvalid <= 1'b0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      s_axi_bready <= 1'b0;
    end else begin
      // Read channel
      if (read_state == 1) begin
        if (s_axi_arready) begin
          transfers[read_id].accepted = $realtime;
          s_axi_arvalid <= 1'b0;
          s_axi_araddr <= 12'(random_below(RANDOM_ENGINE, 4096));
          read_state = 2;
          read_wait = transfers[read_id].response_delay;
          s_axi_rready <= read_wait == 0;
        end
      end else if (read_state == 2) begin
        if (s_axi_rvalid && s_axi_rready) begin
          transfers[read_id].rdata = s_axi_rdata;
          transfers[read_id].resp = s_axi_rresp;
          transfers[read_id].responded = $realtime;
          transfers[read_id].done = 1'b1;
          s_axi_rready <= 1'b0;
          read_state = 0;
          axi_done_count++;
        end else if (read_wait > 0) begin
          read_wait--;
          if (read_wait == 0)
            s_axi_rready <= 1'b1;
        end
      end

      // Write channel
      if (write_state == 1) begin
        if (!address_done) begin
          if (s_axi_awvalid && s_axi_awready) begin
            address_done = 1'b1;
            s_axi_awvalid <= 1'b0;
            s_axi_awaddr <= 12'(random_below(RANDOM_ENGINE, 4096));
          end else if (!s_axi_awvalid) begin
            if (address_wait > 0)
              address_wait--;
            if (address_wait == 0)
              s_axi_awvalid <= 1'b1;
          end
        end
        if (!data_done) begin
          if (s_axi_wvalid && s_axi_wready) begin
            data_done = 1'b1;
            s_axi_wvalid <= 1'b0;
            s_axi_wdata <= random_state[RANDOM_ENGINE] ^ 32'h5A5A_A5A5;
            s_axi_wstrb <= 4'(random_state[RANDOM_ENGINE] >> 7);
          end else if (!s_axi_wvalid) begin
            if (data_wait > 0)
              data_wait--;
            if (data_wait == 0)
              s_axi_wvalid <= 1'b1;
          end
        end
        if (address_done && data_done) begin
          transfers[write_id].accepted = $realtime;
          write_taken(write_id);
          write_state = 2;
          response_wait = transfers[write_id].response_delay;
          s_axi_bready <= response_wait == 0;
        end
      end else if (write_state == 2) begin
        if (s_axi_bvalid && s_axi_bready) begin
          transfers[write_id].resp = s_axi_bresp;
          transfers[write_id].responded = $realtime;
          transfers[write_id].done = 1'b1;
          write_answered(write_id);
          s_axi_bready <= 1'b0;
          write_state = 0;
          axi_done_count++;
        end else if (response_wait > 0) begin
          response_wait--;
          if (response_wait == 0)
            s_axi_bready <= 1'b1;
        end
      end
    end

    // Hung transfers
    if (read_state != 0)
      read_timer++;
    if (write_state != 0)
      write_timer++;
    if (read_state != 0 && read_timer > 4000) begin
      fail($sformatf("AXI read of 0x%03h not answered in 4000 cycles", transfers[read_id].address));
      transfers[read_id].dropped = 1'b1;
      transfers[read_id].done = 1'b1;
      read_state = 0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end
    if (write_state != 0 && write_timer > 4000) begin
      fail($sformatf("AXI write of 0x%03h not answered in 4000 cycles", transfers[write_id].address));
      transfers[write_id].dropped = 1'b1;
      transfers[write_id].done = 1'b1;
      write_state = 0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
    end

    // Start queued transfers when the port is out of reset after this edge
    if (!asserting && (axi_aresetn || releasing)) begin
      if (read_state == 0 && read_queue.size() > 0) begin
        read_id = read_queue.pop_front();
        s_axi_araddr <= transfers[read_id].address;
        s_axi_arprot <= 3'(random_below(RANDOM_ENGINE, 8));
        s_axi_arvalid <= 1'b1;
        read_state = 1;
        read_timer = 0;
      end
      if (write_state == 0 && write_queue.size() > 0) begin
        write_id = write_queue.pop_front();
        s_axi_awaddr <= transfers[write_id].address;
        s_axi_awprot <= 3'(random_below(RANDOM_ENGINE, 8));
        s_axi_wdata <= transfers[write_id].wdata;
        s_axi_wstrb <= transfers[write_id].wstrb;
        address_done = 1'b0;
        data_done = 1'b0;
        address_wait = transfers[write_id].address_delay;
        data_wait = transfers[write_id].data_delay;
        s_axi_awvalid <= address_wait == 0;
        s_axi_wvalid <= data_wait == 0;
        write_state = 1;
        write_timer = 0;
      end
    end
  end

  // Port rules seen from outside: no ready in reset or in the two cycles after it, no response
  // without a request, responses held until taken. A core reset alone reaches the port through the
  // link synchronizer, so a ready in its first two AXI cycles is allowed.
  int port_cycle = 0;
  int core_reset_cycle = 0;
  int early_read_offers = 0;
  int reads_open = 0;
  int addresses_open = 0;
  int data_open = 0;
  bit read_held = 1'b0;
  bit write_held = 1'b0;
  logic [33:0] read_held_value = '0;
  logic [1:0] write_held_value = '0;

  always @(posedge axi_aclk) begin
    if (monitors_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake outputs unknown");
      if (core_rst_n)
        core_reset_cycle = 0;
      else if (core_reset_cycle < 1000)
        core_reset_cycle++;
      if (!axi_aresetn || !core_rst_n)
        port_cycle = 0;
      else if (port_cycle < 1000)
        port_cycle++;
      if (port_cycle <= 2 && (s_axi_awready || s_axi_wready || s_axi_arready)
          && !(axi_aresetn && !core_rst_n && core_reset_cycle <= 2))
        fail($sformatf("AXI ready %s", port_cycle == 0 ? "in reset" : $sformatf("in cycle %0d after reset", port_cycle)));
      if ((port_cycle == 1 || port_cycle == 2) && s_axi_arvalid)
        early_read_offers++;
      if (!axi_aresetn) begin
        if (s_axi_bvalid || s_axi_rvalid)
          fail("AXI response while axi_aresetn is asserted");
        reads_open = 0;
        addresses_open = 0;
        data_open = 0;
        read_held = 1'b0;
        write_held = 1'b0;
      end else begin
        if (read_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != read_held_value))
          fail("AXI read response changed before rready");
        if (write_held && (!s_axi_bvalid || s_axi_bresp != write_held_value))
          fail("AXI write response changed before bready");
        if (s_axi_rvalid && reads_open == 0)
          fail("AXI read response with no read outstanding");
        if (s_axi_bvalid && (addresses_open == 0 || data_open == 0))
          fail("AXI write response with no write outstanding");
        if (s_axi_rvalid && s_axi_rready && reads_open > 0)
          reads_open--;
        if (s_axi_bvalid && s_axi_bready && addresses_open > 0 && data_open > 0) begin
          addresses_open--;
          data_open--;
        end
        if (s_axi_arvalid && s_axi_arready)
          reads_open++;
        if (s_axi_awvalid && s_axi_awready)
          addresses_open++;
        if (s_axi_wvalid && s_axi_wready)
          data_open++;
        read_held = s_axi_rvalid && !s_axi_rready;
        read_held_value = {s_axi_rresp, s_axi_rdata};
        write_held = s_axi_bvalid && !s_axi_bready;
        write_held_value = s_axi_bresp;
      end
    end
  end

  // Reads offered from cycle 1 after a reset, checked as soon as they are answered, before their
  // slot is used again
  always @(negedge axi_aclk) begin
    if (core_probe >= 0 && transfers[core_probe].done) begin
      check_read(transfers[core_probe]);
      if (transfers[core_probe].resp != RESP_OKAY || early_read_offers - early_offers_before < 2)
        fail($sformatf("read waiting through core_rst_n offered in %0d of AXI cycles 1 and 2, answered %0d",
                       early_read_offers - early_offers_before, transfers[core_probe].resp));
      $display("note %t: ID read offered in AXI cycles 1 and 2 after core_rst_n, taken at %t", $realtime,
               transfers[core_probe].accepted);
      core_probe = -1;
    end
    if (axi_probe >= 0 && transfers[axi_probe].done) begin
      logic [3:0] pending;
      check_read(transfers[axi_probe]);
      for (int a = 0; a < 4; a++)
        pending[a] = event_expected(a, transfers[axi_probe].accepted, transfers[axi_probe].responded) == 1;
      if (transfers[axi_probe].resp != RESP_OKAY || early_read_offers - axi_offers_before < 2 || pending == 0)
        fail($sformatf("EVENT read after axi_aresetn offered in %0d of AXI cycles 1 and 2, answered %0d, with %0d bits to keep",
                       early_read_offers - axi_offers_before, transfers[axi_probe].resp, $countones(pending)));
      $display("note %t: EVENT read 0x%01h after axi_aresetn with %0d bits to keep", $realtime,
               transfers[axi_probe].rdata, $countones(pending));
      axi_probe = -1;
    end
  end

  // Expected register contents

  function automatic bit core_reset_during(input realtime from, input realtime to);
    foreach (core_reset_times[i]) begin
      if (core_reset_times[i] >= from - 2.0 * core_period && core_reset_times[i] <= to)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // 0 or 1 when the EVENT bit is certain, 2 when a verdict or a clear is close enough to go either way
  function automatic int event_expected(input int a, input realtime accepted, input realtime responded);
    realtime window;
    bit any_unsure;
    bit cleared;
    bit clear_seen;
    window = EVENT_WINDOW * core_period;
    any_unsure = 1'b0;
    foreach (event_verdicts[a][i]) begin
      realtime verdict;
      verdict = event_verdicts[a][i];
      if (verdict > responded)
        continue;
      cleared = 1'b0;
      clear_seen = 1'b0;
      foreach (event_clear_accept[a][j]) begin
        if (event_clear_accept[a][j] >= verdict && event_clear_accept[a][j] <= responded) begin
          clear_seen = 1'b1;
          if (event_clear_accept[a][j] >= verdict + window && event_clear_done[a][j] <= accepted)
            cleared = 1'b1;
        end
      end
      if (cleared)
        continue;
      if (!clear_seen && verdict + window <= accepted)
        return 1;
      any_unsure = 1'b1;
    end
    return any_unsure ? 2 : 0;
  endfunction

  // Reads that met a verdict or a bank write, for the run's summary. A sum counts as read both ways
  // when its area returned an old word that differs from the sum, taken at most SUM_BEFORE cycles
  // before the verdict, and a new word after it.
  localparam int SUM_BEFORE = 32;
  int reads_near_verdict = 0;
  int reads_of_bank_in_write = 0;
  int event_reads_open = 0;
  bit sum_old_seen [4] = '{default: 1'b0};
  realtime sum_old_last [4] = '{default: 0.0};
  int sum_reads_new [4] = '{default: 0};
  int sums_read_both_ways = 0;
  int sums_read_before = 0;

  // The area of antenna a in this bank is about to be written by the sum of the current frame
  function automatic bit sum_coming(input int a, input int bank);
    return current_frame >= 0 && frame_live && !verdict_seen[a] && (expected_flags(current_frame, a) & 1) != 0
           && bank == frame_number(current_frame) % 2;
  endfunction

  function automatic void note_old_read(input int a, input realtime accepted);
    if (!sum_old_seen[a] || accepted > sum_old_last[a])
      sum_old_last[a] = accepted;
    sum_old_seen[a] = 1'b1;
  endfunction

  function automatic void check_read(input transfer_t transfer);
    logic [11:0] address;
    logic [31:0] data;
    string name;
    int a;
    int low;
    int high;
    int bank;
    int index;
    int tap;
    int expected_bit;
    logic [31:0] old_word;
    logic [31:0] new_word;
    address = transfer.address;
    data = transfer.rdata;
    name = $sformatf("read 0x%03h at %t", address, transfer.responded);
    if (transfer.dropped)
      return;
    if (core_reset_during(transfer.accepted, transfer.responded) && transfer.resp == RESP_SLVERR && data == 0) begin
      $display("note %t: %s answered SLVERR across core_rst_n", $realtime, name);
      return;
    end
    if (!is_mapped(address)) begin
      if (transfer.resp != RESP_SLVERR || data != 0)
        fail($sformatf("%s: unmapped, got resp %0d data 0x%08h, expected SLVERR and 0", name, transfer.resp, data));
      return;
    end
    if (transfer.resp != RESP_OKAY) begin
      fail($sformatf("%s: resp %0d, expected OKAY", name, transfer.resp));
      return;
    end
    if ((data & ~register_mask(address)) != 0)
      fail($sformatf("%s: reserved bits set in 0x%08h", name, data));
    if (address == REG_ID) begin
      if (data != ID_VALUE)
        fail($sformatf("%s: ID 0x%08h", name, data));
    end else if (address >= REG_SEG_CFG && address <= REG_ARM_CFG) begin
      if (data != config_shadow[(address - REG_SEG_CFG) / 4])
        fail($sformatf("%s: 0x%08h, expected 0x%08h", name, data, config_shadow[(address - REG_SEG_CFG) / 4]));
    end else if (address == REG_EVENT) begin
      for (a = 0; a < 4; a++) begin
        expected_bit = event_expected(a, transfer.accepted, transfer.responded);
        if (expected_bit == 2)
          event_reads_open++;
        if (expected_bit != 2 && data[a] != expected_bit[0])
          fail($sformatf("%s: EVENT bit %0d is %0d, expected %0d", name, a, data[a], expected_bit));
      end
    end else if (address >= REG_ANT_STAT && address < REG_ANT_COUNT) begin
      a = (address - REG_ANT_STAT) / 4;
      if (status_time[a] > transfer.responded || status_time[a] < 0.0) begin
        if (status_old_known[a] && status_time[a] >= 0.0 && data != status_old[a])
          fail($sformatf("%s: ANT_STAT %0d is 0x%08h, expected 0x%08h", name, a, data, status_old[a]));
        if (status_time[a] < 0.0 && status_new_known[a] && data != status_new[a])
          fail($sformatf("%s: ANT_STAT %0d is 0x%08h, expected 0x%08h", name, a, data, status_new[a]));
      end else if (transfer.accepted >= status_time[a] + EVENT_WINDOW * core_period) begin
        if (status_new_known[a] && data != status_new[a])
          fail($sformatf("%s: ANT_STAT %0d is 0x%08h, expected 0x%08h", name, a, data, status_new[a]));
      end else if (status_new_known[a] && status_old_known[a]) begin
        reads_near_verdict++;
        if (data != status_new[a] && data != status_old[a])
          fail($sformatf("%s: ANT_STAT %0d is 0x%08h, neither the old 0x%08h nor the new 0x%08h",
                         name, a, data, status_old[a], status_new[a]));
      end
    end else if (address >= REG_ANT_COUNT && address < REG_ANT_LOST) begin
      a = (address - REG_ANT_COUNT) / 4;
      low = 0;
      high = 0;
      foreach (count_verdicts[a][i]) begin
        if (count_verdicts[a][i] + EVENT_WINDOW * core_period <= transfer.accepted)
          low++;
        if (count_verdicts[a][i] <= transfer.responded)
          high++;
      end
      if (((int'(data[7:0]) - low) & 255) > high - low)
        fail($sformatf("%s: ANT_COUNT %0d verdicts %0d, expected %0d to %0d", name, a, data[7:0], low & 255, high & 255));
    end else if (address >= REG_BANK0) begin
      bank = address >= REG_BANK1 ? 1 : 0;
      index = int'((address - (bank == 1 ? REG_BANK1 : REG_BANK0)) / 4);
      a = index / 64;
      tap = index % 64;
      old_word = bank_word[bank][index];
      if (pending_active[a] && pending_bank[a] == bank) begin
        reads_of_bank_in_write++;
        new_word = pending_word[a][tap];

        // Taken after the verdict cycle, so it reaches the bank after it, waits for the sum and
        // returns the new word. One taken earlier and answered after it may return either.
        if (transfer.accepted > pending_time[a] + 0.25 * core_period) begin
          if (pending_known[a] && data != new_word)
            fail($sformatf("%s: bank %0d word %0d is 0x%08h, expected the new 0x%08h, taken %0d cycles after the verdict",
                           name, bank, index, data, new_word,
                           int'((transfer.accepted - pending_time[a]) / core_period + 0.5)));
        end else if (pending_known[a] && bank_known[bank][index] && data != new_word && data != old_word) begin
          fail($sformatf("%s: bank %0d word %0d is 0x%08h, neither the old 0x%08h nor the new 0x%08h", name,
                         bank, index, data, old_word, new_word));
        end
        if (pending_known[a] && bank_known[bank][index] && new_word != old_word) begin
          if (data == new_word)
            sum_reads_new[a]++;
          else if (data == old_word)
            note_old_read(a, transfer.accepted);
        end
      end else if (bank_known[bank][index]) begin
        if (data != old_word)
          fail($sformatf("%s: bank %0d word %0d (antenna %0d tap %0d) is 0x%08h, expected 0x%08h", name, bank, index,
                         a, tap, data, old_word));
        else if (sum_coming(a, bank) && antenna_word(current_frame, a, 56 + tap) != old_word)
          note_old_read(a, transfer.accepted);
      end
    end
  endfunction

  function automatic void check_write(input transfer_t transfer);
    bit taken;
    if (transfer.dropped)
      return;
    if (core_reset_during(transfer.accepted, transfer.responded) && transfer.resp == RESP_SLVERR)
      return;
    taken = is_writable(transfer.address) && !(transfer.address == REG_SEG_CFG && seg_cfg_refused(transfer.wdata));
    if (taken && transfer.resp != RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h: resp %0d, expected OKAY", transfer.wdata, transfer.address,
                     transfer.resp));
    if (!taken && transfer.resp != RESP_SLVERR)
      fail($sformatf("write 0x%08h to 0x%03h: resp %0d, expected SLVERR", transfer.wdata, transfer.address,
                     transfer.resp));
  endfunction

  // Register access for the sequences

  task automatic wait_transfer(input int id);
    while (!transfers[id].done)
      @(negedge axi_aclk);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input int response_delay = 0);
    int id;
    id = new_transfer(1'b0, address, '0, '0, 0, 0, response_delay);
    read_queue.push_back(id);
    wait_transfer(id);
    check_read(transfers[id]);
    data = transfers[id].rdata;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] wstrb = 4'hF,
                                input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    int id;
    id = new_transfer(1'b1, address, data, wstrb, address_delay, data_delay, response_delay);
    write_queue.push_back(id);
    wait_transfer(id);
    check_write(transfers[id]);
  endtask

  task automatic write_config();
    logic [31:0] data;
    register_write(REG_SEG_CFG, seg_cfg_case);
    register_write(REG_TEST_CFG, test_cfg_case);
    register_write(REG_ARM_CFG, arm_cfg_case);
    register_read(REG_SEG_CFG, data);
    register_read(REG_TEST_CFG, data);
    register_read(REG_ARM_CFG, data);
  endtask

  // Background traffic during frames
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  bit traffic_pause = 1'b1;
  int aim_frame = -1;

  // A tap of antenna a's area in the current frame's bank at which its coming sum differs from the
  // words there now, or any tap when the bank is not known
  function automatic int sum_tap(input int a);
    int bank;
    int tap;
    bank = frame_number(current_frame) % 2;
    for (int k = 0; k < 64; k++) begin
      tap = (random_state[RANDOM_TRAFFIC] + 7 * k) % 64;
      if (bank_known[bank][64 * a + tap] && antenna_word(current_frame, a, 56 + tap) != bank_word[bank][64 * a + tap])
        return tap;
    end
    return random_below(RANDOM_TRAFFIC, 64);
  endfunction

  task automatic traffic_access();
    int choice;
    int target;
    int a;
    int bank;
    int aim;
    int sum_bank;
    bit settled;
    bit after;
    logic [31:0] data;
    logic [11:0] address;
    choice = random_below(RANDOM_TRAFFIC, 100);
    a = random_below(RANDOM_TRAFFIC, 4);
    bank = current_frame >= 0 ? frame_number(current_frame) % 2 : 0;
    if (random_below(RANDOM_TRAFFIC, 4) == 0)
      bank = 1 - bank;
    if (traffic_mode == TRAFFIC_READS) begin
      if (choice < 25)
        register_read(REG_ID, data);
      else if (choice < 55)
        register_read(bank_address(bank, a, random_below(RANDOM_TRAFFIC, 64)), data);
      else if (choice < 80)
        register_read(REG_EVENT, data);
      else
        register_read(REG_ANT_STAT + 12'(4 * a), data);
      return;
    end

    // In even frames one antenna, in turn, has its area read while its verdict is due, at taps where
    // the sum changes the word. Reads taken up to the verdict cycle return the old word. From shortly
    // before the verdict, which comes about 265 cycles after the last pulse, they follow one another
    // without a pause up to the first read that starts after it, so that one read is taken within a
    // few cycles of the verdict on either side. Odd frames leave the verdicts to the registers.
    aim = current_frame / 2 % 4;
    sum_bank = frame_number(current_frame) % 2;
    if (current_frame % 2 == 0 && frame_live && (expected_flags(current_frame, aim) & 1) != 0 && take_known[aim]
        && $realtime > take_time[aim] + 150 * core_period && aim_frame != current_frame) begin
      if ($realtime > take_time[aim] + 230 * core_period) begin
        after = verdict_seen[aim];
        register_read(bank_address(sum_bank, aim, sum_tap(aim)), data);
        if (after)
          aim_frame = current_frame;
        traffic_pause = 1'b0;
        return;
      end
      if (random_below(RANDOM_TRAFFIC, 2) == 0) begin
        register_read(bank_address(sum_bank, aim, sum_tap(aim)), data);
        return;
      end
    end

    // Around a verdict, most accesses go to the registers of the antenna whose verdict is due next
    target = -1;
    for (int n = 0; n < 4; n++) begin
      if (take_known[n] && !verdict_seen[n] && $realtime > take_time[n] + 150 * core_period
          && (target < 0 || take_time[n] < take_time[target]))
        target = n;
    end
    if (target >= 0 && random_below(RANDOM_TRAFFIC, 8) != 0) begin
      if (choice < 70)
        register_read(REG_ANT_STAT + 12'(4 * target), data);
      else if (choice < 90)
        register_read(REG_EVENT, data);
      else
        register_write(REG_EVENT, 32'(1 << target));
      return;
    end
    for (int n = 0; n < 4; n++) begin
      if (verdict_seen[n] && $realtime < verdict_time[n] + 40 * core_period && random_below(RANDOM_TRAFFIC, 2) == 0) begin
        register_read(REG_ANT_COUNT + 12'(4 * n), data);
        return;
      end
    end

    // After the verdicts, the areas whose sums have started, that of the aimed antenna first. A read
    // of an area taken after its verdict waits for the sum and returns the new word, so it holds the
    // port for most of the sum and comes only once the registers of every verdict have been read.
    target = -1;
    settled = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (verdict_seen[n] && $realtime < verdict_time[n] + 40 * core_period)
        settled = 1'b0;
      if (verdict_seen[n] && $realtime < verdict_time[n] + 1200 * core_period && target != aim
          && (target < 0 || n == aim || random_below(RANDOM_TRAFFIC, 2) == 0))
        target = n;
    end
    if (settled && target >= 0 && random_below(RANDOM_TRAFFIC, 4) != 0) begin
      register_read(bank_address(sum_bank, target, sum_tap(target)), data);
      return;
    end

    if (choice < 25) begin
      register_read(REG_ANT_STAT + 12'(4 * a), data, random_below(RANDOM_TRAFFIC, 3));
    end else if (choice < 45) begin
      register_read(REG_EVENT, data, random_below(RANDOM_TRAFFIC, 3));
    end else if (choice < 55) begin
      register_write(REG_EVENT, 32'(1 + random_below(RANDOM_TRAFFIC, 15)), 4'hF, random_below(RANDOM_TRAFFIC, 3),
                     random_below(RANDOM_TRAFFIC, 3), random_below(RANDOM_TRAFFIC, 3));
    end else if (choice < 75) begin
      register_read(bank_address(bank, a, random_below(RANDOM_TRAFFIC, 64)), data, random_below(RANDOM_TRAFFIC, 3));
    end else if (choice < 82) begin
      register_read(REG_ANT_COUNT + 12'(4 * a), data);
    end else if (choice < 88) begin
      register_read(REG_STATUS, data);
    end else if (choice < 92) begin
      address = random_below(RANDOM_TRAFFIC, 2) == 0 ? 12'h018 : 12'(12'h050 + 4 * random_below(RANDOM_TRAFFIC, 480));
      if (random_below(RANDOM_TRAFFIC, 2) == 0)
        register_read(address, data);
      else
        register_write(address, random_state[RANDOM_TRAFFIC]);
    end else if (choice < 96) begin
      address = random_below(RANDOM_TRAFFIC, 2) == 0 ? REG_ANT_STAT + 12'(4 * a) : bank_address(bank, a, 7);
      register_write(address, random_state[RANDOM_TRAFFIC]);
    end else begin
      // Same value again, so no configuration changes under a frame
      register_write(REG_TEST_CFG, config_shadow[1], 4'(random_below(RANDOM_TRAFFIC, 16)));
    end
  endtask

  initial begin : traffic
    forever begin
      if (!traffic_on || traffic_mode == TRAFFIC_NONE) begin
        traffic_busy = 1'b0;
        @(negedge axi_aclk);
      end else begin
        traffic_busy = 1'b1;
        traffic_pause = 1'b1;
        traffic_access();
        if (traffic_pause)
          repeat (random_below(RANDOM_TRAFFIC, traffic_mode == TRAFFIC_ALL ? 3 : 6))
            @(negedge axi_aclk);
      end
    end
  end

  // Frame sequence

  int lost_base [4] = '{default: 0};
  int frame_started_edge = 0;

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // Sums of frames that follow one another. Two frames later the sum of a frame is overwritten, so
  // while such frames run the bench polls one word at a time from every area of the top banks. Each
  // area must show the sums of its frames in verdict order and leave none out. Entry 0 of an area is
  // what it held before the frames, and the other entries are the frames whose sums it must show.
  localparam int WATCH_ENTRIES = 32;
  bit watch_on = 1'b0;
  bit watch_busy = 1'b0;
  int watch_frame [2][4][WATCH_ENTRIES];
  int watch_count [2][4];
  int watch_seen [2][4];
  int watch_next_area = 0;
  int watch_reads = 0;

  function automatic logic [31:0] watch_value(input int bank, input int a, input int entry, input int tap);
    if (watch_frame[bank][a][entry] < 0)
      return bank_word[bank][64 * a + tap];
    return antenna_word(watch_frame[bank][a][entry], a, 56 + tap);
  endfunction

  function automatic bit watch_known(input int bank, input int a, input int entry);
    return watch_frame[bank][a][entry] >= 0 || bank_known[bank][64 * a];
  endfunction

  function automatic void watch_begin();
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 4; a++) begin
        watch_frame[b][a][0] = -1;
        watch_count[b][a] = 1;
        watch_seen[b][a] = 0;
      end
    end
    watch_on = 1'b1;
  endfunction

  function automatic void watch_add(input int a, input int frame);
    int bank;
    bank = frame_number(frame) % 2;
    if (watch_count[bank][a] == WATCH_ENTRIES) begin
      fail($sformatf("more than %0d sums in a row in top bank %0d, antenna %0d", WATCH_ENTRIES - 1, bank, a));
      return;
    end
    watch_frame[bank][a][watch_count[bank][a]] = frame;
    watch_count[bank][a]++;
  endfunction

  // A tap at which the next sum differs from the words before it and from the sum after it
  function automatic int watch_tap(input int bank, input int a, input int entry);
    int tap;
    int fallback;
    fallback = -1;
    for (int k = 0; k < 64; k++) begin
      tap = (watch_reads + 17 * k) % 64;
      if (watch_known(bank, a, entry) && watch_value(bank, a, entry + 1, tap) == watch_value(bank, a, entry, tap))
        continue;
      if (fallback < 0)
        fallback = tap;
      if (entry + 2 < watch_count[bank][a]
          && watch_value(bank, a, entry + 1, tap) == watch_value(bank, a, entry + 2, tap))
        continue;
      return tap;
    end
    return fallback;
  endfunction

  task automatic watch_poll();
    int area;
    int bank;
    int a;
    int entry;
    int tap;
    int id;
    int later;
    logic [31:0] data;
    area = -1;
    for (int k = 0; k < 8 && area < 0; k++) begin
      if (watch_seen[(watch_next_area + k) % 8 / 4][(watch_next_area + k) % 4]
          < watch_count[(watch_next_area + k) % 8 / 4][(watch_next_area + k) % 4] - 1)
        area = (watch_next_area + k) % 8;
    end
    if (area < 0) begin
      @(negedge axi_aclk);
      return;
    end
    watch_next_area = (area + 1) % 8;
    bank = area / 4;
    a = area % 4;
    entry = watch_seen[bank][a];
    tap = watch_tap(bank, a, entry);

    // Words that no tap tells apart count as seen
    if (tap < 0) begin
      watch_seen[bank][a] = entry + 1;
      return;
    end
    id = new_transfer(1'b0, bank_address(bank, a, tap), '0, '0, 0, 0, 0);
    read_queue.push_back(id);
    wait_transfer(id);
    watch_reads++;
    if (transfers[id].dropped)
      return;
    data = transfers[id].rdata;
    if (transfers[id].resp != RESP_OKAY) begin
      fail($sformatf("read of bank %0d word %0d: resp %0d, expected OKAY", bank, 64 * a + tap, transfers[id].resp));
      return;
    end
    if (data == watch_value(bank, a, entry + 1, tap)) begin
      watch_seen[bank][a] = entry + 1;
      return;
    end
    if (!watch_known(bank, a, entry) || data == watch_value(bank, a, entry, tap))
      return;
    later = -1;
    for (int j = entry + 2; j < watch_count[bank][a] && later < 0; j++) begin
      if (data == watch_value(bank, a, j, tap))
        later = j;
    end
    if (later >= 0) begin
      fail($sformatf("top bank %0d, antenna %0d: tap %0d shows the sum of frame %0d before that of frame %0d",
                     bank, a, tap, watch_frame[bank][a][later], watch_frame[bank][a][entry + 1]));
      watch_seen[bank][a] = later;
    end else begin
      fail($sformatf("top bank %0d, antenna %0d: tap %0d is 0x%08h, expected 0x%08h of frame %0d or 0x%08h before it",
                     bank, a, tap, data, watch_value(bank, a, entry + 1, tap), watch_frame[bank][a][entry + 1],
                     watch_value(bank, a, entry, tap)));
    end
  endtask

  initial begin : sum_watch
    forever begin
      if (!watch_on) begin
        watch_busy = 1'b0;
        @(negedge axi_aclk);
      end else begin
        watch_busy = 1'b1;
        watch_poll();
      end
    end
  end

  // While frames follow one another, every sum of the antennas that the case names is read back before
  // the sum of the frame two later starts in its area. Only taps 0 to 39 are read then, since taps 40 to
  // 63 of every window are 0 and a whole area takes about 770 core cycles over AXI, more than a sum has
  // after an aborted frame. The readback after the frames reads the last two in full. A read of an area
  // waits for its sum and holds the port meanwhile, so the reads start SUM_CYCLES after the verdict and
  // go out in groups, which lets the polls of the other areas in.
  localparam int SUM_TAPS = 40;
  localparam int SUM_CYCLES = 270;
  localparam int READBACK_GROUP = 8;
  bit readback_busy = 1'b0;
  int readback_sums = 0;
  int readback_words = 0;

  task automatic read_sum(input readback_t item);
    int bank;
    int a;
    int ids [SUM_TAPS];
    bit overtaken;
    logic [31:0] data;
    logic [31:0] expected;
    bank = frame_number(item.frame) % 2;
    a = item.antenna;
    while ($realtime < item.verdict + SUM_CYCLES * core_period)
      @(negedge axi_aclk);
    for (int t = 0; t < SUM_TAPS; t++) begin
      ids[t] = new_transfer(1'b0, bank_address(bank, a, t), '0, '0, 0, 0, 0);
      read_queue.push_back(ids[t]);
      if (t % READBACK_GROUP == READBACK_GROUP - 1)
        wait_transfer(ids[t]);
    end

    // The sum of the frame two later overwrites the area from its verdict on
    overtaken = 1'b0;
    for (int t = 0; t < SUM_TAPS; t++) begin
      wait_transfer(ids[t]);
      if (transfers[ids[t]].dropped || overtaken)
        continue;
      data = transfers[ids[t]].rdata;
      expected = antenna_word(item.frame, a, 56 + t);
      if (area_frame[bank][a] != item.frame && area_verdict_time[bank][a] <= transfers[ids[t]].responded) begin
        int taken;
        string side;
        overtaken = 1'b1;
        taken = int'($floor((transfers[ids[t]].accepted - area_verdict_time[bank][a]) / core_period + 0.5));
        side = taken < 0 ? "before" : "after";
        fail($sformatf("antenna %0d: the sum of frame %0d was not read back before the verdict of frame %0d, tap %0d taken %0d cycles %s it and answered %0d after it",
                       a, item.frame, area_frame[bank][a], t, taken < 0 ? -taken : taken, side,
                       int'((transfers[ids[t]].responded - area_verdict_time[bank][a]) / core_period + 0.5)));
      end else if (transfers[ids[t]].resp != RESP_OKAY)
        fail($sformatf("read of bank %0d word %0d: resp %0d, expected OKAY", bank, 64 * a + t, transfers[ids[t]].resp));
      else if (data != expected)
        fail($sformatf("top bank %0d, antenna %0d: tap %0d of the sum of frame %0d is 0x%08h, expected 0x%08h",
                       bank, a, t, item.frame, data, expected));
      else
        readback_words++;
    end
    readback_sums++;
  endtask

  initial begin : sum_readback
    forever begin
      if (readback_queue.size() == 0) begin
        readback_busy = 1'b0;
        @(negedge axi_aclk);
      end else begin
        readback_busy = 1'b1;
        read_sum(readback_queue.pop_front());
      end
    end
  end

  // The readback after the frames checks the last sum of each area, and the polls must have seen all
  // the others
  task automatic watch_end();
    watch_on = 1'b0;
    while (watch_busy || readback_busy || readback_queue.size() > 0)
      @(negedge axi_aclk);
    if (readback_sums > 0)
      $display("note %t: %0d sums read back in full while frames followed one another, %0d words", $realtime,
               readback_sums, readback_words);
    readback_sums = 0;
    readback_words = 0;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 4; a++) begin
        if (watch_seen[b][a] < watch_count[b][a] - 2)
          fail($sformatf("top bank %0d, antenna %0d: the sum of frame %0d was never read back", b, a,
                         watch_frame[b][a][watch_seen[b][a] + 1]));
      end
    end
    $display("note %t: %0d polls of the top banks while frames followed one another", $realtime, watch_reads);
    watch_reads = 0;
  endtask

  // Spread of the STS starts over the antennas that arm, on the rx clock grids as they run
  function automatic void check_sts_spread(input int frame);
    realtime first;
    realtime last;
    realtime start;
    real spread;
    bit any;
    any = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (antenna_flags[a] != 3)
        continue;
      start = rx_rise_time(a, sof_edge[a] + sts_start[a]);
      if (!any || start < first)
        first = start;
      if (!any || start > last)
        last = start;
      any = 1'b1;
    end
    if (!any)
      return;
    spread = (last - first) / rx_period[0];
    $display("note %t: the STS of frame %0d reaches the antennas that arm within %.2f beats", $realtime, frame,
             spread);
    if (spread > STS_SPREAD)
      fail($sformatf("frame %0d: STS %.2f beats apart, the frame protocol allows %0d", frame, spread, STS_SPREAD));
  endfunction

  task automatic start_frame(input int frame);
    int first_edge;
    realtime first_sof;
    bit follows;

    // The frame before this one may still owe its verdicts
    follows = frame_follows(frame);
    for (int a = 0; a < 4; a++) begin
      logic [31:0] flags;
      flags = follows ? expected_flags(frame - 1, a) : '0;

      // A verdict still due from an earlier frame whose deadline has passed will not come in time
      if (carry_open[a] && carry_take_known[a]
          && $realtime > carry_take_time[a] + (VERDICT_DEADLINE + 2) * core_period) begin
        fail($sformatf("antenna %0d frame %0d: expected verdict %0d not given within %0d cycles of its last pulse", a,
                       carry_frame[a], expected_flags(carry_frame[a], a) >> 1 & 1, VERDICT_DEADLINE));
        carry_open[a] = 1'b0;
      end

      // After a frame that the next sof ended early, the verdict of the frame before that one may still
      // be due, so it stays open
      if (!(follows && !flags[0] && carry_open[a])) begin
        if (carry_open[a])
          fail($sformatf("antenna %0d frame %0d: expected verdict %0d not given", a, carry_frame[a],
                         expected_flags(carry_frame[a], a) >> 1 & 1));
        carry_expected[a] = follows && flags[0];
        carry_open[a] = follows && flags[0] && !verdict_seen[a];
        carry_frame[a] = frame - 1;
        carry_take_time[a] = take_time[a];
        carry_take_known[a] = take_known[a];
        carry_verdict_time[a] = verdict_time[a];
      end
      if (follows && timing_accepted[a] && !flags[0])
        expected_aborted[a]++;
      ended_by_sof[a] = frame_sof_before(frame) && timing_accepted[a] && !rx_reset_in_frame[a];
    end
    if (follows && readback_antennas(frame) != readback_antennas(frame - 1))
      fail($sformatf("case frame %0d: sums read in full for antennas %04b, the frame before for %04b", frame,
                     readback_antennas(frame), readback_antennas(frame - 1)));

    current_frame = frame;
    prepare_frame(frame);
    event_kind = frame_event(frame);
    event_antenna = int'(frame_word(frame, 5));
    event_beat = int'(frame_word(frame, 6));
    event_length = int'(frame_word(frame, 7));
    event_fired = 1'b0;
    event_finished = event_kind == EVENT_NONE || event_kind == EVENT_POL_HELD || event_kind == EVENT_BEATS_STOP;
    core_event_state = 0;
    core_event_waited = 0;
    axi_event_state = 0;
    axi_event_waited = 0;
    core_reset_in_frame = 1'b0;
    if (event_kind != EVENT_NONE
        && (event_kind > EVENT_BEATS_STOP || event_antenna > 3 || event_beat >= beats_total[0]))
      fail($sformatf("case frame %0d: event %0d on antenna %0d at beat %0d cannot be applied", frame, event_kind,
                     event_antenna, event_beat));
    for (int a = 0; a < 4; a++) begin
      verdict_seen[a] = 1'b0;
      take_known[a] = 1'b0;
      antenna_done[a] = 1'b0;
      antenna_sending[a] = 1'b0;
      timing_accepted[a] = 1'b0;
      rx_event_started[a] = 1'b0;
      rx_reset_in_frame[a] = 1'b0;
      pulse_before_sof[a] = pulse_next_frame[a];
      pulse_next_frame[a] = 1'b0;
      antenna_beat[a] = -1;
    end
    antenna_0_beat = -1;

    // An antenna that neither sends beats nor gets a timing in a frame that follows is done at once. Waiting for
    // its count could put the next sof of the other antennas a beat late, depending on its clock phase.
    for (int a = 0; a < 4; a++)
      antenna_done[a] = follows && antenna_flags[a][1:0] == 2'b00;

    // Antenna 0 starts 16 of its cycles from now, or after its false start, or in its next cycle when the
    // frame follows, and the others follow by their skew
    decoy_on = frame == decoy_frame;
    first_edge = rx_edges[0] + (follows ? 1 : 16) + (decoy_on ? DECOY_BEATS : 0);
    first_sof = rx_rise_time(0, first_edge);
    sof_edge[0] = first_edge;
    for (int a = 1; a < 4; a++)
      sof_edge[a] = rx_edge_after(a, first_sof) + sof_skew[a];
    for (int a = 0; a < 4; a++)
      decoy_edge[a] = sof_edge[a] - DECOY_BEATS;
    if (protocol_checked)
      check_sts_spread(frame);
    frame_started_edge = core_edges;
    frame_live = 1'b1;
    traffic_on = 1'b1;
    if (frame_follows(frame + 1) && !follows)
      watch_begin();
  endtask

  task automatic wait_beats_sent();
    while (!(antenna_done[0] && antenna_done[1] && antenna_done[2] && antenna_done[3] && event_finished))
      @(posedge core_clk);
  endtask

  task automatic wait_frame_end(input int frame);
    realtime settle_end;
    realtime limit;
    bit expected_all;
    wait_beats_sent();

    // Verdicts are due VERDICT_DEADLINE cycles after the last pulse, we wait longer to catch late ones
    settle_end = 0.0;
    for (int a = 0; a < 4; a++) begin
      if (take_time[a] + VERDICT_WAIT * core_period > settle_end)
        settle_end = take_time[a] + VERDICT_WAIT * core_period;
    end
    limit = settle_end;
    forever begin
      @(posedge core_clk);
      expected_all = 1'b1;
      for (int a = 0; a < 4; a++) begin
        if (expected_flags(frame, a) & 1) begin
          if (!verdict_seen[a])
            expected_all = 1'b0;
          else if (verdict_time[a] + SUM_SETTLE * core_period > settle_end)
            settle_end = verdict_time[a] + SUM_SETTLE * core_period;
        end
        if (carry_open[a])
          expected_all = 1'b0;
        else if (carry_expected[a] && carry_verdict_time[a] + SUM_SETTLE * core_period > settle_end)
          settle_end = carry_verdict_time[a] + SUM_SETTLE * core_period;
      end
      if ($realtime >= settle_end && (expected_all || $realtime >= limit))
        break;
    end
    for (int a = 0; a < 4; a++) begin
      if ((expected_flags(frame, a) & 1) && !verdict_seen[a])
        fail($sformatf("antenna %0d frame %0d: expected verdict %0d not given", a, frame,
                       expected_flags(frame, a) >> 1 & 1));
      if (carry_open[a])
        fail($sformatf("antenna %0d frame %0d: expected verdict %0d not given", a, carry_frame[a],
                       expected_flags(carry_frame[a], a) >> 1 & 1));
      carry_open[a] = 1'b0;
    end
    frame_live = 1'b0;
    traffic_on = 1'b0;
    while (traffic_busy)
      @(negedge axi_aclk);
    if (watch_on)
      watch_end();
  endtask

  task automatic frame_checks(input int frame);
    logic [31:0] data;
    int expected_count;
    int aborted_extra;
    int refused_extra;
    bit clean;
    bit any_verdict;

    if (core_probe >= 0 || axi_probe >= 0)
      fail($sformatf("frame %0d: the read offered after a reset was not answered", frame));
    if (core_reset_in_frame && early_polarity_offers != 2)
      fail($sformatf("frame %0d: polarity offered in %0d of core cycles 1 and 2 after core_rst_n", frame,
                     early_polarity_offers));

    // Configuration returns to its defaults with core_rst_n, and is written again
    if (core_reset_in_frame) begin
      register_read(REG_SEG_CFG, data);
      register_read(REG_TEST_CFG, data);
      register_read(REG_ARM_CFG, data);
      write_config();
    end

    // Bank contents after the frame, and after the frame before it when this one follows
    if (frame_follows(frame))
      bank_after(frame - 1);
    bank_after(frame);
    for (int a = 0; a < 4; a++) begin
      if (pending_active[a] && sum_old_seen[a] && sum_old_last[a] >= pending_time[a] - SUM_BEFORE * core_period) begin
        sums_read_before++;
        if (sum_reads_new[a] > 0)
          sums_read_both_ways++;
      end
      pending_active[a] = 1'b0;
      sum_old_seen[a] = 1'b0;
      sum_reads_new[a] = 0;
    end

    // EVENT, cleared unless the next frame resets the AXI side with the bits pending
    register_read(REG_EVENT, data);
    if (frame_event(frame + 1) != EVENT_AXI_RESET) begin
      register_write(REG_EVENT, 32'hF);
      register_read(REG_EVENT, data);
    end

    clean = event_kind == EVENT_NONE;
    any_verdict = 1'b0;
    for (int a = 0; a < 4; a++) begin
      logic [31:0] flags;
      bit lost_unchanged;
      flags = expected_flags(frame, a);
      register_read(REG_ANT_STAT + 12'(4 * a), data);

      // Counts of verdicts, aborted frames and refused timings
      if (timing_accepted[a] && !flags[0]) begin
        expected_aborted[a]++;
        clean = 1'b0;
      end
      if (verdict_seen[a])
        any_verdict = 1'b1;
      register_read(REG_ANT_COUNT + 12'(4 * a), data);
      expected_count = count_verdicts[a].size();
      if (open_timings[a] == 0) begin
        if (data[7:0] != 8'(expected_count) || data[15:8] != 8'(expected_aborted[a])
            || data[23:16] != 8'(expected_refused[a]))
          fail($sformatf("antenna %0d frame %0d: ANT_COUNT verdicts %0d aborted %0d refused %0d, expected %0d %0d %0d",
                         a, frame, data[7:0], data[15:8], data[23:16], expected_count & 255,
                         expected_aborted[a] & 255, expected_refused[a] & 255));
      end else begin
        // Each open timing counts either as an aborted frame or as a refused timing
        aborted_extra = int'(data[15:8]) - expected_aborted[a];
        refused_extra = int'(data[23:16]) - expected_refused[a];
        $display("note %t: antenna %0d, %0d timings at the end of a frame, %0d refused and %0d aborted", $realtime, a,
                 open_timings[a], refused_extra, aborted_extra);
        if (data[7:0] != 8'(expected_count) || aborted_extra < 0 || refused_extra < 0
            || aborted_extra + refused_extra != open_timings[a])
          fail($sformatf("antenna %0d frame %0d: ANT_COUNT verdicts %0d aborted %0d refused %0d, expected %0d, and %0d aborted and %0d refused with %0d more between them",
                         a, frame, data[7:0], data[15:8], data[23:16], expected_count & 255,
                         expected_aborted[a], expected_refused[a], open_timings[a]));
      end

      // Beats lost
      register_read(REG_ANT_LOST + 12'(4 * a), data);
      lost_unchanged = data == 32'(lost_base[a]);
      if (core_reset_in_frame || rx_reset_in_frame[a]) begin
        if (data != 0 && !lost_unchanged)
          fail($sformatf("antenna %0d frame %0d: ANT_LOST %0d after a reset, expected %0d or 0", a, frame, data,
                         lost_base[a]));
      end else if (flags[0] && frame_cut_before(frame)) begin
        if (data <= 32'(lost_base[a]) || data > 32'(lost_base[a] + CUT_BURST))
          fail($sformatf("antenna %0d frame %0d: ANT_LOST went from %0d to %0d over a cut of %0d fast beats and a frame with a verdict",
                         a, frame, lost_base[a], data, CUT_BURST));
      end else if (flags[0]) begin
        if (!lost_unchanged)
          fail($sformatf("antenna %0d frame %0d: ANT_LOST went from %0d to %0d in a frame with a verdict", a, frame,
                         lost_base[a], data));
      end else if (event_kind == EVENT_POL_HELD && timing_accepted[a]) begin
        if (data <= 32'(lost_base[a]) && lost_base[a] != 16'hFFFF)
          fail($sformatf("antenna %0d frame %0d: ANT_LOST stayed at %0d with the polarity held back", a, frame,
                         lost_base[a]));
      end else if (data < 32'(lost_base[a])) begin
        fail($sformatf("antenna %0d frame %0d: ANT_LOST fell from %0d to %0d", a, frame, lost_base[a], data));
      end
      lost_base[a] = int'(data);

      // Rate of a frame that passed with no beat lost
      if (fixed_rx_period && verdict_seen[a] && antenna_flags[a][0] && lost_unchanged) begin
        real rate;
        rate = beats_total[a] * 1000.0 / (last_beat_time[a] - first_beat_time[a] + rx_period[a]);
        if (!rate_measured || rate < min_beat_rate)
          min_beat_rate = rate;
        rate_measured = 1'b1;
      end
    end

    // No partition stays armed between frames, and the broadcast is idle after a clean frame
    register_read(REG_STATUS, data);
    if (data[3:0] != 0)
      fail($sformatf("frame %0d: STATUS armed 0x%01h between frames", frame, data[3:0]));
    if (clean && any_verdict && data[9:8] != 0)
      fail($sformatf("frame %0d: STATUS broadcast state %0d after the frame, expected idle", frame, data[9:8]));

    // Top bank readback
    if (frame_follows(frame))
      bank_readback(frame - 1);
    bank_readback(frame);
  endtask

  function automatic void bank_after(input int frame);
    int bank;
    bank = frame_number(frame) % 2;
    for (int a = 0; a < 4; a++) begin
      logic [31:0] flags;
      flags = expected_flags(frame, a);
      for (int t = 0; t < 64; t++) begin
        bank_known[bank][64 * a + t] = flags[2];
        bank_word[bank][64 * a + t] = antenna_word(frame, a, 56 + t);
      end
    end
  endfunction

  task automatic bank_readback(input int frame);
    logic [31:0] data;
    for (int a = 0; a < 4; a++) begin
      logic [31:0] flags;
      flags = expected_flags(frame, a);
      if (flags[2]) begin
        for (int t = 0; t < 64; t++)
          register_read(bank_address(frame_number(frame) % 2, a, t), data);
      end
    end
  endtask

  // AXI cases at a quiet point: write and read in one cycle, wstrb, reserved bits, SLVERR
  localparam logic [31:0] SEG_CFG_EDGES [10] = '{
    32'h0002_2702,   // two words, gap 39
    32'h0002_2802,   // two words, gap 40
    32'h0001_6701,   // one word, gap 103
    32'h0003_6801,   // one word, gap 104
    32'h0000_0000,   // 128 words, gap 0
    32'h0002_6781,   // one word and reserved bit 7, gap 103
    32'h0000_2700,   // 128 words, gap 39
    32'h0003_2803,   // three words, gap 40
    32'h0002_2701,   // one word, gap 39
    32'h0001_FF01    // one word, gap 255
  };

  task automatic axi_quiet_cases(input int frame);
    logic [31:0] data;
    logic [31:0] value;
    int write_id;
    int read_id;

    value = random_state[RANDOM_TRAFFIC] & TEST_CFG_MASK;
    write_id = new_transfer(1'b1, REG_TEST_CFG, value, 4'hF, 0, 0, frame % 3);
    read_id = new_transfer(1'b0, REG_TEST_CFG, '0, '0, 0, 0, 0);
    write_queue.push_back(write_id);
    read_queue.push_back(read_id);
    wait_transfer(write_id);
    wait_transfer(read_id);
    check_write(transfers[write_id]);
    check_read(transfers[read_id]);
    if (transfers[read_id].rdata != value)
      fail($sformatf("write and read of TEST_CFG in one cycle: read 0x%08h, expected the new 0x%08h",
                     transfers[read_id].rdata, value));

    // Address and data in either order
    register_write(REG_ARM_CFG, 32'h0000_0ABC, 4'h1, frame % 3, (frame + 1) % 3, 0);
    register_read(REG_ARM_CFG, data);
    if (frame == 0) begin
      register_write(REG_SEG_CFG, 32'hFFFF_FFFF);
      register_read(REG_SEG_CFG, data);
      register_write(REG_TEST_CFG, 32'hFFFF_FFFF);
      register_read(REG_TEST_CFG, data);
      register_write(REG_ARM_CFG, 32'hFFFF_FFFF);
      register_read(REG_ARM_CFG, data);
    end

    // SEG_CFG values on both sides of each refusal rule, every one read back. A refused write answers
    // SLVERR and leaves the register as it was.
    if (frame == 0) begin
      foreach (SEG_CFG_EDGES[i]) begin
        register_write(REG_SEG_CFG, SEG_CFG_EDGES[i]);
        register_read(REG_SEG_CFG, data);
      end
    end else begin
      value = random_state[RANDOM_TRAFFIC] & 32'h0003_FFFF;
      if (frame % 2 == 1)
        value[15:8] = 8'(random_below(RANDOM_TRAFFIC, 40));
      else
        value = {value[31:16], 8'(40 + random_below(RANDOM_TRAFFIC, 64)), value[7], 7'd1};
      register_write(REG_SEG_CFG, value, 4'(random_below(RANDOM_TRAFFIC, 16)));
      register_read(REG_SEG_CFG, data);
    end
    register_write(REG_SEG_CFG, seg_cfg_case);
    register_write(REG_TEST_CFG, test_cfg_case);
    register_write(REG_ARM_CFG, arm_cfg_case);

    // Read-only and unmapped addresses
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_ANT_STAT + 12'(4 * (frame % 4)), 32'h1234_5678);
    register_write(REG_ANT_LOST + 12'h00C, 32'h0);
    register_write(bank_address(frame_number(frame) % 2, frame % 4, frame % 64), 32'hDEAD_BEEF);
    register_write(12'h01C, 32'h1);
    register_write(12'h7FC, 32'h1);
    register_read(12'h018, data);
    register_read(12'h050, data);
    register_read(12'h7FC, data);
    register_read(REG_ID, data);
    register_read(bank_address(frame_number(frame) % 2, frame % 4, frame % 64), data);
    write_config();
  endtask

  // Transfers before a reset that separates the two sides of an event pair
  task automatic make_transfer_count_odd();
    logic [31:0] data;
    if (axi_done_count % 2 == 0)
      register_read(REG_ID, data);
  endtask

  // Lost-beat count past 255 and at its limit. Antenna 3 sends beats without sof at a fast clock
  // while its partition, not armed, reads at most one beat every two core cycles, so of n beats at
  // least n - reads - 8 are lost.
  localparam real BURST_PERIOD = 2.5;
  localparam int BURST_FIRST = 480;
  localparam int BURST_SECOND = 82000;
  real burst_period_saved = 0.0;

  task automatic start_burst(input int antenna, input int beats);
    burst_period_saved = rx_period[antenna];
    rx_new_period[antenna] = BURST_PERIOD;
    while (rx_new_period[antenna] != 0.0)
      @(posedge rx_clk[antenna]);
    burst_sent[antenna] = 0;
    burst_left[antenna] = beats;
  endtask

  task automatic end_burst(input int antenna);
    while (burst_left[antenna] != 0)
      @(posedge rx_clk[antenna]);
    rx_new_period[antenna] = burst_period_saved;
    while (rx_new_period[antenna] != 0.0)
      @(posedge rx_clk[antenna]);
  endtask

  task automatic lost_beat_burst();
    logic [31:0] data;
    logic [31:0] lost_before [4];
    int low;
    int reads;
    int previous;
    int polls;
    int at_limit;

    for (int a = 0; a < 4; a++)
      register_read(REG_ANT_LOST + 12'(4 * a), lost_before[a]);

    // First burst, to a count between 256 and 511
    start_burst(3, BURST_FIRST);
    end_burst(3);
    wait_core_cycles(32);
    register_read(REG_ANT_LOST + 12'h00C, data);
    reads = int'($floor((burst_last[3] - burst_first[3]) / (2.0 * core_period))) + 2;
    low = int'(lost_before[3]) + burst_sent[3] - reads - 8;
    $display("note %t: %0d beats at %.2f ns, ANT_LOST 3 from %0d to %0d, at least %0d expected", $realtime,
             burst_sent[3], BURST_PERIOD, lost_before[3], data, low);
    if (data <= 255 || int'(data) < low || int'(data) > int'(lost_before[3]) + burst_sent[3])
      fail($sformatf("ANT_LOST 3 is %0d after %0d beats at %.2f ns, expected %0d to %0d", data, burst_sent[3],
                     BURST_PERIOD, low, int'(lost_before[3]) + burst_sent[3]));
    previous = int'(data);

    // Second burst, read while it runs: the count never falls and stays at 65,535
    polls = 0;
    at_limit = 0;
    start_burst(3, BURST_SECOND);
    while (burst_left[3] != 0) begin
      register_read(REG_ANT_LOST + 12'h00C, data);
      polls++;
      if (int'(data) < previous)
        fail($sformatf("ANT_LOST 3 fell from %0d to %0d during the burst", previous, data));
      if (data == 32'hFFFF)
        at_limit++;
      previous = int'(data);
    end
    end_burst(3);
    wait_core_cycles(32);
    register_read(REG_ANT_LOST + 12'h00C, data);
    $display("note %t: %0d more beats, ANT_LOST 3 read %0d times, %0d of them at 65535, now %0d", $realtime,
             burst_sent[3], polls, at_limit, data);
    if (data != 32'hFFFF || at_limit < 2)
      fail($sformatf("ANT_LOST 3 is %0d after %0d more beats, read %0d times at 65535, expected to stay at 65535",
                     data, burst_sent[3], at_limit));

    for (int a = 0; a < 3; a++) begin
      register_read(REG_ANT_LOST + 12'(4 * a), data);
      if (data != lost_before[a])
        fail($sformatf("ANT_LOST %0d went from %0d to %0d in the burst on antenna 3", a, lost_before[a], data));
    end
  endtask

  // SEG_CFG written right after the first STATUS read that shows nothing armed, which lands in the
  // writeback of segment 3. We poll from STATUS_LEAD cycles before the partition takes the last tail beat,
  // and fail the run when the clear read is taken more than STATUS_REACH cycles after that beat, since the
  // write could then miss the writeback and the run would pass without testing it.
  localparam int STATUS_LEAD = 4;
  localparam int STATUS_REACH = 16;
  localparam int STATUS_POLLS = 64;

  task automatic seg_cfg_at_disarm(input int frame);
    int active;
    int id;
    int polls;
    int cycles;
    bit armed_seen;
    bit cleared;
    realtime capture;
    logic [31:0] data;
    logic [31:0] own_value;
    logic [31:0] next_value;

    active = -1;
    for (int a = 0; a < 4; a++) begin
      if (antenna_flags[a] == 3) begin
        if (active >= 0)
          fail($sformatf("case frame %0d: antennas %0d and %0d both run, expected one", frame, active, a));
        active = a;
      end
    end
    if (active < 0) begin
      fail($sformatf("case frame %0d: no antenna runs", frame));
      return;
    end
    own_value = frame_seg_cfg(frame);
    next_value = frame_seg_cfg(frame + 1 < frame_count ? frame + 1 : 0);
    if (next_value[17:16] == own_value[17:16])
      fail($sformatf("case frame %0d: SEG_CFG 0x%05h after it keeps the shift of 0x%05h", frame, next_value,
                     own_value));

    // The partition takes a beat at the falling edge of its sample clock
    capture = rx_rise_time(active, sof_edge[active] + last_pulse_beat[active] + 8) + rx_period[active] / 2.0;
    while ($realtime < capture - STATUS_LEAD * core_period)
      @(negedge axi_aclk);

    armed_seen = 1'b0;
    cleared = 1'b0;
    for (polls = 1; polls <= STATUS_POLLS && !cleared; polls++) begin
      id = new_transfer(1'b0, REG_STATUS, '0, '0, 0, 0, 0);
      read_queue.push_back(id);
      wait_transfer(id);
      check_read(transfers[id]);
      data = transfers[id].rdata;
      if (data[active])
        armed_seen = 1'b1;
      cleared = transfers[id].resp == RESP_OKAY && data[3:0] == 0;
    end
    if (!cleared) begin
      fail($sformatf("frame %0d: STATUS still shows 0x%01h armed after %0d reads from the last tail beat", frame,
                     data[3:0], STATUS_POLLS));
      return;
    end
    register_write(REG_SEG_CFG, next_value);

    cycles = int'($ceil((transfers[id].accepted - capture) / core_period - 1.0e-6));
    $display("note %t: frame %0d, STATUS read clear %0d cycles after the last tail beat of antenna %0d (%0d reads), SEG_CFG 0x%05h to 0x%05h",
             $realtime, frame, cycles, active, polls - 1, own_value, next_value);
    if (!armed_seen)
      fail($sformatf("frame %0d: STATUS never showed antenna %0d armed, the reads began too late", frame, active));
    if (cycles > STATUS_REACH)
      fail($sformatf("frame %0d: the first read of STATUS with nothing armed taken %0d cycles after the last tail beat, over %0d",
                     frame, cycles, STATUS_REACH));
  endtask

  // Main sequence

  // A run that cannot start. The main sequence stops here, since $finish ends the run only after this
  // time step.
  task automatic abort_run(input string message);
    $display("ERROR %s", message);
    $display("BENCH FAIL");
    $finish;
    wait (setup_done);
  endtask

  initial begin : main
    logic [31:0] data;
    int probe;
    real drift [4];
    $timeformat(-9, 3, " ns", 0);

    if (!$value$plusargs("test=%s", test_name))
      abort_run("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.14;
    case_path = {"tests/cases/", test_name, ".hex"};
    foreach (case_mem[i])
      case_mem[i] = 32'hFFFF_FFFF;
    $readmemh(case_path, case_mem);
    if (case_mem[0] != CASE_MAGIC || case_mem[1] != CASE_VERSION)
      abort_run($sformatf("%s: no case file of layout version %0d (words 0x%08h 0x%08h)", case_path, CASE_VERSION,
                          case_mem[0], case_mem[1]));
    frame_count = int'(case_mem[2]);
    if (frame_count < 1 || frame_count > MAX_FRAMES
        || case_mem[HEADER_WORDS + FRAME_WORDS * frame_count - 1] === 32'hFFFF_FFFF)
      abort_run($sformatf("%s: %0d frames, or the file is shorter than its frames", case_path, frame_count));
    seg_cfg_case = case_mem[3];
    test_cfg_case = case_mem[4];
    arm_cfg_case = case_mem[5];
    seg_pulses = 32 * (seg_cfg_case[6:0] == 0 ? 128 : int'(seg_cfg_case[6:0]));
    seg_gap = int'(seg_cfg_case[15:8]);
    frame_words = 4 * seg_pulses / 32;
    reset_config_shadow();

    // Sample clocks drift against each other, except in a case that fixes their period. All four come
    // from one synthesizer, so the offsets stay within 0.07 % of each other. With 0.6 % between them the
    // fastest antenna loses a beat late in a full-size frame.
    fixed_rx_period = case_mem[6] != 0;
    drift = '{0.0002, -0.0001, 0.0004, -0.0003};
    for (int a = 0; a < 4; a++) begin
      rx_period[a] = fixed_rx_period ? case_mem[6] / 1000.0 : 16.02 * (1.0 + drift[a]);
      rx_phase[a] = 1.13 + 3.71 * a;
    end
    protocol_checked = test_name == "arm_silent" || test_name == "arm_skew";
    timing_together = test_name == "arm_silent";
    // No random gaps where the bench times the partitions' waits for polarity itself
    polarity_gaps = test_name != "polstall" && test_name != "finish_race" && !protocol_checked;
    decoy_frame = test_name == "rate" ? 0 : -1;
    if (test_name == "axi")
      traffic_mode = TRAFFIC_ALL;
    else if (test_name == "rst_axi" || test_name == "rst_core")
      traffic_mode = TRAFFIC_READS;
    else
      traffic_mode = TRAFFIC_NONE;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 256; i++) begin
        bank_known[b][i] = 1'b0;
        bank_word[b][i] = '0;
      end
      for (int a = 0; a < 4; a++) begin
        area_frame[b][a] = -1;
        area_verdict_time[b][a] = 0.0;
      end
    end
    $display("run %s: %0d frames, segment %0d pulses, gap %0d beats, rx period %.3f ns, core period %.3f ns",
             test_name, frame_count, seg_pulses, seg_gap, rx_period[0], core_period);
    setup_done = 1'b1;

    // Power-on reset, then an ID read offered in the first cycle after it
    wait_core_cycles(4);
    monitors_on = 1'b1;
    wait_core_cycles(16);
    probe = new_transfer(1'b0, REG_ID, '0, '0, 0, 0, 0);
    read_queue.push_back(probe);
    power_on_release = 1'b1;
    wait_transfer(probe);
    check_read(transfers[probe]);
    power_on_release = 1'b0;

    // Reset values
    register_read(REG_SEG_CFG, data);
    register_read(REG_TEST_CFG, data);
    register_read(REG_ARM_CFG, data);
    register_read(REG_EVENT, data);
    register_read(REG_STATUS, data);
    if (data[9:0] != 0)
      fail($sformatf("STATUS 0x%08h after reset, expected nothing armed and the broadcast idle", data));
    for (int a = 0; a < 4; a++) begin
      register_read(REG_ANT_COUNT + 12'(4 * a), data);
      if (data != 0)
        fail($sformatf("ANT_COUNT %0d is 0x%08h after reset", a, data));
      register_read(REG_ANT_LOST + 12'(4 * a), data);
      if (data != 0)
        fail($sformatf("ANT_LOST %0d is 0x%08h after reset", a, data));
    end
    write_config();

    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_event(frame) == EVENT_CORE_RESET || frame_event(frame) == EVENT_AXI_RESET)
        make_transfer_count_odd();

      // A frame of its own SEG_CFG gets it while no partition is armed
      if (!frame_follows(frame) && frame_seg_cfg(frame) != config_shadow[0]) begin
        $display("note %t: SEG_CFG 0x%05h from frame %0d", $realtime, frame_seg_cfg(frame), frame);
        register_write(REG_SEG_CFG, frame_seg_cfg(frame));
        register_read(REG_SEG_CFG, data);
      end
      start_frame(frame);
      if (test_name == "seg_cfg")
        seg_cfg_at_disarm(frame);
      if (frame_follows(frame + 1)) begin
        wait_beats_sent();
        $display("frame %0d (number %0d) sent at %t, the next frame follows", frame, frame_number(frame), $realtime);
        continue;
      end
      wait_frame_end(frame);
      frame_checks(frame);
      if (test_name == "axi")
        axi_quiet_cases(frame);
      $display("frame %0d (number %0d) done at %t, verdicts %0d%0d%0d%0d, errors so far %0d", frame,
               frame_number(frame), $realtime, verdict_seen[0], verdict_seen[1], verdict_seen[2], verdict_seen[3],
               error_count);
    end
    if (test_name == "loss")
      lost_beat_burst();
    finish_run();
  end

  // Watchdog, from the length of the case
  initial begin : watchdog
    realtime limit;
    wait (setup_done);
    limit = 200000.0;
    for (int frame = 0; frame < frame_count; frame++) begin
      int longest;
      longest = 0;
      for (int a = 0; a < 4; a++) begin
        if (antenna_word(frame, a, 1) + antenna_word(frame, a, 3) > longest)
          longest = int'(antenna_word(frame, a, 1) + antenna_word(frame, a, 3));
      end
      limit += 1.5 * (longest + 3 * frame_gap(frame) + 4 * frame_pulses(frame) + 64) * rx_period[0] + 150000.0;
    end
    if (test_name == "loss")
      limit += 1.5 * (BURST_FIRST + BURST_SECOND) * BURST_PERIOD + 100000.0;
    while ($realtime < limit)
      #(10000.0);
    fail($sformatf("watchdog: run still going at %t", $realtime));
    finish_run();
  end

endmodule
