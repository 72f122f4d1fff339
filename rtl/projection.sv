module projection (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        window_end,
  input  logic        ended_parity,
  input  logic        slow_enable,
  output logic        sum_request,
  output logic        sum_plane,
  output logic [4:0]  sum_index,
  input  logic        sum_grant,
  input  logic        sum_valid,
  input  logic [31:0] sum_value,
  output logic        fifo_write,
  output logic [31:0] fifo_wdata,
  output logic        fifo_pending,
  input  logic        fifo_full,
  input  logic        fifo_stopped,
  output logic        abandon_valid,
  output logic [6:0]  abandon_count,
  output logic        projection_busy,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [13:0] cfg_address,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata
);

  localparam int INCREMENTS = 96;
  localparam int ELEMENTS   = INCREMENTS * 32;
  localparam int GROUPS     = ELEMENTS / 4;
  localparam int WORDS      = GROUPS / 2;

  // run control
  logic        running;
  logic        stop_seen;
  logic        stop_rise;
  logic        start;
  logic        abandon;
  logic [6:0]  written;

  // request side: coefficient words, then the sums of each group of four
  logic [9:0]  group_next;
  logic        group_plane;
  logic [8:0]  group_word;
  logic        coef_read;
  logic [11:0] element_next;
  logic        element_plane;
  logic [4:0]  element_index;
  logic        hold_output;
  logic [2:0]  outstanding;
  logic [2:0]  discard;
  logic        sum_accept;
  logic        sum_take;
  logic        fifo_write_hold;

  // coefficient buffer, one word per group in flight
  logic [2:0]       coef_pending;
  logic [2:0]       coef_pending_plane;
  logic [2:0][1:0]  coef_pending_slot;
  logic [3:0][63:0] coef_buffer;

  // multiply-accumulate side
  logic [11:0] element_done;
  logic [6:0]  corrector;
  logic [9:0]  group_done;

  // configuration
  logic        cfg_hit;
  logic        cfg_access;
  logic        cfg_plane;
  logic [2:0]  cfg_pending;
  logic [2:0]  cfg_pending_plane;
  logic [2:0][1:0] cfg_pending_slot;
  logic [63:0] cfg_read_word;

  // memories
  logic [1:0]        proj_read;
  logic [1:0]        proj_write;
  logic [1:0][8:0]   proj_address;
  logic [63:0]       proj_wdata;
  logic [63:0]       proj_wmask;
  logic [1:0][63:0]  proj_rdata;

  // a window end replaces a running projection, a FIFO stop ends it
  assign stop_rise = fifo_stopped & ~stop_seen;
  assign start     = window_end & slow_enable;
  assign abandon   = running & (window_end | stop_rise);

  assign cfg_hit    = (cfg_address[13:12] == 2'b10);
  assign cfg_access = cfg_hit & (cfg_write | cfg_read);
  assign cfg_plane  = cfg_address[11];

  assign group_done  = element_done[11:2];
  assign coef_read   = running & (group_next < 10'(GROUPS)) & (group_next <= group_done + 10'd3) & ~cfg_access;
  assign hold_output = fifo_write_hold & fifo_full;
  assign sum_request = running & (element_next < 12'(ELEMENTS)) & (element_next[11:2] < group_next) & ~hold_output;
  assign sum_plane   = element_plane;
  assign sum_index   = element_index;
  assign sum_accept  = sum_valid & (discard == 3'd0) & ~abandon;

  // The element counters and operand registers are loaded without the late
  // abandon term. After an abandon their values are never used before the
  // next start clears them, and the operand valid still sees the abandon.
  assign sum_take = sum_valid & (discard == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      stop_seen       <= 1'b1;
      abandon_valid   <= 1'b0;
      abandon_count   <= '0;
      group_next      <= '0;
      group_plane     <= 1'b0;
      group_word      <= '0;
      element_next    <= '0;
      element_plane   <= 1'b0;
      element_index   <= '0;
      outstanding     <= '0;
      discard         <= '0;
    end else begin
      stop_seen     <= fifo_stopped;
      abandon_valid <= abandon;
      abandon_count <= 7'(INCREMENTS) - written - {6'd0, fifo_write};

      if (start) begin
        running <= 1'b1;
      end else if (abandon || (written == 7'(INCREMENTS))) begin
        running <= 1'b0;
      end

      outstanding <= outstanding + {2'b00, sum_grant} - {2'b00, sum_valid};
      if (abandon) begin
        discard <= outstanding + {2'b00, sum_grant} - {2'b00, sum_valid};
      end else if (sum_valid && discard != 3'd0) begin
        discard <= discard - 3'd1;
      end

      if (start) begin
        group_next  <= '0;
        group_plane <= 1'b0;
        group_word  <= '0;
      end else if (coef_read) begin
        group_next <= group_next + 10'd1;
        if (group_word == 9'(WORDS - 1)) begin
          group_plane <= 1'b1;
          group_word  <= '0;
        end else begin
          group_word <= group_word + 9'd1;
        end
      end

      if (start) begin
        element_next  <= '0;
        element_plane <= 1'b0;
        element_index <= '0;
      end else if (sum_request && sum_grant) begin
        element_next  <= element_next + 12'd1;
        element_index <= element_index + 5'd1;
        if (element_next == 12'(ELEMENTS / 2 - 1)) begin
          element_plane <= 1'b1;
        end
      end
    end
  end

  assign projection_busy = running;

  // memory ports, configuration first
  assign proj_wdata = 64'(cfg_wdata) << {cfg_address[1:0], 4'd0};
  assign proj_wmask = 64'hffff << {cfg_address[1:0], 4'd0};

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      if (cfg_access) begin
        proj_read[plane]    = cfg_read & (cfg_plane == 1'(plane));
        proj_write[plane]   = cfg_write & (cfg_plane == 1'(plane));
        proj_address[plane] = cfg_address[10:2];
      end else begin
        proj_read[plane]    = coef_read & (group_plane == 1'(plane));
        proj_write[plane]   = 1'b0;
        proj_address[plane] = group_word;
      end
    end
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_memory
    sram_512x64 u_proj (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .read        (proj_read[plane]),
      .write       (proj_write[plane]),
      .address     (proj_address[plane]),
      .wdata       (proj_wdata),
      .wmask       (proj_wmask),
      .rdata       (proj_rdata[plane])
    );
  end

  // read data, three cycles after the request
  assign cfg_read_word = cfg_pending_plane[2] ? proj_rdata[1] : proj_rdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending        <= '0;
      cfg_pending_plane  <= '0;
      cfg_pending_slot   <= '0;
      coef_pending       <= '0;
      coef_pending_plane <= '0;
      coef_pending_slot  <= '0;
    end else begin
      cfg_pending        <= {cfg_pending[1:0], cfg_read & cfg_hit};
      cfg_pending_plane  <= {cfg_pending_plane[1:0], cfg_plane};
      cfg_pending_slot   <= {cfg_pending_slot[1:0], cfg_address[1:0]};
      coef_pending       <= {coef_pending[1:0], coef_read} & {3{~abandon}};
      coef_pending_plane <= {coef_pending_plane[1:0], group_plane};
      coef_pending_slot  <= {coef_pending_slot[1:0], group_next[1:0]};
    end
  end

  // configuration read data, zero outside the pulse
  logic response_open;
  logic response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_open <= 1'b1;
    end else begin
      response_open <= cfg_pending[1] | cfg_pending[2];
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
      cfg_rvalid <= cfg_pending[2];
      cfg_rdata  <= cfg_pending[2] ? cfg_read_word[{cfg_pending_slot[2], 4'd0} +: 16] : '0;
    end
  end

  // datapath clock runs only while a projection is active
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (coef_pending[2]) begin
      coef_buffer[coef_pending_slot[2]] <= coef_pending_plane[2] ? proj_rdata[1] : proj_rdata[0];
    end
  end

  // multiply-accumulate pipeline
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [6:0]         operand_corrector;
  logic [6:0]         partial_corrector;
  logic [6:0]         product_corrector;
  logic signed [31:0] operand_sum;
  logic signed [15:0] operand_coef;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [47:0] product;
  logic               total_valid;
  logic [27:0]        total_low;
  logic [27:0]        total_high;
  logic               total_carry;
  logic [28:0]        low_sum;
  logic [27:0]        high_sum;
  logic [55:0]        round_addend;
  logic [6:0]         total_corrector;
  logic signed [55:0] rounded_sum;
  logic               rounded_valid;
  logic signed [35:0] rounded;
  logic [6:0]         rounded_corrector;
  logic [23:0]        increment;
  logic [6:0]         out_corrector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_done    <= '0;
      corrector       <= '0;
      operand_valid   <= 1'b0;
      partial_valid   <= 1'b0;
      product_valid   <= 1'b0;
      total_valid     <= 1'b0;
      rounded_valid   <= 1'b0;
      fifo_write_hold <= 1'b0;
      written         <= '0;
    end else begin
      operand_valid <= sum_accept;
      partial_valid <= operand_valid & ~abandon;
      product_valid <= partial_valid & ~abandon;
      total_valid   <= product_valid & product_last & ~abandon;
      rounded_valid <= total_valid & ~abandon;

      if (start) begin
        element_done <= '0;
        corrector    <= '0;
      end else if (sum_take) begin
        element_done <= element_done + 12'd1;
        if (element_done[4:0] == 5'd31) begin
          corrector <= corrector + 7'd1;
        end
      end

      if (start) begin
        written <= '0;
      end else if (fifo_write) begin
        written <= written + 7'd1;
      end

      if (abandon) begin
        fifo_write_hold <= 1'b0;
      end else if (rounded_valid) begin
        fifo_write_hold <= 1'b1;
      end else if (fifo_write) begin
        fifo_write_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_take) begin
      operand_sum       <= sum_value;
      operand_coef      <= coef_buffer[element_done[3:2]][{element_done[1:0], 4'd0} +: 16];
      operand_first     <= (element_done[4:0] == 5'd0);
      operand_last      <= (element_done[4:0] == 5'd31);
      operand_corrector <= corrector;
    end
    partial_first     <= operand_first;
    partial_last      <= operand_last;
    partial_corrector <= operand_corrector;
    product_first     <= partial_first;
    product_last      <= partial_last;
    product_corrector <= partial_corrector;
    if (product_valid) begin
      if (product_first) begin
        total_low   <= product[27:0];
        total_high  <= 28'($signed(product[47:28]));
        total_carry <= 1'b0;
      end else begin
        total_low   <= low_sum[27:0];
        total_high  <= high_sum;
        total_carry <= low_sum[28];
      end
    end
    if (product_valid && product_last) begin
      total_corrector <= product_corrector;
    end
  end

  pipelined_multiplier u_multiplier (
    .clk     (gated_clk),
    .operand (operand_sum),
    .gain    (operand_coef),
    .addend  (32'sd0),
    .product (product)
  );

  // two accumulator halves, the low half's carry enters the high half a cycle later
  prefix_adder #(
    .WIDTH (29)
  ) u_accumulate_low (
    .a        ({1'b0, total_low}),
    .b        ({1'b0, product[27:0]}),
    .carry_in (1'b0),
    .sum      (low_sum)
  );

  prefix_adder #(
    .WIDTH (28)
  ) u_accumulate_high (
    .a        (total_high),
    .b        (28'($signed(product[47:28]))),
    .carry_in (total_carry),
    .sum      (high_sum)
  );

  // round, adding the pending carry of the low half, and drop 20 fraction bits
  assign round_addend = {27'd0, total_carry, 8'd0, 1'b1, 19'd0};

  prefix_adder #(
    .WIDTH (56)
  ) u_round (
    .a        ({total_high, total_low}),
    .b        (round_addend),
    .carry_in (1'b0),
    .sum      (rounded_sum)
  );

  always_ff @(posedge gated_clk) begin
    if (total_valid) begin
      rounded           <= rounded_sum[55:20];
      rounded_corrector <= total_corrector;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rounded_valid) begin
      out_corrector <= rounded_corrector;
      if (rounded[35:23] == 13'h0000 || rounded[35:23] == 13'h1fff) begin
        increment <= rounded[23:0];
      end else begin
        increment <= rounded[35] ? 24'h800000 : 24'h7fffff;
      end
    end
  end

  assign fifo_write   = fifo_write_hold & ~fifo_full;
  assign fifo_pending = fifo_write_hold;
  assign fifo_wdata = {1'b0, out_corrector, increment};

endmodule
