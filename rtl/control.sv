module control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_write,
  input  logic             cfg_read,
  input  logic [13:0]      cfg_address,
  input  logic [15:0]      cfg_wdata,
  output logic             cfg_rvalid,
  output logic [15:0]      cfg_rdata,

  input  logic             count_frame,
  input  logic             count_dropped,
  input  logic             count_invalid,
  input  logic             count_missing_last,
  input  logic             count_duplicate,
  input  logic             abandon_valid,
  input  logic [6:0]       abandon_count,
  input  logic             frame_open,
  input  logic             waiting_first_last,
  input  logic             projection_busy,
  input  logic [5:0]       sample_count,
  input  logic             window_parity,

  output logic [6:0][15:0] gain_x,
  output logic [6:0][15:0] gain_y,
  output logic             fast_enable,
  output logic             slow_enable
);

  localparam logic [15:0] LANE_COUNT = 16'(LANES);

  logic        register_space;
  logic        owned_by_memory;
  logic [4:0]  register_index;
  logic [15:0] frames;
  logic [15:0] dropped;
  logic [15:0] invalid;
  logic [15:0] missing_last;
  logic [15:0] duplicate;
  logic [15:0] abandoned;
  logic [15:0] read_value;

  // memories own 0x0000 to 0x39ff, registers sit at 0x3c00 to 0x3c1f
  assign owned_by_memory = cfg_address < 14'h3a00;
  assign register_space  = cfg_address[13:5] == 9'h1e0;
  assign register_index  = cfg_address[4:0];

  // gains and enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_x      <= '0;
      gain_y      <= '0;
      fast_enable <= 1'b1;
      slow_enable <= 1'b1;
    end else if (cfg_write && register_space) begin
      if (register_index[4:3] == 2'd0 && register_index[2:0] != 3'd7) begin
        gain_x[register_index[2:0]] <= cfg_wdata;
      end
      if (register_index[4:3] == 2'd1 && register_index[2:0] != 3'd7) begin
        gain_y[register_index[2:0]] <= cfg_wdata;
      end
      if (register_index == 5'h10) begin
        fast_enable <= cfg_wdata[0];
        slow_enable <= cfg_wdata[1];
      end
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames       <= '0;
      dropped      <= '0;
      invalid      <= '0;
      missing_last <= '0;
      duplicate    <= '0;
      abandoned    <= '0;
    end else begin
      if (count_frame) begin
        frames <= frames + 16'd1;
      end
      if (count_dropped) begin
        dropped <= dropped + 16'd1;
      end
      if (count_invalid) begin
        invalid <= invalid + 16'd1;
      end
      if (count_missing_last) begin
        missing_last <= missing_last + 16'd1;
      end
      if (count_duplicate) begin
        duplicate <= duplicate + 16'd1;
      end
      if (abandon_valid) begin
        abandoned <= abandoned + 16'(abandon_count);
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (register_space) begin
      case (register_index)
        5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06: read_value = gain_x[register_index[2:0]];
        5'h08, 5'h09, 5'h0a, 5'h0b, 5'h0c, 5'h0d, 5'h0e: read_value = gain_y[register_index[2:0]];
        5'h10: read_value = {14'd0, slow_enable, fast_enable};
        5'h11: read_value = {13'd0, waiting_first_last, frame_open, projection_busy};
        5'h12: read_value = LANE_COUNT;
        5'h13: read_value = frames;
        5'h14: read_value = dropped;
        5'h15: read_value = invalid;
        5'h16: read_value = missing_last;
        5'h17: read_value = duplicate;
        5'h18: read_value = abandoned;
        5'h19: read_value = {7'd0, window_parity, 2'd0, sample_count};
        default: read_value = '0;
      endcase
    end
  end

  // response, zero outside the pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= cfg_read && !owned_by_memory;
      cfg_rdata  <= (cfg_read && !owned_by_memory) ? read_value : '0;
    end
  end

endmodule
