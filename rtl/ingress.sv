module ingress #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        ingress_valid,
  // bits 61:50 are ignored in every beat kind
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ingress_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ingress_ready,

  output logic        beat_valid,
  output logic [6:0]  beat_index,
  output logic [15:0] beat_x,
  output logic [15:0] beat_y,
  output logic        beat_use,
  output logic        beat_first,
  output logic        beat_close,
  input  logic        engine_busy,
  input  logic        pass_busy,

  output logic        cfg_write,
  output logic        cfg_read,
  output logic [13:0] cfg_address,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [15:0] cfg_rdata,

  output logic        resp_valid,
  output logic [31:0] resp_word,
  input  logic        resp_ready,

  output logic        count_frame,
  output logic        count_dropped,
  output logic        count_invalid,
  output logic        count_missing_last,
  output logic        count_duplicate,
  output logic        frame_open,
  output logic        waiting_first_last
);

  localparam int INTERVAL = 64 / LANES;
  localparam int SLOT_BITS = $clog2(INTERVAL);
  localparam logic [SLOT_BITS-1:0] SLOT_RELOAD = SLOT_BITS'(INTERVAL - 1);

  // input register
  logic        held;
  logic [1:0]  kind;
  // bit 47 of the index is only needed for the range check, made as the beat is taken
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  // frame and slot state
  logic [79:0]          seen;
  logic [127:0]         seen_wide;
  logic [7:0]           seen_group;
  logic                 in_range_held;
  logic                 need_first;
  logic                 hold;
  logic [SLOT_BITS-1:0] slot_wait;
  logic                 slot_free;

  // configuration state
  logic read_pending;

  // beat fields
  logic [6:0] index;
  logic       good;
  logic       last;
  logic       in_range;
  logic       repeated;

  // decisions of this cycle
  logic is_bpm;
  logic is_write;
  logic is_read;
  logic is_reserved;
  logic discard;
  logic act;
  logic send;
  logic close;
  logic keep_beat;
  logic write_issue;
  logic read_issue;
  logic read_done;
  logic consume;
  logic accept;

  // next state for the ready register
  logic                 held_next;
  logic                 hold_next;
  logic [SLOT_BITS-1:0] slot_wait_next;

  assign good     = word[48];
  assign last     = word[49];
  assign index    = word[46:40];
  assign in_range = in_range_held;
  assign repeated = in_range_held && seen_group[index[2:0]];

  assign is_bpm      = held && kind == 2'b00;
  assign is_write    = held && kind == 2'b01;
  assign is_read     = held && kind == 2'b10;
  assign is_reserved = held && kind == 2'b11;

  // frame rules
  assign discard = is_bpm && waiting_first_last;
  assign act     = is_bpm && !waiting_first_last && !hold && slot_free;

  always_comb begin
    send      = 1'b0;
    close     = 1'b0;
    beat_use  = 1'b0;
    keep_beat = 1'b0;
    if (act) begin
      if (!in_range) begin
        send  = last;
        close = last;
      end else if (repeated) begin
        send      = 1'b1;
        close     = 1'b1;
        keep_beat = !last;
      end else begin
        send     = 1'b1;
        close    = last;
        beat_use = good;
      end
    end
  end

  assign beat_valid = send;
  assign beat_close = close;
  assign beat_first = need_first;
  assign beat_index = index;
  assign beat_x     = word[31:16];
  assign beat_y     = word[15:0];

  // configuration sequencing
  assign write_issue = is_write && !engine_busy && !pass_busy;
  assign read_issue  = is_read && !read_pending && !resp_valid && !engine_busy && !pass_busy && resp_ready;
  assign read_done   = resp_valid && resp_ready;

  assign consume = discard || is_reserved || (act && !keep_beat) || write_issue || read_done;
  assign accept  = ingress_valid && ingress_ready;

  // The seen mask cannot change while no beat is held, so its group of eight
  // is looked up as the beat is taken, and cleared if the beat closes the frame
  // and stays for the next one.
  assign seen_wide = {48'd0, seen};

  // A beat is taken only while ready is high, and the frame and bus state
  // change only while a beat is held. Both gates are open in reset.
  logic input_load;
  logic input_clk;
  logic held_load;
  logic held_clk;

  assign input_load = ingress_ready | ~rst_n;
  assign held_load  = held | ~rst_n;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .scan_enable (scan_enable),
    .gated_clk   (input_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      seen_group <= '0;
    end else begin
      if (accept) begin
        held       <= 1'b1;
        seen_group <= seen_wide[{ingress_data[46:43], 3'd0} +: 8];
      end else begin
        if (consume) begin
          held <= 1'b0;
        end
        if (close) begin
          seen_group <= '0;
        end
      end
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind          <= '0;
      word          <= '0;
      in_range_held <= 1'b0;
    end else if (accept) begin
      kind          <= ingress_data[63:62];
      word          <= ingress_data[49:0];
      in_range_held <= ingress_data[47:40] < 8'd80;
    end
  end

  // ready is raised only when the next cycle is a free slot
  assign held_next      = accept || (held && !consume);
  assign hold_next      = (hold && (engine_busy || pass_busy)) || (send && close);
  assign slot_wait_next = send ? SLOT_RELOAD : (slot_wait != '0 ? slot_wait - 1'b1 : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_ready <= 1'b0;
      hold          <= 1'b0;
      slot_wait     <= '0;
      slot_free     <= 1'b1;
    end else begin
      ingress_ready <= !held_next && !hold_next && slot_wait_next <= SLOT_BITS'(1);
      hold          <= hold_next;
      slot_wait     <= slot_wait_next;
      slot_free     <= slot_wait_next == '0;
    end
  end

  // frame tracking
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen               <= '0;
      need_first         <= 1'b1;
      frame_open         <= 1'b0;
      waiting_first_last <= 1'b1;
    end else begin
      if (discard && last) begin
        waiting_first_last <= 1'b0;
      end
      if (send) begin
        need_first <= close;
      end
      if (act) begin
        frame_open <= !close;
      end
      if (close) begin
        seen <= '0;
      end else if (act && in_range) begin
        seen[index] <= 1'b1;
      end
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frame        <= 1'b0;
      count_dropped      <= 1'b0;
      count_invalid      <= 1'b0;
      count_missing_last <= 1'b0;
      count_duplicate    <= 1'b0;
    end else begin
      count_frame        <= close;
      count_dropped      <= is_reserved || (act && !in_range);
      count_invalid      <= act && in_range && !repeated && !good;
      count_missing_last <= act && repeated && !last;
      count_duplicate    <= act && repeated && last;
    end
  end

  // configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write    <= 1'b0;
      cfg_read     <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      cfg_write <= write_issue;
      cfg_read  <= read_issue;
      if (read_issue) begin
        read_pending <= 1'b1;
      end else if (cfg_rvalid) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_address <= '0;
      cfg_wdata   <= '0;
    end else if (write_issue || read_issue) begin
      cfg_address <= word[45:32];
      cfg_wdata   <= word[15:0];
    end
  end

  // read response, held until taken
  logic response_load;
  logic response_clk;

  assign response_load = read_pending | ~rst_n;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .scan_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      if (read_pending && cfg_rvalid) begin
        resp_valid <= 1'b1;
      end else if (read_done) begin
        resp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_word <= '0;
    end else if (read_pending && cfg_rvalid) begin
      resp_word <= {2'b01, cfg_address, cfg_rdata};
    end
  end

endmodule
