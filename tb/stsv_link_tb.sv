`timescale 1ns/1ps

// Link reset skew: the two ends of the AXI command pair see their link reset at different times
module stsv_link_tb;
  import stsv_tb_pkg::*;

  localparam real CORE_PERIOD = 7.14;
  localparam real RX_PERIOD = 16.02;

  // Short frames: two-word segments with a gap of 40 beats; ARM_CFG is written but has no effect
  localparam logic [31:0] SEG_CFG_SHORT = 32'h0002_2802;
  localparam logic [31:0] ARM_CFG_SHORT = 32'h0000_0008;
  localparam int STS_START = 32;
  localparam int TIMING_BEAT = 4;
  localparam int POLARITY_WORDS = 8;

  // Limits, in core cycles except where named
  localparam int VERDICT_TIMEOUT = 3000;
  localparam int POLARITY_TIMEOUT = 1500;
  localparam int ACCEPT_TIMEOUT = 64;
  localparam int RESPONSE_TIMEOUT = 400;
  localparam int HELD_CYCLES = 24;
  localparam int ERROR_LIMIT = 80;
  localparam realtime RUN_LIMIT = 1_000_000.0;

  localparam logic [11:0] REG_UNMAPPED = 12'h018;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks. axi_aclk is core_clk divided by two, changed in the same step so that rising edges line up.
  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic [3:0] rx_clk = '0;
  int core_edges = 0;

  initial begin : core_clock
    forever begin
      #(CORE_PERIOD / 2.0);
      core_edges++;
      core_clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    localparam real PHASE = 1.13 + 3.71 * n;

    initial begin
      #(PHASE);
      forever #(RX_PERIOD / 2.0) rx_clk[n] = !rx_clk[n];
    end
  end

  // Resets, asserted after time 0 so that every asynchronous reset sees its edge
  logic core_rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic [3:0] rx_rst_n = '1;

  initial begin : power_on_reset
    #0.001;
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rx_rst_n = '0;
  end

  // Front ends and preamble timing
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_sof = '0;
  logic [3:0][95:0] rx_beat = '0;
  logic [3:0] pre_valid = '0;
  logic [3:0][3:0] pre_frame = '0;
  logic [3:0][17:0] pre_start = '0;
  logic [3:0][2:0] pre_offset = '0;

  // Polarity generator
  logic pol_valid = 1'b0;
  logic pol_first = 1'b0;
  logic [3:0] pol_frame = '0;
  logic [31:0] pol_data = '0;
  logic pol_ready;

  // Ranging controllers
  logic [3:0] rng_valid;
  logic [3:0][3:0] rng_frame;
  logic [3:0][5:0] rng_index;
  logic [3:0][15:0] rng_phase;
  logic [3:0] rng_verdict;

  // AXI4-Lite master, always ready for responses
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic [22:0] scan_out;

  stsv_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .rx0_clk       (rx_clk[0]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx0_valid     (rx_valid[0]),
    .rx0_sof       (rx_sof[0]),
    .rx0_beat      (rx_beat[0]),
    .rx1_clk       (rx_clk[1]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx1_valid     (rx_valid[1]),
    .rx1_sof       (rx_sof[1]),
    .rx1_beat      (rx_beat[1]),
    .rx2_clk       (rx_clk[2]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx2_valid     (rx_valid[2]),
    .rx2_sof       (rx_sof[2]),
    .rx2_beat      (rx_beat[2]),
    .rx3_clk       (rx_clk[3]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx3_valid     (rx_valid[3]),
    .rx3_sof       (rx_sof[3]),
    .rx3_beat      (rx_beat[3]),
    .pre0_valid    (pre_valid[0]),
    .pre0_frame    (pre_frame[0]),
    .pre0_start    (pre_start[0]),
    .pre0_offset   (pre_offset[0]),
    .pre1_valid    (pre_valid[1]),
    .pre1_frame    (pre_frame[1]),
    .pre1_start    (pre_start[1]),
    .pre1_offset   (pre_offset[1]),
    .pre2_valid    (pre_valid[2]),
    .pre2_frame    (pre_frame[2]),
    .pre2_start    (pre_start[2]),
    .pre2_offset   (pre_offset[2]),
    .pre3_valid    (pre_valid[3]),
    .pre3_frame    (pre_frame[3]),
    .pre3_start    (pre_start[3]),
    .pre3_offset   (pre_offset[3]),
    .pol_valid     (pol_valid),
    .pol_ready     (pol_ready),
    .pol_first     (pol_first),
    .pol_frame     (pol_frame),
    .pol_data      (pol_data),
    .rng0_valid    (rng_valid[0]),
    .rng0_frame    (rng_frame[0]),
    .rng0_index    (rng_index[0]),
    .rng0_phase    (rng_phase[0]),
    .rng0_verdict  (rng_verdict[0]),
    .rng1_valid    (rng_valid[1]),
    .rng1_frame    (rng_frame[1]),
    .rng1_index    (rng_index[1]),
    .rng1_phase    (rng_phase[1]),
    .rng1_verdict  (rng_verdict[1]),
    .rng2_valid    (rng_valid[2]),
    .rng2_frame    (rng_frame[2]),
    .rng2_index    (rng_index[2]),
    .rng2_phase    (rng_phase[2]),
    .rng2_verdict  (rng_verdict[2]),
    .rng3_valid    (rng_valid[3]),
    .rng3_frame    (rng_frame[3]),
    .rng3_index    (rng_index[3]),
    .rng3_phase    (rng_phase[3]),
    .rng3_verdict  (rng_verdict[3]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  // Errors

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %t: %s", $realtime, message);
    if (error_count == ERROR_LIMIT)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void finish_run();
    $display("errors: %0d", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin : watchdog
    #(RUN_LIMIT);
    fail($sformatf("watchdog: run still going at %t", $realtime));
    finish_run();
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Antenna 0 sends a pseudo-random stream with sof on request, the other antennas send nothing
  logic [31:0] lfsr = 32'h1234_5678;
  bit sof_request = 1'b0;
  int rx_edges = 0;
  int sof_edge = 0;

  always @(posedge rx_clk[0]) begin
    rx_edges++;
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    rx_valid[0] <= rx_rst_n[0];
    rx_sof[0] <= rx_rst_n[0] && sof_request;
    rx_beat[0] <= {lfsr, ~lfsr, lfsr ^ 32'h5a5a_5a5a};
    if (rx_rst_n[0] && sof_request) begin
      sof_request = 1'b0;
      sof_edge = rx_edges;
    end
  end

  // Verdicts of antenna 0
  int verdicts = 0;
  logic [3:0] verdict_frame = '0;

  always @(posedge core_clk) begin
    if (rng_valid[0] === 1'b1) begin
      verdicts++;
      verdict_frame = rng_frame[0];
    end
  end

  // One frame on antenna 0, up to its verdict
  logic [31:0] polarity_state = 32'hc3a5_0f96;

  task automatic send_polarity(input logic [3:0] frame);
    int waited;
    @(posedge core_clk);
    for (int word = 0; word < POLARITY_WORDS; word++) begin
      polarity_state = xorshift(polarity_state);
      pol_valid <= 1'b1;
      pol_first <= word == 0;
      pol_frame <= frame;
      pol_data <= polarity_state;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (pol_ready !== 1'b1 && waited < POLARITY_TIMEOUT);
      if (waited >= POLARITY_TIMEOUT) begin
        fail($sformatf("frame %0d: polarity word %0d not taken", frame, word));
        break;
      end
    end
    pol_valid <= 1'b0;
    pol_first <= 1'b0;
  endtask

  task automatic send_timing(input logic [3:0] frame);
    wait (rx_edges >= sof_edge + TIMING_BEAT);
    @(posedge core_clk);
    pre_valid[0] <= 1'b1;
    pre_frame[0] <= frame;
    pre_start[0] <= 18'(STS_START);
    pre_offset[0] <= 3'd0;
    @(posedge core_clk);
    pre_valid[0] <= 1'b0;
  endtask

  task automatic run_frame(input logic [3:0] frame, output bit verdict_given);
    int verdicts_before;
    int waited;
    verdicts_before = verdicts;
    sof_request = 1'b1;
    wait (!sof_request);
    fork
      send_timing(frame);
      send_polarity(frame);
    join
    waited = 0;
    while (verdicts == verdicts_before && waited < VERDICT_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    verdict_given = verdicts != verdicts_before && verdict_frame == frame;
    if (!verdict_given)
      fail($sformatf("frame %0d: no verdict on antenna 0", frame));
  endtask

  // AXI monitor: every accepted transaction gets exactly one response, and none comes unasked.
  // Responses are taken before acceptances, since one edge can end a transaction and start the next.
  bit axi_watch = 1'b0;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  int writes_open = 0;
  int reads_open = 0;
  event write_taken;
  event read_taken;

  always @(posedge axi_aclk) begin
    if (axi_watch) begin
      if ((s_axi_awready ^ s_axi_wready ^ s_axi_arready ^ s_axi_bvalid ^ s_axi_rvalid) === 1'bx)
        fail($sformatf("AXI ready or valid unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (s_axi_bvalid === 1'b1) begin
        if (writes_open == 0)
          fail("bvalid without an accepted write");
        else
          writes_open--;
      end
      if (s_axi_rvalid === 1'b1) begin
        if (reads_open == 0)
          fail("rvalid without an accepted read");
        else
          reads_open--;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_taken = 1'b1;
      if (address_taken && data_taken) begin
        writes_open++;
        -> write_taken;
        address_taken = 1'b0;
        data_taken = 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        reads_open++;
        -> read_taken;
      end
      if (writes_open + reads_open > 1)
        fail($sformatf("%0d writes and %0d reads accepted and not answered", writes_open, reads_open));
    end
  end

  // AXI accesses, one at a time. Transactions are counted from the last reset that reaches the link, so
  // that the bench knows the state of the command toggle pair.
  int since_link_reset = 0;
  bit read_accepted = 1'b0;
  bit read_answered = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                           output bit answered);
    int waited;
    bit address_done;
    bit data_done;
    answered = 1'b0;
    resp = 2'bxx;
    @(posedge axi_aclk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wvalid <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < ACCEPT_TIMEOUT) begin
      @(posedge axi_aclk);
      waited++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
    end
    if (!(address_done && data_done)) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      fail($sformatf("AXI write of 0x%03h not accepted in %0d cycles", address, ACCEPT_TIMEOUT));
      return;
    end
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < RESPONSE_TIMEOUT);
    if (s_axi_bvalid !== 1'b1) begin
      fail($sformatf("AXI write of 0x%03h accepted and not answered in %0d cycles", address, RESPONSE_TIMEOUT));
      return;
    end
    resp = s_axi_bresp;
    answered = 1'b1;
    since_link_reset++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit answered);
    int waited;
    answered = 1'b0;
    resp = 2'bxx;
    data = 'x;
    read_accepted = 1'b0;
    read_answered = 1'b0;
    @(posedge axi_aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < ACCEPT_TIMEOUT);
    s_axi_arvalid <= 1'b0;
    if (s_axi_arready !== 1'b1) begin
      fail($sformatf("AXI read of 0x%03h not accepted in %0d cycles", address, ACCEPT_TIMEOUT));
      return;
    end
    read_accepted = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_TIMEOUT);
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("AXI read of 0x%03h accepted and not answered in %0d cycles", address, RESPONSE_TIMEOUT));
      return;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    answered = 1'b1;
    read_answered = 1'b1;
    since_link_reset++;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    bit answered;
    axi_write(address, data, resp, answered);
    if (answered && resp != OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, resp));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    axi_read(address, data, resp, answered);
    if (answered && (resp != OKAY || data !== expected))
      fail($sformatf("read of 0x%03h answered %b with 0x%08h, expected OKAY with 0x%08h", address, resp, data,
                     expected));
  endtask

  // An ID read when needed, so that the next transaction is odd or even after the last link reset
  task automatic next_transaction(input bit odd);
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    if ((since_link_reset + 1) % 2 != int'(odd))
      axi_read(REG_ID, data, resp, answered);
  endtask

  // Link reset skew. The following net is forced to a copy of the leading one, delayed by the skew.
  localparam int LEAD_CORE = 0;
  localparam int LEAD_AXI = 1;
  realtime skew = 0.0;
  logic core_copy = 1'b1;
  logic axi_copy = 1'b1;

  always @(dut.link_core_rst_n) core_copy <= #(skew) dut.link_core_rst_n;
  always @(dut.link_axi_rst_n) axi_copy <= #(skew) dut.link_axi_rst_n;

  // When the design drives one link net from the other, forcing the driving net to a delayed copy of the
  // other would loop and hold the reset off. In that order we let the driving net change, put it back at
  // once and let it through after the skew: a synchronous clear cannot see the difference. Both nets stay
  // forced one cycle longer, since a flop output keeps a released value until the flop writes it again.
  bit core_drives_axi = 1'b0;
  bit axi_drives_core = 1'b0;
  bit hold_core = 1'b0;
  bit hold_axi = 1'b0;

  always @(dut.link_core_rst_n) begin
    if (hold_core) begin
      if (dut.link_core_rst_n) begin
        force dut.link_axi_rst_n = 1'b1;
        force dut.link_core_rst_n = 1'b0;
        #(skew) force dut.link_core_rst_n = 1'b1;
      end else begin
        force dut.link_axi_rst_n = 1'b0;
        force dut.link_core_rst_n = 1'b1;
        #(skew) force dut.link_core_rst_n = 1'b0;
      end
      #(CORE_PERIOD);
      release dut.link_core_rst_n;
      release dut.link_axi_rst_n;
    end
  end

  always @(dut.link_axi_rst_n) begin
    if (hold_axi) begin
      if (dut.link_axi_rst_n) begin
        force dut.link_core_rst_n = 1'b1;
        force dut.link_axi_rst_n = 1'b0;
        #(skew) force dut.link_axi_rst_n = 1'b1;
      end else begin
        force dut.link_core_rst_n = 1'b0;
        force dut.link_axi_rst_n = 1'b1;
        #(skew) force dut.link_axi_rst_n = 1'b0;
      end
      #(CORE_PERIOD);
      release dut.link_axi_rst_n;
      release dut.link_core_rst_n;
    end
  end

  // Forcing happens in processes of its own, since Icarus refuses a force on a port-driven net inside a task
  localparam int LINKS_FREE = 0;
  localparam int AXI_FOLLOWS = 1;
  localparam int CORE_FOLLOWS = 2;
  int link_force = LINKS_FREE;

  always @(link_force) begin
    case (link_force)
      AXI_FOLLOWS: force dut.link_axi_rst_n = core_copy;
      CORE_FOLLOWS: force dut.link_core_rst_n = axi_copy;
      default: begin
        release dut.link_core_rst_n;
        release dut.link_axi_rst_n;
      end
    endcase
  end

  task automatic skew_links(input int lead, input realtime delay);
    skew = delay;
    if (delay == 0.0)
      return;
    if (lead == LEAD_CORE) begin
      if (axi_drives_core)
        hold_axi = 1'b1;
      else
        link_force = AXI_FOLLOWS;
    end else begin
      if (core_drives_axi)
        hold_core = 1'b1;
      else
        link_force = CORE_FOLLOWS;
    end
  endtask

  task automatic unskew_links();
    if (dut.link_core_rst_n !== 1'b1 || dut.link_axi_rst_n !== 1'b1)
      fail($sformatf("link nets %b %b after the reset", dut.link_core_rst_n, dut.link_axi_rst_n));
    hold_core = 1'b0;
    hold_axi = 1'b0;
    link_force = LINKS_FREE;
    #(2.0 * CORE_PERIOD);
    skew = 0.0;
  endtask

  // Arrival of the link reset at each end, as the ends see it
  realtime core_fall = 0.0;
  realtime axi_fall = 0.0;
  int core_fall_edge = 0;
  int axi_fall_edge = 0;

  always @(negedge dut.link_core_rst_n) begin
    core_fall = $realtime;
    core_fall_edge = core_edges;
  end

  always @(negedge dut.link_axi_rst_n) begin
    axi_fall = $realtime;
    axi_fall_edge = core_edges;
  end

  // The arrivals of one reset must be the skew apart, or the repeat did not test what it names
  function automatic bit check_arrival(input string name, input realtime asserted, input int lead,
                                       input realtime delay);
    realtime apart;
    if (core_fall < asserted || axi_fall < asserted) begin
      fail($sformatf("%s: the link reset did not reach both ends (link_core_rst_n %s, link_axi_rst_n %s)", name,
                     core_fall < asserted ? "never fell" : "fell", axi_fall < asserted ? "never fell" : "fell"));
      return 1'b0;
    end
    apart = lead == LEAD_CORE ? axi_fall - core_fall : core_fall - axi_fall;
    if (apart < delay - 0.0015 || apart > delay + 0.0015)
      fail($sformatf("%s: link nets fell %.3f ns apart, expected %.3f ns", name, apart, delay));
    return core_fall_edge != axi_fall_edge;
  endfunction

  // Waits until a chosen time before a core_clk rising edge, one that also raises axi_aclk when asked
  task automatic before_edge(input realtime lead_time, input bit axi_edge);
    realtime target;
    @(negedge core_clk);
    target = $realtime + CORE_PERIOD / 2.0;
    if (axi_edge && axi_aclk == 1'b1)
      target += CORE_PERIOD;
    #(target - lead_time - $realtime);
  endtask

  function automatic string order_name(input int lead, input realtime delay);
    if (delay == 0.0)
      return "no skew";
    if (lead == LEAD_CORE)
      return $sformatf("link_axi_rst_n %0d ps after link_core_rst_n", int'(delay * 1000.0));
    return $sformatf("link_core_rst_n %0d ps after link_axi_rst_n", int'(delay * 1000.0));
  endfunction

  // One repeat: a frame, then axi_aresetn alone with EVENT bit 0 pending, then core_rst_n alone with a
  // bank read held by the sum of that frame
  int frame_number = 0;
  int repeats = 0;
  int edges_between = 0;

  task automatic skew_repeat(input int lead, input realtime delay, input realtime phase, input bit odd_read);
    string name;
    bit verdict_given;
    bit between;
    logic [3:0] frame;
    logic [11:0] bank_word;
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    realtime asserted;
    int position;

    repeats++;
    frame_number++;
    frame = 4'(frame_number);
    name = $sformatf("repeat %0d (%s, %.2f ns before the edge)", repeats, order_name(lead, delay), phase);

    // Configuration, then the EVENT clear as an odd transaction after the last link reset
    expect_write(REG_SEG_CFG, SEG_CFG_SHORT);
    expect_write(REG_ARM_CFG, ARM_CFG_SHORT);
    next_transaction(1'b1);
    expect_write(REG_EVENT, 32'h1);
    run_frame(frame, verdict_given);
    core_cycles(8);
    skew_links(lead, delay);

    // axi_aresetn alone
    before_edge(phase, 1'b0);
    asserted = $realtime;
    axi_aresetn = 1'b0;
    since_link_reset = 0;
    core_cycles(6);
    @(negedge core_clk);
    #1.1 axi_aresetn = 1'b1;
    between = check_arrival({name, " axi_aresetn"}, asserted, lead, delay);
    edges_between += between;
    core_cycles(12);
    axi_read(REG_EVENT, data, resp, answered);
    $display("%s: axi_aresetn, %s, EVENT 0x%08h %b", name,
             between ? "core_clk edge between" : "no edge between", data, resp);
    if (!verdict_given)
      fail({name, ": no verdict, so EVENT is not checked"});
    else if (answered && (resp != OKAY || data !== 32'h1))
      fail($sformatf("%s: EVENT reads 0x%08h %b after axi_aresetn alone, expected 0x00000001 OKAY", name, data,
                     resp));

    // core_rst_n alone, with a read of antenna 0's area of the bank being summed waiting
    next_transaction(odd_read);
    position = since_link_reset + 1;
    bank_word = bank_address(int'(frame[0]), 0, frame_number % 64);
    read_accepted = 1'b0;
    read_answered = 1'b0;
    fork
      axi_read(bank_word, data, resp, answered);
      begin
        wait (read_accepted);
        core_cycles(HELD_CYCLES);
        if (read_answered) begin
          fail({name, ": the bank read was answered before core_rst_n, so the reset did not overtake it"});
        end else begin
          before_edge(phase, 1'b1);
          asserted = $realtime;
          core_rst_n = 1'b0;
          core_cycles(8);
          @(negedge core_clk);
          #1.1 core_rst_n = 1'b1;
          between = check_arrival({name, " core_rst_n"}, asserted, lead, delay);
          edges_between += between;
        end
      end
    join
    since_link_reset = 0;
    $display("%s: core_rst_n, %s, read of 0x%03h (transaction %0d after the link reset) answered %b with 0x%08h",
             name, between ? "core_clk edge between" : "no edge between", bank_word, position, resp, data);
    if (answered && (resp != SLVERR || data !== 32'h0))
      fail($sformatf("%s: overtaken read of 0x%03h (transaction %0d) answered %b with 0x%08h, expected SLVERR with 0",
                     name, bank_word, position, resp, data));

    // The port takes the next transaction
    core_cycles(12);
    expect_read(REG_ID, ID_VALUE);
    unskew_links();
  endtask

  // core_rst_n pulses that fall in every cycle of a transaction, over a stream of writes and reads whose
  // answers are known: a read-only write and an unmapped read are never OKAY, an ID read that is OKAY
  // returns the ID, and one that is not returns 0
  bit stream_on = 1'b0;
  int stream_count = 0;

  task automatic stream_traffic();
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    int step;
    step = 0;
    while (stream_on) begin
      case (step % 4)
        0: begin
          axi_write(REG_ARM_CFG, 32'(100 + step), resp, answered);
          if (answered && resp != OKAY && resp != SLVERR)
            fail($sformatf("ARM_CFG write answered %b", resp));
        end
        1: begin
          axi_write(REG_ID, 32'h0, resp, answered);
          if (answered && resp != SLVERR)
            fail($sformatf("write of the read-only ID answered %b", resp));
        end
        2: begin
          axi_read(REG_ID, data, resp, answered);
          if (answered && !(resp == OKAY && data === ID_VALUE || resp == SLVERR && data === 32'h0))
            fail($sformatf("ID read answered %b with 0x%08h", resp, data));
        end
        default: begin
          axi_read(REG_UNMAPPED, data, resp, answered);
          if (answered && !(resp == SLVERR && data === 32'h0))
            fail($sformatf("read of unmapped 0x%03h answered %b with 0x%08h", REG_UNMAPPED, resp, data));
        end
      endcase
      step++;
      stream_count++;
    end
  endtask

  // Each pulse lands a chosen number of cycles after a write or a read is taken
  int writes_overtaken = 0;
  int reads_overtaken = 0;

  task automatic stream_pulses();
    realtime delays [3] = '{0.15, 0.25, 1.0};
    realtime phases [2] = '{0.1, 0.6};
    realtime asserted;
    int pulses;
    bit on_read;
    pulses = 0;
    for (int d = 0; d < 3; d++) begin
      for (int lead = LEAD_CORE; lead <= LEAD_AXI; lead++) begin
        for (int k = 0; k < 4; k++) begin
          on_read = k >= 2;
          skew_links(lead, delays[d]);
          core_cycles(4);
          if (on_read)
            @(read_taken);
          else
            @(write_taken);
          core_cycles(on_read ? 2 * (k % 2) : k % 2);
          before_edge(phases[k % 2], on_read);
          asserted = $realtime;
          core_rst_n = 1'b0;
          writes_overtaken += writes_open;
          reads_overtaken += reads_open;
          core_cycles(3);
          @(negedge core_clk);
          #1.1 core_rst_n = 1'b1;
          void'(check_arrival($sformatf("stream pulse %0d", pulses), asserted, lead, delays[d]));
          core_cycles(10);
          unskew_links();
          pulses++;
        end
      end
    end
    $display("stream: %0d core_rst_n pulses over %0d transactions, %0d writes and %0d reads overtaken", pulses,
             stream_count, writes_overtaken, reads_overtaken);
    if (writes_overtaken == 0 || reads_overtaken == 0)
      fail("the core_rst_n pulses overtook no write or no read");
  endtask

  // Reset spread over the loads of one net. A reset that falls just inside the setup window of an edge
  // reaches the flops fed by one net up to 200 ps apart, so some take the net's value from before the fall
  // and the rest its value after it. RTL gives every reader one value, so each spread lets the design take
  // the edge with the fall seen everywhere, then writes into the late group what it would have taken from
  // the values sampled at the fall, once the edge's own updates are done.
  localparam realtime SPREAD_SETTLE = 0.05;

  // Every TEST_CFG field bit inverted from its reset value, so that a read mixing the two shows in each half
  localparam logic [31:0] TEST_CFG_SPREAD = TEST_CFG_RESET ^ TEST_CFG_MASK;

  int spreads = 0;
  int bank_spreads_between = 0;
  int register_spreads_between = 0;

  function automatic string spread_name(input string case_name, input string late_group, input realtime phase);
    return $sformatf("spread %0d (%s, %s late, %.2f ns before the edge)", spreads, case_name, late_group, phase);
  endfunction

  // axi_aresetn alone at the edge that would take a TEST_CFG write. The command fields still hold the last
  // command, an EVENT clear, and a verdict has set EVENT bit 0 again since.
  task automatic spread_accept(input bit toggle_late, input realtime phase, input bit odd_clear);
    string name;
    bit verdict_given;
    bit at_edge;
    int waited;
    realtime asserted;
    logic [3:0] frame;
    logic [31:0] config_before;
    logic [31:0] config_after;
    logic [31:0] event_value;
    logic [1:0] before_resp;
    logic [1:0] config_resp;
    logic [1:0] event_resp;
    bit before_answered;
    bit config_answered;
    bit event_answered;
    bit old_toggle;
    logic [11:2] new_addr;
    logic [26:0] new_wdata;

    spreads++;
    frame_number++;
    frame = 4'(frame_number);
    name = spread_name("accept", toggle_late ? "cmd_toggle and sent" : "command fields", phase);

    // Configuration and the EVENT clear, then a verdict that sets bit 0 again
    expect_write(REG_SEG_CFG, SEG_CFG_SHORT);
    expect_write(REG_ARM_CFG, ARM_CFG_SHORT);
    axi_read(REG_TEST_CFG, config_before, before_resp, before_answered);
    if (before_answered && before_resp != OKAY)
      fail($sformatf("%s: TEST_CFG read answered %b before the reset", name, before_resp));
    next_transaction(odd_clear);
    expect_write(REG_EVENT, 32'h1);
    run_frame(frame, verdict_given);
    core_cycles(8);

    // The master presents the write and the port raises write_ready
    @(posedge axi_aclk);
    s_axi_awaddr <= REG_TEST_CFG;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= TEST_CFG_SPREAD;
    s_axi_wvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      #(SPREAD_SETTLE);
      waited++;
    end while (dut.u_axi.write_ready !== 1'b1 && waited < ACCEPT_TIMEOUT);

    // axi_aresetn falls before the edge that would take the write, and the master leaves the write
    before_edge(phase, 1'b1);
    at_edge = dut.u_axi.write_ready === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1
              && dut.u_axi.cmd_write === 1'b1 && dut.u_axi.cmd_addr === REG_EVENT[11:2]
              && dut.u_axi.cmd_wdata[3:0] === 4'h1 && dut.u_axi_regs.event_bits[0] === 1'b1;
    if (!at_edge)
      fail($sformatf("%s: not at the edge of the write (write_ready %b, valids %b%b, command %b 0x%03h, EVENT %b)",
                     name, dut.u_axi.write_ready, s_axi_awvalid, s_axi_wvalid, dut.u_axi.cmd_write,
                     {dut.u_axi.cmd_addr, 2'b00}, dut.u_axi_regs.event_bits));
    old_toggle = dut.u_axi.cmd_toggle;
    new_addr = s_axi_awaddr[11:2];
    new_wdata = s_axi_wdata[26:0];
    asserted = $realtime;
    axi_aresetn = 1'b0;
    since_link_reset = 0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;

    // The late group takes accept as it was before the fall
    @(posedge axi_aclk);
    #(SPREAD_SETTLE);
    if (at_edge && dut.u_axi.cmd_toggle !== old_toggle) begin
      fail($sformatf("%s: cmd_toggle went from %b to %b at the edge, so the reset did not take write_ready before it",
                     name, old_toggle, dut.u_axi.cmd_toggle));
    end else if (at_edge && toggle_late) begin
      dut.u_axi.cmd_toggle = !old_toggle;
      dut.u_axi.sent = 1'b1;
    end else if (at_edge) begin
      dut.u_axi.cmd_write = 1'b1;
      dut.u_axi.cmd_addr = new_addr;
      dut.u_axi.cmd_wdata = new_wdata;
    end

    // Release, then EVENT and TEST_CFG as the core kept them
    core_cycles(6);
    @(negedge core_clk);
    #1.1 axi_aresetn = 1'b1;
    void'(check_arrival({name, " axi_aresetn"}, asserted, LEAD_CORE, 0.0));
    core_cycles(12);
    axi_read(REG_EVENT, event_value, event_resp, event_answered);
    axi_read(REG_TEST_CFG, config_after, config_resp, config_answered);
    $display("%s: axi_aresetn, EVENT 0x%08h %b, TEST_CFG 0x%08h %b", name, event_value, event_resp, config_after,
             config_resp);
    if (!verdict_given)
      fail({name, ": no verdict, so EVENT is not checked"});
    else if (event_answered && (event_resp != OKAY || event_value !== 32'h1))
      fail($sformatf("%s: EVENT reads 0x%08h %b after axi_aresetn alone, expected 0x00000001 OKAY", name,
                     event_value, event_resp));
    if (before_answered && config_answered && (config_resp != OKAY || config_after !== config_before))
      fail($sformatf("%s: TEST_CFG reads 0x%08h %b after axi_aresetn alone, expected 0x%08h OKAY", name,
                     config_after, config_resp, config_before));

    // The port takes the next transaction
    expect_read(REG_ID, ID_VALUE);
  endtask

  // core_rst_n alone at the edge that takes host_valid for a bank read, with an ID read's answer still in
  // rsp_data. The core reset clears host_stage, so host_valid falls with it.
  task automatic spread_bank_read(input bit done_late, input realtime phase);
    string name;
    bit at_edge;
    int waited;
    realtime asserted;
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    bit old_done;
    bit between;
    logic [31:0] bank_value;

    spreads++;
    name = spread_name("bank read", done_late ? "done_toggle and bank_wait" : "rsp_data and rsp_error", phase);

    expect_read(REG_ID, ID_VALUE);
    fork
      axi_read(REG_BANK0, data, resp, answered);
      begin
        // host_valid for the bank read, then the fall before the edge that takes it
        waited = 0;
        do begin
          @(posedge core_clk);
          #(SPREAD_SETTLE);
          waited++;
        end while (dut.u_cir_acc.host_stage[2] !== 1'b1 && waited < RESPONSE_TIMEOUT);
        before_edge(phase, 1'b0);
        at_edge = dut.u_cir_acc.host_stage[2] === 1'b1 && dut.u_axi_regs.bank_wait === 1'b1
                  && dut.u_axi_regs.rsp_error === 1'b0 && dut.u_axi_regs.rsp_data === ID_VALUE;
        if (!at_edge)
          fail($sformatf("%s: not at the edge that takes host_valid (host_stage %b, bank_wait %b, rsp %b 0x%08h)",
                         name, dut.u_cir_acc.host_stage, dut.u_axi_regs.bank_wait, dut.u_axi_regs.rsp_error,
                         dut.u_axi_regs.rsp_data));
        old_done = dut.u_axi_regs.done_toggle;
        between = axi_aclk == 1'b1;
        bank_value = dut.host_data;
        asserted = $realtime;
        core_rst_n = 1'b0;

        // The late group takes host_valid as it was before the fall
        @(posedge core_clk);
        #(SPREAD_SETTLE);
        if (at_edge && dut.u_axi_regs.bank_wait !== 1'b1) begin
          fail({name, ": bank_wait fell at the edge, so the reset did not take host_valid before it"});
        end else if (at_edge && done_late) begin
          dut.u_axi_regs.done_toggle = !old_done;
          dut.u_axi_regs.bank_wait = 1'b0;
        end else if (at_edge) begin
          dut.u_axi_regs.rsp_error = 1'b0;
          dut.u_axi_regs.rsp_data = bank_value;
        end

        core_cycles(8);
        @(negedge core_clk);
        #1.1 core_rst_n = 1'b1;
        void'(check_arrival({name, " core_rst_n"}, asserted, LEAD_CORE, 0.0));
      end
    join
    since_link_reset = 0;
    bank_spreads_between += between;
    $display("%s: core_rst_n, %s, read of 0x%03h answered %b with 0x%08h (bank word 0x%08h)", name,
             between ? "core_clk edge between axi_aclk edges" : "axi_aclk edge", REG_BANK0, resp, data, bank_value);
    if (answered && !(resp == SLVERR && data === 32'h0 || resp == OKAY && data === bank_value))
      fail($sformatf("%s: bank read of 0x%03h answered %b with 0x%08h, expected SLVERR with 0 or OKAY with 0x%08h",
                     name, REG_BANK0, resp, data, bank_value));

    // The port takes the next transaction
    core_cycles(12);
    expect_read(REG_ID, ID_VALUE);
  endtask

  // core_rst_n alone at the edge where the register file answers a TEST_CFG read. The core reset puts
  // TEST_CFG back to its reset value at once, so read_value changes under rsp_data.
  task automatic spread_register_read(input bit low_late, input realtime phase);
    string name;
    bit at_edge;
    int waited;
    realtime asserted;
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    bit old_done;
    bit between;
    logic [31:0] old_value;

    spreads++;
    name = spread_name("TEST_CFG read",
                       low_late ? "done_toggle and rsp_data[15:0]" : "done_toggle and rsp_data[31:16]", phase);

    expect_write(REG_TEST_CFG, TEST_CFG_SPREAD);
    fork
      axi_read(REG_TEST_CFG, data, resp, answered);
      begin
        // The read pending at the register file, then the fall before the edge that answers it
        waited = 0;
        do begin
          @(posedge core_clk);
          #(SPREAD_SETTLE);
          waited++;
        end while (!(dut.u_axi_regs.pending === 1'b1 && dut.u_axi_regs.cmd_write === 1'b0
                     && dut.u_axi_regs.cmd_addr === REG_TEST_CFG[11:2]) && waited < RESPONSE_TIMEOUT);
        before_edge(phase, 1'b0);
        at_edge = dut.u_axi_regs.pending === 1'b1 && dut.u_axi_regs.cmd_write === 1'b0
                  && dut.u_axi_regs.cmd_addr === REG_TEST_CFG[11:2];
        old_value = dut.u_axi_regs.read_value;
        old_done = dut.u_axi_regs.done_toggle;
        between = axi_aclk == 1'b1;
        if (!at_edge)
          fail($sformatf("%s: not at the edge that answers the read (pending %b, command %b 0x%03h before the fall)",
                         name, dut.u_axi_regs.pending, dut.u_axi_regs.cmd_write, {dut.u_axi_regs.cmd_addr, 2'b00}));
        else if (old_value !== TEST_CFG_SPREAD)
          fail($sformatf("%s: TEST_CFG held 0x%08h before the fall, expected the written 0x%08h", name, old_value,
                         TEST_CFG_SPREAD));
        asserted = $realtime;
        core_rst_n = 1'b0;

        // The late group takes read_value as it was before the fall. The register file answers at this edge
        // whatever the reset, so done_toggle has normally toggled already.
        @(posedge core_clk);
        #(SPREAD_SETTLE);
        if (at_edge && dut.u_axi_regs.rsp_data !== TEST_CFG_RESET) begin
          fail($sformatf("%s: rsp_data 0x%08h after the edge, expected the reset value 0x%08h taken at it", name,
                         dut.u_axi_regs.rsp_data, TEST_CFG_RESET));
        end else if (at_edge) begin
          if (dut.u_axi_regs.done_toggle === old_done)
            dut.u_axi_regs.done_toggle = !old_done;
          if (low_late)
            dut.u_axi_regs.rsp_data[15:0] = old_value[15:0];
          else
            dut.u_axi_regs.rsp_data[31:16] = old_value[31:16];
        end

        core_cycles(8);
        @(negedge core_clk);
        #1.1 core_rst_n = 1'b1;
        void'(check_arrival({name, " core_rst_n"}, asserted, LEAD_CORE, 0.0));
      end
    join
    since_link_reset = 0;
    register_spreads_between += between;
    $display("%s: core_rst_n, %s, read of 0x%03h answered %b with 0x%08h", name,
             between ? "core_clk edge between axi_aclk edges" : "axi_aclk edge", REG_TEST_CFG, resp, data);
    if (answered && !(resp == SLVERR && data === 32'h0
                      || resp == OKAY && (data === TEST_CFG_SPREAD || data === TEST_CFG_RESET)))
      fail($sformatf("%s: answered %b with 0x%08h, expected SLVERR with 0 or OKAY with 0x%08h or 0x%08h",
                     name, resp, data, TEST_CFG_SPREAD, TEST_CFG_RESET));

    // The port takes the next transaction
    core_cycles(12);
    expect_read(REG_ID, ID_VALUE);
  endtask

  // Main sequence

  realtime repeat_delays [4] = '{0.0, 0.15, 0.25, 1.0};
  realtime repeat_phases [3] = '{0.1, 0.2, 0.6};
  realtime spread_phases [3] = '{0.1, 0.05, 0.15};

  initial begin : main
    $timeformat(-9, 3, " ns", 0);

    // Power-on reset, released in an order that no clock edge lines up with
    core_cycles(8);
    @(negedge core_clk);
    #0.7 axi_aresetn = 1'b1;
    #0.9 core_rst_n = 1'b1;
    #0.4 rx_rst_n = '1;
    core_cycles(12);
    axi_watch = 1'b1;

    // Which link net drives the other, found by pulling each low for a moment while the link is idle
    @(negedge core_clk);
    if (dut.link_core_rst_n !== 1'b1 || dut.link_axi_rst_n !== 1'b1)
      fail($sformatf("link nets %b %b after the power-on reset", dut.link_core_rst_n, dut.link_axi_rst_n));
    force dut.link_core_rst_n = 1'b0;
    #0.01;
    core_drives_axi = dut.link_axi_rst_n === 1'b0;
    force dut.link_core_rst_n = 1'b1;
    #0.01;
    release dut.link_core_rst_n;
    #0.01;
    force dut.link_axi_rst_n = 1'b0;
    #0.01;
    axi_drives_core = dut.link_core_rst_n === 1'b0;
    force dut.link_axi_rst_n = 1'b1;
    #0.01;
    release dut.link_axi_rst_n;
    if (core_drives_axi && axi_drives_core)
      fail("the link nets are one net and cannot be skewed");
    else if (core_drives_axi)
      $display("link nets: link_axi_rst_n is driven from link_core_rst_n");
    else if (axi_drives_core)
      $display("link nets: link_core_rst_n is driven from link_axi_rst_n");
    else
      $display("link nets: driven apart");
    core_cycles(4);
    expect_read(REG_ID, ID_VALUE);

    for (int d = 0; d < 4; d++) begin
      for (int lead = LEAD_CORE; lead <= LEAD_AXI; lead++) begin
        if (repeat_delays[d] == 0.0 && lead == LEAD_AXI)
          continue;
        for (int p = 0; p < 3; p++)
          skew_repeat(lead, repeat_delays[d], repeat_phases[p], p % 2 == 1);
      end
    end

    stream_on = 1'b1;
    fork
      stream_traffic();
      begin
        stream_pulses();
        stream_on = 1'b0;
      end
    join
    core_cycles(8);
    expect_read(REG_ID, ID_VALUE);

    // Reset spreads, the late group of each case in both orders. The bank read follows a core reset, so that
    // no sum holds the top bank and the edge that takes host_valid lies a fixed number of cycles after the
    // read is taken.
    for (int p = 0; p < 3; p++) begin
      for (int late = 1; late >= 0; late--) begin
        spread_accept(late, spread_phases[p], p % 2 == 1);
        spread_register_read(late, spread_phases[p]);
        spread_bank_read(late, spread_phases[p]);
      end
    end

    // The link reset reaches the AXI end at the axi_aclk edge after a split at an axi_aclk edge, so only a
    // split at a core_clk edge between them can pass a wrong answer to the master
    if (bank_spreads_between == 0 || register_spreads_between == 0)
      fail($sformatf("%0d bank read and %0d TEST_CFG read spreads between axi_aclk edges, expected some of each",
                     bank_spreads_between, register_spreads_between));

    $display("FIGURE link_repeats %0d", repeats);
    $display("FIGURE link_edges_between %0d", edges_between);
    $display("FIGURE link_spreads %0d", spreads);
    if (writes_open + reads_open != 0)
      fail($sformatf("%0d writes and %0d reads still open at the end", writes_open, reads_open));
    finish_run();
  end

endmodule
