module compensator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             pass_start,
  input  logic             fast_enable,
  input  logic [6:0][15:0] gain_x,
  input  logic [6:0][15:0] gain_y,
  output logic             pass_busy,
  output logic             gather_request,
  output logic [4:0]       gather_index,
  input  logic             gather_valid,
  input  logic [31:0]      gather_x,
  input  logic [31:0]      gather_y,
  output logic             setpoint_valid,
  output logic [31:0]      setpoint_word,
  input  logic [3:0]       setpoint_space,
  output logic             window_end,
  output logic             ended_parity,
  output logic [5:0]       sample_count,
  output logic             window_parity,
  input  logic             sum_request,
  input  logic             sum_plane,
  input  logic [4:0]       sum_index,
  output logic             sum_grant,
  output logic             sum_valid,
  output logic [31:0]      sum_value,
  input  logic             cfg_write,
  input  logic             cfg_read,
  input  logic [13:0]      cfg_address,
  input  logic [15:0]      cfg_wdata,
  output logic             cfg_rvalid,
  output logic [15:0]      cfg_rdata
);

  localparam int PAIRS = 32;
  localparam int SLOTS = 5;

  // pass sequencing
  logic                       pass_accept;
  logic                       pair_start;
  logic [1:0]                 phase;
  logic [1:0]                 phase_next;
  logic                       phase_zero;
  logic [5:0]                 next_pair;
  logic [3:0]                 in_flight;
  logic                       credit;
  logic                       first_sample;
  logic                       read_parity;
  logic                       write_parity;
  logic                       last_write;
  logic                       last_staged;
  logic                       pass_done;
  logic [SLOTS-1:0]           slot_valid;
  logic [SLOTS-1:0][4:0]      slot_pair;

  // history port requests
  logic                       pass_read_iw;
  logic                       pass_read_state;
  logic                       pass_write_iw;
  logic                       pass_write_state;
  logic                       pass_port;
  logic [7:0]                 pass_address;
  logic [1:0]                 pass_zero;
  logic [1:0]                 read_slot;
  logic [1:0]                 write_slot;

  // cleared flags, one per word 4k, 4k + 1, 4k + 2 of each plane
  logic [1:0][PAIRS-1:0]      cleared_state;
  logic [1:0][PAIRS-1:0]      cleared_window0;
  logic [1:0][PAIRS-1:0]      cleared_window1;

  // configuration and sum accesses
  logic                       request_write;
  logic                       request_read;
  logic [13:0]                request_address;
  logic [15:0]                request_wdata;
  logic                       cfg_hit;
  logic                       cfg_access;
  logic                       cfg_plane;
  logic [7:0]                 cfg_word;
  logic [1:0]                 cfg_slot;
  logic                       cfg_marked;
  logic [1:0]                 cfg_cleared;
  logic [63:0]                cfg_data;
  logic [1:0][63:0]           cfg_mask;
  logic [7:0]                 sum_address;
  logic                       sum_cleared;
  logic [4:0]                 cfg_pending;
  logic [4:0]                 cfg_pending_plane;
  logic [4:0][1:0]            cfg_pending_slot;
  logic [4:0]                 sum_pending /* verilator split_var */;
  logic [4:0]                 sum_pending_plane /* verilator split_var */;
  logic [63:0]                cfg_read_word;
  logic [31:0]                sum_read_word;
  logic [1:0]                 config_next;
  logic [1:0]                 config_select;
  logic [1:0]                 busy_copy;
  logic [1:0]                 config_port;
  logic [1:0]                 busy_next;
  logic [1:0]                 stage_open;

  // memories and plane datapaths
  logic [1:0]                 hist_read;
  logic [1:0]                 hist_write;
  logic [1:0][7:0]            hist_address;
  logic [1:0][63:0]           hist_wdata;
  logic [1:0][63:0]           hist_wmask;
  logic [1:0]                 hist_zero;
  logic [1:0][63:0]           hist_rdata;
  logic [1:0][63:0]           hist_data /* verilator split_var */;
  logic [1:0][23:0]           setpoint;
  logic [1:0][63:0]           write_word;

  // staged port requests and returning reads
  logic [1:0]                 stage_write;
  logic [1:0][7:0]            stage_address;
  logic [1:0][63:0]           stage_wdata;
  logic [1:0][63:0]           stage_wmask;
  logic [1:0][3:0]            read_pending;
  logic [1:0][3:0]            zero_pending;
  logic [1:0][6:0][15:0]      gain;
  logic [1:0][31:0]           gather_value;

  assign gain[0]         = gain_x;
  assign gain[1]         = gain_y;
  assign gather_value[0] = gather_x;
  assign gather_value[1] = gather_y;

  // window of the pass, fixed while it runs
  assign first_sample = (sample_count == 6'd0);
  assign write_parity = window_parity;
  assign read_parity  = first_sample ? ~window_parity : window_parity;

  // pair start, once there is room for both setpoints
  assign pass_accept    = pass_start & fast_enable & ~pass_busy;
  assign credit         = ({1'b0, setpoint_space} >= {1'b0, in_flight} + 5'd2);
  assign pair_start     = credit & phase_zero & (pass_busy ? (next_pair < 6'(PAIRS)) : pass_accept);
  assign gather_request = pair_start;
  assign gather_index   = next_pair[4:0];

  assign phase_next = (pass_busy | pass_accept) ? phase + 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy       <= 1'b0;
      phase           <= 2'd0;
      phase_zero      <= 1'b1;
      pass_read_state <= 1'b0;
      next_pair       <= '0;
      in_flight       <= '0;
      slot_valid      <= '0;
      slot_pair       <= '0;
      last_staged     <= 1'b0;
      pass_done       <= 1'b0;
    end else begin
      if (pass_accept) begin
        pass_busy <= 1'b1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end

      phase <= phase_next;

      // The history port requests are decoded from these two flags, which
      // are registered apart from the phase counter to shorten the request
      // path to the far memories.
      phase_zero      <= (phase_next == 2'd0);
      pass_read_state <= (pass_busy | pass_accept) & phase_zero & slot_valid[0];

      if (pass_done) begin
        next_pair <= '0;
      end else if (pair_start) begin
        next_pair <= next_pair + 6'd1;
      end

      in_flight <= in_flight + (pair_start ? 4'd2 : 4'd0) - {3'b000, setpoint_valid};

      if (phase == 2'd0) begin
        slot_valid <= {slot_valid[SLOTS-2:0], pair_start};
        slot_pair  <= {slot_pair[SLOTS-2:0], next_pair[4:0]};
      end

      last_staged <= last_write;
      pass_done   <= last_staged;
    end
  end

  // Fixed port schedule, each pair reads twice and writes twice in its four
  // cycles. A read returns five cycles after it is issued here, through the
  // staging and return registers on either side of the memory.
  assign pass_read_iw     = pair_start;
  assign pass_write_iw    = (phase == 2'd2) & slot_valid[3];
  assign pass_write_state = (phase == 2'd3) & slot_valid[4];
  assign last_write       = pass_write_state & (slot_pair[4] == 5'(PAIRS - 1));

  assign read_slot  = read_parity ? 2'd2 : 2'd1;
  assign write_slot = write_parity ? 2'd2 : 2'd1;

  // writes are decoded first, to keep the pair start off the cleared flags
  always_comb begin
    pass_address = {1'b0, next_pair[4:0], read_slot};
    if (pass_write_iw) begin
      pass_address = {1'b0, slot_pair[3], write_slot};
    end else if (pass_write_state) begin
      pass_address = {1'b0, slot_pair[4], 2'd0};
    end else if (pass_read_state) begin
      pass_address = {1'b0, slot_pair[1], 2'd0};
    end
  end

  // control clock
  // The flags, counters and returns below change only in a pass, in the
  // cycle after it, or while a history access from the configuration port
  // or a window sum read is in flight. The first two stages of a sum read
  // run on the free clock, since a grant is known only in its own cycle. The
  // enable is set in reset so that the gated registers take their reset.
  logic control_open;
  logic control_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_open <= 1'b1;
    end else begin
      control_open <= pass_accept | pass_busy | config_next[0] | cfg_access | (|cfg_pending) | (|sum_pending);
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_open),
    .scan_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  // setpoints leave as k, then 32 + k, through a register toward the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint_valid <= 1'b0;
    end else begin
      setpoint_valid <= 1'b0;
      if (phase == 2'd0) begin
        setpoint_valid <= slot_valid[2];
      end else if (phase == 2'd1) begin
        setpoint_valid <= slot_valid[3];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint_word <= '0;
    end else if (phase == 2'd0) begin
      setpoint_word <= {2'b00, 1'b0, slot_pair[2], setpoint[0]};
    end else begin
      setpoint_word <= {2'b00, 1'b1, slot_pair[3], setpoint[1]};
    end
  end

  // window and sample counters
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count  <= '0;
      window_parity <= 1'b0;
      window_end    <= 1'b0;
      ended_parity  <= 1'b0;
    end else begin
      window_end <= 1'b0;
      if (pass_done) begin
        if (sample_count == 6'd39) begin
          sample_count  <= '0;
          window_parity <= ~window_parity;
          window_end    <= 1'b1;
          ended_parity  <= window_parity;
        end else begin
          sample_count <= sample_count + 6'd1;
        end
      end
    end
  end

  // Configuration accesses, registered on arrival because the ingress lies
  // at the far side of the band. The bus holds address and data from one
  // access to the next, so their copies load only with an access.
  logic request_load;
  logic request_clk;

  assign request_load = cfg_write | cfg_read | ~rst_n;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .scan_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_read  <= 1'b0;
    end else begin
      request_write <= cfg_write;
      request_read  <= cfg_read;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_address <= '0;
      request_wdata   <= '0;
    end else begin
      request_address <= cfg_address;
      request_wdata   <= cfg_wdata;
    end
  end

  // configuration decode
  assign cfg_hit     = (request_address[13:11] == 3'b110);
  assign cfg_access  = cfg_hit & (request_write | request_read);
  assign cfg_plane   = request_address[10];
  assign cfg_word    = request_address[9:2];
  assign cfg_slot    = request_address[1:0];
  assign cfg_marked  = ~cfg_word[7] & (cfg_word[1:0] != 2'd3);

  // Each plane looks up its own flag, which keeps the plane select out of
  // the mask path. A plane that is not addressed ignores its flag.
  for (genvar plane = 0; plane < 2; plane++) begin : g_cleared
    always_comb begin
      case (cfg_word[1:0])
        2'd0:    cfg_cleared[plane] = cfg_marked & cleared_state[plane][cfg_word[6:2]];
        2'd1:    cfg_cleared[plane] = cfg_marked & cleared_window0[plane][cfg_word[6:2]];
        default: cfg_cleared[plane] = cfg_marked & cleared_window1[plane][cfg_word[6:2]];
      endcase
    end

    // a write to a cleared word zeros the other three slots
    assign cfg_mask[plane] = cfg_cleared[plane] ? '1 : (64'hffff << {cfg_slot, 4'd0});
  end

  assign cfg_data = 64'(request_wdata) << {cfg_slot, 4'd0};

  // The projection reads the ended window only between passes, which keeps
  // the pass schedule out of the grant path.
  assign sum_grant   = sum_request & ~pass_port & ~cfg_access;
  assign sum_address = {1'b0, sum_index, ended_parity ? 2'd2 : 2'd1};
  assign sum_cleared = ended_parity ? cleared_window1[sum_plane][sum_index] : cleared_window0[sum_plane][sum_index];

  // the pass has the port first, then configuration, then the projection
  // a cleared word is zeroed as it returns
  for (genvar plane = 0; plane < 2; plane++) begin : g_zero
    assign pass_zero[plane] = pass_read_iw ? (read_parity ? cleared_window1[plane][next_pair[4:0]] : cleared_window0[plane][next_pair[4:0]])
                                           : cleared_state[plane][slot_pair[1]];
  end

  // The pass has the port from its start to its end, then configuration, then
  // the projection. Configuration accesses never fall in that window, so the
  // select needs no decode of the pass schedule.
  assign pass_port = pass_busy | pass_start;

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      hist_read[plane]    = 1'b0;
      hist_write[plane]   = 1'b0;
      hist_address[plane] = pass_address;
      hist_zero[plane]    = pass_zero[plane];
      if (pass_port) begin
        hist_read[plane]  = pass_read_iw | pass_read_state;
        hist_write[plane] = pass_write_iw | pass_write_state;
      end else if (cfg_access) begin
        hist_read[plane]    = request_read & (cfg_plane == 1'(plane));
        hist_write[plane]   = request_write & (cfg_plane == 1'(plane));
        hist_address[plane] = cfg_word;
        hist_zero[plane]    = cfg_cleared[plane];
      end else begin
        hist_read[plane]    = sum_grant & (sum_plane == 1'(plane));
        hist_address[plane] = sum_address;
        hist_zero[plane]    = sum_cleared;
      end
    end
  end

  // The write data and mask selects reach 128 multiplexers beside each far
  // memory, so each plane decodes them from its own copies of the access and
  // busy flags, taken one cycle early from the configuration bus. The copies
  // are kept because synthesis would otherwise merge them.
  for (genvar plane = 0; plane < 2; plane++) begin : g_select
    assign config_next[plane] = (cfg_address[13:11] == 3'b110) & (cfg_write | cfg_read);
    assign busy_next[plane]   = pass_accept | (busy_copy[plane] & ~pass_done);

    // stage_open is config_select or busy_copy, as one register for the stage gate
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        config_select[plane] <= 1'b0;
        busy_copy[plane]     <= 1'b0;
        stage_open[plane]    <= 1'b0;
      end else begin
        config_select[plane] <= config_next[plane];
        busy_copy[plane]     <= busy_next[plane];
        stage_open[plane]    <= config_next[plane] | busy_next[plane];
      end
    end

    assign config_port[plane] = config_select[plane] & ~busy_copy[plane] & ~pass_start;
    assign hist_wdata[plane]  = config_port[plane] ? cfg_data : write_word[plane];
    assign hist_wmask[plane]  = config_port[plane] ? cfg_mask[plane] : '1;
  end

  // cleared flags
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_state   <= '1;
      cleared_window0 <= '1;
      cleared_window1 <= '1;
    end else begin
      for (int plane = 0; plane < 2; plane++) begin
        if (hist_write[plane]) begin
          if (hist_address[plane][7] == 1'b0) begin
            case (hist_address[plane][1:0])
              2'd0: cleared_state[plane][hist_address[plane][6:2]] <= 1'b0;
              2'd1: cleared_window0[plane][hist_address[plane][6:2]] <= 1'b0;
              2'd2: cleared_window1[plane][hist_address[plane][6:2]] <= 1'b0;
              default: ;
            endcase
          end
        end
      end
    end
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    // The memories lie far from the datapath, so every request is staged
    // once before the wrapper's pin registers and every read word once after
    // its capture register.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[plane] <= '0;
        zero_pending[plane] <= '0;
        stage_write[plane]  <= 1'b0;
      end else begin
        read_pending[plane] <= {read_pending[plane][2:0], hist_read[plane]};
        zero_pending[plane] <= {zero_pending[plane][2:0], hist_zero[plane]};
        stage_write[plane]  <= hist_write[plane];
      end
    end

    // write data and mask are used only by a write, which falls in a pass or a configuration access
    logic stage_clk;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_open[plane]),
      .scan_enable (scan_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      stage_address[plane] <= hist_address[plane];
    end

    always_ff @(posedge stage_clk) begin
      stage_wdata[plane] <= hist_wdata[plane];
      stage_wmask[plane] <= hist_wmask[plane];
    end

    sram_256x64 u_hist (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .read        (read_pending[plane][0]),
      .write       (stage_write[plane]),
      .address     (stage_address[plane]),
      .wdata       (stage_wdata[plane]),
      .wmask       (stage_wmask[plane]),
      .rdata       (hist_rdata[plane])
    );

    logic return_clk;

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (read_pending[plane][3]),
      .scan_enable (scan_enable),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      hist_data[plane] <= zero_pending[plane][3] ? '0 : hist_rdata[plane];
    end

    compensator_plane u_plane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_enable  (scan_enable),
      .enable       (pass_busy),
      .phase_next   (phase_next),
      .first_sample (first_sample),
      .gain         (gain[plane]),
      .gather_valid (gather_valid),
      .gather_value (gather_value[plane]),
      .hist_data    (hist_data[plane]),
      .setpoint     (setpoint[plane]),
      .write_word   (write_word[plane])
    );
  end

  // read answers, six cycles after the configuration bus and five after the port
  assign cfg_read_word = cfg_pending_plane[4] ? hist_data[1] : hist_data[0];
  assign sum_read_word = sum_pending_plane[4] ? hist_data[1][31:0] : hist_data[0][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pending[1:0]       <= '0;
      sum_pending_plane[1:0] <= '0;
    end else begin
      sum_pending[1:0]       <= {sum_pending[0], sum_grant};
      sum_pending_plane[1:0] <= {sum_pending_plane[0], sum_plane};
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending            <= '0;
      cfg_pending_plane      <= '0;
      cfg_pending_slot       <= '0;
      sum_pending[4:2]       <= '0;
      sum_pending_plane[4:2] <= '0;
      cfg_rvalid             <= 1'b0;
      cfg_rdata              <= '0;
      sum_valid              <= 1'b0;
      sum_value              <= '0;
    end else begin
      cfg_pending            <= {cfg_pending[3:0], request_read & cfg_hit & ~pass_port};
      cfg_pending_plane      <= {cfg_pending_plane[3:0], cfg_plane};
      cfg_pending_slot       <= {cfg_pending_slot[3:0], cfg_slot};
      sum_pending[4:2]       <= sum_pending[3:1];
      sum_pending_plane[4:2] <= sum_pending_plane[3:1];

      cfg_rvalid <= cfg_pending[4];
      cfg_rdata  <= '0;
      if (cfg_pending[4]) begin
        cfg_rdata <= cfg_read_word[{cfg_pending_slot[4], 4'd0} +: 16];
      end

      sum_valid <= sum_pending[4];
      sum_value <= '0;
      if (sum_pending[4]) begin
        sum_value <= sum_read_word;
      end
    end
  end

endmodule
