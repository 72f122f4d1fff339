module bank_group #(
  parameter int LANES = 4,
  parameter bit UPPER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        active,
  input  logic        start,
  input  logic [6:0]  start_index,
  input  logic        start_first,

  // difference, unused by an upper group at two lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        diff_load,
  input  logic [15:0] diff_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // lane sharing, used only at two lanes
  /* verilator lint_off UNUSEDSIGNAL */
  output logic [15:0] share_coef,
  input  logic [15:0] partner_coef,
  output logic [31:0] share_term,
  input  logic [31:0] partner_term,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        gather_load,
  input  logic [3:0]  gather_select,
  output logic [31:0] gather_value,

  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [8:0]  cfg_word,
  input  logic [1:0]  cfg_slot,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rnext,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata
);

  localparam int INTERVAL = 64 / LANES;
  localparam int STEP_BITS = $clog2(INTERVAL);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(INTERVAL - 1);

  // at two lanes the lower group of a plane multiplies for both groups
  localparam int UNITS = (LANES == 8) ? 2 : 1;
  localparam bit LENDS = (LANES == 2) && !UPPER;
  localparam bit BORROWS = (LANES == 2) && UPPER;

  // Sequencer and lane pipeline run while a beat is in flight. The enable is
  // registered in the broadcast stage and is set in reset, so that the gated
  // registers take their reset.
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (active),
    .scan_enable (scan_enable),
    .gated_clk   (pipe_clk)
  );

  // sequencer
  logic                 running;
  logic [STEP_BITS-1:0] step;
  logic [6:0]           index;
  logic                 first;
  logic                 now_active;
  logic [STEP_BITS-1:0] now_step;
  logic [6:0]           now_index;
  logic                 now_first;
  logic                 fetch;
  logic [1:0]           fetch_word;

  assign now_active = start || running;
  assign now_step   = start ? '0 : step;
  assign now_index  = start ? start_index : index;
  assign now_first  = start ? start_first : first;

  generate
    if (LANES == 8) begin : g_fetch_pairs
      assign fetch      = now_active && !now_step[1];
      assign fetch_word = {now_step[2], now_step[0]};
    end else if (LANES == 4) begin : g_fetch_single
      assign fetch      = now_active && now_step[1:0] == 2'd0;
      assign fetch_word = now_step[3:2];
    end else if (!UPPER) begin : g_fetch_lower
      assign fetch      = now_active && now_step[1:0] == 2'd0 && !now_step[4];
      assign fetch_word = now_step[3:2];
    end else begin : g_fetch_upper
      logic [STEP_BITS-1:0] next_step;

      // one cycle early, since the lending lane registers the coefficient again
      assign next_step  = now_step + 1'b1;
      assign fetch      = now_active && next_step[1:0] == 2'd0 && next_step[4];
      assign fetch_word = next_step[3:2];
    end
  endgenerate

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
      index   <= '0;
      first   <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step    <= STEP_BITS'(1);
      index   <= start_index;
      first   <= start_first;
    end else if (running) begin
      step <= step + 1'b1;
      if (step == LAST_STEP) begin
        running <= 1'b0;
      end
    end
  end

  // coefficient bank, configuration only while no beat is in flight
  logic        bank_read;
  logic [8:0]  bank_address;
  logic [63:0] bank_mask;
  logic [63:0] bank_word;

  assign bank_read    = fetch || cfg_read;
  assign bank_address = fetch ? {now_index, fetch_word} : cfg_word;
  assign bank_mask    = 64'hffff << {cfg_slot, 4'd0};

  sram_512x64 u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .read        (bank_read),
    .write       (cfg_write),
    .address     (bank_address),
    .wdata       ({4{cfg_wdata}}),
    .wmask       (bank_mask),
    .rdata       (bank_word)
  );

  // read data arrives three cycles after the request
  logic [2:0]      fetch_pipe;
  logic [2:0]      first_pipe;
  logic [2:0]      cfg_pipe /* verilator split_var */;
  logic [2:0][1:0] word_pipe;
  logic [2:0][1:0] slot_pipe /* verilator split_var */;
  logic            arrive;
  logic [1:0]      arrive_word;
  logic            arrive_first;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe <= '0;
      first_pipe <= '0;
      word_pipe  <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch};
      first_pipe <= {first_pipe[1:0], now_first};
      word_pipe  <= {word_pipe[1:0], fetch_word};
    end
  end

  // configuration reads, the first stage on the free clock
  logic read_open;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pipe[0]  <= 1'b0;
      slot_pipe[0] <= '0;
      read_open    <= 1'b1;
    end else begin
      cfg_pipe[0]  <= cfg_read;
      slot_pipe[0] <= cfg_slot;
      read_open    <= cfg_read | (|cfg_pipe);
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pipe[2:1]  <= '0;
      slot_pipe[2:1] <= '0;
    end else begin
      cfg_pipe[2:1]  <= cfg_pipe[1:0];
      slot_pipe[2:1] <= slot_pipe[1:0];
    end
  end

  assign arrive       = fetch_pipe[2];
  assign arrive_word  = word_pipe[2];
  assign arrive_first = first_pipe[2];

  assign cfg_rnext = cfg_pipe[2];

  // configuration read data, zero outside the pulse
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= cfg_pipe[2];
      cfg_rdata  <= cfg_pipe[2] ? bank_word[{slot_pipe[2], 4'd0} +: 16] : '0;
    end
  end

  // coefficient selection, one slot a cycle for each unit
  logic        coef_valid [UNITS];
  logic [3:0]  coef_corrector [UNITS];
  logic        coef_first [UNITS];
  logic [15:0] coef [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_select
    logic       own_arrive;
    logic       busy;
    logic [1:0] slot;
    logic [1:0] word_number;
    logic       word_first;

    assign own_arrive = arrive && (UNITS == 1 || arrive_word[0] == 1'(u));

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy              <= 1'b0;
        slot              <= '0;
        word_number       <= '0;
        word_first        <= 1'b0;
        coef_valid[u]     <= 1'b0;
        coef_corrector[u] <= '0;
        coef_first[u]     <= 1'b0;
      end else if (own_arrive) begin
        busy              <= 1'b1;
        slot              <= 2'd1;
        word_number       <= arrive_word;
        word_first        <= arrive_first;
        coef_valid[u]     <= 1'b1;
        coef_corrector[u] <= {arrive_word, 2'd0};
        coef_first[u]     <= arrive_first;
      end else if (busy) begin
        busy              <= slot != 2'd3;
        slot              <= slot + 2'd1;
        coef_valid[u]     <= 1'b1;
        coef_corrector[u] <= {word_number, slot};
        coef_first[u]     <= word_first;
      end else begin
        coef_valid[u] <= 1'b0;
      end
    end

    // at eight lanes the next word arrives before this one is used up, so the unit keeps its own copy
    if (LANES == 8) begin : g_copy
      logic [47:0] rest;

      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          rest    <= '0;
          coef[u] <= '0;
        end else if (own_arrive) begin
          rest    <= bank_word[63:16];
          coef[u] <= bank_word[15:0];
        end else begin
          rest    <= {16'd0, rest[47:16]};
          coef[u] <= rest[15:0];
        end
      end
    end else if (LENDS) begin : g_lend
      logic [1:0] pick;

      assign pick = own_arrive ? 2'd0 : slot;

      // the upper group's coefficients fill the cycles between this group's own
      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          coef[u] <= '0;
        end else if (own_arrive || busy) begin
          coef[u] <= bank_word[{pick, 4'd0} +: 16];
        end else begin
          coef[u] <= partner_coef;
        end
      end
    end else begin : g_direct
      logic [1:0] pick;

      assign pick = own_arrive ? 2'd0 : slot;

      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          coef[u] <= '0;
        end else begin
          coef[u] <= bank_word[{pick, 4'd0} +: 16];
        end
      end
    end
  end

  assign share_coef = coef[0];

  // products
  logic [31:0] term [UNITS];

  if (BORROWS) begin : g_borrow
    assign term[0]    = partner_term;
    assign share_term = '0;
  end else begin : g_multiply
    logic [15:0] diff;
    logic [15:0] diff_late;

    logic diff_clk;

    clock_gate u_diff_gate (
      .clk         (clk),
      .enable      (diff_load | ~rst_n),
      .scan_enable (scan_enable),
      .gated_clk   (diff_clk)
    );

    always_ff @(posedge diff_clk or negedge rst_n) begin
      if (!rst_n) begin
        diff <= '0;
      end else begin
        diff <= diff_in;
      end
    end

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        diff_late <= '0;
      end else begin
        diff_late <= diff;
      end
    end

    for (genvar u = 0; u < UNITS; u++) begin : g_lane
      logic [31:0] lane_next;
      logic [31:0] lane_term;

      // the second lane at eight lanes runs one cycle behind the first
      lane_multiplier u_multiplier (
        .clk   (pipe_clk),
        .rst_n (rst_n),
        .diff  ((u == 0) ? diff : diff_late),
        .coef  (coef[u]),
        .term  (lane_next)
      );

      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_term <= '0;
        end else begin
          lane_term <= lane_next;
        end
      end

      assign term[u] = lane_term;
    end

    assign share_term = term[0];
  end

  // enables registered for the clock gates, two cycles after the coefficient
  logic        mult_valid [UNITS];
  logic [3:0]  mult_corrector [UNITS];
  logic        mult_first [UNITS];
  logic [15:0] write_enable;
  logic [UNITS-1:0] enable_next;
  logic [31:0] sum [UNITS];
  logic [31:0] accumulator [16];

  for (genvar u = 0; u < UNITS; u++) begin : g_track
    logic       track_valid;
    logic [3:0] track_corrector;
    logic       track_first;

    // a borrowed coefficient is fetched one cycle early, so its tracking waits a cycle
    if (BORROWS) begin : g_wait
      always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
          track_valid     <= 1'b0;
          track_corrector <= '0;
          track_first     <= 1'b0;
        end else begin
          track_valid     <= coef_valid[u];
          track_corrector <= coef_corrector[u];
          track_first     <= coef_first[u];
        end
      end
    end else begin : g_now
      assign track_valid     = coef_valid[u];
      assign track_corrector = coef_corrector[u];
      assign track_first     = coef_first[u];
    end

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        mult_valid[u]     <= 1'b0;
        mult_corrector[u] <= '0;
        mult_first[u]     <= 1'b0;
      end else begin
        mult_valid[u]     <= track_valid;
        mult_corrector[u] <= track_corrector;
        mult_first[u]     <= track_first;
      end
    end

    assign enable_next[u] = track_valid | mult_valid[u];
  end

  // the accumulator enables change only around a valid product
  logic enable_open;
  logic enable_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_open <= 1'b1;
    end else begin
      enable_open <= |enable_next;
    end
  end

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_open),
    .scan_enable (scan_enable),
    .gated_clk   (enable_clk)
  );

  for (genvar j = 0; j < 16; j++) begin : g_enable
    localparam int OWNER = (UNITS == 2) ? (j / 4) % 2 : 0;

    always_ff @(posedge enable_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable[j] <= 1'b0;
      end else begin
        write_enable[j] <= mult_valid[OWNER] && mult_corrector[OWNER] == 4'(j);
      end
    end
  end

  // an accumulator is written once a beat, so its old value is read while the term is formed
  for (genvar u = 0; u < UNITS; u++) begin : g_add
    logic [3:0]  read_select;
    logic [31:0] base;

    if (UNITS == 2) begin : g_half
      assign read_select = {mult_corrector[u][3], 1'(u), mult_corrector[u][1:0]};
    end else begin : g_full
      assign read_select = mult_corrector[u];
    end

    logic base_clk;

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (mult_valid[u] | ~rst_n),
      .scan_enable (scan_enable),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base <= '0;
      end else begin
        base <= mult_first[u] ? '0 : accumulator[read_select];
      end
    end

    prefix_adder #(
      .WIDTH (32)
    ) u_adder (
      .a        (base),
      .b        (term[u]),
      .carry_in (1'b0),
      .sum      (sum[u])
    );
  end

  for (genvar j = 0; j < 16; j++) begin : g_accumulator
    localparam int OWNER = (UNITS == 2) ? (j / 4) % 2 : 0;

    logic        gated_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[j]),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sum[OWNER];
      end
    end

    assign accumulator[j] = value;
  end

  // gather read
  logic gather_clk;

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_load | ~rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_value <= '0;
    end else begin
      gather_value <= accumulator[gather_select];
    end
  end

endmodule
