module lane_compare_tb;

  localparam int RANDOM_CYCLES = 400000;
  localparam int TIE_CYCLES = 8000;
  localparam longint SHOW = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] diff = '0;
  logic [15:0] coef = '0;

  always #5 clk = ~clk;

  // current module against release 1.0
  logic [31:0] term;
  logic [31:0] term_release;

  lane_multiplier u_lane (
    .clk   (clk),
    .rst_n (rst_n),
    .diff  (diff),
    .coef  (coef),
    .term  (term)
  );

  lane_multiplier_release_1_0 u_lane_release (
    .clk   (clk),
    .rst_n (rst_n),
    .diff  (diff),
    .coef  (coef),
    .term  (term_release)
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
  function automatic logic [15:0] random_word();
    logic [63:0] value;
    int          keep;

    value = next_random();
    if (value[63:62] == 2'b00) begin
      keep = 1 + int'(value[61:56]) % 16;
      return 16'($signed(value[15:0] << (16 - keep)) >>> (16 - keep));
    end
    return value[15:0];
  endfunction

  // The term is compared on the falling edge, ahead of the new inputs, and
  // belongs to the inputs of the cycle before.
  longint applied = 0;
  longint compared = 0;
  longint mismatches = 0;
  longint nonzero = 0;

  task automatic apply(input logic [15:0] next_diff, input logic [15:0] next_coef);
    @(negedge clk);
    if (applied >= 1) begin
      compared = compared + 1;
      if (term != 0) begin
        nonzero = nonzero + 1;
      end
      if (term !== term_release) begin
        mismatches = mismatches + 1;
        if (mismatches <= SHOW) begin
          $display("mismatch at cycle %0d: term %h release %h", compared, term, term_release);
        end
      end
    end

    diff    = next_diff;
    coef    = next_coef;
    applied = applied + 1;
  endtask

  // corner values
  logic [15:0] corners [8] = '{16'h8000, 16'h7fff, 16'h0, 16'h1, 16'hffff, 16'h8001, 16'h4000, 16'hffc0};

  initial begin
    logic [63:0] value;

    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // corners, every pair
    foreach (corners[d]) begin
      foreach (corners[c]) begin
        apply(corners[d], corners[c]);
      end
    end

    // Rounding ties. An odd coefficient on a difference whose low 6 bits are
    // 32 gives a product exactly half way. With a coefficient of 1 or -1 the
    // products one below and one above the tie are driven as well.
    for (int i = 0; i < TIE_CYCLES; i++) begin
      value = next_random();
      if (i % 2 == 0) begin
        apply({value[41:32], 6'h20}, value[15:0] | 16'h1);
      end else begin
        apply({value[41:32], 6'h20} + 16'(i % 3) - 16'd1, value[16] ? 16'hffff : 16'h0001);
      end
    end

    // random operands
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      apply(random_word(), random_word());
    end

    // flush the pipeline
    apply('0, '0);

    if (compared > 0 && mismatches == 0) begin
      $display("COMPARE PASS: %0d cycles compared, %0d mismatches, %0d with a nonzero term", compared, mismatches, nonzero);
      $finish;
    end else begin
      $display("COMPARE FAIL: %0d cycles compared, %0d mismatches, %0d with a nonzero term", compared, mismatches, nonzero);
      $fatal(1);
    end
  end

endmodule
