// Vectoring CORDIC for the phase of the first-path sum, one step in two cycles

module stsv_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic               busy,
  output logic [15:0]        phase
);

  // Four 16-bit values sum to 18 bits and the gain of 1.65 needs two more.
  // We keep 21 bits, the width the phase definition asks for.
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic [3:0]         step;
  logic               add_phase;
  logic [15:0]        angle;

  // Arctangent table
  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  // Control. Each step shifts in one cycle and adds in the next, because a
  // 21-bit barrel shift and a 21-bit add in one cycle left under 0.1 ns at the
  // slow corner before placement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      add_phase <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
      add_phase <= 1'b0;
    end else if (busy) begin
      add_phase <= !add_phase;
      if (add_phase) begin
        busy <= step != 4'd13;
        step <= step + 4'd1;
      end
    end
  end

  // Shift
  always_ff @(posedge clk) begin
    if (busy && !add_phase) begin
      x_shifted <= x >>> step;
      y_shifted <= y >>> step;
    end
  end

  // Pre-rotation by pi, then 14 micro-rotations. Both updates of a step use
  // the values from before it.
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x <= -21'(x_in);
        y <= -21'(y_in);
        phase <= 16'd32768;
      end else begin
        x <= 21'(x_in);
        y <= 21'(y_in);
        phase <= 16'd0;
      end
    end else if (busy && add_phase) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        phase <= phase + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        phase <= phase - angle;
      end
    end
  end

endmodule
