module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [8:0]  pin_address;
  logic [63:0] pin_data;
  logic [63:0] pin_mask;
  logic [63:0] macro_data;
  logic        read_arrived;
  logic        pin_load;
  logic        pin_clk;
  logic        data_clk;
  logic        capture_clk;

  // The pin registers run in reset and in the cycle after each access, so
  // that the synchronous clear of the enables reaches the macro. Otherwise
  // the macro would repeat its last access every cycle.
  assign pin_load = ~rst_n | read | write | pin_enable;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .scan_enable (scan_enable),
    .gated_clk   (pin_clk)
  );

  // the macro samples its data and mask pins only on a write
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  // the macro holds its output between reads, so the capture loads only as a read's data arrives
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_arrived),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  // pin registers, enables cleared synchronously in reset
  // Each memory keeps its own set beside its pins, so synthesis must not
  // merge them with another memory's equal registers.
  (* keep *)
  always_ff @(posedge pin_clk) begin
    pin_enable <= rst_n & (read | write);
    pin_write  <= rst_n & write;
    pin_read   <= rst_n & read;
    if (read | write) begin
      pin_address <= address;
    end
  end

  (* keep *)
  always_ff @(posedge data_clk) begin
    pin_data <= wdata;
    pin_mask <= wmask;
  end

  always_ff @(posedge clk) begin
    read_arrived <= pin_read;
  end

  always_ff @(posedge capture_clk) begin
    rdata <= macro_data;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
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
