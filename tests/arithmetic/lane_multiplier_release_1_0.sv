// copied from release 1.0 (commit 84970f6) for the comparison, with the adder of the same release
module lane_multiplier_release_1_0 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] diff,
  input  logic [15:0] coef,
  output logic [31:0] term
);

  // (diff * coef + 32) >>> 6: the carry-save rows are registered here and the
  // final sum is registered by the caller
  localparam int ROWS = 17;
  localparam int LEVELS = 6;
  localparam logic [31:0] CORRECTION = 32'h8001_0020;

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

  // partial products with Baugh-Wooley signs; the constant row carries their
  // correction and the rounding
  for (genvar i = 0; i < 16; i++) begin : g_partial
    logic [15:0] bits;

    if (i < 15) begin : g_plain
      assign bits = {~(diff[15] & coef[i]), diff[14:0] & {15{coef[i]}}};
    end else begin : g_sign
      assign bits = {diff[15] & coef[i], ~(diff[14:0] & {15{coef[i]}})};
    end

    assign rows[0][i] = 32'(bits) << i;
  end

  assign rows[0][16] = CORRECTION;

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

  prefix_adder_release_1_0 #(
    .WIDTH (26)
  ) u_adder (
    .a        (save_sum),
    .b        (save_carry),
    .carry_in (low_carry),
    .sum      (total)
  );

  assign term = {{6{total[25]}}, total};

endmodule
