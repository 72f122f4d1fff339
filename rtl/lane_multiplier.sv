module lane_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] diff,
  input  logic [15:0] coef,
  output logic [31:0] term
);

  // (diff * coef + 32) >>> 6: the carry-save rows are registered here and the
  // final sum is registered by the caller
  localparam int ROWS = 9;
  localparam int LEVELS = 4;

  // Every Booth row has its sign bit inverted, which adds 2^16 to the row,
  // so the constant row takes these back out and carries the rounding.
  function automatic logic [31:0] correction();
    logic [31:0] value;
    value = 32'd32;
    for (int i = 0; i < 8; i++) begin
      value = value - (32'd1 << (16 + 2 * i));
    end
    return value;
  endfunction

  localparam logic [31:0] CORRECTION = correction();

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] rows [LEVELS+1][ROWS] /* verilator split_var */;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  negate;

  // radix-4 Booth rows over the coefficient
  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic        below;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] bits;

    if (i == 0) begin : g_first
      assign below = 1'b0;
    end else begin : g_next
      assign below = coef[2 * i - 1];
    end

    assign one       = coef[2 * i] ^ below;
    assign two       = (coef[2 * i + 1] & ~coef[2 * i] & ~below) | (~coef[2 * i + 1] & coef[2 * i] & below);
    assign negate[i] = coef[2 * i + 1];
    assign magnitude = ({17{one}} & {diff[15], diff}) | ({17{two}} & {diff, 1'b0});
    assign bits      = magnitude ^ {17{negate[i]}};

    // the one that completes a negated row goes into a free bit of the next
    if (i == 0) begin : g_row
      assign rows[0][i] = 32'({~bits[16], bits[15:0]});
    end else begin : g_row_negate
      assign rows[0][i] = (32'({~bits[16], bits[15:0]}) << (2 * i)) | (32'(negate[i - 1]) << (2 * i - 2));
    end
  end

  assign rows[0][8] = negate[7] ? CORRECTION + 32'(1 << 14) : CORRECTION;

  // carry-save tree, three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_at(level + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;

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

  // the six dropped bits only give a carry into the kept ones
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] save_sum;
  logic [25:0] save_carry;
  logic        low_carry;
  logic [25:0] total;

  assign low_sum = {1'b0, rows[LEVELS][0][5:0]} + {1'b0, rows[LEVELS][1][5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_sum   <= '0;
      save_carry <= '0;
      low_carry  <= 1'b0;
    end else begin
      save_sum   <= rows[LEVELS][0][31:6];
      save_carry <= rows[LEVELS][1][31:6];
      low_carry  <= low_sum[6];
    end
  end

  prefix_adder #(
    .WIDTH (26)
  ) u_adder (
    .a        (save_sum),
    .b        (save_carry),
    .carry_in (low_carry),
    .sum      (total)
  );

  assign term = {{6{total[25]}}, total};

endmodule
