module compensator_plane (
  input  logic               clk,
  input  logic               scan_enable,
  input  logic               enable,
  input  logic [1:0]         phase,
  input  logic               first_sample,
  input  logic [6:0][15:0]   gain,
  input  logic               gather_valid,
  input  logic [31:0]        gather_value,
  input  logic [63:0]        hist_rdata,
  input  logic               iw_cleared,
  input  logic               state_cleared,
  output logic signed [23:0] setpoint,
  output logic [63:0]        iw_word,
  output logic [63:0]        state_word
);

  // gain order of the register map
  localparam int KP = 0;
  localparam int KI = 1;
  localparam int B0 = 2;
  localparam int B1 = 3;
  localparam int B2 = 4;
  localparam int A1 = 5;
  localparam int A2 = 6;

  // clamp when the bits above the result width disagree with its sign
  function automatic logic signed [31:0] sat32(input logic signed [36:0] value);
    if (value[36:31] == 6'b000000 || value[36:31] == 6'b111111) begin
      return value[31:0];
    end else begin
      return value[36] ? 32'sh80000000 : 32'sh7fffffff;
    end
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [36:0] value);
    if (value[36:23] == 14'h0000 || value[36:23] == 14'h3fff) begin
      return value[23:0];
    end else begin
      return value[36] ? 24'sh800000 : 24'sh7fffff;
    end
  endfunction

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // multipliers
  logic signed [31:0] operand_a;
  logic signed [15:0] gain_a;
  logic signed [31:0] operand_b;
  logic signed [15:0] gain_b;
  logic signed [34:0] product_a;
  logic signed [34:0] product_b;

  // corrector state along the pipeline
  logic signed [31:0] error_hold;
  logic signed [31:0] error;
  logic signed [31:0] integrator;
  logic signed [31:0] window_sum;
  logic signed [31:0] window_hold;
  logic signed [31:0] integrator_new;
  logic signed [31:0] integrator_hold;
  logic signed [34:0] proportional_hold;
  logic signed [31:0] pi_out;
  logic signed [31:0] iir_out;
  logic signed [31:0] state1;
  logic signed [31:0] state2;
  logic signed [34:0] b2_hold;
  logic signed [36:0] state1_partial;
  logic signed [31:0] window_new;
  logic signed [31:0] state1_new;
  logic signed [31:0] state2_new;

  // adder results
  logic signed [36:0] integrator_sum;
  logic signed [36:0] pi_sum;
  logic signed [36:0] iir_sum;
  logic signed [36:0] window_next;
  logic signed [36:0] partial_sum;
  logic signed [36:0] state1_sum;
  logic signed [36:0] state2_sum;

  assign error  = gather_valid ? gather_value : error_hold;
  assign state1 = state_cleared ? 32'sd0 : hist_rdata[63:32];

  always_ff @(posedge gated_clk) begin
    if (gather_valid) begin
      error_hold <= gather_value;
    end
  end

  // operand selection, one corrector every four cycles
  always_ff @(posedge gated_clk) begin
    case (phase)
      2'd3: begin
        operand_a <= error;
        gain_a    <= gain[KI];
        operand_b <= error;
        gain_b    <= gain[KP];
      end
      2'd0: begin
        operand_a <= pi_out;
        gain_a    <= gain[B0];
      end
      2'd1: begin
        operand_a <= iir_out;
        gain_a    <= gain[A1];
        operand_b <= iir_out;
        gain_b    <= gain[A2];
      end
      default: begin
        operand_a <= pi_out;
        gain_a    <= gain[B2];
        operand_b <= pi_out;
        gain_b    <= gain[B1];
      end
    endcase
  end

  // scaled products m(a, g), rounded by the constant added in the multiplier
  pipelined_multiplier #(
    .ROUND (4096),
    .SHIFT (13)
  ) u_multiplier_a (
    .clk     (gated_clk),
    .operand (operand_a),
    .gain    (gain_a),
    .product (product_a)
  );

  pipelined_multiplier #(
    .ROUND (4096),
    .SHIFT (13)
  ) u_multiplier_b (
    .clk     (gated_clk),
    .operand (operand_b),
    .gain    (gain_b),
    .product (product_b)
  );

  // state sums
  prefix_adder #(
    .WIDTH (37)
  ) u_integrator_add (
    .a        (37'(integrator)),
    .b        (37'(product_a)),
    .carry_in (1'b0),
    .sum      (integrator_sum)
  );

  prefix_adder #(
    .WIDTH (37)
  ) u_pi_add (
    .a        (37'(proportional_hold)),
    .b        (37'(integrator_new)),
    .carry_in (1'b0),
    .sum      (pi_sum)
  );

  prefix_adder #(
    .WIDTH (37)
  ) u_iir_add (
    .a        (37'(product_a)),
    .b        (37'(state1)),
    .carry_in (1'b0),
    .sum      (iir_sum)
  );

  prefix_adder #(
    .WIDTH (37)
  ) u_window_add (
    .a        (37'(window_hold)),
    .b        (37'(setpoint)),
    .carry_in (1'b0),
    .sum      (window_next)
  );

  prefix_adder #(
    .WIDTH (37)
  ) u_partial_add (
    .a        (37'(product_b)),
    .b        (37'(state2)),
    .carry_in (1'b0),
    .sum      (partial_sum)
  );

  prefix_adder #(
    .WIDTH (37)
  ) u_state1_subtract (
    .a        (state1_partial),
    .b        (~37'(product_a)),
    .carry_in (1'b1),
    .sum      (state1_sum)
  );

  prefix_adder #(
    .WIDTH (37)
  ) u_state2_subtract (
    .a        (37'(b2_hold)),
    .b        (~37'(product_b)),
    .carry_in (1'b1),
    .sum      (state2_sum)
  );

  // integrator and window word
  always_ff @(posedge gated_clk) begin
    if (phase == 2'd1) begin
      integrator  <= iw_cleared ? 32'sd0 : hist_rdata[63:32];
      window_sum  <= iw_cleared ? 32'sd0 : hist_rdata[31:0];
      window_hold <= window_sum;
    end
    if (phase == 2'd2) begin
      integrator_new    <= sat32(integrator_sum);
      proportional_hold <= product_b;
      integrator_hold   <= integrator_new;
    end
    if (phase == 2'd3) begin
      pi_out <= sat32(pi_sum);
    end
  end

  // IIR output and setpoint
  always_ff @(posedge gated_clk) begin
    if (phase == 2'd3) begin
      iir_out  <= sat32(iir_sum);
      setpoint <= sat24(iir_sum);
      state2   <= state_cleared ? 32'sd0 : hist_rdata[31:0];
    end
    if (phase == 2'd0) begin
      window_new <= first_sample ? 32'(setpoint) : sat32(window_next);
    end
  end

  // IIR state update
  always_ff @(posedge gated_clk) begin
    if (phase == 2'd1) begin
      b2_hold        <= product_a;
      state1_partial <= partial_sum;
    end
    if (phase == 2'd0) begin
      state1_new <= sat32(state1_sum);
      state2_new <= sat32(state2_sum);
    end
  end

  assign iw_word    = {integrator_hold, window_new};
  assign state_word = {state1_new, state2_new};

endmodule
