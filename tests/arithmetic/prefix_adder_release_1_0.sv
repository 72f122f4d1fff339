// copied from release 1.0 (commit 84970f6) for the comparison with the current module
module prefix_adder_release_1_0 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carry tree, written out because synthesis otherwise
  // settles for a ripple chain that its own delay model underrates
  localparam int LEVELS = $clog2(WIDTH);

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

  assign sum = (a ^ b) ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
