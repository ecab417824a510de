// Accepted-segment sum of one antenna. A verdict is held in one waiting slot
// until the engine is free. The job then reads all four segments tap by tap
// through the antenna's verifier, adds the accepted ones, and offers the
// rounded quarter of each tap's sum to the shared write port of the top banks.
// Unaccepted segments are read too and added as zero, so that every tap takes
// exactly four responses. Responses come at most one per cycle, so a tap's sum
// is ready at most every fourth cycle, and the round-robin write port of four
// engines always takes the last one before the next is ready.

module stsv_cir_sum (
  input  logic        clk,
  input  logic        rst_n,

  // Verdict
  input  logic        verdict,
  input  logic        verdict_bank,
  input  logic        part_bank,
  input  logic [3:0]  accepted,

  // Partition reads through the verifier
  output logic        rd_req,
  output logic        rd_bank,
  output logic [7:0]  rd_addr,
  input  logic        rd_take,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // Writes into the top banks
  output logic        wr_valid,
  output logic        wr_bank,
  output logic [5:0]  wr_tap,
  output logic [31:0] wr_data,
  input  logic        wr_grant,
  output logic [1:0]  locked
);

  // Waiting slot. A verdict that finds the slot still waiting replaces it.
  logic       slot_valid;
  logic       slot_top;
  logic       slot_part;
  logic [3:0] slot_mask;
  logic       job_active;
  logic       job_start;

  assign job_start = !job_active && slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= verdict || (slot_valid && !job_start);
    end
  end

  always_ff @(posedge clk) begin
    if (verdict) begin
      slot_top <= verdict_bank;
      slot_part <= part_bank;
      slot_mask <= accepted;
    end
  end

  // Reads, segments 0 to 3 of each tap
  logic       job_top;
  logic       job_part;
  logic [3:0] job_mask;
  logic       issue_more;
  logic [1:0] req_seg;
  logic [5:0] req_tap;
  logic       req_take;
  logic       last_write;

  assign rd_req = issue_more;
  assign req_take = issue_more && rd_take;
  assign last_write = wr_grant && wr_tap == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      issue_more <= 1'b0;
      req_seg <= 2'd0;
      req_tap <= 6'd0;
    end else begin
      if (job_start) begin
        job_active <= 1'b1;
        issue_more <= 1'b1;
      end else begin
        if (last_write) begin
          job_active <= 1'b0;
        end
        if (req_take && req_seg == 2'd3 && req_tap == 6'd63) begin
          issue_more <= 1'b0;
        end
      end

      if (req_take) begin
        req_seg <= req_seg + 2'd1;
        if (req_seg == 2'd3) begin
          req_tap <= req_tap + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_top <= slot_top;
      job_part <= slot_part;
      job_mask <= slot_mask;
    end
  end

  assign rd_bank = job_part;
  assign rd_addr = {req_seg, req_tap};

  // Answers are registered on arrival, since the verifier's data registers sit
  // above their partition, up to 1.5 mm from the engine. The segment's mask is
  // applied on the way in, so that the adder below starts from registers only.
  logic        rsp_valid;
  logic [1:0]  arrive_seg;
  logic        rsp_first;
  logic        rsp_last;
  logic [15:0] rsp_term_i;
  logic [15:0] rsp_term_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      arrive_seg <= 2'd0;
    end else begin
      rsp_valid <= rd_valid;
      if (rd_valid) begin
        arrive_seg <= arrive_seg + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_first <= arrive_seg == 2'd0;
    rsp_last <= arrive_seg == 2'd3;
    rsp_term_i <= job_mask[arrive_seg] ? rd_data[31:16] : 16'd0;
    rsp_term_q <= job_mask[arrive_seg] ? rd_data[15:0] : 16'd0;
  end

  // Responses, summed with 2 added up front so that the top 16 bits of the sum
  // are the rounded quarter. Four 16-bit values plus 2 lie within -131,070 and
  // 131,070, so the quarter always fits 16 bits and the clip never acts.
  logic               tap_done;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] sum_i_next;
  logic signed [17:0] sum_q_next;

  assign tap_done = rsp_valid && rsp_last;
  assign sum_i_next = (rsp_first ? 18'sd2 : sum_i) + 18'(signed'(rsp_term_i));
  assign sum_q_next = (rsp_first ? 18'sd2 : sum_q) + 18'(signed'(rsp_term_q));

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
    end
  end

  // Write register, one tap. It takes the finished sum from the sum registers a
  // cycle after the last answer, since it sits by the top banks, far from the
  // adder. The sum registers hold the tap for that cycle even when the next
  // tap's first answer comes at once.
  logic sum_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      wr_valid <= 1'b0;
      wr_tap <= 6'd0;
    end else begin
      sum_done <= tap_done;
      wr_valid <= sum_done || (wr_valid && !wr_grant);
      if (wr_grant) begin
        wr_tap <= wr_tap + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      wr_data <= {sum_i[17:2], sum_q[17:2]};
    end
  end

  assign wr_bank = job_top;

  // Each top bank is locked for this antenna's area from the verdict, while it
  // waits in the slot, to the job's last write, so that a read after the
  // verdict always returns the new sum
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      locked[b] = slot_valid && slot_top == 1'(b) || job_active && job_top == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sum_done && wr_valid && !wr_grant))
        else $error("accepted-segment sum overran its write register");
    end
  end

endmodule
