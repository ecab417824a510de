// Frame control of the correlator partition
//
// We read a beat from the FIFO at most every second cycle and count beats from the last sof. After
// the preamble timing arms a frame, each read is placed as a pulse, a tail beat or a gap beat of the
// current segment, and a pulse is read only when its polarity sign is there. Tags follow each beat
// down the aligner and tap pipeline, and the last tail beat of a segment starts the 64-cycle
// writeback. A frame's segment settings are taken when it arms, and its shift goes with each
// segment to the writeback. An abort kills the tags in flight and clears the taps in one cycle, so
// that a frame armed right after it finds them empty, except once a frame is complete: its segment 3
// then finishes whatever the next frame does.

module stsv_corr_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pre_valid,
  input  logic [3:0]  pre_frame,
  input  logic [17:0] pre_start,
  input  logic [2:0]  pre_offset,
  input  logic [6:0]  cfg_words,
  input  logic [7:0]  cfg_gap,
  input  logic [1:0]  cfg_shift,

  input  logic        fifo_empty,
  output logic        fifo_pop,
  input  logic        beat_sof,
  input  logic        beat_loss,
  input  logic        loss_seen,
  input  logic        sample_active,

  input  logic        sign_ready,
  output logic        sign_take,
  output logic        buffer_clear,
  output logic        history_shift,
  output logic        history_pulse,
  output logic        history_clear,

  output logic        align_load,
  output logic [2:0]  align_offset,
  output logic        accumulate,
  output logic        drain,
  output logic        flush,

  output logic        wb_valid,
  output logic        wb_bank,
  output logic [7:0]  wb_address,
  output logic [1:0]  wb_shift,

  output logic        accept,
  output logic        armed,
  output logic [3:0]  frame,
  output logic        seg_done,
  output logic        seg_abort,
  output logic [1:0]  seg_index,
  output logic        seg_bank,
  output logic [3:0]  seg_frame,
  output logic [7:0]  stat_aborts,
  output logic [7:0]  stat_missed
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    PULSE,
    TAIL,
    GAP
  } state_t;

  state_t      state;

  logic        timing_valid;
  logic [3:0]  timing_frame;
  logic [17:0] timing_start;
  logic [2:0]  timing_offset;
  logic        sample_ready;

  logic [17:0] beats_read;
  logic        sof_seen;
  logic [17:0] start;
  logic        bank;
  logic        next_bank;
  logic [1:0]  shift;
  logic [6:0]  last_word;
  logic [7:0]  last_gap_beat;
  logic [1:0]  segment;
  logic [11:0] pulse_count;
  logic [2:0]  tail_count;
  logic [7:0]  gap_count;
  logic [5:0]  empty_count;

  logic        needs_sign;
  logic        needs_taps;
  logic        pulse_last;
  logic        tail_last;
  logic        gap_last;
  logic        arm_allowed;
  logic        arm;
  logic        refuse;
  logic        beat_abort;
  logic        loss_abort;
  logic        idle_abort;
  logic        reset_abort;
  logic        abort;
  logic        cut;
  logic        closing;
  logic        finish;
  logic        drain_start;
  logic        drain_next;

  logic        stage1_valid;
  logic        tag1_taps;
  logic        tag1_pulse;
  logic        tag1_last;
  logic        tag1_final;
  logic        tag2_last;
  logic        tag3_last;
  logic        tag4_last;
  logic        tag2_final;
  logic        tag3_final;
  logic        tag4_final;

  logic        drain_write;
  logic [5:0]  drain_count;
  logic        write_last;
  logic [1:0]  pending_segment;
  logic        pending_bank;
  logic [3:0]  pending_frame;
  logic [1:0]  pending_shift;
  logic [1:0]  drain_segment;
  logic        drain_bank;
  logic [3:0]  drain_frame;
  logic        drain_final;
  logic        abort_pending;
  logic [1:0]  abort_segment;
  logic        abort_bank;
  logic [3:0]  abort_frame;

  // Reset release: inputs are ignored in the first two cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= 1'b1;
    end
  end

  // Preamble timing registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
    end else begin
      timing_valid <= pre_valid & accept;
    end
  end

  always_ff @(posedge clk) begin
    timing_frame <= pre_frame;
    timing_start <= pre_start;
    timing_offset <= pre_offset;
  end

  // Sample side out of reset, as seen here
  stsv_sync u_sample_active (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_active),
    .q     (sample_ready)
  );

  // Beat reads
  assign needs_sign = state == PULSE;
  assign needs_taps = (state == PULSE) || (state == TAIL);
  assign fifo_pop = ~fifo_empty & ~stage1_valid & ~(needs_sign & ~sign_ready) & ~(needs_taps & drain);
  assign sign_take = fifo_pop & needs_sign;

  assign pulse_last = pulse_count == {last_word, 5'd31};
  assign tail_last = tail_count == 3'd6;
  assign gap_last = gap_count == last_gap_beat;

  // Frame events
  assign beat_abort = stage1_valid & armed & (beat_sof | beat_loss);

  // A loss is acted on as soon as it is seen, because a correlator that waits for polarity with a
  // full FIFO would never read the beat that carries the flag.
  assign loss_abort = armed & loss_seen;
  assign idle_abort = (state != IDLE) & fifo_empty & (empty_count == 6'd63);
  assign reset_abort = armed & ~sample_ready;
  assign abort = beat_abort | loss_abort | idle_abort | reset_abort;
  assign finish = tag1_final & ~abort;

  // Once a frame is complete, its segment 3 still runs down the tags and the writeback while
  // the next frame may arm. An abort in that time is the next frame's, so it must leave them.
  assign closing = tag2_final | tag3_final | tag4_final | drain_final;
  assign cut = abort & ~closing;

  assign arm_allowed = ~armed & sof_seen & sample_ready & (timing_start > beats_read);
  assign arm = timing_valid & arm_allowed;
  assign refuse = timing_valid & ~arm_allowed;

  // Beat count and arming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_read <= '0;
      sof_seen <= 1'b0;
      armed <= 1'b0;
      frame <= '0;
      align_offset <= '0;
      start <= '0;
      bank <= 1'b0;
      next_bank <= 1'b0;
      shift <= '0;
      last_word <= '0;
      last_gap_beat <= '0;
      stat_aborts <= '0;
      stat_missed <= '0;
      empty_count <= '0;
    end else begin
      if (stage1_valid && beat_sof) begin
        beats_read <= 18'd1;
      end else if (stage1_valid && beats_read != 18'h3FFFF) begin
        beats_read <= beats_read + 18'd1;
      end

      // A loss or an empty FIFO leaves the beat count unknown until the next sof
      if (!sample_ready) begin
        sof_seen <= 1'b0;
      end else if (stage1_valid && beat_sof) begin
        sof_seen <= 1'b1;
      end else if ((stage1_valid && beat_loss) || loss_seen || idle_abort) begin
        sof_seen <= 1'b0;
      end

      if (abort || finish) begin
        armed <= 1'b0;
      end else if (arm) begin
        armed <= 1'b1;
        frame <= timing_frame;
        align_offset <= timing_offset;
        start <= timing_start;
        bank <= next_bank;
        shift <= cfg_shift;
        last_word <= cfg_words - 7'd1;
        last_gap_beat <= cfg_gap - 8'd8;
      end

      // The bank changes only after a complete frame. An aborted frame leaves it, so the
      // next frame overwrites the aborted one's words, never the bank that a sum still reads.
      if (finish) begin
        next_bank <= ~next_bank;
      end

      if (abort && stat_aborts != 8'hFF) begin
        stat_aborts <= stat_aborts + 8'd1;
      end
      if (refuse && stat_missed != 8'hFF) begin
        stat_missed <= stat_missed + 8'd1;
      end

      if (state == IDLE || !fifo_empty) begin
        empty_count <= '0;
      end else begin
        empty_count <= empty_count + 6'd1;
      end
    end
  end

  // Position of the next beat in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      segment <= '0;
      pulse_count <= '0;
      tail_count <= '0;
      gap_count <= '0;
      pending_segment <= '0;
      pending_bank <= 1'b0;
      pending_frame <= '0;
      pending_shift <= '0;
    end else if (abort) begin
      state <= IDLE;
    end else if (arm) begin
      state <= WAIT;
      segment <= '0;
    end else begin
      case (state)
        WAIT: begin
          // The beat after S completes aligned beat 0
          if (stage1_valid && beats_read == start) begin
            state <= PULSE;
            pulse_count <= '0;
          end
        end
        PULSE: begin
          if (fifo_pop && pulse_last) begin
            state <= TAIL;
            tail_count <= '0;
          end else if (fifo_pop) begin
            pulse_count <= pulse_count + 12'd1;
          end
        end
        TAIL: begin
          if (fifo_pop && tail_last) begin
            if (segment == 2'd3) begin
              state <= IDLE;
            end else begin
              state <= GAP;
            end
            gap_count <= '0;
            segment <= segment + 2'd1;
            pending_segment <= segment;
            pending_bank <= bank;
            pending_frame <= frame;
            pending_shift <= shift;
          end else if (fifo_pop) begin
            tail_count <= tail_count + 3'd1;
          end
        end
        GAP: begin
          if (fifo_pop && gap_last) begin
            state <= PULSE;
            pulse_count <= '0;
          end else if (fifo_pop) begin
            gap_count <= gap_count + 8'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Tags that follow each beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      tag1_taps <= 1'b0;
      tag1_pulse <= 1'b0;
      tag1_last <= 1'b0;
      tag1_final <= 1'b0;
      accumulate <= 1'b0;
      tag2_last <= 1'b0;
      tag3_last <= 1'b0;
      tag4_last <= 1'b0;
      tag2_final <= 1'b0;
      tag3_final <= 1'b0;
      tag4_final <= 1'b0;
    end else begin
      stage1_valid <= fifo_pop;
      tag1_taps <= fifo_pop & needs_taps & ~abort;
      tag1_pulse <= fifo_pop & needs_sign & ~abort;
      tag1_last <= fifo_pop & (state == TAIL) & tail_last & ~abort;
      tag1_final <= fifo_pop & (state == TAIL) & tail_last & (segment == 2'd3) & ~abort;
      accumulate <= tag1_taps & ~abort;
      tag2_last <= tag1_last & ~abort;
      tag3_last <= tag2_last & ~cut;
      tag4_last <= tag3_last & ~cut;
      tag2_final <= finish;
      tag3_final <= tag2_final;
      tag4_final <= tag3_final;
    end
  end

  assign align_load = stage1_valid;
  assign history_shift = tag1_taps & ~abort;
  assign history_pulse = tag1_pulse;
  assign buffer_clear = abort | finish;

  // Writeback, or a clear of the taps after an abort
  assign drain_start = tag4_last & ~cut;
  assign history_clear = abort | drain_start;
  assign drain_next = drain_start | (drain & (drain_count != 6'd63));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
      flush <= 1'b0;
      drain_write <= 1'b0;
      drain_count <= '0;
      drain_segment <= '0;
      drain_bank <= 1'b0;
      drain_frame <= '0;
      drain_final <= 1'b0;
      wb_shift <= '0;
      write_last <= 1'b0;
    end else begin
      drain <= drain_next & ~cut;
      flush <= cut;
      if (cut) begin
        drain_write <= 1'b0;
        drain_count <= '0;
      end else if (drain_start) begin
        drain_write <= 1'b1;
        drain_count <= '0;
        drain_segment <= pending_segment;
        drain_bank <= pending_bank;
        drain_frame <= pending_frame;
        drain_final <= tag4_final;
        wb_shift <= pending_shift;
      end else if (drain) begin
        drain_count <= drain_count + 6'd1;
        if (drain_count == 6'd63) begin
          drain_final <= 1'b0;
        end
      end
      write_last <= wb_valid & (drain_count == 6'd63);
    end
  end

  assign wb_valid = drain & drain_write;
  assign wb_bank = drain_bank;
  assign wb_address = {drain_segment, drain_count};

  // Segment events. A window finished just before an abort is still reported, one cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      abort_segment <= '0;
      abort_bank <= 1'b0;
      abort_frame <= '0;
      seg_done <= 1'b0;
      seg_abort <= 1'b0;
      seg_index <= '0;
      seg_bank <= 1'b0;
      seg_frame <= '0;
    end else begin
      // A sof on the last tail beat of a segment ends that segment, whose count has already moved on
      if (abort) begin
        abort_pending <= 1'b1;
        abort_segment <= (beat_abort & tag1_last) ? pending_segment : segment;
        abort_bank <= bank;
        abort_frame <= frame;
      end else if (!write_last && !closing) begin
        abort_pending <= 1'b0;
      end

      // The next frame's abort is reported after the complete frame's last seg_done
      seg_done <= write_last;
      seg_abort <= abort_pending & ~write_last & ~closing;
      if (write_last) begin
        seg_index <= drain_segment;
        seg_bank <= drain_bank;
        seg_frame <= drain_frame;
      end else if (abort_pending) begin
        seg_index <= abort_segment;
        seg_bank <= abort_bank;
        seg_frame <= abort_frame;
      end
    end
  end

endmodule
