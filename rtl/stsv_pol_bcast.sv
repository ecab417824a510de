// Polarity broadcast. Words are registered at the pins and queued in two
// entries, and pol_ready counts both, so a generator that holds pol_valid high
// never overruns the queue. The first partition to arm for a frame starts its
// run, which finds the frame's first word and sends each partition armed for
// the frame its words at its own pace, through a register stage beside it. A
// word leaves the queue once every member has it.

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

  // A partition that armed for the current frame too late for its words is
  // marked served, so that it cannot start a second run of the frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 4'd0;
    end else begin
      served <= armed & (served | (state != IDLE ? armed_for_frame : 4'd0));
    end
  end

  assign fresh = armed & ~served;

  // Run. The frame's first two words stay in the queue while the join window
  // is open, so a partition that arms late still gets them. The window closes
  // when a member asks for more after holding two words, which a partition
  // does only once it has used 48 pulses, after the last antenna within the
  // 64-beat skew has armed.
  logic [3:0]       age;
  logic             older;
  logic             started;
  logic             before_run;
  logic             head_ok;
  logic             any_armed;
  logic             discard;
  logic             begin_run;
  logic             window;
  logic [1:0]       offset [4];
  logic [3:0]       held;
  logic [3:0]       available;
  logic [3:0]       send;
  logic [3:0]       entry;
  logic [3:0]       behind;
  logic             close;
  logic             run_pop;
  logic [9:0]       remaining;

  assign age = frame - head_frame;
  assign older = age != 4'd0 && age <= 4'd8;
  assign before_run = state == RUN && !started;
  assign any_armed = |armed_for_frame;
  assign discard = head_valid && (state == IDLE ? !head_first : before_run && (!head_first || older));
  assign begin_run = before_run && head_valid && head_first && age == 4'd0;
  assign head_ok = state == RUN && (started || begin_run);

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      available[n] = offset[n] == 2'd0 ? head_valid : offset[n] == 2'd1 && count == 2'd2 && remaining != 10'd1;
      send[n] = head_ok && members[n] && armed_for_frame[n] && ready_seen[n] && available[n];
      entry[n] = read_ptr ^ (offset[n] == 2'd1);
      behind[n] = members[n] && armed_for_frame[n] && offset[n] == 2'd0;
    end
  end

  assign close = window && |(members & held & ready_seen);
  assign run_pop = head_ok && head_valid && !window && |(members & armed_for_frame) && !(|behind);
  assign pop = discard || run_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= 4'd0;
      members <= 4'd0;
      started <= 1'b0;
      window <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        offset[n] <= 2'd0;
      end
      held <= 4'd0;
      remaining <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          if (|fresh) begin
            state <= RUN;
            started <= 1'b0;
            window <= 1'b1;
            for (int n = 0; n < 4; n++) begin
              offset[n] <= 2'd0;
            end
            held <= 4'd0;
            remaining <= {seg_words == 7'd0, seg_words, 2'd0};
            for (int n = 3; n >= 0; n--) begin
              if (fresh[n]) begin
                frame <= frame_seen[n];
              end
            end
          end
        end
        default: begin
          if (begin_run) begin
            started <= 1'b1;
          end
          if (close) begin
            window <= 1'b0;
          end
          if (run_pop) begin
            remaining <= remaining - 10'd1;
          end

          // Joining is open while the window is, and leaving always
          for (int n = 0; n < 4; n++) begin
            if (!armed_for_frame[n] || !(members[n] || window)) begin
              members[n] <= 1'b0;
              offset[n] <= 2'd0;
              held[n] <= 1'b0;
            end else begin
              members[n] <= 1'b1;
              offset[n] <= offset[n] + 2'(send[n]) - 2'(run_pop);
              if (offset[n] == 2'd2 && !ready_seen[n]) begin
                held[n] <= 1'b1;
              end
            end
          end

          if (!any_armed || (run_pop && remaining == 10'd1)) begin
            state <= IDLE;
            members <= 4'd0;
          end
        end
      endcase
    end
  end

  // Stage beside each partition. Each stage loads only the words its partition
  // gets, which saves the long wires from toggling and keeps synthesis from
  // merging the four stages into one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 4'd0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (send[n]) begin
        out_first[n] <= queue_first[entry[n]];
        out_frame[n] <= queue_frame[entry[n]];
        out_data[n] <= queue_data[entry[n]];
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
      assert (!(|(send & ~ready_seen)))
        else $error("polarity word sent to a partition that is not ready");
      assert (!(window && run_pop))
        else $error("polarity word dropped while the join window is open");
    end
  end

endmodule
