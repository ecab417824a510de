// Beat FIFO from the sample clock to the core clock
//
// Beats are captured on the falling edge of smp_clk, written on the rising edge into eight entries
// and read on the core side through Gray-coded pointers. Either reset clears both sides at once, and
// each side leaves reset only when both resets are off, so neither side ever compares against a
// stale pointer. A beat that finds the FIFO full is dropped and counted, and the next stored beat
// carries the loss flag. The count crosses to the core side in Gray code, and a pending loss crosses
// as a level, so a core side that has stopped reading still learns of it.

module stsv_beat_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [95:0] smp_beat,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        pop,
  output logic        empty,
  output logic [95:0] beat,
  output logic        beat_sof,
  output logic        beat_loss,
  output logic        read_active,
  output logic        loss_seen,
  output logic [15:0] lost
);

  logic        both_rst_n;
  logic        write_rst_n;
  logic        read_rst_n;

  logic        capture_valid;
  logic        capture_sof;
  logic [95:0] capture_beat;

  logic        write_open;
  logic [3:0]  write_pointer;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        store;
  logic        drop;
  logic        loss_pending;
  logic [15:0] lost_count;
  logic [15:0] lost_next;
  logic [15:0] lost_gray;
  logic [97:0] entry [8];

  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic [15:0] lost_gray_sync;
  logic [15:0] lost_binary;

  // Resets: either one holds both sides
  assign both_rst_n = smp_rst_n & core_rst_n;

  stsv_reset_sync u_write_reset (
    .clk       (smp_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  stsv_reset_sync u_read_reset (
    .clk       (core_clk),
    .rst_n     (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // Capture on the falling edge, timed from the forwarded clock
  always_ff @(negedge smp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_valid <= 1'b0;
      capture_sof <= 1'b0;
    end else begin
      capture_valid <= smp_valid;
      capture_sof <= smp_sof;
    end
  end

  always_ff @(negedge smp_clk) begin
    capture_beat <= smp_beat;
  end

  // Write side
  for (genvar b = 0; b < 4; b++) begin : g_read_pointer_sync
    stsv_sync u_sync (
      .clk   (smp_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_sync[b])
    );
  end

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign store = capture_valid & write_open & ~full;
  assign drop = capture_valid & write_open & full;
  assign write_next = write_pointer + 4'd1;
  assign lost_next = (lost_count == 16'hFFFF) ? lost_count : lost_count + 16'd1;

  // write_open holds off the beat captured in the cycle that reset ends, so beats in the first two
  // cycles after reset are dropped without being counted.
  always_ff @(posedge smp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      loss_pending <= 1'b0;
      lost_count <= '0;
      lost_gray <= '0;
    end else begin
      write_open <= 1'b1;
      if (store) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
        loss_pending <= 1'b0;
      end
      if (drop) begin
        loss_pending <= 1'b1;
        lost_count <= lost_next;
        lost_gray <= lost_next ^ (lost_next >> 1);
      end
    end
  end

  always_ff @(posedge smp_clk) begin
    if (store) begin
      entry[write_pointer[2:0]] <= {loss_pending, capture_sof, capture_beat};
    end
  end

  // Read side
  for (genvar b = 0; b < 4; b++) begin : g_write_pointer_sync
    stsv_sync u_sync (
      .clk   (core_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );
  end

  assign empty = read_gray == write_gray_sync;
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_active <= 1'b0;
    end else begin
      read_active <= 1'b1;
      if (pop) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      {beat_loss, beat_sof, beat} <= entry[read_pointer[2:0]];
    end
  end

  // Lost beats, Gray coded across
  stsv_sync u_loss_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (loss_pending),
    .q     (loss_seen)
  );


  for (genvar b = 0; b < 16; b++) begin : g_lost_sync
    stsv_sync u_sync (
      .clk   (core_clk),
      .rst_n (read_rst_n),
      .d     (lost_gray[b]),
      .q     (lost_gray_sync[b])
    );

    assign lost_binary[b] = ^lost_gray_sync[15:b];
  end

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      lost <= '0;
    end else begin
      lost <= lost_binary;
    end
  end

endmodule
