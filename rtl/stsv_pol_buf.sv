// Polarity words ahead of the correlator and the signs of the last eight pulses
//
// From the first word of the armed frame on, every word is queued in up to eight entries. Entry 0
// is the current word with the next pulse in bit 0, and it shifts by one bit per pulse. When it is
// used up, the other entries move down. pol_ready leaves room for four words beyond those already
// sent to us, which covers the broadcast's registers between our readiness and our port. After the
// frame's first two words it stays low until 48 pulses are used, which tells the broadcast that
// every antenna within the skew limit has armed. The sign history feeds the tap groups, group g
// taking the pulse g beats back.

module stsv_pol_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pol_valid,
  input  logic        pol_first,
  input  logic [3:0]  pol_frame,
  input  logic [31:0] pol_data,
  output logic        pol_ready,
  input  logic        armed,
  input  logic [3:0]  frame,
  input  logic        clear,
  output logic        sign_ready,
  input  logic        sign_take,
  input  logic        history_shift,
  input  logic        history_pulse,
  input  logic        history_clear,
  output logic [7:0]  history_valid,
  output logic [7:0]  history_sign
);

  logic        in_valid;
  logic        in_first;
  logic [3:0]  in_frame;
  logic [31:0] in_data;

  logic        taking;
  logic        push;
  logic        word_done;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  write_slot;
  logic [4:0]  bit_index;
  logic [4:0]  bit_next;
  logic [1:0]  received;
  logic [1:0]  received_next;
  logic [1:0]  used;
  logic [1:0]  used_next;
  logic        wants_more;
  logic [31:0] entry [8];
  logic        taken_sign;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pol_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= pol_first;
    in_frame <= pol_frame;
    in_data <= pol_data;
  end

  // Frame start and word count
  assign push = in_valid & armed & ~clear & (taking | (in_first & (in_frame == frame)));
  assign word_done = sign_take & (bit_index == 5'd31);
  assign write_slot = count - {3'd0, word_done};
  assign count_next = write_slot + {3'd0, push};
  assign sign_ready = count != 4'd0;
  assign bit_next = bit_index + 5'(sign_take);
  assign received_next = received + 2'(push && received != 2'd2);
  assign used_next = used + 2'(word_done && used != 2'd2);
  assign wants_more = received_next != 2'd2 || used_next == 2'd2 || (used_next == 2'd1 && bit_next[4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      count <= '0;
      bit_index <= '0;
      received <= '0;
      used <= '0;
      pol_ready <= 1'b0;
    end else if (clear) begin
      taking <= 1'b0;
      count <= '0;
      bit_index <= '0;
      received <= '0;
      used <= '0;
      pol_ready <= 1'b0;
    end else begin
      assert (!(push && count == 4'd8 && !word_done)) else $error("polarity word overrun");
      taking <= taking | push;
      count <= count_next;
      bit_index <= bit_next;
      received <= received_next;
      used <= used_next;
      // The word arriving now is not counted yet, so we assume one.
      pol_ready <= armed & (count_next <= 4'd3) & wants_more;
    end
  end

  // Word entries
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [31:0] below;

    if (i == 7) begin : g_top
      assign below = '0;
    end else begin : g_lower
      assign below = entry[i + 1];
    end

    always_ff @(posedge clk) begin
      if (push && write_slot == 4'(i)) begin
        entry[i] <= in_data;
      end else if (word_done) begin
        entry[i] <= below;
      end else if (sign_take && i == 0) begin
        entry[i] <= entry[i] >> 1;
      end
    end
  end

  // Sign history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_sign <= 1'b0;
      history_valid <= '0;
      history_sign <= '0;
    end else begin
      if (sign_take) begin
        taken_sign <= entry[0][0];
      end
      if (history_clear) begin
        history_valid <= '0;
      end else if (history_shift) begin
        history_valid <= {history_valid[6:0], history_pulse};
        history_sign <= {history_sign[6:0], taken_sign};
      end
    end
  end

endmodule
