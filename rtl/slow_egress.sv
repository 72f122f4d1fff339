module slow_egress (
  input  logic        clk,
  input  logic        stopped,
  input  logic        fifo_empty,
  input  logic [31:0] fifo_rdata,
  output logic        fifo_read,
  output logic        slow_valid,
  output logic [31:0] slow_data,
  input  logic        slow_ready
);

  assign fifo_read = ~stopped & ~fifo_empty & (~slow_valid | slow_ready);

  // no reset here, the FIFO stop clears the valid flag
  always_ff @(posedge clk) begin
    if (stopped) begin
      slow_valid <= 1'b0;
    end else if (fifo_read) begin
      slow_valid <= 1'b1;
    end else if (slow_ready) begin
      slow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      slow_data <= fifo_rdata;
    end
  end

endmodule
