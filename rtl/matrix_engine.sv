module matrix_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        beat_valid,
  input  logic [6:0]  beat_index,
  input  logic        beat_first,
  input  logic        beat_close,
  input  logic        diff_valid,
  input  logic [15:0] diff_x,
  input  logic [15:0] diff_y,
  output logic        engine_busy,

  output logic        pass_start,
  input  logic        gather_request,
  input  logic [4:0]  gather_index,
  output logic        gather_valid,
  output logic [31:0] gather_x,
  output logic [31:0] gather_y,

  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [13:0] cfg_address,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata
);

  // cycles after beat_valid: groups start at 2, correctors 0 and 32 are final at 9
  localparam int PASS_DELAY = 9;
  localparam int LAST_TERM = (LANES == 8) ? 16 : (LANES == 4) ? 23 : 39;
  localparam int BUSY_BITS = $clog2(LAST_TERM + 1);

  // busy count and pass start
  logic [BUSY_BITS-1:0] busy_count;
  logic [3:0]           pass_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (beat_valid) begin
      busy_count <= BUSY_BITS'(LAST_TERM);
    end else if (busy_count != '0) begin
      busy_count <= busy_count - 1'b1;
    end
  end

  assign engine_busy = busy_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      pass_start <= 1'b0;
    end else begin
      if (beat_valid && beat_close) begin
        pass_count <= 4'(PASS_DELAY - 1);
      end else if (pass_count != '0) begin
        pass_count <= pass_count - 4'd1;
      end
      pass_start <= pass_count == 4'd1;
    end
  end

  // entry registers
  logic        entry_start;
  logic [6:0]  entry_index;
  logic        entry_first;
  logic [3:0]  entry_write;
  logic [3:0]  entry_read;
  logic [8:0]  entry_word;
  logic [1:0]  entry_slot;
  logic [15:0] entry_data;
  logic [3:0]  bank_select;

  always_comb begin
    bank_select = '0;
    bank_select[cfg_address[12:11]] = !cfg_address[13];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_start <= 1'b0;
      entry_index <= '0;
      entry_first <= 1'b0;
      entry_write <= '0;
      entry_read  <= '0;
    end else begin
      entry_start <= beat_valid;
      entry_write <= cfg_write ? bank_select : '0;
      entry_read  <= cfg_read ? bank_select : '0;
      if (beat_valid) begin
        entry_index <= beat_index;
        entry_first <= beat_first;
      end
    end
  end

  // the bus holds address and data between accesses
  logic access_load;
  logic access_clk;

  assign access_load = cfg_write | cfg_read | ~rst_n;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .scan_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_word <= '0;
      entry_slot <= '0;
      entry_data <= '0;
    end else begin
      entry_word <= cfg_address[10:2];
      entry_slot <= cfg_address[1:0];
      entry_data <= cfg_wdata;
    end
  end

  // Broadcast, one stage on each side of the centre before the groups. A
  // group's pipeline runs from its start to two cycles after its last term,
  // which is engine_busy a cycle late, and in reset.
  logic        west_active;
  logic        west_start;
  logic [6:0]  west_index;
  logic        west_first;
  logic [1:0]  west_write;
  logic [1:0]  west_read;
  logic [8:0]  west_word;
  logic [1:0]  west_slot;
  logic [15:0] west_data;
  logic        west_diff_load;
  logic [15:0] west_diff;

  logic        east_active;
  logic        east_start;
  logic [6:0]  east_index;
  logic        east_first;
  logic [1:0]  east_write;
  logic [1:0]  east_read;
  logic [8:0]  east_word;
  logic [1:0]  east_slot;
  logic [15:0] east_data;
  logic        east_diff_load;
  logic [15:0] east_diff;

  // The stage copies the entry registers, which change only with a beat, an
  // access or the cycle after either. The difference changes only with
  // diff_valid.
  logic broadcast_open;
  logic broadcast_clk;
  logic diff_load;
  logic diff_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_open <= 1'b1;
    end else begin
      broadcast_open <= beat_valid | entry_start | cfg_write | cfg_read | (|entry_write) | (|entry_read);
    end
  end

  assign diff_load = diff_valid | ~rst_n;

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_open),
    .scan_enable (scan_enable),
    .gated_clk   (broadcast_clk)
  );

  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (diff_load),
    .scan_enable (scan_enable),
    .gated_clk   (diff_clk)
  );

  // the two sides carry equal values, so synthesis must not merge them
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_active    <= 1'b1;
      west_diff_load <= 1'b0;
      east_active    <= 1'b1;
      east_diff_load <= 1'b0;
    end else begin
      west_active    <= engine_busy;
      west_diff_load <= diff_valid;
      east_active    <= engine_busy;
      east_diff_load <= diff_valid;
    end
  end

  (* keep *)
  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_start <= 1'b0;
      west_index <= '0;
      west_first <= 1'b0;
      west_write <= '0;
      west_read  <= '0;
      west_word  <= '0;
      west_slot  <= '0;
      west_data  <= '0;
    end else begin
      west_start <= entry_start;
      west_index <= entry_index;
      west_first <= entry_first;
      west_write <= entry_write[1:0];
      west_read  <= entry_read[1:0];
      west_word  <= entry_word;
      west_slot  <= entry_slot;
      west_data  <= entry_data;
    end
  end

  (* keep *)
  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_start <= 1'b0;
      east_index <= '0;
      east_first <= 1'b0;
      east_write <= '0;
      east_read  <= '0;
      east_word  <= '0;
      east_slot  <= '0;
      east_data  <= '0;
    end else begin
      east_start <= entry_start;
      east_index <= entry_index;
      east_first <= entry_first;
      east_write <= entry_write[3:2];
      east_read  <= entry_read[3:2];
      east_word  <= entry_word;
      east_slot  <= entry_slot;
      east_data  <= entry_data;
    end
  end

  (* keep *)
  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_diff <= '0;
      east_diff <= '0;
    end else begin
      west_diff <= diff_x;
      east_diff <= diff_y;
    end
  end

  // gather request, one stage on each side
  logic       west_gather;
  logic [4:0] west_gather_index;
  logic       east_gather;
  logic [3:0] east_gather_index;
  logic       gather_pending;
  logic       gather_upper;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_gather       <= 1'b0;
      west_gather_index <= '0;
    end else begin
      west_gather       <= gather_request;
      west_gather_index <= gather_index;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_gather       <= 1'b0;
      east_gather_index <= '0;
    end else begin
      east_gather       <= gather_request;
      east_gather_index <= gather_index[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_pending <= 1'b0;
      gather_upper   <= 1'b0;
    end else begin
      gather_pending <= west_gather;
      gather_upper   <= west_gather_index[4];
    end
  end

  // bank groups, west to east
  logic [3:0]       group_active;
  logic [3:0]       group_start;
  logic [3:0][6:0]  group_index;
  logic [3:0]       group_first;
  logic [3:0]       group_diff_load;
  logic [3:0][15:0] group_diff;
  logic [3:0]       group_write;
  logic [3:0]       group_read;
  logic [3:0][8:0]  group_word;
  logic [3:0][1:0]  group_slot;
  logic [3:0][15:0] group_data;
  logic [3:0]       group_gather;
  logic [3:0][3:0]  group_gather_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0] share_coef;
  logic [3:0][31:0] share_term;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0] partner_coef;
  logic [3:0][31:0] partner_term;
  logic [3:0][31:0] gather_value;
  logic [3:0]       group_rnext;
  logic [3:0]       group_rvalid;
  logic [3:0][15:0] group_rdata;

  assign group_active    = {east_active, east_active, west_active, west_active};
  assign group_start     = {east_start, east_start, west_start, west_start};
  assign group_index     = {east_index, east_index, west_index, west_index};
  assign group_first     = {east_first, east_first, west_first, west_first};
  assign group_diff_load = {east_diff_load, east_diff_load, west_diff_load, west_diff_load};
  assign group_diff      = {east_diff, east_diff, west_diff, west_diff};
  assign group_write     = {east_write, west_write};
  assign group_read      = {east_read, west_read};
  assign group_word      = {east_word, east_word, west_word, west_word};
  assign group_slot      = {east_slot, east_slot, west_slot, west_slot};
  assign group_data      = {east_data, east_data, west_data, west_data};

  assign group_gather        = {east_gather, east_gather, west_gather, west_gather};
  assign group_gather_select = {east_gather_index, east_gather_index, west_gather_index[3:0], west_gather_index[3:0]};

  // at two lanes the lower group of each plane multiplies for the upper one
  assign partner_coef    = {16'd0, share_coef[3], 16'd0, share_coef[1]};
  assign partner_term = {share_term[2], 32'd0, share_term[0], 32'd0};

  for (genvar b = 0; b < 4; b++) begin : g_group
    bank_group #(
      .LANES (LANES),
      .UPPER (b % 2 == 1)
    ) u_group (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .active          (group_active[b]),
      .start           (group_start[b]),
      .start_index     (group_index[b]),
      .start_first     (group_first[b]),
      .diff_load       (group_diff_load[b]),
      .diff_in         (group_diff[b]),
      .share_coef      (share_coef[b]),
      .partner_coef    (partner_coef[b]),
      .share_term   (share_term[b]),
      .partner_term (partner_term[b]),
      .gather_load     (group_gather[b]),
      .gather_select   (group_gather_select[b]),
      .gather_value    (gather_value[b]),
      .cfg_write       (group_write[b]),
      .cfg_read        (group_read[b]),
      .cfg_word        (group_word[b]),
      .cfg_slot        (group_slot[b]),
      .cfg_wdata       (group_data[b]),
      .cfg_rnext       (group_rnext[b]),
      .cfg_rvalid      (group_rvalid[b]),
      .cfg_rdata       (group_rdata[b])
    );
  end

  // gather return at the centre
  logic gather_clk;

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_pending | ~rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= gather_pending;
    end
  end

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_x <= '0;
      gather_y <= '0;
    end else begin
      gather_x <= gather_upper ? gather_value[1] : gather_value[0];
      gather_y <= gather_upper ? gather_value[3] : gather_value[2];
    end
  end

  // configuration read return, one stage on each side
  logic        west_rvalid;
  logic [15:0] west_rdata;
  logic        east_rvalid;
  logic [15:0] east_rdata;
  logic        return_open;
  logic        return_clk;

  // open from the cycle a group's read data arrives until the last stage has cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_open <= 1'b1;
    end else begin
      return_open <= (|group_rnext) | (|group_rvalid) | west_rvalid | east_rvalid;
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_open),
    .scan_enable (scan_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_rvalid <= 1'b0;
      west_rdata  <= '0;
      east_rvalid <= 1'b0;
      east_rdata  <= '0;
      cfg_rvalid  <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      west_rvalid <= group_rvalid[0] || group_rvalid[1];
      west_rdata  <= group_rdata[0] | group_rdata[1];
      east_rvalid <= group_rvalid[2] || group_rvalid[3];
      east_rdata  <= group_rdata[2] | group_rdata[3];
      cfg_rvalid  <= west_rvalid || east_rvalid;
      cfg_rdata   <= west_rdata | east_rdata;
    end
  end

endmodule
