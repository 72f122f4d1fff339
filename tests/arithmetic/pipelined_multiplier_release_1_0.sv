// copied from release 1.0 (commit 84970f6) for the comparison, with the adder of the same release
module pipelined_multiplier_release_1_0 #(
  parameter int ROUND = 0,
  parameter int SHIFT = 0
) (
  input  logic               clk,
  input  logic signed [31:0] operand,
  input  logic signed [15:0] gain,
  input  logic signed [31:0] addend,
  output logic signed [47-SHIFT:0] product
);

  // (operand * gain + ROUND + (addend << SHIFT)) >> SHIFT, two cycles after
  // operand and gain; addend is taken in the second cycle
  logic signed [25:0] slice0;
  logic signed [24:0] slice1;
  logic signed [24:0] slice2;
  logic signed [23:0] slice3;
  logic [47:0]        term0;
  logic [47:0]        term1;
  logic [47:0]        term2;
  logic [47:0]        term3;
  logic [47:0]        term4;
  logic [47:0]        save_sum1;
  logic [47:0]        save_carry1;
  logic [47:0]        save_sum2;
  logic [47:0]        save_carry2;
  logic [47:0]        save_sum3;
  logic [47:0]        save_carry3;
  logic [47:0]        total;

  // Four 8 x 16 slices, each summed from its eight rows by a carry-save tree
  // and a prefix adder. The generic multiply maps to a chain of adders that
  // misses the period. The sign row of the top slice is added inverted, with
  // its low one as the extra term.
  logic [3:0][25:0] slice_sum;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [7:0][25:0] row;
    logic [25:0]      extra;
    logic [25:0]      level1_sum [3];
    logic [25:0]      level1_carry [3];
    logic [25:0]      level2_sum [2];
    logic [25:0]      level2_carry [2];
    logic [25:0]      level3_sum;
    logic [25:0]      level3_carry;
    logic [25:0]      level4_sum;
    logic [25:0]      level4_carry;

    for (genvar r = 0; r < 8; r++) begin : g_row
      if (s == 3 && r == 7) begin : g_sign
        assign row[r] = operand[8 * s + r] ? (~26'(gain)) << r : 26'd0;
      end else begin : g_plain
        assign row[r] = operand[8 * s + r] ? 26'(gain) << r : 26'd0;
      end
    end

    if (s == 0) begin : g_round
      assign extra = 26'(ROUND);
    end else if (s == 3) begin : g_correct
      assign extra = {18'd0, operand[31], 7'd0};
    end else begin : g_none
      assign extra = 26'd0;
    end

    for (genvar t = 0; t < 3; t++) begin : g_level1
      logic [25:0] x;
      logic [25:0] y;
      logic [25:0] z;

      assign x = row[3 * t];
      assign y = row[3 * t + 1];
      assign z = (t == 2) ? extra : row[3 * t + 2];
      assign level1_sum[t]   = x ^ y ^ z;
      assign level1_carry[t] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    assign level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    assign level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
    assign level2_sum[1]   = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    assign level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) | (level1_sum[2] & level1_carry[2])) << 1;

    assign level3_sum   = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    assign level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;

    assign level4_sum   = level3_sum ^ level3_carry ^ level2_carry[1];
    assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) | (level3_carry & level2_carry[1])) << 1;

    prefix_adder_release_1_0 #(
      .WIDTH (26)
    ) u_slice_adder (
      .a        (level4_sum),
      .b        (level4_carry),
      .carry_in (1'b0),
      .sum      (slice_sum[s])
    );
  end

  always_ff @(posedge clk) begin
    slice0 <= slice_sum[0];
    slice1 <= slice_sum[1][24:0];
    slice2 <= slice_sum[2][24:0];
    slice3 <= slice_sum[3][23:0];
  end

  // three carry-save levels and one prefix adder
  assign term0 = 48'(slice0);
  assign term1 = 48'(slice1) << 8;
  assign term2 = 48'(slice2) << 16;
  assign term3 = 48'(slice3) << 24;
  assign term4 = 48'(addend) << SHIFT;

  assign save_sum1   = term0 ^ term1 ^ term2;
  assign save_carry1 = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
  assign save_sum2   = save_sum1 ^ save_carry1 ^ term3;
  assign save_carry2 = ((save_sum1 & save_carry1) | (save_sum1 & term3) | (save_carry1 & term3)) << 1;
  assign save_sum3   = save_sum2 ^ save_carry2 ^ term4;
  assign save_carry3 = ((save_sum2 & save_carry2) | (save_sum2 & term4) | (save_carry2 & term4)) << 1;

  prefix_adder_release_1_0 #(
    .WIDTH (48)
  ) u_adder (
    .a        (save_sum3),
    .b        (save_carry3),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total[47:SHIFT];
  end

endmodule
