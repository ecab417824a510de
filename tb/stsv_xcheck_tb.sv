// Four-state reset check: no control output of stsv_top is unknown after reset

`timescale 1ns/1ps

module stsv_xcheck_tb;

  localparam int SETTLE_CYCLES = 100;
  localparam int FRAME_CYCLES = 1500;
  localparam int AXI_TIMEOUT = 64;
  localparam int POLARITY_TIMEOUT = 600;
  localparam int REPORT_LIMIT = 20;

  // Clocks
  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #3.57 core_clk = !core_clk;

  // Blocking on purpose: the AXI registers must see the core registers' old values
  always @(posedge core_clk) axi_aclk = !axi_aclk;

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    localparam real PHASE = 1.3 + 3.45 * n;

    initial begin
      #(PHASE);
      forever #8.01 rx_clk[n] = !rx_clk[n];
    end
  end

  // Resets
  logic core_rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic [3:0] rx_rst_n = '1;

  // Asserted after time 0, so that every asynchronous reset sees its edge
  initial begin
    #1;
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rx_rst_n = '0;
  end

  // Front ends
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_sof = '0;
  logic [3:0][95:0] rx_beat = '0;

  // Preamble timing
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

  // AXI4-Lite master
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

  // Test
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

  // Beats: a known pseudo-random stream, with sof on request
  logic [3:0] sof_request = '0;

  for (genvar n = 0; n < 4; n++) begin : g_front_end
    logic [31:0] lfsr = 32'h1234_5678 + n;

    always @(posedge rx_clk[n]) begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      rx_valid[n] <= rx_rst_n[n];
      rx_sof[n] <= rx_rst_n[n] && sof_request[n];
      rx_beat[n] <= {lfsr, ~lfsr, lfsr ^ 32'h5a5a_5a5a};
      if (rx_rst_n[n] && sof_request[n]) begin
        sof_request[n] <= 1'b0;
      end
    end
  end

  // Unknown control outputs
  int checked = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic sample(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("XCHECK unknown %s at %t", name, $realtime);
      end
    end
  endtask

  `define SAMPLE(signal) sample(`"signal`", signal)
  `define SAMPLE_PARTITION(n) \
    `SAMPLE(dut.u_corr``n.seg_done); \
    `SAMPLE(dut.u_corr``n.seg_abort); \
    `SAMPLE(dut.u_corr``n.rd_valid); \
    `SAMPLE(dut.u_corr``n.pol_ready); \
    `SAMPLE(dut.u_corr``n.stat_armed)

  always @(posedge core_clk) begin
    if (checking) begin
      checked++;
      `SAMPLE(pol_ready);
      for (int n = 0; n < 4; n++) begin
        sample($sformatf("rng%0d_valid", n), rng_valid[n]);
        sample($sformatf("rng%0d_verdict", n), rng_verdict[n]);
      end
      `SAMPLE(s_axi_awready);
      `SAMPLE(s_axi_wready);
      `SAMPLE(s_axi_arready);
      `SAMPLE(s_axi_bvalid);
      `SAMPLE(s_axi_rvalid);
      `SAMPLE_PARTITION(0);
      `SAMPLE_PARTITION(1);
      `SAMPLE_PARTITION(2);
      `SAMPLE_PARTITION(3);
    end
  end

  // Traffic seen, for the log
  int verdicts = 0;
  int polarity_words = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      for (int n = 0; n < 4; n++) begin
        if (rng_valid[n] === 1'b1) begin
          verdicts++;
        end
      end
      if (pol_valid === 1'b1 && pol_ready === 1'b1) begin
        polarity_words++;
      end
    end
  end

  // AXI accesses, one at a time
  int axi_errors = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    @(posedge axi_aclk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wvalid <= 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      waited++;
      if (s_axi_awready === 1'b1) begin
        address_taken = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wready === 1'b1) begin
        data_taken = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      waited++;
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      axi_errors++;
      $display("XCHECK AXI write of 0x%03h got no response", address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge axi_aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= AXI_TIMEOUT) begin
      axi_errors++;
      $display("XCHECK AXI read of 0x%03h got no response", address);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Polarity words of one frame of 4 words, one per segment
  task automatic send_polarity(input logic [3:0] frame);
    int waited;
    @(posedge core_clk);
    for (int word = 0; word < 4; word++) begin
      pol_valid <= 1'b1;
      pol_first <= word == 0;
      pol_frame <= frame;
      pol_data <= 32'hc3a5_0f96 ^ (32'h1111_1111 * word);
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (pol_ready !== 1'b1 && waited < POLARITY_TIMEOUT);
      if (waited >= POLARITY_TIMEOUT) begin
        $display("XCHECK polarity word %0d of frame %0d not taken", word, frame);
        break;
      end
    end
    pol_valid <= 1'b0;
    pol_first <= 1'b0;
  endtask

  task automatic send_timing(input logic [3:0] frame);
    @(posedge core_clk);
    for (int n = 0; n < 4; n++) begin
      pre_valid[n] <= 1'b1;
      pre_frame[n] <= frame;
      pre_start[n] <= 18'd60;
      pre_offset[n] <= 3'(n);
    end
    @(posedge core_clk);
    pre_valid <= '0;
  endtask

  // One frame of short segments (32 pulses, gap 68 beats) and a few register accesses
  task automatic run_frame(input logic [3:0] frame);
    logic [31:0] read_data;
    axi_write(12'h004, 32'h0002_4401);
    axi_read(12'h000, read_data);
    if (read_data !== 32'h5354_5356) begin
      $display("XCHECK ID reads 0x%08h", read_data);
    end
    sof_request = '1;
    core_cycles(40);
    send_timing(frame);
    fork
      send_polarity(frame);
      core_cycles(FRAME_CYCLES);
    join
    axi_read(12'h014, read_data);
    axi_read(12'h020, read_data);
  endtask

  // Each reset alone, mid-stream, then an access in the first cycles after it ends
  localparam int CORE_RESET = 4;
  localparam int AXI_RESET = 5;

  task automatic pulse_reset(input int which);
    logic [31:0] read_data;
    core_cycles(3);
    if (which < 4) begin
      rx_rst_n[which] = 1'b0;
    end else if (which == CORE_RESET) begin
      core_rst_n = 1'b0;
    end else begin
      axi_aresetn = 1'b0;
    end
    core_cycles(6);
    #1.1;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    rx_rst_n = '1;
    axi_read(12'h014, read_data);
    core_cycles(SETTLE_CYCLES);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 10);
    core_cycles(8);

    // Release in an order that no clock edge lines up with
    #0.7 axi_aresetn = 1'b1;
    #0.9 core_rst_n = 1'b1;
    #0.4 rx_rst_n[2] = 1'b1;
    #1.3 rx_rst_n[0] = 1'b1;
    #2.2 rx_rst_n[3] = 1'b1;
    #0.6 rx_rst_n[1] = 1'b1;
    checking = 1'b1;

    run_frame(4'd1);
    for (int n = 0; n < 4; n++) begin
      pulse_reset(n);
    end
    pulse_reset(AXI_RESET);
    pulse_reset(CORE_RESET);
    run_frame(4'd2);

    // The same resets in the middle of a frame
    fork
      run_frame(4'd3);
      begin
        core_cycles(700);
        pulse_reset(2);
        pulse_reset(AXI_RESET);
      end
    join
    fork
      run_frame(4'd4);
      begin
        core_cycles(700);
        pulse_reset(CORE_RESET);
      end
    join

    $display("FIGURE xcheck_cycles %0d", checked);
    $display("FIGURE xcheck_unknown %0d", unknown);
    $display("XCHECK polarity words %0d, verdicts %0d, AXI accesses without response %0d",
             polarity_words, verdicts, axi_errors);
    if (checked < 7000) begin
      $display("XCHECK FAIL only %0d cycles checked", checked);
    end else if (unknown != 0) begin
      $display("XCHECK FAIL %0d unknown samples", unknown);
    end else if (axi_errors != 0) begin
      $display("XCHECK FAIL %0d AXI accesses without response", axi_errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
