// Testbench constants, stimulus sequences and register map
package stsv_tb_pkg;

  // Case file layout
  localparam int CASE_MAGIC = 32'h5354_5343;
  localparam int CASE_VERSION = 1;
  localparam int MAX_FRAMES = 32;
  localparam int HEADER_WORDS = 16;
  localparam int FRAME_WORDS = 512;
  localparam int ANTENNA_WORDS = 120;
  localparam int CASE_WORDS = HEADER_WORDS + FRAME_WORDS * MAX_FRAMES;

  localparam int EVENT_NONE = 0;
  localparam int EVENT_RX_RESET = 1;
  localparam int EVENT_CORE_RESET = 2;
  localparam int EVENT_AXI_RESET = 3;
  localparam int EVENT_POL_HELD = 4;
  localparam int EVENT_BEATS_STOP = 5;

  localparam int FOLLOW_NONE = 0;
  localparam int FOLLOW_TAIL = 1;
  localparam int FOLLOW_CUT = 2;
  localparam int FOLLOW_SOF = 3;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SEG_CFG = 12'h004;
  localparam logic [11:0] REG_TEST_CFG = 12'h008;
  localparam logic [11:0] REG_ARM_CFG = 12'h00C;
  localparam logic [11:0] REG_EVENT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ANT_STAT = 12'h020;
  localparam logic [11:0] REG_ANT_COUNT = 12'h030;
  localparam logic [11:0] REG_ANT_LOST = 12'h040;
  localparam logic [11:0] REG_BANK0 = 12'h800;
  localparam logic [11:0] REG_BANK1 = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h5354_5356;
  localparam logic [31:0] SEG_CFG_RESET = {14'd0, 2'd2, 8'd64, 1'b0, 7'd0};
  localparam logic [31:0] TEST_CFG_RESET = {5'd0, 5'd12, 8'd16, 4'd2, 6'd16, 4'd8};
  localparam logic [31:0] ARM_CFG_RESET = {20'd0, 12'd256};

  // Bits that exist in each register, the rest must read 0
  localparam logic [31:0] SEG_CFG_MASK = 32'h0003_FF7F;
  localparam logic [31:0] TEST_CFG_MASK = 32'h07FF_FFFF;
  localparam logic [31:0] ARM_CFG_MASK = 32'h0000_0FFF;
  localparam logic [31:0] EVENT_MASK = 32'h0000_000F;
  localparam logic [31:0] STATUS_MASK = 32'h0000_F3FF;
  localparam logic [31:0] ANT_STAT_MASK = 32'hFFFF_3FFF;
  localparam logic [31:0] ANT_COUNT_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] ANT_LOST_MASK = 32'h0000_FFFF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // 32-bit xorshift, one step
  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic int clamp_sample(input int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  function automatic int noise_value(input logic [31:0] r, input int amplitude, input bit quadrature);
    int raw;
    raw = quadrature ? int'((r >> 8) & 32'hFF) : int'(r & 32'hFF);
    return raw % (2 * amplitude + 1) - amplitude;
  endfunction

  // Register checks that depend only on the address
  function automatic bit is_writable(input logic [11:0] address);
    return address == REG_SEG_CFG || address == REG_TEST_CFG || address == REG_ARM_CFG || address == REG_EVENT;
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address <= REG_STATUS)
      return 1;
    if (address >= REG_ANT_STAT && address < REG_ANT_LOST + 12'h010)
      return 1;
    return address >= REG_BANK0;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      REG_ID: return 32'hFFFF_FFFF;
      REG_SEG_CFG: return SEG_CFG_MASK;
      REG_TEST_CFG: return TEST_CFG_MASK;
      REG_ARM_CFG: return ARM_CFG_MASK;
      REG_EVENT: return EVENT_MASK;
      REG_STATUS: return STATUS_MASK;
      default: ;
    endcase
    if (address >= REG_BANK0)
      return 32'hFFFF_FFFF;
    if (address >= REG_ANT_LOST)
      return ANT_LOST_MASK;
    if (address >= REG_ANT_COUNT)
      return ANT_COUNT_MASK;
    return ANT_STAT_MASK;
  endfunction

  // SEG_CFG refuses a gap under 40 beats, and one-word segments with a gap under 104
  function automatic bit seg_cfg_refused(input logic [31:0] value);
    return value[15:8] < 8'd40 || (value[6:0] == 7'd1 && value[15:8] < 8'd104);
  endfunction

  function automatic logic [11:0] bank_address(input int bank, input int antenna, input int tap);
    return (bank[0] ? REG_BANK1 : REG_BANK0) + 12'(4 * (antenna * 64 + tap));
  endfunction

endpackage
