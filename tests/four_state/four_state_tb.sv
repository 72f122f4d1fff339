`timescale 1ns/1ps

module four_state_tb;

  logic        clk_core = 1'b0;
  logic        clk_slow = 1'b0;
  logic        rst_core_n;
  logic        rst_slow_n;
  logic        ingress_valid = 1'b0;
  logic [63:0] ingress_data = '0;
  logic        ingress_ready;
  logic        fast_valid;
  logic [31:0] fast_data;
  logic        slow_valid;
  logic [31:0] slow_data;
  logic [8:0]  scan_out;
  int          skip_reset;
  int          unknown;

  always #4.1665 clk_core = ~clk_core;
  always #12.5 clk_slow = ~clk_slow;

  fofb dut (
    .clk_core      (clk_core),
    .clk_slow      (clk_slow),
    .clk_scan      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_slow_n    (rst_slow_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .fast_valid    (fast_valid),
    .fast_data     (fast_data),
    .fast_ready    (1'b1),
    .slow_valid    (slow_valid),
    .slow_data     (slow_data),
    .slow_ready    (1'b1)
  );

  // control outputs must be known in every cycle after reset
  task automatic check_outputs();
    if ($isunknown(ingress_ready)) begin
      $display("unknown ingress_ready at %0t", $time);
      unknown = unknown + 1;
    end
    if ($isunknown(fast_valid)) begin
      $display("unknown fast_valid at %0t", $time);
      unknown = unknown + 1;
    end
    if ($isunknown(slow_valid)) begin
      $display("unknown slow_valid at %0t", $time);
      unknown = unknown + 1;
    end
    if ($isunknown(scan_out)) begin
      $display("unknown scan_out at %0t", $time);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    unknown = 0;
    skip_reset = 0;
    void'($value$plusargs("skip_reset=%d", skip_reset));
    rst_core_n = (skip_reset != 0);
    rst_slow_n = (skip_reset != 0);

    // minimum reset length is eight periods of clk_slow
    #200;
    rst_core_n = 1'b1;
    rst_slow_n = 1'b1;

    // release, then watch outputs for a while with the stream idle
    repeat (4) @(posedge clk_slow);
    repeat (400) begin
      @(negedge clk_core);
      check_outputs();
    end

    // offer a configuration read of the lane count and keep watching
    ingress_data = {2'b10, 16'd0, 14'h3C12, 32'd0};
    ingress_valid = 1'b1;
    repeat (200) begin
      @(posedge clk_core);
      if (ingress_ready)
        ingress_valid <= 1'b0;
      @(negedge clk_core);
      check_outputs();
    end

    if (unknown != 0) begin
      $display("FOUR-STATE FAIL %0d unknown control outputs", unknown);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
