// Correlation taps of the partition
//
// Tap t lives in group t / 8 and always reads chip t % 8 of the aligned beat, signed by the pulse
// that lies t / 8 beats back, so no tap needs a selector. Each tap keeps its own registered copy of
// its signed chip, I in the first cycle of a beat and Q in the second, and one adder per tap serves
// the I bank and then the Q bank, each bank behind its own clock gate. At the end of a segment both
// banks shift towards tap 0, one tap per cycle, and fill with zeros behind, which also clears them.
// After an abort both banks are cleared in one cycle.

module stsv_tap_array #(
  parameter int TAPS = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [95:0]        aligned,
  input  logic [7:0]         history_valid,
  input  logic [7:0]         history_sign,
  input  logic               accumulate,
  input  logic               drain,
  input  logic               flush,
  output logic signed [17:0] head_i,
  output logic signed [17:0] head_q
);

  logic                     product_q;
  logic                     accumulate_i;
  logic                     accumulate_q;
  logic signed [5:0]        chip [8];
  logic signed [5:0]        chip_negated [8];
  logic signed [5:0]        product [TAPS];
  logic signed [17:0]       bank_i [TAPS];
  logic signed [17:0]       bank_q [TAPS];
  logic                     clk_i;
  logic                     clk_q;

  // Beat phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= 1'b0;
      accumulate_i <= 1'b0;
      accumulate_q <= 1'b0;
    end else begin
      product_q <= accumulate;
      accumulate_i <= accumulate & ~flush;
      accumulate_q <= accumulate_i & ~flush;
    end
  end

  // Chip samples of the current phase
  for (genvar r = 0; r < 8; r++) begin : g_chip
    assign chip[r] = product_q ? aligned[12 * r +: 6] : aligned[12 * r + 6 +: 6];
    assign chip_negated[r] = -chip[r];
  end

  // Signed chip copies, one register per tap
  for (genvar t = 0; t < TAPS; t++) begin : g_product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[t] <= '0;
      end else if (!history_valid[t / 8]) begin
        product[t] <= '0;
      end else if (history_sign[t / 8]) begin
        product[t] <= chip[t % 8];
      end else begin
        product[t] <= chip_negated[t % 8];
      end
    end
  end

  // Bank clock gates. They are also open in reset, so that a simulation whose reset synchronizer
  // starts asserted, and so never has a reset edge, still clears the banks on the clock.
  stsv_icg u_gate_i (
    .clk         (clk),
    .enable      (accumulate_i | drain | flush | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (clk_i)
  );

  stsv_icg u_gate_q (
    .clk         (clk),
    .enable      (accumulate_q | drain | flush | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (clk_q)
  );

  // Accumulators
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic signed [17:0] sum;
    logic signed [17:0] next_i;
    logic signed [17:0] next_q;

    assign sum = (accumulate_q ? bank_q[t] : bank_i[t]) + 18'(product[t]);

    if (t == TAPS - 1) begin : g_last
      assign next_i = '0;
      assign next_q = '0;
    end else begin : g_inner
      assign next_i = bank_i[t + 1];
      assign next_q = bank_q[t + 1];
    end

    always_ff @(posedge clk_i or negedge rst_n) begin
      if (!rst_n) begin
        bank_i[t] <= '0;
      end else if (flush) begin
        bank_i[t] <= '0;
      end else if (drain) begin
        bank_i[t] <= next_i;
      end else begin
        bank_i[t] <= sum;
      end
    end

    always_ff @(posedge clk_q or negedge rst_n) begin
      if (!rst_n) begin
        bank_q[t] <= '0;
      end else if (flush) begin
        bank_q[t] <= '0;
      end else if (drain) begin
        bank_q[t] <= next_q;
      end else begin
        bank_q[t] <= sum;
      end
    end
  end

  assign head_i = bank_i[0];
  assign head_q = bank_q[0];

endmodule
