module prefix_adder #(
  parameter int WIDTH = 32,
  parameter bit BRENT_KUNG = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carry tree, written out because synthesis otherwise
  // settles for a ripple chain that its own delay model underrates.
  // Brent-Kung needs about twice the levels but far fewer cells, and is
  // chosen where the adder has time to spare.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-2:0] carry;

  if (BRENT_KUNG) begin : g_brent_kung
    localparam int STAGES = 2 * LEVELS - 1;

    logic [STAGES:0][WIDTH-1:0] carry_generate;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [STAGES:0][WIDTH-1:0] carry_propagate;
    /* verilator lint_on UNUSEDSIGNAL */

    assign carry_generate[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in)};
    assign carry_propagate[0] = a ^ b;

    // spans rising to the top of the tree, then falling back
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      localparam int SPAN = 1 << ((stage < LEVELS) ? stage : STAGES - 1 - stage);

      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        localparam bit UP = (stage < LEVELS) && ((i + 1) % (2 * SPAN) == 0);
        localparam bit DOWN = (stage >= LEVELS) && ((i + 1) % (2 * SPAN) == SPAN) && (i >= 3 * SPAN - 1);

        if (UP || DOWN) begin : g_combine
          assign carry_generate[stage + 1][i]  = carry_generate[stage][i] | (carry_propagate[stage][i] & carry_generate[stage][i - SPAN]);
          assign carry_propagate[stage + 1][i] = carry_propagate[stage][i] & carry_propagate[stage][i - SPAN];
        end else begin : g_pass
          assign carry_generate[stage + 1][i]  = carry_generate[stage][i];
          assign carry_propagate[stage + 1][i] = carry_propagate[stage][i];
        end
      end
    end

    assign carry = carry_generate[STAGES][WIDTH-2:0];
  end else begin : g_kogge_stone
    logic [LEVELS:0][WIDTH-1:0] carry_generate;
    logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;

    assign carry_generate[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in)};
    assign carry_propagate[0] = a ^ b;

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      assign carry_generate[level][SPAN-1:0]     = carry_generate[level - 1][SPAN-1:0];
      assign carry_generate[level][WIDTH-1:SPAN] = carry_generate[level - 1][WIDTH-1:SPAN]
                                                 | (carry_propagate[level - 1][WIDTH-1:SPAN] & carry_generate[level - 1][WIDTH-1-SPAN:0]);

      if (level < LEVELS) begin : g_propagate
        assign carry_propagate[level][SPAN-1:0]     = carry_propagate[level - 1][SPAN-1:0];
        assign carry_propagate[level][WIDTH-1:SPAN] = carry_propagate[level - 1][WIDTH-1:SPAN] & carry_propagate[level - 1][WIDTH-1-SPAN:0];
      end
    end

    assign carry = carry_generate[LEVELS][WIDTH-2:0];
  end

  assign sum = (a ^ b) ^ {carry, carry_in};

endmodule
