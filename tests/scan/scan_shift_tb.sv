module scan_shift_tb;

  localparam int CHAINS = 9;

  // chain lengths and the order check, written from the database
  `include "chains.svh"

  localparam int SHIFTS = LONGEST + 64;

  logic       clk_scan = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic       pattern [CHAINS][SHIFTS];
  int         failures = 0;

  fofb dut (
    .clk_core       (1'b0),
    .clk_slow       (1'b0),
    .clk_scan       (clk_scan),
    .rst_core_n     (1'b1),
    .rst_slow_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ingress_data   ('0),
    .ingress_valid  (1'b0),
    .ingress_ready  (),
    .fast_data      (),
    .fast_valid     (),
    .fast_ready     (1'b1),
    .slow_data      (),
    .slow_valid     (),
    .slow_ready     (1'b1)
  );

  function automatic void check(int chain, int position, logic value, string name);
    logic expected;
    expected = pattern[chain][SHIFTS - 1 - position];
    if (value !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("SCAN FAIL chain %0d position %0d (%s): holds %b, expected %b", chain, position, name, value, expected);
      end
    end
  endfunction

  // Pass 0 is pseudo-random, different in every chain. In each later pass a
  // flip-flop receives one bit of its chain index and position, so that no
  // two flip-flops hold the same sequence and any swap shows.
  localparam int PASSES = 1 + 16;

  task automatic shift_pass(int pass, inout logic [31:0] state);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][shift] = pass == 0 ? state[0] : 1'(((chain << 12) | (SHIFTS - 1 - shift)) >> (pass - 1));
      end
    end

    // inputs change and outputs are sampled on the falling edge
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #20 clk_scan = 1'b1;
      #20 clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain] - 1 && scan_out[chain] !== pattern[chain][shift - LENGTH[chain] + 1]) begin
          failures++;
          if (failures <= 20) begin
            $display("SCAN FAIL pass %0d scan_out[%0d] after shift %0d: %b, expected %b", pass, chain, shift,
                     scan_out[chain], pattern[chain][shift - LENGTH[chain] + 1]);
          end
        end
      end
    end

    // every flip-flop holds the bit of its place in the chain
    check_order();
  endtask

  initial begin
    logic [31:0] state;
    state = 32'h1d872b41;
    for (int pass = 0; pass < PASSES; pass++) begin
      shift_pass(pass, state);
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flip-flops, %0d passes of %0d shifts", CHAINS, FLOPS, PASSES, SHIFTS);
    end else begin
      $display("SCAN FAIL: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
