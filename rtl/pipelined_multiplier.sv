module pipelined_multiplier #(
  parameter int ROUND = 0,
  parameter int SHIFT = 0
) (
  input  logic               clk,
  input  logic signed [31:0] operand,
  input  logic signed [15:0] gain,
  output logic signed [47-SHIFT:0] product
);

  // (operand * gain + ROUND) >> SHIFT, two cycles after the inputs
  logic signed [25:0] slice0;
  logic signed [24:0] slice1;
  logic signed [24:0] slice2;
  logic signed [23:0] slice3;
  logic [47:0]        term0;
  logic [47:0]        term1;
  logic [47:0]        term2;
  logic [47:0]        term3;
  logic [47:0]        save_sum1;
  logic [47:0]        save_carry1;
  logic [47:0]        save_sum2;
  logic [47:0]        save_carry2;
  logic [47:0]        total;

  // four 8 x 16 slices
  always_ff @(posedge clk) begin
    slice0 <= $signed({1'b0, operand[7:0]}) * gain + 26'(ROUND);
    slice1 <= $signed({1'b0, operand[15:8]}) * gain;
    slice2 <= $signed({1'b0, operand[23:16]}) * gain;
    slice3 <= $signed(operand[31:24]) * gain;
  end

  // two carry-save levels and one prefix adder
  assign term0 = 48'(slice0);
  assign term1 = 48'(slice1) << 8;
  assign term2 = 48'(slice2) << 16;
  assign term3 = 48'(slice3) << 24;

  assign save_sum1   = term0 ^ term1 ^ term2;
  assign save_carry1 = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
  assign save_sum2   = save_sum1 ^ save_carry1 ^ term3;
  assign save_carry2 = ((save_sum1 & save_carry1) | (save_sum1 & term3) | (save_carry1 & term3)) << 1;

  prefix_adder #(
    .WIDTH (48)
  ) u_adder (
    .a        (save_sum2),
    .b        (save_carry2),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total[47:SHIFT];
  end

endmodule
