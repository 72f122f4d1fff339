module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [7:0]  pin_address;
  logic [31:0] pin_data;
  logic [31:0] pin_mask;
  logic [31:0] macro_data;

  // pin registers, enables cleared synchronously in reset
  // Each memory keeps its own set beside its pins, so synthesis must not
  // merge them with another memory's equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    pin_enable <= rst_n & (read | write);
    pin_write  <= rst_n & write;
    pin_read   <= rst_n & read;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read | write) begin
      pin_address <= address;
    end
    if (write) begin
      pin_data <= wdata;
      pin_mask <= wmask;
    end
  end

  // the macro holds its output between reads, so the capture needs no enable
  always_ff @(posedge clk) begin
    rdata <= macro_data;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_address),
    .A_DIN       (pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (pin_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
