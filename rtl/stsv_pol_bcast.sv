// Polarity broadcast. Words are registered at the pins and queued in two
// entries, and pol_ready counts both, so a generator that holds pol_valid high
// never overruns the queue. The broadcast waits for the partitions to arm for a
// frame, finds that frame's first word and sends the frame's words to the
// partitions taking part, each through a register stage beside the partition.

module stsv_pol_bcast (
  input  logic             clk,
  input  logic             rst_n,

  // STS generator
  input  logic             pol_valid,
  input  logic             pol_first,
  input  logic [3:0]       pol_frame,
  input  logic [31:0]      pol_data,
  output logic             pol_ready,

  // Configuration
  input  logic [6:0]       seg_words,
  input  logic [11:0]      arm_wait,

  // Partition side
  input  logic [3:0]       part_armed,
  input  logic [3:0][3:0]  part_frame,
  input  logic [3:0]       part_ready,
  output logic [3:0]       out_valid,
  output logic [3:0]       out_first,
  output logic [3:0][3:0]  out_frame,
  output logic [3:0][31:0] out_data,

  // STATUS
  output logic [3:0]       armed,
  output logic [3:0]       members,
  output logic [1:0]       state,
  output logic [3:0]       frame
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  // Pin registers
  logic        in_valid;
  logic        in_first;
  logic [3:0]  in_frame;
  logic [31:0] in_data;
  logic        take;

  assign take = pol_valid && pol_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= pol_first;
    in_frame <= pol_frame;
    in_data <= pol_data;
  end

  // Queue of two words
  logic [1:0]       queue_first;
  logic [1:0][3:0]  queue_frame;
  logic [1:0][31:0] queue_data;
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic             head_valid;
  logic             head_first;
  logic [3:0]       head_frame;
  logic             pop;
  logic [1:0]       kept;

  assign head_valid = count != 2'd0;
  assign head_first = queue_first[read_ptr];
  assign head_frame = queue_frame[read_ptr];

  // A word taken now reaches the queue two edges later, so pol_ready is
  // raised only while the queue and the pin stage leave room for it.
  assign kept = count + 2'(in_valid) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
      pol_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      count <= kept;
      pol_ready <= take ? (kept == 2'd0) : (kept <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue_first[write_ptr] <= in_first;
      queue_frame[write_ptr] <= in_frame;
      queue_data[write_ptr] <= in_data;
    end
  end

  // Partition status, registered beside the broadcast
  logic [3:0][3:0] frame_seen;
  logic [3:0]      ready_seen;
  logic [3:0]      armed_for_frame;
  logic [3:0]      served;
  logic [3:0]      fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 4'd0;
      ready_seen <= 4'd0;
    end else begin
      armed <= part_armed;
      ready_seen <= part_ready;
    end
  end

  always_ff @(posedge clk) begin
    frame_seen <= part_frame;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      armed_for_frame[n] = armed[n] && frame_seen[n] == frame;
    end
  end

  // A partition that armed for the current frame after the wait will get no
  // words of it, so it is marked served and cannot start a second wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 4'd0;
    end else begin
      served <= armed & (served | (state != IDLE ? armed_for_frame : 4'd0));
    end
  end

  assign fresh = armed & ~served;

  // Head decision. A partition that armed late for F keeps the run alive but
  // gets no words, so while no member is armed the words are held, not sent.
  logic [3:0] age;
  logic       older;
  logic       started;
  logic       before_run;
  logic       any_armed;
  logic       members_armed;
  logic       all_ready;
  logic       discard;
  logic       begin_run;
  logic       deliver;
  logic [9:0] remaining;
  logic [11:0] timer;
  logic       wait_end;

  assign age = frame - head_frame;
  assign older = age != 4'd0 && age <= 4'd8;
  assign before_run = state == WAIT || (state == RUN && !started);
  assign any_armed = |armed_for_frame;
  assign members_armed = |(members & armed_for_frame);
  assign all_ready = &(~members | ~armed_for_frame | ready_seen);
  assign discard = head_valid && (state == IDLE ? !head_first : before_run && (!head_first || older));
  assign begin_run = !started && head_first && age == 4'd0;
  assign deliver = state == RUN && head_valid && (started || begin_run) && members_armed && all_ready;
  assign pop = discard || deliver;
  assign wait_end = &armed_for_frame || timer <= 12'd1;

  // Broadcast state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= 4'd0;
      members <= 4'd0;
      started <= 1'b0;
      remaining <= 10'd0;
      timer <= 12'd0;
    end else begin
      case (state)
        IDLE: begin
          if (|fresh) begin
            state <= WAIT;
            timer <= arm_wait;
            for (int n = 3; n >= 0; n--) begin
              if (fresh[n]) begin
                frame <= frame_seen[n];
              end
            end
          end
        end
        WAIT: begin
          timer <= timer - 12'd1;
          if (!any_armed) begin
            state <= IDLE;
          end else if (wait_end) begin
            state <= RUN;
            members <= armed_for_frame;
            started <= 1'b0;
            remaining <= {seg_words == 7'd0, seg_words, 2'd0};
          end
        end
        default: begin
          if (deliver) begin
            started <= 1'b1;
            remaining <= remaining - 10'd1;
          end
          if (!any_armed || (deliver && remaining == 10'd1)) begin
            state <= IDLE;
            members <= 4'd0;
          end
        end
      endcase
    end
  end

  // A member that aborted and armed again for another frame is no longer
  // counted in all_ready, so it must not get this frame's words either.
  logic [3:0] receivers;

  assign receivers = members & armed_for_frame;

  // Stage beside each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 4'd0;
    end else begin
      out_valid <= deliver ? receivers : 4'd0;
    end
  end

  // Each stage loads only the words its partition gets. Besides saving the
  // long wires from toggling, the separate enables keep synthesis from
  // merging the four stages into one.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (deliver && receivers[n]) begin
        out_first[n] <= head_first;
        out_frame[n] <= head_frame;
        out_data[n] <= queue_data[read_ptr];
      end
    end
  end

  // Checks on the flow of words, once reset has set the queue
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && count == 2'd2 && !pop))
        else $error("polarity word lost: the queue is full");
      assert ((count == 2'd1) == (write_ptr != read_ptr))
        else $error("polarity word repeated: queue count and pointers disagree");
      assert (!(deliver && |(receivers & ~ready_seen)))
        else $error("polarity word sent to a partition that is not ready");
    end
  end

endmodule
