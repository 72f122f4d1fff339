module async_fifo (
  input  logic        run_n,
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic        wr_pending,
  input  logic        scan_enable,
  input  logic [31:0] wr_data,
  output logic        wr_full,
  output logic        wr_stopped,
  input  logic        rd_clk,
  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic        rd_empty,
  output logic        rd_stopped
);

  logic [7:0][31:0] storage;

  // write side
  logic       wr_run;
  logic       wr_stop;
  logic       wr_cleared;
  logic       wr_peer_stopped;
  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] wr_peer_gray;
  logic [3:0] wr_binary_next;
  logic       wr_push;

  // read side
  logic       rd_run;
  logic       rd_stop;
  logic       rd_cleared;
  logic       rd_peer_stopped;
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] rd_peer_gray;
  logic [3:0] rd_binary_next;
  logic       rd_pop;

  // stop requests and the peer's stopped flag
  sync_bit u_wr_run (
    .clk (wr_clk),
    .d   (run_n),
    .q   (wr_run)
  );

  sync_bit u_wr_peer_stopped (
    .clk (wr_clk),
    .d   (rd_stop),
    .q   (wr_peer_stopped)
  );

  sync_bit u_rd_run (
    .clk (rd_clk),
    .d   (run_n),
    .q   (rd_run)
  );

  sync_bit u_rd_peer_stopped (
    .clk (rd_clk),
    .d   (wr_stop),
    .q   (rd_peer_stopped)
  );

  // pointer crossings
  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_bit u_wr_to_rd (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (rd_peer_gray[i])
    );

    sync_bit u_rd_to_wr (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (wr_peer_gray[i])
    );
  end

  // write side control
  // the synchronized request stops transfers on its own edge, ahead of wr_stop
  assign wr_stopped     = wr_stop | ~wr_run;
  assign wr_full        = wr_stopped | (wr_gray == {~wr_peer_gray[3:2], wr_peer_gray[1:0]});
  assign wr_push        = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_stop    <= 1'b1;
      wr_cleared <= 1'b0;
    end else begin
      wr_stop    <= ~wr_run | (wr_stop & ~wr_cleared);
      wr_cleared <= wr_stop & ~(wr_run & wr_cleared) & (wr_cleared | wr_peer_stopped);
    end
  end

  // each pointer clears only once the peer has stopped sampling it
  always_ff @(posedge wr_clk) begin
    if (wr_stop && wr_peer_stopped) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // The words are clocked only while the source holds a word, since wr_en
  // itself depends on the late full flag.
  logic storage_clk;

  clock_gate u_storage_gate (
    .clk         (wr_clk),
    .enable      (wr_pending),
    .scan_enable (scan_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (wr_push) begin
      storage[wr_binary[2:0]] <= wr_data;
    end
  end

  // read side control
  assign rd_stopped     = rd_stop | ~rd_run;
  assign rd_empty       = rd_stopped | (rd_gray == rd_peer_gray);
  assign rd_pop         = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 4'd1;
  assign rd_data        = storage[rd_binary[2:0]];

  // the slow domain has no reset, so the stop also initializes this side
  always_ff @(posedge rd_clk) begin
    rd_stop    <= ~rd_run | (rd_stop & ~rd_cleared);
    rd_cleared <= rd_stop & ~(rd_run & rd_cleared) & (rd_cleared | rd_peer_stopped);
  end

  always_ff @(posedge rd_clk) begin
    if (rd_stop && rd_peer_stopped) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
