module control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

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

  // Every gate here is also open in reset, since a gated register could
  // otherwise miss its asynchronous reset in simulation.

  // gains and enables
  // A register write is taken one cycle after its pulse, from a registered
  // decode. The address and data stay on the bus until the next access, and
  // the next access comes two cycles after a write at the earliest.
  logic       register_write;
  logic       gain_load;
  logic       gain_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write <= 1'b0;
    end else begin
      register_write <= cfg_write && register_space;
    end
  end

  assign gain_load = register_write | ~rst_n;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load),
    .scan_enable (scan_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_x      <= '0;
      gain_y      <= '0;
      fast_enable <= 1'b1;
      slow_enable <= 1'b1;
    end else begin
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

  // event counters, each clocked by its own event pulse
  logic [5:0]       count_event;
  logic [5:0]       count_clk;
  logic [5:0][15:0] count_next;

  assign count_event = {abandon_valid, count_duplicate, count_missing_last, count_invalid, count_dropped, count_frame};
  assign count_next  = {abandoned + 16'(abandon_count), duplicate + 16'd1, missing_last + 16'd1,
                        invalid + 16'd1, dropped + 16'd1, frames + 16'd1};

  for (genvar n = 0; n < 6; n++) begin : g_count
    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_event[n] | ~rst_n),
      .scan_enable (scan_enable),
      .gated_clk   (count_clk[n])
    );
  end

  always_ff @(posedge count_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else begin
      frames <= count_next[0];
    end
  end

  always_ff @(posedge count_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= count_next[1];
    end
  end

  always_ff @(posedge count_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      invalid <= '0;
    end else begin
      invalid <= count_next[2];
    end
  end

  always_ff @(posedge count_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      missing_last <= '0;
    end else begin
      missing_last <= count_next[3];
    end
  end

  always_ff @(posedge count_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      duplicate <= '0;
    end else begin
      duplicate <= count_next[4];
    end
  end

  always_ff @(posedge count_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= '0;
    end else begin
      abandoned <= count_next[5];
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
  logic response_load;
  logic response_clk;

  assign response_load = cfg_read | cfg_rvalid | ~rst_n;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .scan_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= cfg_read && !owned_by_memory;
      cfg_rdata  <= (cfg_read && !owned_by_memory) ? read_value : '0;
    end
  end

endmodule
