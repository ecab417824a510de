// Verifier of one antenna. After each seg_done we read the segment's 64-tap
// window from the partition twice, first for the peak and then for the first
// path and the early taps, and fold the segment into running results. After
// segment 3 the tests across segments and the CORDIC give the verdict on rng_*.
// The partition read port is shared with the accepted-segment sum, which gets
// the cycles this unit leaves free.

module stsv_verify (
  input  logic        clk,
  input  logic        rst_n,

  // TEST_CFG
  input  logic [3:0]  fp_frac,
  input  logic [5:0]  early_frac,
  input  logic [3:0]  early_max,
  input  logic [7:0]  amp_ratio,
  input  logic [4:0]  coh,

  // Partition events
  input  logic        seg_done,
  input  logic        seg_abort,
  input  logic [1:0]  seg_index,
  input  logic        seg_bank,
  input  logic [3:0]  seg_frame,

  // Partition read port
  output logic        rd_req,
  output logic        rd_bank,
  output logic [7:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // Reads of the accepted-segment sum
  input  logic        sum_req,
  input  logic        sum_bank,
  input  logic [7:0]  sum_addr,
  output logic        sum_take,
  output logic        sum_valid,
  output logic [31:0] sum_data,

  // Ranging controller
  output logic        rng_valid,
  output logic [3:0]  rng_frame,
  output logic [5:0]  rng_index,
  output logic [15:0] rng_phase,
  output logic        rng_verdict,

  // Result of the last verdict
  output logic [3:0]  accepted,
  output logic        frame_bank
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PASS1,
    S_PASS2,
    S_UPDATE,
    S_FINAL,
    S_TESTS,
    S_FLUSH
  } state_t;

  state_t state;

  // Segment events
  logic       frame_open;
  logic [3:0] open_frame;
  logic [1:0] next_index;
  logic       pending_valid;
  logic [1:0] pending_index;
  logic       pending_bank;
  logic [3:0] pending_frame;
  logic       first_event;
  logic       later_event;
  logic       room;
  logic       drop;
  logic       pending_clear;
  logic       push;
  logic       start_job;

  // While a frame is open, the engine and the pending slot hold either its
  // segments 0 to 2 or segment 3 of the frame before, which is complete. A
  // drop therefore spares exactly the jobs of segment 3. An abort drops only
  // the open frame, since the next frame can abort before segment 3 is done.
  assign first_event = seg_done && !seg_abort && seg_index == 2'd0;
  assign later_event = seg_done && !seg_abort && seg_index != 2'd0 && frame_open;
  assign room = !pending_valid || state == S_IDLE;
  assign drop = frame_open && (seg_abort && seg_frame == open_frame || first_event || (later_event && (seg_index != next_index || !room)));
  assign pending_clear = drop && pending_valid && pending_index != 2'd3;
  assign push = (first_event && (room || pending_clear)) || (later_event && seg_index == next_index && room);
  assign start_job = state == S_IDLE && pending_valid && !pending_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      next_index <= 2'd0;
      pending_valid <= 1'b0;
    end else begin
      if (push) begin
        frame_open <= seg_index != 2'd3;
        next_index <= seg_index + 2'd1;
      end else if (drop) begin
        frame_open <= 1'b0;
      end

      if (push) begin
        pending_valid <= 1'b1;
      end else if (start_job || pending_clear) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      open_frame <= seg_frame;
      pending_index <= seg_index;
      pending_bank <= seg_bank;
      pending_frame <= seg_frame;
    end
  end

  // Read issue
  logic [6:0]  issued;
  logic [3:0]  outstanding;
  logic        want_issue;
  logic        credit;
  logic        own_issue;
  logic        any_issue;
  logic [1:0]  job_index;
  logic        job_bank;
  logic [7:0]  owner;
  logic [2:0]  owner_write;
  logic [2:0]  owner_read;
  logic        in_valid;
  logic        in_sum;
  logic [31:0] in_data;

  assign want_issue = (state == S_PASS1 || state == S_PASS2) && !issued[6];
  assign credit = !outstanding[3];
  assign own_issue = want_issue && credit;
  assign sum_take = sum_req && !want_issue && credit && state != S_FLUSH;
  assign any_issue = own_issue || sum_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      outstanding <= 4'd0;
      owner_write <= 3'd0;
      owner_read <= 3'd0;
      in_valid <= 1'b0;
    end else begin
      rd_req <= any_issue;
      outstanding <= outstanding + 4'(any_issue) - 4'(rd_valid);
      if (any_issue) begin
        owner_write <= owner_write + 3'd1;
      end
      if (rd_valid) begin
        owner_read <= owner_read + 3'd1;
      end
      in_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (own_issue) begin
      rd_bank <= job_bank;
      rd_addr <= {job_index, issued[5:0]};
    end else begin
      rd_bank <= sum_bank;
      rd_addr <= sum_addr;
    end
    if (any_issue) begin
      owner[owner_write] <= sum_take;
    end
    in_sum <= owner[owner_read];
    in_data <= rd_data;
  end

  assign sum_valid = in_valid && in_sum;
  assign sum_data = in_data;

  // Tap magnitude
  logic               pass_state;
  logic               sign_i;
  logic               sign_q;
  logic               magnitude_valid;
  logic [16:0]        magnitude;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;

  assign pass_state = state == S_PASS1 || state == S_PASS2;
  assign sign_i = in_data[31];
  assign sign_q = in_data[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= in_valid && !in_sum && pass_state;
    end
  end

  always_ff @(posedge clk) begin
    magnitude <= 17'(in_data[31:16] ^ {16{sign_i}}) + 17'(in_data[15:0] ^ {16{sign_q}}) + 17'(sign_i) + 17'(sign_q);
    tap_i <= in_data[31:16];
    tap_q <= in_data[15:0];
  end

  // Two shift-and-add engines, from the multiplier's top bit. During pass 2
  // they hold the early level R * P and the first-path level F * P, and after
  // segment 3 they form the right-hand sides of the amplitude and coherence
  // tests.
  logic [16:0] peak;
  logic [16:0] min_amp;
  logic [16:0] max_amp;
  logic [18:0] sum_amp;
  logic [22:0] early_level;
  logic [7:0]  early_multiplier;
  logic [2:0]  early_steps;
  logic        early_run;
  logic [23:0] early_next;
  logic [22:0] fp_level;
  logic [7:0]  fp_multiplier;
  logic [2:0]  fp_steps;
  logic        fp_run;
  logic [23:0] fp_next;
  logic        testing;

  assign testing = state == S_TESTS;
  assign early_next = {early_level, 1'b0} + (early_multiplier[7] ? 24'(testing ? min_amp : peak) : 24'd0);
  assign fp_next = {fp_level, 1'b0} + (fp_multiplier[7] ? (testing ? 24'(sum_amp) : 24'(peak)) : 24'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_run <= 1'b0;
      fp_run <= 1'b0;
    end else begin
      if (state == S_PASS1 || state == S_FINAL) begin
        early_run <= 1'b1;
        fp_run <= 1'b1;
      end else begin
        if (early_steps == 3'd0) begin
          early_run <= 1'b0;
        end
        if (fp_steps == 3'd0) begin
          fp_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_PASS1) begin
      early_level <= 23'd0;
      early_multiplier <= {early_frac, 2'd0};
      early_steps <= 3'd5;
      fp_level <= 23'd0;
      fp_multiplier <= {fp_frac, 4'd0};
      fp_steps <= 3'd3;
    end else if (state == S_FINAL) begin
      early_level <= 23'd0;
      early_multiplier <= amp_ratio;
      early_steps <= 3'd7;
      fp_level <= 23'd0;
      fp_multiplier <= {coh, 3'd0};
      fp_steps <= 3'd4;
    end else begin
      if (early_run) begin
        early_level <= early_next[22:0];
        early_multiplier <= {early_multiplier[6:0], 1'b0};
        early_steps <= early_steps - 3'd1;
      end
      if (fp_run) begin
        fp_level <= fp_next[22:0];
        fp_multiplier <= {fp_multiplier[6:0], 1'b0};
        fp_steps <= fp_steps - 3'd1;
      end
    end
  end

  // Passes over the window
  logic [5:0]         tap;
  logic               found;
  logic [5:0]         early_count;
  logic               fp_hit;
  logic               early_hit;
  logic               take_fp;
  logic [5:0]         min_fp;
  logic [5:0]         max_fp;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [3:0]         mask;
  logic [3:0]         frame;
  logic [18:0]        magnitude_sum;
  logic               amp_ok;
  logic               coh_ok;
  logic               abandon;
  logic               cordic_start;
  logic               cordic_busy;
  logic [15:0]        cordic_phase;
  logic               delay_ok;
  logic               segment_ok;
  logic               pass_done;

  // F * P is below 2^20 and R * P below 2^22
  assign fp_hit = {magnitude, 4'd0} >= 21'(fp_level);
  assign early_hit = {magnitude, 6'd0} >= early_level;
  assign take_fp = state == S_PASS2 && magnitude_valid && !found && fp_hit;
  assign pass_done = magnitude_valid && tap == 6'd63;

  assign abandon = drop && job_index != 2'd3 && (state == S_PASS1 || state == S_PASS2 || state == S_UPDATE);
  assign cordic_start = state == S_FINAL;
  assign delay_ok = max_fp - min_fp <= 6'd1;
  assign segment_ok = early_count <= 6'(early_max);

  // Engine. Pass 2 is issued as soon as the peak is known. Its first word
  // reaches the compare at least six cycles later, after the read latency of
  // three and our own three register stages, by which time both levels are done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      rng_valid <= 1'b0;
      rng_frame <= 4'd0;
      rng_index <= 6'd0;
      rng_phase <= 16'd0;
      rng_verdict <= 1'b0;
      accepted <= 4'd0;
      frame_bank <= 1'b0;
    end else begin
      rng_valid <= 1'b0;
      if (abandon) begin
        state <= S_FLUSH;
      end else begin
        case (state)
          S_IDLE: begin
            if (start_job) begin
              state <= S_PASS1;
            end
          end
          S_PASS1: begin
            if (pass_done) begin
              state <= S_PASS2;
            end
          end
          S_PASS2: begin
            if (pass_done) begin
              state <= S_UPDATE;
            end
          end
          S_UPDATE: begin
            if (job_index == 2'd3) begin
              state <= S_FINAL;
            end else begin
              state <= S_IDLE;
            end
          end
          S_FINAL: begin
            state <= S_TESTS;
          end
          S_TESTS: begin
            if (!early_run && !fp_run && !cordic_busy) begin
              state <= S_IDLE;
              rng_valid <= 1'b1;
              rng_frame <= frame;
              rng_index <= min_fp;
              rng_phase <= cordic_phase;
              rng_verdict <= delay_ok && amp_ok && coh_ok && &mask;
              accepted <= mask;
              frame_bank <= job_bank;
            end
          end
          default: begin
            if (outstanding == 4'd0 && !in_valid && !magnitude_valid) begin
              state <= S_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Job and pass counters
  always_ff @(posedge clk) begin
    if (start_job) begin
      job_index <= pending_index;
      job_bank <= pending_bank;
      if (pending_index == 2'd0) begin
        frame <= pending_frame;
      end
    end

    if (start_job || (state == S_PASS1 && pass_done)) begin
      issued <= 7'd0;
      tap <= 6'd0;
    end else begin
      if (own_issue) begin
        issued <= issued + 7'd1;
      end
      if (magnitude_valid && pass_state) begin
        tap <= tap + 6'd1;
      end
    end
  end

  // Pass 1, peak
  always_ff @(posedge clk) begin
    if (start_job) begin
      peak <= 17'd0;
    end else if (state == S_PASS1 && magnitude_valid && magnitude > peak) begin
      peak <= magnitude;
    end
  end

  // Pass 2, first path and early taps, folded into the frame's results
  always_ff @(posedge clk) begin
    if (state == S_PASS1) begin
      found <= 1'b0;
      early_count <= 6'd0;
    end else if (state == S_PASS2 && magnitude_valid && !found) begin
      if (fp_hit) begin
        found <= 1'b1;
      end else if (early_hit) begin
        early_count <= early_count + 6'd1;
      end
    end

    if (take_fp) begin
      if (job_index == 2'd0) begin
        min_fp <= tap;
        max_fp <= tap;
        min_amp <= magnitude;
        max_amp <= magnitude;
        sum_amp <= 19'(magnitude);
        sum_i <= 18'(tap_i);
        sum_q <= 18'(tap_q);
      end else begin
        if (tap < min_fp) begin
          min_fp <= tap;
        end
        if (tap > max_fp) begin
          max_fp <= tap;
        end
        if (magnitude < min_amp) begin
          min_amp <= magnitude;
        end
        if (magnitude > max_amp) begin
          max_amp <= magnitude;
        end
        sum_amp <= sum_amp + 19'(magnitude);
        sum_i <= sum_i + 18'(tap_i);
        sum_q <= sum_q + 18'(tap_q);
      end
    end

    if (state == S_UPDATE) begin
      if (job_index == 2'd0) begin
        mask <= 4'd0;
      end
      mask[job_index] <= segment_ok;
    end
  end

  // Tests across segments
  always_ff @(posedge clk) begin
    if (state == S_FINAL) begin
      magnitude_sum <= 19'(sum_i[17:0] ^ {18{sum_i[17]}}) + 19'(sum_q[17:0] ^ {18{sum_q[17]}}) + 19'(sum_i[17]) + 19'(sum_q[17]);
    end
    if (testing && early_run && early_steps == 3'd0) begin
      amp_ok <= 24'({max_amp, 3'd0}) <= early_next;
    end
    if (testing && fp_run && fp_steps == 3'd0) begin
      coh_ok <= 24'({magnitude_sum, 4'd0}) >= fp_next;
    end
  end

  stsv_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (sum_i),
    .y_in  (sum_q),
    .busy  (cordic_busy),
    .phase (cordic_phase)
  );

  // Both levels must be complete before the first word of pass 2 is compared
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(state == S_PASS2 && magnitude_valid && (early_run || fp_run)))
        else $error("pass 2 compared a tap before its levels were ready");
    end
  end

endmodule
