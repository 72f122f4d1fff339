module pipelined_multiplier #(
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
  localparam int ROWS = 9;
  localparam int LEVELS = 4;

  // Every Booth row has its sign bit inverted, which adds 2^32 to the row,
  // so the constant row takes these back out and carries the rounding.
  function automatic logic [47:0] correction();
    logic [47:0] value;
    value = 48'(ROUND);
    for (int i = 0; i < 8; i++) begin
      value = value - (48'd1 << (32 + 2 * i));
    end
    return value;
  endfunction

  localparam logic [47:0] CORRECTION = correction();

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] rows [LEVELS+1][ROWS] /* verilator split_var */;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  negate;

  // radix-4 Booth rows over the gain
  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic        below;
    logic        one;
    logic        two;
    logic [32:0] magnitude;
    logic [32:0] bits;

    if (i == 0) begin : g_first
      assign below = 1'b0;
    end else begin : g_next
      assign below = gain[2 * i - 1];
    end

    assign one       = gain[2 * i] ^ below;
    assign two       = (gain[2 * i + 1] & ~gain[2 * i] & ~below) | (~gain[2 * i + 1] & gain[2 * i] & below);
    assign negate[i] = gain[2 * i + 1];
    assign magnitude = ({33{one}} & {operand[31], operand}) | ({33{two}} & {operand, 1'b0});
    assign bits      = magnitude ^ {33{negate[i]}};

    // the one that completes a negated row goes into a free bit of the next
    if (i == 0) begin : g_row
      assign rows[0][i] = 48'({~bits[32], bits[31:0]});
    end else begin : g_row_negate
      assign rows[0][i] = (48'({~bits[32], bits[31:0]}) << (2 * i)) | (48'(negate[i - 1]) << (2 * i - 2));
    end
  end

  assign rows[0][8] = negate[7] ? CORRECTION + 48'(1 << 14) : CORRECTION;

  // carry-save tree, three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_at(level + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;

      assign x = rows[level][3 * g];
      assign y = rows[level][3 * g + 1];
      assign z = rows[level][3 * g + 2];
      assign rows[level + 1][2 * g]     = x ^ y ^ z;
      assign rows[level + 1][2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign rows[level + 1][r - GROUPS] = rows[level][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_empty
      assign rows[level + 1][r] = '0;
    end
  end

  logic [47:0] save_sum;
  logic [47:0] save_carry;

  always_ff @(posedge clk) begin
    save_sum   <= rows[LEVELS][0];
    save_carry <= rows[LEVELS][1];
  end

  // addend in one carry-save level, then one prefix adder
  logic [47:0] term;
  logic [47:0] merge_sum;
  logic [47:0] merge_carry;
  logic [47:0] total;

  assign term        = 48'(addend) << SHIFT;
  assign merge_sum   = save_sum ^ save_carry ^ term;
  assign merge_carry = ((save_sum & save_carry) | (save_sum & term) | (save_carry & term)) << 1;

  prefix_adder #(
    .WIDTH (48)
  ) u_adder (
    .a        (merge_sum),
    .b        (merge_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total[47:SHIFT];
  end

endmodule
