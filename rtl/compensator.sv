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
  logic [5:0]                 next_pair;
  logic [3:0]                 in_flight;
  logic                       credit;
  logic                       first_sample;
  logic                       read_parity;
  logic                       write_parity;
  logic                       last_write;
  logic                       pass_done;
  logic [SLOTS-1:0]           slot_valid;
  logic [SLOTS-1:0][4:0]      slot_pair;

  // history port requests
  logic                       pass_read_iw;
  logic                       pass_read_state;
  logic                       pass_write_iw;
  logic                       pass_write_state;
  logic                       pass_access;
  logic [7:0]                 pass_address;
  logic [1:0]                 read_slot;
  logic [1:0]                 write_slot;

  // cleared flags, one per word 4k, 4k + 1, 4k + 2 of each plane
  logic [1:0][PAIRS-1:0]      cleared_state;
  logic [1:0][PAIRS-1:0]      cleared_window0;
  logic [1:0][PAIRS-1:0]      cleared_window1;

  // configuration and sum accesses
  logic                       cfg_hit;
  logic                       cfg_access;
  logic                       cfg_plane;
  logic [7:0]                 cfg_word;
  logic [1:0]                 cfg_slot;
  logic                       cfg_marked;
  logic                       cfg_cleared;
  logic [63:0]                cfg_data;
  logic [63:0]                cfg_mask;
  logic [7:0]                 sum_address;
  logic                       sum_cleared;
  logic [2:0]                 cfg_pending;
  logic [2:0]                 cfg_pending_plane;
  logic [2:0][1:0]            cfg_pending_slot;
  logic [2:0]                 cfg_pending_cleared;
  logic [2:0]                 sum_pending;
  logic [2:0]                 sum_pending_plane;
  logic [2:0]                 sum_pending_cleared;
  logic [63:0]                cfg_read_word;
  logic [31:0]                sum_read_word;

  // memories and plane datapaths
  logic [1:0]                 hist_read;
  logic [1:0]                 hist_write;
  logic [1:0][7:0]            hist_address;
  logic [1:0][63:0]           hist_wdata;
  logic [1:0][63:0]           hist_wmask;
  logic [1:0][63:0]           hist_rdata;
  logic [1:0]                 iw_cleared;
  logic [1:0]                 state_cleared;
  logic [1:0][23:0]           setpoint;
  logic [1:0][63:0]           iw_word;
  logic [1:0][63:0]           state_word;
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
  assign pair_start     = credit & (phase == 2'd0) & (pass_busy ? (next_pair < 6'(PAIRS)) : pass_accept);
  assign gather_request = pair_start;
  assign gather_index   = next_pair[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy  <= 1'b0;
      phase      <= 2'd0;
      next_pair  <= '0;
      in_flight  <= '0;
      slot_valid <= '0;
      slot_pair  <= '0;
      pass_done  <= 1'b0;
    end else begin
      if (pass_accept) begin
        pass_busy <= 1'b1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end

      if (pass_busy || pass_accept) begin
        phase <= phase + 2'd1;
      end else begin
        phase <= 2'd0;
      end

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

      pass_done <= last_write;
    end
  end

  // fixed port schedule, each pair reads twice and writes twice in its four cycles
  assign pass_read_iw     = (phase == 2'd2) & slot_valid[0];
  assign pass_read_state  = (phase == 2'd0) & slot_valid[1];
  assign pass_write_iw    = (phase == 2'd1) & slot_valid[3];
  assign pass_write_state = (phase == 2'd3) & slot_valid[4];
  assign pass_access      = pass_read_iw | pass_read_state | pass_write_iw | pass_write_state;
  assign last_write       = pass_write_state & (slot_pair[4] == 5'(PAIRS - 1));

  assign read_slot  = read_parity ? 2'd2 : 2'd1;
  assign write_slot = write_parity ? 2'd2 : 2'd1;

  always_comb begin
    pass_address = {1'b0, slot_pair[4], 2'd0};
    if (pass_read_iw) begin
      pass_address = {1'b0, slot_pair[0], read_slot};
    end else if (pass_read_state) begin
      pass_address = {1'b0, slot_pair[1], 2'd0};
    end else if (pass_write_iw) begin
      pass_address = {1'b0, slot_pair[3], write_slot};
    end
  end

  // setpoints leave as k, then 32 + k
  always_comb begin
    setpoint_valid = 1'b0;
    setpoint_word  = {2'b00, 1'b1, slot_pair[3], setpoint[1]};
    if (phase == 2'd0) begin
      setpoint_valid = slot_valid[2];
      setpoint_word  = {2'b00, 1'b0, slot_pair[2], setpoint[0]};
    end else if (phase == 2'd1) begin
      setpoint_valid = slot_valid[3];
    end
  end

  // window and sample counters
  always_ff @(posedge clk or negedge rst_n) begin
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

  // configuration decode
  assign cfg_hit     = (cfg_address[13:11] == 3'b110);
  assign cfg_access  = cfg_hit & (cfg_write | cfg_read);
  assign cfg_plane   = cfg_address[10];
  assign cfg_word    = cfg_address[9:2];
  assign cfg_slot    = cfg_address[1:0];
  assign cfg_marked  = ~cfg_word[7] & (cfg_word[1:0] != 2'd3);

  always_comb begin
    case (cfg_word[1:0])
      2'd0:    cfg_cleared = cfg_marked & cleared_state[cfg_plane][cfg_word[6:2]];
      2'd1:    cfg_cleared = cfg_marked & cleared_window0[cfg_plane][cfg_word[6:2]];
      default: cfg_cleared = cfg_marked & cleared_window1[cfg_plane][cfg_word[6:2]];
    endcase
  end

  // a write to a cleared word zeros the other three slots
  assign cfg_data = 64'(cfg_wdata) << {cfg_slot, 4'd0};
  assign cfg_mask = cfg_cleared ? '1 : (64'hffff << {cfg_slot, 4'd0});

  // projection reads the ended window when the port is free
  assign sum_grant   = sum_request & ~pass_access & ~cfg_access;
  assign sum_address = {1'b0, sum_index, ended_parity ? 2'd2 : 2'd1};
  assign sum_cleared = ended_parity ? cleared_window1[sum_plane][sum_index] : cleared_window0[sum_plane][sum_index];

  // the pass has the port first, then configuration, then the projection
  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      hist_read[plane]    = 1'b0;
      hist_write[plane]   = 1'b0;
      hist_address[plane] = pass_address;
      hist_wdata[plane]   = pass_write_iw ? iw_word[plane] : state_word[plane];
      hist_wmask[plane]   = '1;
      if (pass_access) begin
        hist_read[plane]  = pass_read_iw | pass_read_state;
        hist_write[plane] = pass_write_iw | pass_write_state;
      end else if (cfg_access) begin
        hist_read[plane]    = cfg_read & (cfg_plane == 1'(plane));
        hist_write[plane]   = cfg_write & (cfg_plane == 1'(plane));
        hist_address[plane] = cfg_word;
        hist_wdata[plane]   = cfg_data;
        hist_wmask[plane]   = cfg_mask;
      end else begin
        hist_read[plane]    = sum_grant & (sum_plane == 1'(plane));
        hist_address[plane] = sum_address;
      end
    end
  end

  // cleared flags
  always_ff @(posedge clk or negedge rst_n) begin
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
    assign iw_cleared[plane]    = read_parity ? cleared_window1[plane][slot_pair[1]] : cleared_window0[plane][slot_pair[1]];

    // looked up a cycle early to keep the flag mux off the setpoint path
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_cleared[plane] <= 1'b1;
      end else begin
        state_cleared[plane] <= cleared_state[plane][slot_pair[2]];
      end
    end

    sram_256x64 u_hist (
      .clk     (clk),
      .rst_n   (rst_n),
      .read    (hist_read[plane]),
      .write   (hist_write[plane]),
      .address (hist_address[plane]),
      .wdata   (hist_wdata[plane]),
      .wmask   (hist_wmask[plane]),
      .rdata   (hist_rdata[plane])
    );

    compensator_plane u_plane (
      .clk           (clk),
      .scan_enable   (scan_enable),
      .enable        (pass_busy),
      .phase         (phase),
      .first_sample  (first_sample),
      .gain          (gain[plane]),
      .gather_valid  (gather_valid),
      .gather_value  (gather_value[plane]),
      .hist_rdata    (hist_rdata[plane]),
      .iw_cleared    (iw_cleared[plane]),
      .state_cleared (state_cleared[plane]),
      .setpoint      (setpoint[plane]),
      .iw_word       (iw_word[plane]),
      .state_word    (state_word[plane])
    );
  end

  // read answers, three cycles after the request
  assign cfg_read_word = cfg_pending_plane[2] ? hist_rdata[1] : hist_rdata[0];
  assign sum_read_word = sum_pending_plane[2] ? hist_rdata[1][31:0] : hist_rdata[0][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending         <= '0;
      cfg_pending_plane   <= '0;
      cfg_pending_slot    <= '0;
      cfg_pending_cleared <= '0;
      sum_pending         <= '0;
      sum_pending_plane   <= '0;
      sum_pending_cleared <= '0;
      cfg_rvalid          <= 1'b0;
      cfg_rdata           <= '0;
      sum_valid           <= 1'b0;
      sum_value           <= '0;
    end else begin
      cfg_pending         <= {cfg_pending[1:0], cfg_read & cfg_hit & ~pass_access};
      cfg_pending_plane   <= {cfg_pending_plane[1:0], cfg_plane};
      cfg_pending_slot    <= {cfg_pending_slot[1:0], cfg_slot};
      cfg_pending_cleared <= {cfg_pending_cleared[1:0], cfg_cleared};
      sum_pending         <= {sum_pending[1:0], sum_grant};
      sum_pending_plane   <= {sum_pending_plane[1:0], sum_plane};
      sum_pending_cleared <= {sum_pending_cleared[1:0], sum_cleared};

      cfg_rvalid <= cfg_pending[2];
      cfg_rdata  <= '0;
      if (cfg_pending[2] && !cfg_pending_cleared[2]) begin
        cfg_rdata <= cfg_read_word[{cfg_pending_slot[2], 4'd0} +: 16];
      end

      sum_valid <= sum_pending[2];
      sum_value <= '0;
      if (sum_pending[2] && !sum_pending_cleared[2]) begin
        sum_value <= sum_read_word;
      end
    end
  end

endmodule
