module reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        beat_valid,
  input  logic [6:0]  beat_index,
  input  logic [15:0] beat_x,
  input  logic [15:0] beat_y,
  input  logic        beat_use,

  output logic        diff_valid,
  output logic [15:0] diff_x,
  output logic [15:0] diff_y,

  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [13:0] cfg_address,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata
);

  logic        golden_space;
  logic        golden_read;
  logic        golden_write;
  logic [7:0]  golden_address;
  logic [31:0] golden_mask;
  logic [31:0] golden_word;

  logic [2:0]  beat_pipe;
  logic [2:0]  cfg_pipe;
  logic [2:0]  slot_pipe;
  logic [15:0] reading_x;
  logic [15:0] reading_y;
  logic        reading_use;

  logic [16:0] wide_x;
  logic [16:0] wide_y;

  // golden memory port, beats and configuration never meet
  assign golden_space   = cfg_address[13:9] == 5'b11100;
  assign golden_read    = beat_valid || (cfg_read && golden_space);
  assign golden_write   = cfg_write && golden_space;
  // select on the configuration pulses, which are registered, so that the late
  // beat_valid only reaches the read enable
  assign golden_address = (cfg_read || cfg_write) ? cfg_address[8:1] : {1'b0, beat_index};
  assign golden_mask    = cfg_address[0] ? 32'hffff_0000 : 32'h0000_ffff;

  sram_256x32 u_golden (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .read        (golden_read),
    .write       (golden_write),
    .address     (golden_address),
    .wdata       ({cfg_wdata, cfg_wdata}),
    .wmask       (golden_mask),
    .rdata       (golden_word)
  );

  // readings wait for the golden word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pipe   <= '0;
      cfg_pipe    <= '0;
      slot_pipe   <= '0;
      reading_x   <= '0;
      reading_y   <= '0;
      reading_use <= 1'b0;
    end else begin
      beat_pipe <= {beat_pipe[1:0], beat_valid};
      cfg_pipe  <= {cfg_pipe[1:0], cfg_read && golden_space};
      slot_pipe <= {slot_pipe[1:0], cfg_address[0]};
      if (beat_valid) begin
        reading_x   <= beat_x;
        reading_y   <= beat_y;
        reading_use <= beat_use;
      end
    end
  end

  // saturated differences
  assign wide_x = {reading_x[15], reading_x} - {golden_word[31], golden_word[31:16]};
  assign wide_y = {reading_y[15], reading_y} - {golden_word[15], golden_word[15:0]};

  logic diff_load;
  logic diff_clk;

  assign diff_load = beat_pipe[2] | ~rst_n;

  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (diff_load),
    .scan_enable (scan_enable),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= beat_pipe[2];
    end
  end

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_x <= '0;
      diff_y <= '0;
    end else begin
      if (beat_pipe[2]) begin
        if (!reading_use) begin
          diff_x <= '0;
        end else if (wide_x[16] != wide_x[15]) begin
          diff_x <= wide_x[16] ? 16'h8000 : 16'h7fff;
        end else begin
          diff_x <= wide_x[15:0];
        end
        if (!reading_use) begin
          diff_y <= '0;
        end else if (wide_y[16] != wide_y[15]) begin
          diff_y <= wide_y[16] ? 16'h8000 : 16'h7fff;
        end else begin
          diff_y <= wide_y[15:0];
        end
      end
    end
  end

  // configuration read data, zero outside the pulse
  logic response_open;
  logic response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_open <= 1'b1;
    end else begin
      response_open <= cfg_pipe[1] | cfg_pipe[2];
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_open),
    .scan_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= cfg_pipe[2];
      if (!cfg_pipe[2]) begin
        cfg_rdata <= '0;
      end else if (slot_pipe[2]) begin
        cfg_rdata <= golden_word[31:16];
      end else begin
        cfg_rdata <= golden_word[15:0];
      end
    end
  end

endmodule
