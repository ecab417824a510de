// Window banks of the partition, with the writeback and the read port
//
// The writeback scales each tap as it leaves the tap array and writes it into the bank of its frame.
// Reads wait in an in-order queue of eight and leave the head one per cycle, except that a read of
// the bank being written waits for the end of the writeback, so it returns the new words. Read data
// comes straight from the wrapper's output registers through the bank select.

module stsv_corr_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               accept,
  input  logic [1:0]         shift,
  input  logic               wb_valid,
  input  logic               wb_bank,
  input  logic [7:0]         wb_address,
  input  logic signed [17:0] wb_i,
  input  logic signed [17:0] wb_q,
  input  logic               rd_req,
  input  logic               rd_bank,
  input  logic [7:0]         rd_addr,
  output logic               rd_valid,
  output logic [31:0]        rd_data
);

  logic               write_valid;
  logic               write_bank;
  logic [7:0]         write_address;
  logic [31:0]        write_word;
  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;

  logic [8:0]         queue [8];
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [3:0]         queue_count;
  logic               head_bank;
  logic [7:0]         head_address;
  logic               issue;

  logic [1:0]         read_valid;
  logic [1:0]         read_bank;
  logic               read_select;
  logic [1:0]         sram_enable;
  logic [1:0]         sram_write;
  logic [7:0]         sram_address [2];
  logic [31:0]        sram_data [2];

  // Scale and saturate one tap
  function automatic logic [15:0] scale(input logic signed [17:0] value, input logic [1:0] amount);
    logic signed [17:0] shifted;

    shifted = value >>> amount;
    if (shifted > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign scaled_i = scale(wb_i, shift);
  assign scaled_q = scale(wb_q, shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= wb_bank;
    write_address <= wb_address;
    write_word <= {scaled_i, scaled_q};
  end

  // Read queue
  assign head_bank = queue[queue_head][8];
  assign head_address = queue[queue_head][7:0];
  assign issue = (queue_count != 4'd0) & ~(write_valid & (write_bank == head_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      assert (!(rd_req && accept && queue_count == 4'd8 && !issue)) else $error("read queue overrun");
      if (rd_req && accept) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (issue) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, rd_req & accept} - {3'd0, issue};
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req && accept) begin
      queue[queue_tail] <= {rd_bank, rd_addr};
    end
  end

  // Bank ports
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign sram_write[b] = write_valid & (write_bank == 1'(b));
    assign sram_enable[b] = sram_write[b] | (issue & (head_bank == 1'(b)));
    assign sram_address[b] = sram_write[b] ? write_address : head_address;

    stsv_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (write_word),
      .read_data  (sram_data[b])
    );
  end

  // Read data three cycles after issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_bank <= '0;
      rd_valid <= 1'b0;
      read_select <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], issue};
      read_bank <= {read_bank[0], head_bank};
      rd_valid <= read_valid[1];
      read_select <= read_bank[1];
    end
  end

  assign rd_data = read_select ? sram_data[1] : sram_data[0];

endmodule
