module adder_compare_tb;

  localparam int RANDOM_CYCLES = 400000;
  localparam longint SHOW = 10;

  logic        clk = 1'b0;
  logic [36:0] left = '0;
  logic [36:0] right = '0;
  logic        carry_in = 1'b0;

  always #5 clk = ~clk;

  // the compensator planes' adder against release 1.0
  logic [36:0] sum;
  logic [36:0] sum_release;

  prefix_adder #(
    .WIDTH      (37),
    .BRENT_KUNG (1'b1)
  ) u_adder (
    .a        (left),
    .b        (right),
    .carry_in (carry_in),
    .sum      (sum)
  );

  prefix_adder_release_1_0 #(
    .WIDTH (37)
  ) u_adder_release (
    .a        (left),
    .b        (right),
    .carry_in (carry_in),
    .sum      (sum_release)
  );

  // xorshift, so that every simulator sees the same sequence
  logic [63:0] state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // a random value, at times sign-extended from a random width
  function automatic logic [36:0] random_word();
    logic [63:0] value;
    int          keep;

    value = next_random();
    if (value[63:62] == 2'b00) begin
      keep = 1 + int'(value[61:56]) % 37;
      return 37'($signed(value[36:0] << (37 - keep)) >>> (37 - keep));
    end
    return value[36:0];
  endfunction

  longint compared = 0;
  longint mismatches = 0;

  // inputs on the rising edge, sums compared on the falling one
  task automatic apply(input logic [36:0] next_left, input logic [36:0] next_right, input logic next_carry);
    @(posedge clk);
    left     = next_left;
    right    = next_right;
    carry_in = next_carry;

    @(negedge clk);
    compared = compared + 1;
    if (sum !== sum_release) begin
      mismatches = mismatches + 1;
      if (mismatches <= SHOW) begin
        $display("mismatch at cycle %0d: %h + %h + %b gives %h, release %h",
                 compared, left, right, carry_in, sum, sum_release);
      end
    end
  endtask

  // corner values, with carries that run the whole width
  logic [36:0] corners [10] = '{37'h0, 37'h1, 37'h1f_ffff_ffff, 37'h10_0000_0000, 37'h0f_ffff_ffff,
                                37'h0a_aaaa_aaaa, 37'h15_5555_5555, 37'h00_8000_0000, 37'h1f_7fff_ffff, 37'h1f_ffff_fffe};

  initial begin
    logic [63:0] value;

    foreach (corners[l]) begin
      foreach (corners[r]) begin
        apply(corners[l], corners[r], 1'b0);
        apply(corners[l], corners[r], 1'b1);
        apply(corners[l], ~corners[r], 1'b1);
      end
    end

    // a carry that starts at every bit and runs to the top
    for (int i = 0; i < 37; i++) begin
      apply(37'h1f_ffff_ffff << i, 37'd1 << i, 1'b0);
      apply(37'h1f_ffff_ffff, 37'd0, 1'b1);
    end

    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      value = next_random();
      apply(random_word(), random_word(), value[0]);
    end

    if (compared > 0 && mismatches == 0) begin
      $display("COMPARE PASS: %0d cycles compared, %0d mismatches", compared, mismatches);
      $finish;
    end else begin
      $display("COMPARE FAIL: %0d cycles compared, %0d mismatches", compared, mismatches);
      $fatal(1);
    end
  end

endmodule
