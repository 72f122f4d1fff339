module compensator_plane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               enable,
  input  logic [1:0]         phase_next,
  input  logic               first_sample,
  input  logic [6:0][15:0]   gain,
  input  logic               gather_valid,
  input  logic [31:0]        gather_value,
  input  logic [63:0]        hist_data,
  output logic signed [23:0] setpoint,
  output logic [63:0]        write_word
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

  // One-hot phase, one copy for each group of loads. The copies are kept
  // apart so that synthesis does not merge them back into one wide net.
  logic [3:0] phase_hot;
  logic [3:1] hot_a;
  logic [3:1] hot_b;
  logic [3:1] hot_pi;
  logic [3:2] hot_iir;
  logic [1:0] hot_state;
  logic       hot_write;
  logic       hot_addend_a;
  logic       hot_addend_b;

  assign phase_hot = 4'b0001 << phase_next;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_a        <= 3'b000;
      hot_b        <= 3'b000;
      hot_pi       <= 3'b000;
      hot_iir      <= 2'b00;
      hot_state    <= 2'b01;
      hot_write    <= 1'b0;
      hot_addend_a <= 1'b0;
      hot_addend_b <= 1'b1;
    end else begin
      hot_a        <= phase_hot[3:1];
      hot_b        <= phase_hot[3:1];
      hot_pi       <= phase_hot[3:1];
      hot_iir      <= phase_hot[3:2];
      hot_state    <= phase_hot[1:0];
      hot_write    <= phase_hot[2];
      hot_addend_a <= phase_hot[1] | phase_hot[2];
      hot_addend_b <= phase_hot[0];
    end
  end

  // multipliers
  logic signed [31:0] operand_a;
  logic signed [15:0] gain_a;
  logic signed [31:0] addend_a;
  logic signed [31:0] operand_b;
  logic signed [15:0] gain_b;
  logic signed [31:0] addend_b;
  logic signed [34:0] product_a;
  logic signed [34:0] product_b;

  // corrector state along the pipeline
  logic signed [31:0] error_hold;
  logic signed [31:0] error;
  logic signed [31:0] window_sum;
  logic signed [31:0] window_hold;
  logic signed [31:0] integrator_new;
  logic signed [31:0] integrator_hold;
  logic signed [34:0] proportional_hold;
  logic signed [31:0] pi_out;
  logic signed [31:0] iir_out;
  logic signed [31:0] state2;
  logic signed [34:0] b2_hold;
  logic signed [34:0] state1_partial;
  logic signed [31:0] window_new;
  logic signed [36:0] state1_sum;
  logic signed [36:0] state2_sum;
  logic signed [36:0] state1_total;
  logic signed [36:0] state2_total;
  logic [63:0]        iw_word;
  logic [63:0]        state_word;

  // adder results
  logic signed [36:0] pi_sum;
  logic signed [36:0] window_next;

  assign error = gather_valid ? gather_value : error_hold;

  always_ff @(posedge gated_clk) begin
    if (gather_valid) begin
      error_hold <= gather_value;
    end
  end

  // operand selection, one corrector every four cycles
  always_ff @(posedge gated_clk) begin
    if (hot_a[3]) begin
      operand_a <= error;
      gain_a    <= gain[KI];
    end else if (hot_a[1]) begin
      operand_a <= iir_out;
      gain_a    <= gain[A1];
    end else if (hot_a[2]) begin
      operand_a <= pi_out;
      gain_a    <= gain[B2];
    end else begin
      operand_a <= pi_out;
      gain_a    <= gain[B0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hot_b[3]) begin
      operand_b <= error;
      gain_b    <= gain[KP];
    end else if (hot_b[1]) begin
      operand_b <= iir_out;
      gain_b    <= gain[A2];
    end else if (hot_b[2]) begin
      operand_b <= pi_out;
      gain_b    <= gain[B1];
    end
  end

  // A state word is added inside the multiplier, where it costs one carry-save
  // level: I with Ki e and s1 with b0 p in multiplier a, s2 with b1 p in b.
  assign addend_a = hot_addend_a ? hist_data[63:32] : 32'sd0;
  assign addend_b = hot_addend_b ? state2 : 32'sd0;

  // scaled products m(a, g) plus the addend
  pipelined_multiplier #(
    .ROUND (4096),
    .SHIFT (13)
  ) u_multiplier_a (
    .clk     (gated_clk),
    .operand (operand_a),
    .gain    (gain_a),
    .addend  (addend_a),
    .product (product_a)
  );

  pipelined_multiplier #(
    .ROUND (4096),
    .SHIFT (13)
  ) u_multiplier_b (
    .clk     (gated_clk),
    .operand (operand_b),
    .gain    (gain_b),
    .addend  (addend_b),
    .product (product_b)
  );

  // State sums. Each is alone between registers, so it takes the smaller
  // Brent-Kung tree.
  prefix_adder #(
    .WIDTH      (37),
    .BRENT_KUNG (1'b1)
  ) u_pi_add (
    .a        (37'(proportional_hold)),
    .b        (37'(integrator_new)),
    .carry_in (1'b0),
    .sum      (pi_sum)
  );

  prefix_adder #(
    .WIDTH      (37),
    .BRENT_KUNG (1'b1)
  ) u_window_add (
    .a        (37'(window_hold)),
    .b        (37'(setpoint)),
    .carry_in (1'b0),
    .sum      (window_next)
  );

  prefix_adder #(
    .WIDTH      (37),
    .BRENT_KUNG (1'b1)
  ) u_state1_subtract (
    .a        (37'(state1_partial)),
    .b        (~37'(product_a)),
    .carry_in (1'b1),
    .sum      (state1_sum)
  );

  prefix_adder #(
    .WIDTH      (37),
    .BRENT_KUNG (1'b1)
  ) u_state2_subtract (
    .a        (37'(b2_hold)),
    .b        (~37'(product_b)),
    .carry_in (1'b1),
    .sum      (state2_sum)
  );

  // integrator and window word
  always_ff @(posedge gated_clk) begin
    if (hot_pi[1]) begin
      window_sum  <= hist_data[31:0];
      window_hold <= window_sum;
    end
    if (hot_pi[2]) begin
      integrator_new    <= sat32(37'(product_a));
      proportional_hold <= product_b;
      integrator_hold   <= integrator_new;
    end
    if (hot_pi[3]) begin
      pi_out <= sat32(pi_sum);
    end
  end

  // IIR output and setpoint
  always_ff @(posedge gated_clk) begin
    if (hot_iir[2]) begin
      state2 <= hist_data[31:0];
    end
    if (hot_iir[3]) begin
      iir_out  <= sat32(37'(product_a));
      setpoint <= sat24(37'(product_a));
    end
    if (hot_state[0]) begin
      window_new <= first_sample ? 32'(setpoint) : sat32(window_next);
    end
  end

  // IIR state update, saturated on the way to the memory
  always_ff @(posedge gated_clk) begin
    if (hot_state[1]) begin
      b2_hold        <= product_a;
      state1_partial <= product_b;
    end
    if (hot_state[0]) begin
      state1_total <= state1_sum;
      state2_total <= state2_sum;
    end
  end

  assign iw_word    = {integrator_hold, window_new};
  assign state_word = {sat32(state1_total), sat32(state2_total)};
  assign write_word = hot_write ? iw_word : state_word;

endmodule
