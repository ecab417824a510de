// Accepted-segment sum. After each verdict we read that antenna's accepted
// segments tap by tap from its partition, add them, and write the rounded
// quarter of the sum into top bank (frame % 2) at antenna * 64 + tap. Verdicts
// wait in an order queue and are served one antenna at a time. AXI reads of a
// bank are held off while a sum writes that bank.

module stsv_cir_acc (
  input  logic             clk,
  input  logic             rst_n,

  // Verdicts
  input  logic [3:0]       verdict,
  input  logic [3:0]       verdict_bank,
  input  logic [3:0]       part_bank,
  input  logic [3:0][3:0]  accepted,

  // Partition reads through each verifier
  output logic [3:0]       rd_req,
  output logic             rd_bank,
  output logic [7:0]       rd_addr,
  input  logic [3:0]       rd_take,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][31:0] rd_data,

  // Bank reads for AXI
  input  logic             host_req,
  input  logic [8:0]       host_addr,
  output logic             host_valid,
  output logic [31:0]      host_data
);

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    lowest = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (bits[k]) begin
        lowest = 2'(k);
      end
    end
  endfunction

  function automatic logic [1:0] highest(input logic [3:0] bits);
    highest = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (bits[k]) begin
        highest = 2'(k);
      end
    end
  endfunction

  // Segment after s in the mask, s not being the highest
  function automatic logic [1:0] following(input logic [3:0] bits, input logic [1:0] s);
    following = lowest(bits & (4'b1110 << s));
  endfunction

  // One slot per antenna. A verdict that finds its antenna's slot still
  // queued replaces it, so every antenna is in the order queue once at most.
  logic [3:0]      slot_valid;
  logic [3:0]      slot_top;
  logic [3:0]      slot_part;
  logic [3:0][3:0] slot_mask;
  logic [3:0][1:0] order;
  logic [2:0]      order_count;
  logic [3:0][1:0] order_next;
  logic [2:0]      count_next;
  logic            job_active;
  logic            job_start;
  logic [1:0]      head;
  logic [3:0]      starting;
  logic [3:0]      push;

  assign head = order[0];
  assign job_start = !job_active && order_count != 3'd0;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      starting[n] = job_start && head == 2'(n);
      push[n] = verdict[n] && (!slot_valid[n] || starting[n]);
    end
  end

  // Pop first, then append in antenna order
  always_comb begin
    order_next = order;
    count_next = order_count;
    if (job_start) begin
      order_next[0] = order[1];
      order_next[1] = order[2];
      order_next[2] = order[3];
      count_next = order_count - 3'd1;
    end
    for (int n = 0; n < 4; n++) begin
      if (push[n]) begin
        order_next[count_next[1:0]] = 2'(n);
        count_next = count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      order_count <= 3'd0;
    end else begin
      slot_valid <= verdict | (slot_valid & ~starting);
      order_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    order <= order_next;
    for (int n = 0; n < 4; n++) begin
      if (verdict[n]) begin
        slot_top[n] <= verdict_bank[n];
        slot_part[n] <= part_bank[n];
        slot_mask[n] <= accepted[n];
      end
    end
  end

  // Job
  logic [1:0] job_antenna;
  logic       job_top;
  logic       job_part;
  logic [3:0] job_mask;
  logic       zero_fill;
  logic [1:0] first_seg;
  logic [1:0] last_seg;
  logic       req_valid;
  logic [1:0] req_seg;
  logic [5:0] req_tap;
  logic       req_take;
  logic       wr_valid;
  logic [7:0] wr_addr;
  logic [31:0] wr_data;
  logic       job_last_write;

  assign first_seg = lowest(job_mask);
  assign last_seg = highest(job_mask);
  assign req_take = req_valid && rd_take[job_antenna];
  assign job_last_write = wr_valid && wr_addr[5:0] == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      zero_fill <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      if (job_start) begin
        job_active <= 1'b1;
        zero_fill <= slot_mask[head] == 4'd0;
        req_valid <= slot_mask[head] != 4'd0;
      end else begin
        if (job_last_write) begin
          job_active <= 1'b0;
          zero_fill <= 1'b0;
        end
        if (req_take && req_seg == last_seg && req_tap == 6'd63) begin
          req_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_antenna <= head;
      job_top <= slot_top[head];
      job_part <= slot_part[head];
      job_mask <= slot_mask[head];
      req_seg <= lowest(slot_mask[head]);
      req_tap <= 6'd0;
    end else if (req_take) begin
      if (req_seg == last_seg) begin
        req_seg <= first_seg;
        req_tap <= req_tap + 6'd1;
      end else begin
        req_seg <= following(job_mask, req_seg);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      rd_req[n] = req_valid && job_antenna == 2'(n);
    end
  end

  assign rd_bank = job_part;
  assign rd_addr = {req_seg, req_tap};

  // Responses, summed with 2 added up front so that the top 16 bits of the sum
  // are the rounded quarter. Four 16-bit values plus 2 lie within -131,070 and
  // 131,070, so the quarter always fits 16 bits and the clip never acts.
  logic               rsp_valid;
  logic [31:0]        rsp_data;
  logic [1:0]         rsp_seg;
  logic [5:0]         rsp_tap;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] sum_i_next;
  logic signed [17:0] sum_q_next;
  logic               rsp_first;
  logic               rsp_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      rsp_valid <= job_active && rd_valid[job_antenna];
      wr_valid <= zero_fill ? !job_last_write : rsp_valid && rsp_last;
    end
  end

  assign rsp_first = rsp_seg == first_seg;
  assign rsp_last = rsp_seg == last_seg;
  assign sum_i_next = (rsp_first ? 18'sd2 : sum_i) + 18'(signed'(rsp_data[31:16]));
  assign sum_q_next = (rsp_first ? 18'sd2 : sum_q) + 18'(signed'(rsp_data[15:0]));

  always_ff @(posedge clk) begin
    rsp_data <= rd_data[job_antenna];

    if (job_start) begin
      rsp_seg <= lowest(slot_mask[head]);
      rsp_tap <= 6'd0;
    end else if (zero_fill) begin
      rsp_tap <= rsp_tap + 6'd1;
    end else if (rsp_valid) begin
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
      if (rsp_last) begin
        rsp_seg <= first_seg;
        rsp_tap <= rsp_tap + 6'd1;
      end else begin
        rsp_seg <= following(job_mask, rsp_seg);
      end
    end

    wr_addr <= {job_antenna, rsp_tap};
    wr_data <= zero_fill ? 32'd0 : {sum_i_next[17:2], sum_q_next[17:2]};
  end

  // Top banks. A bank is locked from the start of a sum to its last write,
  // and an AXI read of it waits.
  logic       host_issue;
  logic [2:0] host_stage;
  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [1:0][7:0] bank_address;
  logic [1:0][31:0] bank_read;

  assign host_issue = host_req && host_stage == 3'd0 && !(job_active && job_top == host_addr[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= 3'd0;
    end else begin
      host_stage <= {host_stage[1:0], host_issue};
    end
  end

  assign host_valid = host_stage[2];
  assign host_data = bank_read[host_addr[8]];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = wr_valid && job_top == 1'(b);
      bank_enable[b] = bank_write[b] || (host_issue && host_addr[8] == 1'(b));
      bank_address[b] = bank_write[b] ? wr_addr : host_addr[7:0];
    end
  end

  stsv_sram_256x32 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (wr_data),
    .read_data  (bank_read[0])
  );

  stsv_sram_256x32 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (wr_data),
    .read_data  (bank_read[1])
  );

endmodule
