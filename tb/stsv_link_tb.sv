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

  // Main sequence

  realtime repeat_delays [4] = '{0.0, 0.15, 0.25, 1.0};
  realtime repeat_phases [3] = '{0.1, 0.2, 0.6};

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

    $display("FIGURE link_repeats %0d", repeats);
    $display("FIGURE link_edges_between %0d", edges_between);
    if (writes_open + reads_open != 0)
      fail($sformatf("%0d writes and %0d reads still open at the end", writes_open, reads_open));
    finish_run();
  end

endmodule
