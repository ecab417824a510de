// 256x32 single-port SRAM with registered inputs and outputs

module stsv_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_data_in;
  logic [31:0] macro_data_out;

  // Launch registers, placed at the macro pins
  always_ff @(posedge clk) begin
    macro_enable <= enable;
    macro_write <= write;
    macro_address <= address;
    macro_data_in <= write_data;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (~macro_write),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data_out),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The macro output settles 5.1 ns after the clock at the slow corner, so we
  // register it at the pins and hand on only flop outputs.
  always_ff @(posedge clk) begin
    read_data <= macro_data_out;
  end

endmodule
