module multiplier_compare_tb;

  localparam int RANDOM_CYCLES = 400000;
  localparam int TIE_CYCLES = 8000;
  localparam longint SHOW = 10;

  logic               clk = 1'b0;
  logic signed [31:0] operand = '0;
  logic signed [15:0] gain = '0;
  logic signed [31:0] addend = '0;
  logic signed [31:0] addend_next = '0;

  always #5 clk = ~clk;

  // both parameter sets in use, current module against release 1.0
  logic signed [34:0] rounded;
  logic signed [34:0] rounded_release;
  logic signed [47:0] plain;
  logic signed [47:0] plain_release;

  pipelined_multiplier #(
    .ROUND (4096),
    .SHIFT (13)
  ) u_rounded (
    .clk     (clk),
    .operand (operand),
    .gain    (gain),
    .addend  (addend),
    .product (rounded)
  );

  pipelined_multiplier_release_1_0 #(
    .ROUND (4096),
    .SHIFT (13)
  ) u_rounded_release (
    .clk     (clk),
    .operand (operand),
    .gain    (gain),
    .addend  (addend),
    .product (rounded_release)
  );

  pipelined_multiplier u_plain (
    .clk     (clk),
    .operand (operand),
    .gain    (gain),
    .addend  (addend),
    .product (plain)
  );

  pipelined_multiplier_release_1_0 u_plain_release (
    .clk     (clk),
    .operand (operand),
    .gain    (gain),
    .addend  (addend),
    .product (plain_release)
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
  function automatic logic [31:0] random_word(int width);
    logic [63:0] value;
    int          keep;

    value = next_random();
    if (value[63:62] == 2'b00) begin
      keep = 1 + int'(value[61:56]) % width;
      return 32'($signed(value[31:0] << (32 - keep)) >>> (32 - keep));
    end
    return value[31:0];
  endfunction

  // Addend goes with the operand and gain of the cycle before, because the
  // multiplier takes it a cycle later. The products are compared on the
  // same edge, ahead of the new inputs.
  longint applied = 0;
  longint compared = 0;
  longint mismatches = 0;
  longint nonzero = 0;

  task automatic apply(input logic [31:0] next_operand, input logic [15:0] next_gain, input logic [31:0] next_add);
    @(negedge clk);
    if (applied >= 2) begin
      compared = compared + 1;
      if (rounded != 0 || plain != 0) begin
        nonzero = nonzero + 1;
      end
      if (rounded !== rounded_release || plain !== plain_release) begin
        mismatches = mismatches + 1;
        if (mismatches <= SHOW) begin
          $display("mismatch at cycle %0d: rounded %h release %h, plain %h release %h",
                   compared, rounded, rounded_release, plain, plain_release);
        end
      end
    end

    operand     = next_operand;
    gain        = next_gain;
    addend      = addend_next;
    addend_next = next_add;
    applied     = applied + 1;
  endtask

  // corner values
  logic [31:0] operand_corners [8] = '{32'h8000_0000, 32'h7fff_ffff, 32'h0, 32'h1, 32'hffff_ffff,
                                       32'h8000_0001, 32'h4000_0000, 32'hffff_e000};
  logic [15:0] gain_corners [7] = '{16'h8000, 16'h7fff, 16'h0, 16'h1, 16'hffff, 16'h8001, 16'h4000};
  logic [31:0] addend_corners [6] = '{32'h8000_0000, 32'h7fff_ffff, 32'h0, 32'h1, 32'hffff_ffff, 32'h8000_0001};

  initial begin
    logic [63:0] value;
    logic [11:0] below;

    // corners, every combination
    foreach (operand_corners[o]) begin
      foreach (gain_corners[g]) begin
        foreach (addend_corners[a]) begin
          apply(operand_corners[o], gain_corners[g], addend_corners[a]);
        end
      end
    end

    // Rounding ties. An odd gain on an operand whose low 13 bits are 4096
    // gives a product exactly half way. With a gain of 1 or -1 the products
    // one below and one above the tie are driven as well.
    for (int i = 0; i < TIE_CYCLES; i++) begin
      value = next_random();
      if (i % 2 == 0) begin
        apply({value[50:32], 13'h1000}, value[15:0] | 16'h1, value[63:32]);
      end else begin
        below = 12'(i % 3);
        apply({value[50:32], 13'h1000} + 32'(below) - 32'd1, value[16] ? 16'hffff : 16'h0001, value[63:32]);
      end
    end

    // random operands
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      apply(random_word(32), 16'(random_word(16)), random_word(32));
    end

    // flush the pipeline
    apply('0, '0, '0);
    apply('0, '0, '0);

    if (compared > 0 && mismatches == 0) begin
      $display("COMPARE PASS: %0d cycles compared, %0d mismatches, %0d with a nonzero product", compared, mismatches, nonzero);
      $finish;
    end else begin
      $display("COMPARE FAIL: %0d cycles compared, %0d mismatches, %0d with a nonzero product", compared, mismatches, nonzero);
      $fatal(1);
    end
  end

endmodule
