// AXI4-Lite slave on axi_aclk. It takes one transaction at a time, writes
// first, and hands each one to the register file on the core clock as a
// toggled command. The link reset, which either reset asserts, clears the
// ready flops, the toggles and the sent flag at a clock edge, so a core reset
// takes ready away and a transaction waiting for the core ends with SLVERR.

module stsv_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [26:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Commands to the core
  output logic        cmd_toggle,
  output logic        cmd_write,
  output logic [11:2] cmd_addr,
  output logic [26:0] cmd_wdata,
  input  logic        done_toggle,
  input  logic        rsp_error,
  input  logic [31:0] rsp_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    A_IDLE,
    A_WAIT,
    A_BRESP,
    A_RRESP
  } state_t;

  state_t state;
  logic   write_ready;
  logic   read_ready;
  logic   sent;
  logic   write_accept;
  logic   read_accept;
  logic   accept;
  logic   finish;
  logic   done_seen;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = read_ready && s_axi_arvalid;
  assign accept = write_accept || read_accept;
  assign finish = (cmd_write ? done_toggle : done_seen) == cmd_toggle;

  // Ready pulses for one cycle, write first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else if (!link_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= state == A_IDLE && !write_ready && !read_ready && s_axi_awvalid && s_axi_wvalid;
      read_ready <= state == A_IDLE && !write_ready && !read_ready && s_axi_arvalid && !s_axi_awvalid && !s_axi_wvalid;
    end
  end

  // Transaction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= A_IDLE;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      case (state)
        A_IDLE: begin
          if (accept) begin
            state <= A_WAIT;
          end
        end
        A_WAIT: begin
          if (!link_rst_n || !sent || finish) begin
            if (cmd_write) begin
              state <= A_BRESP;
            end else begin
              state <= A_RRESP;
            end
            s_axi_bvalid <= cmd_write;
            s_axi_rvalid <= !cmd_write;
            s_axi_bresp <= (!link_rst_n || !sent || rsp_error) ? SLVERR : OKAY;
            s_axi_rresp <= (!link_rst_n || !sent || rsp_error) ? SLVERR : OKAY;
            s_axi_rdata <= (!link_rst_n || !sent || cmd_write) ? 32'd0 : rsp_data;
          end
        end
        A_BRESP: begin
          if (s_axi_bready) begin
            state <= A_IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        default: begin
          if (s_axi_rready) begin
            state <= A_IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command fields, held until the next transaction
  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_write <= write_accept;
      cmd_addr <= write_accept ? s_axi_awaddr : s_axi_araddr;
      cmd_wdata <= s_axi_wdata;
    end
  end

  // AXI end of the command toggle pair. The sent flag falls with the link
  // reset, which tells a waiting transaction that the core has reset.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cmd_toggle <= 1'b0;
      sent <= 1'b0;
    end else if (accept) begin
      cmd_toggle <= !cmd_toggle;
      sent <= 1'b1;
    end
  end

  // A read ends on the done toggle taken at the AXI edge after it changes, three
  // or more core edges after the core end answers, by when the link reset has
  // reached this end. A core reset that lands as the core end answers a read can
  // leave the toggle and the response split, and the link reset then ends the
  // read with SLVERR first. A write's answer depends on no register that a reset
  // clears, so a write ends on the toggle itself.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_toggle;
    end
  end

endmodule
