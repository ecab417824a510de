// Sample clamp and rotation of the beat stream by the chip offset

module stsv_align (
  input  logic        clk,
  input  logic        load,
  input  logic [2:0]  offset,
  input  logic [95:0] beat,
  output logic [95:0] aligned
);

  logic [95:0]  clamped;
  logic [95:0]  previous;
  logic [179:0] pair;
  logic [95:0]  rotated;

  // A sample of -32 is used as -31
  for (genvar k = 0; k < 16; k++) begin : g_clamp
    logic [5:0] sample;

    assign sample = beat[6 * k +: 6];
    assign clamped[6 * k +: 6] = {sample[5:1], sample[0] | (sample == 6'b100000)};
  end

  // Aligned chip j is chip offset + j of the previous and current beats
  assign pair = {clamped[83:0], previous};

  always_comb begin
    case (offset)
      3'd0: rotated = pair[95:0];
      3'd1: rotated = pair[107:12];
      3'd2: rotated = pair[119:24];
      3'd3: rotated = pair[131:36];
      3'd4: rotated = pair[143:48];
      3'd5: rotated = pair[155:60];
      3'd6: rotated = pair[167:72];
      default: rotated = pair[179:84];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      previous <= clamped;
      aligned <= rotated;
    end
  end

endmodule
