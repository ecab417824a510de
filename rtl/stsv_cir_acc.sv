// Accepted-segment sums of the four antennas and the two top banks. Each
// antenna has its own sum engine, so a verdict never waits for another
// antenna's sum. The engines share one write port into the banks, granted
// round robin, one word per cycle. An AXI read of an antenna's area is held
// off from that antenna's verdict to the last write of its sum.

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
  output logic [3:0]       rd_bank,
  output logic [3:0][7:0]  rd_addr,
  input  logic [3:0]       rd_take,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][31:0] rd_data,

  // Bank reads for AXI
  input  logic             host_req,
  input  logic [8:0]       host_addr,
  output logic             host_valid,
  output logic [31:0]      host_data
);

  // Engines
  logic [3:0]       sum_valid;
  logic [3:0]       sum_bank;
  logic [3:0][5:0]  sum_tap;
  logic [3:0][31:0] sum_data;
  logic [3:0]       sum_grant;
  logic [3:0][1:0]  sum_locked;

  for (genvar n = 0; n < 4; n++) begin : g_sum
    stsv_cir_sum u_sum (
      .clk          (clk),
      .rst_n        (rst_n),
      .verdict      (verdict[n]),
      .verdict_bank (verdict_bank[n]),
      .part_bank    (part_bank[n]),
      .accepted     (accepted[n]),
      .rd_req       (rd_req[n]),
      .rd_bank      (rd_bank[n]),
      .rd_addr      (rd_addr[n]),
      .rd_take      (rd_take[n]),
      .rd_valid     (rd_valid[n]),
      .rd_data      (rd_data[n]),
      .wr_valid     (sum_valid[n]),
      .wr_bank      (sum_bank[n]),
      .wr_tap       (sum_tap[n]),
      .wr_data      (sum_data[n]),
      .wr_grant     (sum_grant[n]),
      .locked       (sum_locked[n])
    );
  end

  // Round-robin grant, starting after the engine served last
  logic [1:0] last_grant;
  logic [1:0] winner;
  logic       any_valid;

  assign any_valid = |sum_valid;

  always_comb begin
    winner = last_grant;
    for (int step = 3; step >= 1; step--) begin
      if (sum_valid[2'(last_grant + 2'(step))]) begin
        winner = 2'(last_grant + 2'(step));
      end
    end
    for (int n = 0; n < 4; n++) begin
      sum_grant[n] = any_valid && winner == 2'(n);
    end
  end

  // Write stage. The granted word is registered here, beside the banks,
  // before it reaches their launch registers.
  logic        wr_valid;
  logic        wr_top;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      wr_valid <= 1'b0;
    end else begin
      if (any_valid) begin
        last_grant <= winner;
      end
      wr_valid <= any_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_top <= sum_bank[winner];
    wr_addr <= {winner, sum_tap[winner]};
    wr_data <= sum_data[winner];
  end

  // An AXI read of an antenna's area waits from that antenna's verdict to the
  // last write of its sum, and any read waits for a write to its bank in the
  // same cycle, since the write stage has the port.
  logic [1:0] host_antenna;
  logic [1:0] host_locks;
  logic       host_blocked;

  assign host_antenna = host_addr[7:6];

  always_comb begin
    case (host_antenna)
      2'd0: host_locks = sum_locked[0];
      2'd1: host_locks = sum_locked[1];
      2'd2: host_locks = sum_locked[2];
      default: host_locks = sum_locked[3];
    endcase
  end

  assign host_blocked = host_locks[host_addr[8]]
                        || wr_valid && wr_top == host_addr[8];

  // Top banks
  logic       host_issue;
  logic [2:0] host_stage;
  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [1:0][7:0] bank_address;
  logic [1:0][31:0] bank_read;

  assign host_issue = host_req && host_stage == 3'd0 && !host_blocked;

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
      bank_write[b] = wr_valid && wr_top == 1'(b);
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
