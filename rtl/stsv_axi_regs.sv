// Register file on the core clock, driven by commands from the AXI side

module stsv_axi_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,

  // Commands from the AXI side
  input  logic             cmd_toggle,
  input  logic             cmd_write,
  input  logic [11:2]      cmd_addr,
  input  logic [26:0]      cmd_wdata,
  output logic             done_toggle,
  output logic             rsp_error,
  output logic [31:0]      rsp_data,

  // Configuration
  output logic [6:0]       seg_words,
  output logic [7:0]       seg_gap,
  output logic [1:0]       seg_shift,
  output logic [3:0]       fp_frac,
  output logic [5:0]       early_frac,
  output logic [3:0]       early_max,
  output logic [7:0]       amp_ratio,
  output logic [4:0]       coh,
  output logic [11:0]      arm_wait,

  // Verdicts
  input  logic [3:0]       verdict,
  input  logic [3:0][3:0]  verdict_frame,
  input  logic [3:0]       verdict_value,
  input  logic [3:0][3:0]  accepted,
  input  logic [3:0][5:0]  first_path,
  input  logic [3:0][15:0] phase,

  // Partition and broadcast status
  input  logic [3:0][7:0]  part_aborts,
  input  logic [3:0][7:0]  part_missed,
  input  logic [3:0][15:0] part_lost,
  input  logic [3:0]       armed,
  input  logic [3:0]       members,
  input  logic [1:0]       bcast_state,
  input  logic [3:0]       bcast_frame,

  // Top banks
  output logic             host_req,
  output logic [8:0]       host_addr,
  input  logic             host_valid,
  input  logic [31:0]      host_data
);

  logic [3:0]      event_bits;
  logic [3:0][7:0] verdicts;

  function automatic logic [2:0] accepted_count(input logic [3:0] bits);
    accepted_count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Address decode
  logic        pending;
  logic        is_bank;
  logic [3:0]  word;
  logic        low_page;
  logic        writable;
  logic        mapped;
  logic [31:0] read_value;
  logic [1:0]  antenna;

  // A write is applied two core edges after the AXI side toggles the command, no
  // earlier than the link reset can reach this end. A reset that lands as the AXI
  // side accepts a transaction can leave the toggle and the command fields split
  // between two commands, and the link reset then clears the pair before such a
  // write is applied. Reads change nothing here and are answered at once.
  logic [1:0] cmd_seen;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cmd_seen <= 2'b00;
    end else begin
      cmd_seen <= {cmd_seen[0], cmd_toggle};
    end
  end

  assign settled = cmd_seen[1] == cmd_toggle;
  assign pending = link_rst_n && cmd_toggle != done_toggle && (settled || !cmd_write);
  assign is_bank = cmd_addr[11];
  assign low_page = cmd_addr[11:7] == 5'd0;
  assign word = cmd_addr[5:2];
  assign antenna = cmd_addr[3:2];
  assign host_addr = cmd_addr[10:2];

  always_comb begin
    read_value = 32'd0;
    mapped = 1'b0;
    writable = 1'b0;
    if (low_page && cmd_addr[6] == 1'b0) begin
      case (word)
        4'h0: begin
          read_value = 32'h5354_5356;
          mapped = 1'b1;
        end
        4'h1: begin
          read_value = {14'd0, seg_shift, seg_gap, 1'b0, seg_words};
          mapped = 1'b1;
          writable = 1'b1;
        end
        4'h2: begin
          read_value = {5'd0, coh, amp_ratio, early_max, early_frac, fp_frac};
          mapped = 1'b1;
          writable = 1'b1;
        end
        4'h3: begin
          read_value = {20'd0, arm_wait};
          mapped = 1'b1;
          writable = 1'b1;
        end
        4'h4: begin
          read_value = {28'd0, event_bits};
          mapped = 1'b1;
          writable = 1'b1;
        end
        4'h5: begin
          read_value = {16'd0, bcast_frame, 2'd0, bcast_state, members, armed};
          mapped = 1'b1;
        end
        4'h8, 4'h9, 4'hA, 4'hB: begin
          read_value = {phase[antenna], 2'd0, first_path[antenna], accepted_count(accepted[antenna]), verdict_value[antenna], verdict_frame[antenna]};
          mapped = 1'b1;
        end
        4'hC, 4'hD, 4'hE, 4'hF: begin
          read_value = {8'd0, part_missed[antenna], part_aborts[antenna], verdicts[antenna]};
          mapped = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (low_page && word[3:2] == 2'd0) begin
      read_value = {16'd0, part_lost[antenna]};
      mapped = 1'b1;
    end
  end

  // SEG_CFG writes that the design can't serve are refused: any gap under 40
  // beats, and one-word segments with a gap under 104, whose next frame but one
  // writes the summed partition bank before the sum has read it all.
  logic seg_refused;

  assign seg_refused = low_page && cmd_addr[6:2] == 5'h01
                       && (cmd_wdata[15:8] < 8'd40
                           || cmd_wdata[6:0] == 7'd1 && cmd_wdata[15:8] < 8'd104);

  // Command execution. Register commands finish in one cycle, bank reads
  // when the top bank returns the word.
  logic bank_wait;
  logic apply;

  assign apply = pending && cmd_write && !bank_wait && !seg_refused;
  assign host_req = bank_wait;

  // The link reset is a synchronous clear, taken at the same edges as at the AXI end
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      done_toggle <= 1'b0;
      bank_wait <= 1'b0;
    end else if (bank_wait) begin
      if (host_valid) begin
        done_toggle <= cmd_toggle;
        bank_wait <= 1'b0;
      end
    end else if (pending) begin
      if (!cmd_write && is_bank) begin
        bank_wait <= 1'b1;
      end else begin
        done_toggle <= cmd_toggle;
      end
    end
  end

  // The response is held from completion until the next command, because
  // the AXI side may sample it one core cycle later.
  always_ff @(posedge clk) begin
    if (bank_wait) begin
      if (host_valid) begin
        rsp_error <= 1'b0;
        rsp_data <= host_data;
      end
    end else if (pending && cmd_write) begin
      rsp_error <= !writable || seg_refused;
      rsp_data <= 32'd0;
    end else if (pending && !is_bank) begin
      rsp_error <= !mapped;
      rsp_data <= read_value;
    end
  end

  // Configuration and event registers
  logic [3:0] event_clear;

  assign event_clear = (apply && low_page && cmd_addr[6:2] == 5'h04) ? cmd_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_words <= 7'd0;
      seg_gap <= 8'd64;
      seg_shift <= 2'd2;
      fp_frac <= 4'd8;
      early_frac <= 6'd16;
      early_max <= 4'd2;
      amp_ratio <= 8'd16;
      coh <= 5'd12;
      arm_wait <= 12'd256;
      event_bits <= 4'd0;
      verdicts <= '0;
    end else begin
      if (apply && low_page && cmd_addr[6:2] == 5'h01) begin
        seg_words <= cmd_wdata[6:0];
        seg_gap <= cmd_wdata[15:8];
        seg_shift <= cmd_wdata[17:16];
      end
      if (apply && low_page && cmd_addr[6:2] == 5'h02) begin
        fp_frac <= cmd_wdata[3:0];
        early_frac <= cmd_wdata[9:4];
        early_max <= cmd_wdata[13:10];
        amp_ratio <= cmd_wdata[21:14];
        coh <= cmd_wdata[26:22];
      end
      if (apply && low_page && cmd_addr[6:2] == 5'h03) begin
        arm_wait <= cmd_wdata[11:0];
      end

      // A verdict in the cycle of a clear keeps its bit
      event_bits <= (event_bits & ~event_clear) | verdict;

      for (int n = 0; n < 4; n++) begin
        verdicts[n] <= verdicts[n] + 8'(verdict[n]);
      end
    end
  end

endmodule
