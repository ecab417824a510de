// Correlator partition, one per receive antenna

module stsv_corr #(
  parameter int TAPS = 40
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [95:0] smp_beat,

  input  logic        pre_valid,
  input  logic [3:0]  pre_frame,
  input  logic [17:0] pre_start,
  input  logic [2:0]  pre_offset,

  input  logic        pol_valid,
  input  logic        pol_first,
  input  logic [3:0]  pol_frame,
  input  logic [31:0] pol_data,
  output logic        pol_ready,

  input  logic        rd_req,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  output logic        seg_done,
  output logic        seg_abort,
  output logic [1:0]  seg_index,
  output logic        seg_bank,
  output logic [3:0]  seg_frame,
  output logic        stat_armed,
  output logic [3:0]  stat_frame,
  output logic [15:0] stat_lost,
  output logic [7:0]  stat_aborts,
  output logic [7:0]  stat_missed,

  input  logic [6:0]  cfg_words,
  input  logic [7:0]  cfg_gap,
  input  logic [1:0]  cfg_shift,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic               core_reset_n;

  logic               fifo_empty;
  logic               fifo_pop;
  logic [95:0]        beat;
  logic               beat_sof;
  logic               beat_loss;
  logic               loss_seen;
  logic               sample_active;

  logic               sign_ready;
  logic               sign_take;
  logic               buffer_clear;
  logic               history_shift;
  logic               history_pulse;
  logic               history_clear;
  logic [7:0]         history_valid;
  logic [7:0]         history_sign;

  logic               align_load;
  logic [2:0]         align_offset;
  logic [95:0]        aligned;
  logic               accumulate;
  logic               drain;
  logic               flush;
  logic signed [17:0] head_i;
  logic signed [17:0] head_q;

  logic               wb_valid;
  logic               wb_bank;
  logic [7:0]         wb_address;
  logic [1:0]         wb_shift;
  logic               accept;

  // Chains are stitched at scan insertion
  assign scan_out = '0;

  stsv_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  stsv_beat_fifo u_fifo (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .smp_valid   (smp_valid),
    .smp_sof     (smp_sof),
    .smp_beat    (smp_beat),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .pop         (fifo_pop),
    .empty       (fifo_empty),
    .beat        (beat),
    .beat_sof    (beat_sof),
    .beat_loss   (beat_loss),
    .read_active (sample_active),
    .loss_seen   (loss_seen),
    .lost        (stat_lost)
  );

  stsv_corr_ctrl u_ctrl (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .pre_valid     (pre_valid),
    .pre_frame     (pre_frame),
    .pre_start     (pre_start),
    .pre_offset    (pre_offset),
    .cfg_words     (cfg_words),
    .cfg_gap       (cfg_gap),
    .cfg_shift     (cfg_shift),
    .fifo_empty    (fifo_empty),
    .fifo_pop      (fifo_pop),
    .beat_sof      (beat_sof),
    .beat_loss     (beat_loss),
    .loss_seen     (loss_seen),
    .sample_active (sample_active),
    .sign_ready    (sign_ready),
    .sign_take     (sign_take),
    .buffer_clear  (buffer_clear),
    .history_shift (history_shift),
    .history_pulse (history_pulse),
    .history_clear (history_clear),
    .align_load    (align_load),
    .align_offset  (align_offset),
    .accumulate    (accumulate),
    .drain         (drain),
    .flush         (flush),
    .wb_valid      (wb_valid),
    .wb_bank       (wb_bank),
    .wb_address    (wb_address),
    .wb_shift      (wb_shift),
    .accept        (accept),
    .armed         (stat_armed),
    .frame         (stat_frame),
    .seg_done      (seg_done),
    .seg_abort     (seg_abort),
    .seg_index     (seg_index),
    .seg_bank      (seg_bank),
    .seg_frame     (seg_frame),
    .stat_aborts   (stat_aborts),
    .stat_missed   (stat_missed)
  );

  stsv_pol_buf u_pol_buf (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .pol_valid     (pol_valid),
    .pol_first     (pol_first),
    .pol_frame     (pol_frame),
    .pol_data      (pol_data),
    .pol_ready     (pol_ready),
    .armed         (stat_armed),
    .frame         (stat_frame),
    .clear         (buffer_clear),
    .sign_ready    (sign_ready),
    .sign_take     (sign_take),
    .history_shift (history_shift),
    .history_pulse (history_pulse),
    .history_clear (history_clear),
    .history_valid (history_valid),
    .history_sign  (history_sign)
  );

  stsv_align u_align (
    .clk     (core_clk),
    .load    (align_load),
    .offset  (align_offset),
    .beat    (beat),
    .aligned (aligned)
  );

  stsv_tap_array #(
    .TAPS (TAPS)
  ) u_taps (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .aligned       (aligned),
    .history_valid (history_valid),
    .history_sign  (history_sign),
    .accumulate    (accumulate),
    .drain         (drain),
    .flush         (flush),
    .head_i        (head_i),
    .head_q        (head_q)
  );

  stsv_corr_bank u_bank (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .accept     (accept),
    .shift      (wb_shift),
    .wb_valid   (wb_valid),
    .wb_bank    (wb_bank),
    .wb_address (wb_address),
    .wb_i       (head_i),
    .wb_q       (head_q),
    .rd_req     (rd_req),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

endmodule
