// Top level of Hatfield-STSV: four correlator partitions, the polarity
// broadcast, one verifier per antenna, the accepted-segment sum with its two
// banks, and the AXI4-Lite registers. The AXI side runs on core_clk divided by
// two with aligned edges and talks to the core only through toggled commands.

module stsv_top (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // Front end 0
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic         rx0_valid,
  input  logic         rx0_sof,
  input  logic [95:0]  rx0_beat,

  // Front end 1
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic         rx1_valid,
  input  logic         rx1_sof,
  input  logic [95:0]  rx1_beat,

  // Front end 2
  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic         rx2_valid,
  input  logic         rx2_sof,
  input  logic [95:0]  rx2_beat,

  // Front end 3
  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic         rx3_valid,
  input  logic         rx3_sof,
  input  logic [95:0]  rx3_beat,

  // Preamble acquisition 0
  input  logic         pre0_valid,
  input  logic [3:0]   pre0_frame,
  input  logic [17:0]  pre0_start,
  input  logic [2:0]   pre0_offset,

  // Preamble acquisition 1
  input  logic         pre1_valid,
  input  logic [3:0]   pre1_frame,
  input  logic [17:0]  pre1_start,
  input  logic [2:0]   pre1_offset,

  // Preamble acquisition 2
  input  logic         pre2_valid,
  input  logic [3:0]   pre2_frame,
  input  logic [17:0]  pre2_start,
  input  logic [2:0]   pre2_offset,

  // Preamble acquisition 3
  input  logic         pre3_valid,
  input  logic [3:0]   pre3_frame,
  input  logic [17:0]  pre3_start,
  input  logic [2:0]   pre3_offset,

  // STS generator
  input  logic         pol_valid,
  output logic         pol_ready,
  input  logic         pol_first,
  input  logic [3:0]   pol_frame,
  input  logic [31:0]  pol_data,

  // Ranging controller 0
  output logic         rng0_valid,
  output logic [3:0]   rng0_frame,
  output logic [5:0]   rng0_index,
  output logic [15:0]  rng0_phase,
  output logic         rng0_verdict,

  // Ranging controller 1
  output logic         rng1_valid,
  output logic [3:0]   rng1_frame,
  output logic [5:0]   rng1_index,
  output logic [15:0]  rng1_phase,
  output logic         rng1_verdict,

  // Ranging controller 2
  output logic         rng2_valid,
  output logic [3:0]   rng2_frame,
  output logic [5:0]   rng2_index,
  output logic [15:0]  rng2_phase,
  output logic         rng2_verdict,

  // Ranging controller 3
  output logic         rng3_valid,
  output logic [3:0]   rng3_frame,
  output logic [5:0]   rng3_index,
  output logic [15:0]  rng3_phase,
  output logic         rng3_verdict,

  // AXI4-Lite. The register map leaves the byte lane bits, the protection
  // bits, the strobes and the top of the data unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Test. Chains 20 to 22 are stitched by scan insertion.
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0]  scan_out
);

  // Resets. The link reset clears both ends of the AXI command pair when
  // either reset is asserted. It is synchronized to core_clk, of which
  // axi_aclk is a divided copy, and both ends take it as a synchronous clear,
  // so they clear at the same edge and never sample each other half cleared.
  // With both resets asserted its synchronizer clears at once, so the pair
  // is cleared at the first edges however briefly the clocks run in reset.
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic link_rst_n;
  logic both_rst_n;
  logic link_sync_n;
  logic link_core_rst_n;
  logic link_axi_rst_n;

  assign link_rst_n = core_rst_n && axi_aresetn;
  assign both_rst_n = core_rst_n || axi_aresetn;

  stsv_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  stsv_reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_n     (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_sync_n)
  );

  // Asserted after two core stages and released after four, so that the AXI
  // port still takes nothing in the first two axi_aclk cycles after a release
  logic link_stage_n;
  logic link_release_n;

  stsv_sync u_link_reset (
    .clk   (core_clk),
    .rst_n (both_rst_n),
    .d     (link_rst_n),
    .q     (link_stage_n)
  );

  stsv_sync u_link_release (
    .clk   (core_clk),
    .rst_n (both_rst_n),
    .d     (link_stage_n),
    .q     (link_release_n)
  );

  assign link_sync_n = link_stage_n && link_release_n;

  assign link_core_rst_n = link_sync_n;
  assign link_axi_rst_n = link_sync_n;

  // Preamble timing registers at the pins
  logic [3:0]        pre_valid;
  logic [3:0][3:0]   pre_frame;
  logic [3:0][17:0]  pre_start;
  logic [3:0][2:0]   pre_offset;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pre_valid <= 4'd0;
    end else begin
      pre_valid <= {pre3_valid, pre2_valid, pre1_valid, pre0_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    pre_frame <= {pre3_frame, pre2_frame, pre1_frame, pre0_frame};
    pre_start <= {pre3_start, pre2_start, pre1_start, pre0_start};
    pre_offset <= {pre3_offset, pre2_offset, pre1_offset, pre0_offset};
  end

  // Configuration
  logic [6:0]  seg_words;
  logic [7:0]  seg_gap;
  logic [1:0]  seg_shift;
  logic [3:0]  fp_frac;
  logic [5:0]  early_frac;
  logic [3:0]  early_max;
  logic [7:0]  amp_ratio;
  logic [4:0]  coh;
  logic [11:0] arm_wait;

  // Partitions
  logic [3:0]        part_pol_valid;
  logic [3:0]        part_pol_first;
  logic [3:0][3:0]   part_pol_frame;
  logic [3:0][31:0]  part_pol_data;
  logic [3:0]        part_pol_ready;
  logic [3:0]        rd_req;
  logic [3:0]        rd_bank;
  logic [3:0][7:0]   rd_addr;
  logic [3:0]        rd_valid;
  logic [3:0][31:0]  rd_data;
  logic [3:0]        seg_done;
  logic [3:0]        seg_abort;
  logic [3:0][1:0]   seg_index;
  logic [3:0]        seg_bank;
  logic [3:0][3:0]   seg_frame;
  logic [3:0]        stat_armed;
  logic [3:0][3:0]   stat_frame;
  logic [3:0][15:0]  stat_lost;
  logic [3:0][7:0]   stat_aborts;
  logic [3:0][7:0]   stat_missed;

  stsv_corr u_corr0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_clk     (rx0_clk),
    .smp_rst_n   (rx0_rst_n),
    .smp_valid   (rx0_valid),
    .smp_sof     (rx0_sof),
    .smp_beat    (rx0_beat),
    .pre_valid   (pre_valid[0]),
    .pre_frame   (pre_frame[0]),
    .pre_start   (pre_start[0]),
    .pre_offset  (pre_offset[0]),
    .pol_valid   (part_pol_valid[0]),
    .pol_first   (part_pol_first[0]),
    .pol_frame   (part_pol_frame[0]),
    .pol_data    (part_pol_data[0]),
    .pol_ready   (part_pol_ready[0]),
    .rd_req      (rd_req[0]),
    .rd_bank     (rd_bank[0]),
    .rd_addr     (rd_addr[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data     (rd_data[0]),
    .seg_done    (seg_done[0]),
    .seg_abort   (seg_abort[0]),
    .seg_index   (seg_index[0]),
    .seg_bank    (seg_bank[0]),
    .seg_frame   (seg_frame[0]),
    .stat_armed  (stat_armed[0]),
    .stat_frame  (stat_frame[0]),
    .stat_lost   (stat_lost[0]),
    .stat_aborts (stat_aborts[0]),
    .stat_missed (stat_missed[0]),
    .cfg_words   (seg_words),
    .cfg_gap     (seg_gap),
    .cfg_shift   (seg_shift),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4:0]),
    .scan_out    (scan_out[4:0])
  );

  stsv_corr u_corr1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_clk     (rx1_clk),
    .smp_rst_n   (rx1_rst_n),
    .smp_valid   (rx1_valid),
    .smp_sof     (rx1_sof),
    .smp_beat    (rx1_beat),
    .pre_valid   (pre_valid[1]),
    .pre_frame   (pre_frame[1]),
    .pre_start   (pre_start[1]),
    .pre_offset  (pre_offset[1]),
    .pol_valid   (part_pol_valid[1]),
    .pol_first   (part_pol_first[1]),
    .pol_frame   (part_pol_frame[1]),
    .pol_data    (part_pol_data[1]),
    .pol_ready   (part_pol_ready[1]),
    .rd_req      (rd_req[1]),
    .rd_bank     (rd_bank[1]),
    .rd_addr     (rd_addr[1]),
    .rd_valid    (rd_valid[1]),
    .rd_data     (rd_data[1]),
    .seg_done    (seg_done[1]),
    .seg_abort   (seg_abort[1]),
    .seg_index   (seg_index[1]),
    .seg_bank    (seg_bank[1]),
    .seg_frame   (seg_frame[1]),
    .stat_armed  (stat_armed[1]),
    .stat_frame  (stat_frame[1]),
    .stat_lost   (stat_lost[1]),
    .stat_aborts (stat_aborts[1]),
    .stat_missed (stat_missed[1]),
    .cfg_words   (seg_words),
    .cfg_gap     (seg_gap),
    .cfg_shift   (seg_shift),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:5]),
    .scan_out    (scan_out[9:5])
  );

  stsv_corr u_corr2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_clk     (rx2_clk),
    .smp_rst_n   (rx2_rst_n),
    .smp_valid   (rx2_valid),
    .smp_sof     (rx2_sof),
    .smp_beat    (rx2_beat),
    .pre_valid   (pre_valid[2]),
    .pre_frame   (pre_frame[2]),
    .pre_start   (pre_start[2]),
    .pre_offset  (pre_offset[2]),
    .pol_valid   (part_pol_valid[2]),
    .pol_first   (part_pol_first[2]),
    .pol_frame   (part_pol_frame[2]),
    .pol_data    (part_pol_data[2]),
    .pol_ready   (part_pol_ready[2]),
    .rd_req      (rd_req[2]),
    .rd_bank     (rd_bank[2]),
    .rd_addr     (rd_addr[2]),
    .rd_valid    (rd_valid[2]),
    .rd_data     (rd_data[2]),
    .seg_done    (seg_done[2]),
    .seg_abort   (seg_abort[2]),
    .seg_index   (seg_index[2]),
    .seg_bank    (seg_bank[2]),
    .seg_frame   (seg_frame[2]),
    .stat_armed  (stat_armed[2]),
    .stat_frame  (stat_frame[2]),
    .stat_lost   (stat_lost[2]),
    .stat_aborts (stat_aborts[2]),
    .stat_missed (stat_missed[2]),
    .cfg_words   (seg_words),
    .cfg_gap     (seg_gap),
    .cfg_shift   (seg_shift),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[14:10]),
    .scan_out    (scan_out[14:10])
  );

  stsv_corr u_corr3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_clk     (rx3_clk),
    .smp_rst_n   (rx3_rst_n),
    .smp_valid   (rx3_valid),
    .smp_sof     (rx3_sof),
    .smp_beat    (rx3_beat),
    .pre_valid   (pre_valid[3]),
    .pre_frame   (pre_frame[3]),
    .pre_start   (pre_start[3]),
    .pre_offset  (pre_offset[3]),
    .pol_valid   (part_pol_valid[3]),
    .pol_first   (part_pol_first[3]),
    .pol_frame   (part_pol_frame[3]),
    .pol_data    (part_pol_data[3]),
    .pol_ready   (part_pol_ready[3]),
    .rd_req      (rd_req[3]),
    .rd_bank     (rd_bank[3]),
    .rd_addr     (rd_addr[3]),
    .rd_valid    (rd_valid[3]),
    .rd_data     (rd_data[3]),
    .seg_done    (seg_done[3]),
    .seg_abort   (seg_abort[3]),
    .seg_index   (seg_index[3]),
    .seg_bank    (seg_bank[3]),
    .seg_frame   (seg_frame[3]),
    .stat_armed  (stat_armed[3]),
    .stat_frame  (stat_frame[3]),
    .stat_lost   (stat_lost[3]),
    .stat_aborts (stat_aborts[3]),
    .stat_missed (stat_missed[3]),
    .cfg_words   (seg_words),
    .cfg_gap     (seg_gap),
    .cfg_shift   (seg_shift),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:15]),
    .scan_out    (scan_out[19:15])
  );

  // Polarity broadcast
  logic [3:0] armed;
  logic [3:0] members;
  logic [1:0] bcast_state;
  logic [3:0] bcast_frame;

  stsv_pol_bcast u_pol_bcast (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .pol_valid  (pol_valid),
    .pol_first  (pol_first),
    .pol_frame  (pol_frame),
    .pol_data   (pol_data),
    .pol_ready  (pol_ready),
    .seg_words  (seg_words),
    .part_armed (stat_armed),
    .part_frame (stat_frame),
    .part_ready (part_pol_ready),
    .out_valid  (part_pol_valid),
    .out_first  (part_pol_first),
    .out_frame  (part_pol_frame),
    .out_data   (part_pol_data),
    .armed      (armed),
    .members    (members),
    .state      (bcast_state),
    .frame      (bcast_frame)
  );

  // Verifiers
  logic [3:0]        sum_req;
  logic [3:0]        sum_bank;
  logic [3:0][7:0]   sum_addr;
  logic [3:0]        sum_take;
  logic [3:0]        sum_valid;
  logic [3:0][31:0]  sum_data;
  logic [3:0][3:0]   accepted;
  logic [3:0]        frame_bank;

  stsv_verify u_verify0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .fp_frac     (fp_frac),
    .early_frac  (early_frac),
    .early_max   (early_max),
    .amp_ratio   (amp_ratio),
    .coh         (coh),
    .seg_done    (seg_done[0]),
    .seg_abort   (seg_abort[0]),
    .seg_index   (seg_index[0]),
    .seg_bank    (seg_bank[0]),
    .seg_frame   (seg_frame[0]),
    .rd_req      (rd_req[0]),
    .rd_bank     (rd_bank[0]),
    .rd_addr     (rd_addr[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data     (rd_data[0]),
    .sum_req     (sum_req[0]),
    .sum_bank    (sum_bank[0]),
    .sum_addr    (sum_addr[0]),
    .sum_take    (sum_take[0]),
    .sum_valid   (sum_valid[0]),
    .sum_data    (sum_data[0]),
    .rng_valid   (rng0_valid),
    .rng_frame   (rng0_frame),
    .rng_index   (rng0_index),
    .rng_phase   (rng0_phase),
    .rng_verdict (rng0_verdict),
    .accepted    (accepted[0]),
    .frame_bank  (frame_bank[0])
  );

  stsv_verify u_verify1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .fp_frac     (fp_frac),
    .early_frac  (early_frac),
    .early_max   (early_max),
    .amp_ratio   (amp_ratio),
    .coh         (coh),
    .seg_done    (seg_done[1]),
    .seg_abort   (seg_abort[1]),
    .seg_index   (seg_index[1]),
    .seg_bank    (seg_bank[1]),
    .seg_frame   (seg_frame[1]),
    .rd_req      (rd_req[1]),
    .rd_bank     (rd_bank[1]),
    .rd_addr     (rd_addr[1]),
    .rd_valid    (rd_valid[1]),
    .rd_data     (rd_data[1]),
    .sum_req     (sum_req[1]),
    .sum_bank    (sum_bank[1]),
    .sum_addr    (sum_addr[1]),
    .sum_take    (sum_take[1]),
    .sum_valid   (sum_valid[1]),
    .sum_data    (sum_data[1]),
    .rng_valid   (rng1_valid),
    .rng_frame   (rng1_frame),
    .rng_index   (rng1_index),
    .rng_phase   (rng1_phase),
    .rng_verdict (rng1_verdict),
    .accepted    (accepted[1]),
    .frame_bank  (frame_bank[1])
  );

  stsv_verify u_verify2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .fp_frac     (fp_frac),
    .early_frac  (early_frac),
    .early_max   (early_max),
    .amp_ratio   (amp_ratio),
    .coh         (coh),
    .seg_done    (seg_done[2]),
    .seg_abort   (seg_abort[2]),
    .seg_index   (seg_index[2]),
    .seg_bank    (seg_bank[2]),
    .seg_frame   (seg_frame[2]),
    .rd_req      (rd_req[2]),
    .rd_bank     (rd_bank[2]),
    .rd_addr     (rd_addr[2]),
    .rd_valid    (rd_valid[2]),
    .rd_data     (rd_data[2]),
    .sum_req     (sum_req[2]),
    .sum_bank    (sum_bank[2]),
    .sum_addr    (sum_addr[2]),
    .sum_take    (sum_take[2]),
    .sum_valid   (sum_valid[2]),
    .sum_data    (sum_data[2]),
    .rng_valid   (rng2_valid),
    .rng_frame   (rng2_frame),
    .rng_index   (rng2_index),
    .rng_phase   (rng2_phase),
    .rng_verdict (rng2_verdict),
    .accepted    (accepted[2]),
    .frame_bank  (frame_bank[2])
  );

  stsv_verify u_verify3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .fp_frac     (fp_frac),
    .early_frac  (early_frac),
    .early_max   (early_max),
    .amp_ratio   (amp_ratio),
    .coh         (coh),
    .seg_done    (seg_done[3]),
    .seg_abort   (seg_abort[3]),
    .seg_index   (seg_index[3]),
    .seg_bank    (seg_bank[3]),
    .seg_frame   (seg_frame[3]),
    .rd_req      (rd_req[3]),
    .rd_bank     (rd_bank[3]),
    .rd_addr     (rd_addr[3]),
    .rd_valid    (rd_valid[3]),
    .rd_data     (rd_data[3]),
    .sum_req     (sum_req[3]),
    .sum_bank    (sum_bank[3]),
    .sum_addr    (sum_addr[3]),
    .sum_take    (sum_take[3]),
    .sum_valid   (sum_valid[3]),
    .sum_data    (sum_data[3]),
    .rng_valid   (rng3_valid),
    .rng_frame   (rng3_frame),
    .rng_index   (rng3_index),
    .rng_phase   (rng3_phase),
    .rng_verdict (rng3_verdict),
    .accepted    (accepted[3]),
    .frame_bank  (frame_bank[3])
  );

  // Verdicts gathered for the sum and the registers
  logic [3:0]        verdict;
  logic [3:0][3:0]   verdict_frame;
  logic [3:0]        verdict_value;
  logic [3:0][5:0]   first_path;
  logic [3:0][15:0]  phase;
  logic [3:0]        verdict_bank;

  assign verdict = {rng3_valid, rng2_valid, rng1_valid, rng0_valid};
  assign verdict_frame = {rng3_frame, rng2_frame, rng1_frame, rng0_frame};
  assign verdict_value = {rng3_verdict, rng2_verdict, rng1_verdict, rng0_verdict};
  assign first_path = {rng3_index, rng2_index, rng1_index, rng0_index};
  assign phase = {rng3_phase, rng2_phase, rng1_phase, rng0_phase};
  assign verdict_bank = {rng3_frame[0], rng2_frame[0], rng1_frame[0], rng0_frame[0]};

  // Accepted-segment sum and top banks
  logic        host_req;
  logic [8:0]  host_addr;
  logic        host_valid;
  logic [31:0] host_data;

  stsv_cir_acc u_cir_acc (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .verdict      (verdict),
    .verdict_bank (verdict_bank),
    .part_bank    (frame_bank),
    .accepted     (accepted),
    .rd_req       (sum_req),
    .rd_bank      (sum_bank),
    .rd_addr      (sum_addr),
    .rd_take      (sum_take),
    .rd_valid     (sum_valid),
    .rd_data      (sum_data),
    .host_req     (host_req),
    .host_addr    (host_addr),
    .host_valid   (host_valid),
    .host_data    (host_data)
  );

  // Registers
  logic        cmd_toggle;
  logic        cmd_write;
  logic [11:2] cmd_addr;
  logic [26:0] cmd_wdata;
  logic        done_toggle;
  logic        rsp_error;
  logic [31:0] rsp_data;

  stsv_axi_regs u_axi_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .link_rst_n    (link_core_rst_n),
    .cmd_toggle    (cmd_toggle),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .done_toggle   (done_toggle),
    .rsp_error     (rsp_error),
    .rsp_data      (rsp_data),
    .seg_words     (seg_words),
    .seg_gap       (seg_gap),
    .seg_shift     (seg_shift),
    .fp_frac       (fp_frac),
    .early_frac    (early_frac),
    .early_max     (early_max),
    .amp_ratio     (amp_ratio),
    .coh           (coh),
    .arm_wait      (arm_wait),
    .verdict       (verdict),
    .verdict_frame (verdict_frame),
    .verdict_value (verdict_value),
    .accepted      (accepted),
    .first_path    (first_path),
    .phase         (phase),
    .part_aborts   (stat_aborts),
    .part_missed   (stat_missed),
    .part_lost     (stat_lost),
    .armed         (armed),
    .members       (members),
    .bcast_state   (bcast_state),
    .bcast_frame   (bcast_frame),
    .host_req      (host_req),
    .host_addr     (host_addr),
    .host_valid    (host_valid),
    .host_data     (host_data)
  );

  stsv_axi u_axi (
    .clk           (axi_aclk),
    .rst_n         (axi_rst_sync_n),
    .link_rst_n    (link_axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata[26:0]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cmd_toggle    (cmd_toggle),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .done_toggle   (done_toggle),
    .rsp_error     (rsp_error),
    .rsp_data      (rsp_data)
  );

  assign scan_out[22:20] = 3'd0;

endmodule
