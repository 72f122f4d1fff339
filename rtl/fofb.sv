module fofb #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_slow,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_slow_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        ingress_valid,
  input  logic [63:0] ingress_data,
  output logic        ingress_ready,

  output logic        fast_valid,
  output logic [31:0] fast_data,
  input  logic        fast_ready,

  output logic        slow_valid,
  output logic [31:0] slow_data,
  input  logic        slow_ready
);

  // clock roots and resets
  logic core_clock;
  logic slow_clock;
  logic core_rst_n;
  logic fifo_run_n;

  clock_mux u_core_clock_mux (
    .clk_a   (clk_core),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_slow_clock_mux (
    .clk_a   (clk_slow),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (slow_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // the FIFO stops when either pin is low; each side synchronizes this itself
  assign fifo_run_n = rst_core_n & rst_slow_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // ingress to the engine
  logic        beat_valid;
  logic [6:0]  beat_index;
  logic [15:0] beat_x;
  logic [15:0] beat_y;
  logic        beat_use;
  logic        beat_first;
  logic        beat_close;
  logic        diff_valid;
  logic [15:0] diff_x;
  logic [15:0] diff_y;
  logic        engine_busy;

  // configuration bus
  logic        cfg_write;
  logic        cfg_read;
  logic [13:0] cfg_address;
  logic [15:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [15:0] cfg_rdata;
  logic        matrix_rvalid;
  logic [15:0] matrix_rdata;
  logic        golden_rvalid;
  logic [15:0] golden_rdata;
  logic        history_rvalid;
  logic [15:0] history_rdata;
  logic        projection_rvalid;
  logic [15:0] projection_rdata;
  logic        control_rvalid;
  logic [15:0] control_rdata;

  // read responses
  logic        resp_valid;
  logic [31:0] resp_word;
  logic        resp_ready;

  // events and status
  logic        count_frame;
  logic        count_dropped;
  logic        count_invalid;
  logic        count_missing_last;
  logic        count_duplicate;
  logic        frame_open;
  logic        waiting_first_last;
  logic        abandon_valid;
  logic [6:0]  abandon_count;
  logic        projection_busy;
  logic [5:0]  sample_count;
  logic        window_parity;

  // control outputs
  logic [6:0][15:0] gain_x;
  logic [6:0][15:0] gain_y;
  logic        fast_enable;
  logic        slow_enable;

  // matrix engine to compensator
  logic        pass_start;
  logic        pass_busy;
  logic        gather_request;
  logic [4:0]  gather_index;
  logic        gather_valid;
  logic [31:0] gather_x;
  logic [31:0] gather_y;

  // compensator to fast egress
  logic        setpoint_valid;
  logic [31:0] setpoint_word;
  logic [3:0]  setpoint_space;

  // compensator to projection
  logic        window_end;
  logic        ended_parity;
  logic        sum_request;
  logic        sum_plane;
  logic [4:0]  sum_index;
  logic        sum_grant;
  logic        sum_valid;
  logic [31:0] sum_value;

  // projection to the FIFO
  logic        fifo_write;
  logic        fifo_pending;
  logic [31:0] fifo_wdata;
  logic        fifo_full;
  logic        fifo_stopped;
  logic        fifo_read;
  logic [31:0] fifo_rdata;
  logic        fifo_empty;
  logic        slow_stopped;

  assign cfg_rvalid = matrix_rvalid | golden_rvalid | history_rvalid | projection_rvalid | control_rvalid;
  assign cfg_rdata  = matrix_rdata | golden_rdata | history_rdata | projection_rdata | control_rdata;

  ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_en),
    .ingress_valid      (ingress_valid),
    .ingress_data       (ingress_data),
    .ingress_ready      (ingress_ready),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_x             (beat_x),
    .beat_y             (beat_y),
    .beat_use           (beat_use),
    .beat_first         (beat_first),
    .beat_close         (beat_close),
    .engine_busy        (engine_busy),
    .pass_busy          (pass_busy),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_address        (cfg_address),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .resp_valid         (resp_valid),
    .resp_word          (resp_word),
    .resp_ready         (resp_ready),
    .count_frame        (count_frame),
    .count_dropped      (count_dropped),
    .count_invalid      (count_invalid),
    .count_missing_last (count_missing_last),
    .count_duplicate    (count_duplicate),
    .frame_open         (frame_open),
    .waiting_first_last (waiting_first_last)
  );

  reference u_reference (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .scan_enable (scan_en),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_x      (beat_x),
    .beat_y      (beat_y),
    .beat_use    (beat_use),
    .diff_valid  (diff_valid),
    .diff_x      (diff_x),
    .diff_y      (diff_y),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_address (cfg_address),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (golden_rvalid),
    .cfg_rdata   (golden_rdata)
  );

  matrix_engine #(
    .LANES (LANES)
  ) u_matrix_engine (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_first     (beat_first),
    .beat_close     (beat_close),
    .diff_valid     (diff_valid),
    .diff_x         (diff_x),
    .diff_y         (diff_y),
    .engine_busy    (engine_busy),
    .pass_start     (pass_start),
    .gather_request (gather_request),
    .gather_index   (gather_index),
    .gather_valid   (gather_valid),
    .gather_x       (gather_x),
    .gather_y       (gather_y),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (matrix_rvalid),
    .cfg_rdata      (matrix_rdata)
  );

  control #(
    .LANES (LANES)
  ) u_control (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_en),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_address        (cfg_address),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (control_rvalid),
    .cfg_rdata          (control_rdata),
    .count_frame        (count_frame),
    .count_dropped      (count_dropped),
    .count_invalid      (count_invalid),
    .count_missing_last (count_missing_last),
    .count_duplicate    (count_duplicate),
    .abandon_valid      (abandon_valid),
    .abandon_count      (abandon_count),
    .frame_open         (frame_open),
    .waiting_first_last (waiting_first_last),
    .projection_busy    (projection_busy),
    .sample_count       (sample_count),
    .window_parity      (window_parity),
    .gain_x             (gain_x),
    .gain_y             (gain_y),
    .fast_enable        (fast_enable),
    .slow_enable        (slow_enable)
  );

  compensator u_compensator (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_en),
    .pass_start     (pass_start),
    .fast_enable    (fast_enable),
    .gain_x         (gain_x),
    .gain_y         (gain_y),
    .pass_busy      (pass_busy),
    .gather_request (gather_request),
    .gather_index   (gather_index),
    .gather_valid   (gather_valid),
    .gather_x       (gather_x),
    .gather_y       (gather_y),
    .setpoint_valid (setpoint_valid),
    .setpoint_word  (setpoint_word),
    .setpoint_space (setpoint_space),
    .window_end     (window_end),
    .ended_parity   (ended_parity),
    .sample_count   (sample_count),
    .window_parity  (window_parity),
    .sum_request    (sum_request),
    .sum_plane      (sum_plane),
    .sum_index      (sum_index),
    .sum_grant      (sum_grant),
    .sum_valid      (sum_valid),
    .sum_value      (sum_value),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (history_rvalid),
    .cfg_rdata      (history_rdata)
  );

  projection u_projection (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_en),
    .window_end      (window_end),
    .ended_parity    (ended_parity),
    .slow_enable     (slow_enable),
    .sum_request     (sum_request),
    .sum_plane       (sum_plane),
    .sum_index       (sum_index),
    .sum_grant       (sum_grant),
    .sum_valid       (sum_valid),
    .sum_value       (sum_value),
    .fifo_write      (fifo_write),
    .fifo_wdata      (fifo_wdata),
    .fifo_pending    (fifo_pending),
    .fifo_full       (fifo_full),
    .fifo_stopped    (fifo_stopped),
    .abandon_valid   (abandon_valid),
    .abandon_count   (abandon_count),
    .projection_busy (projection_busy),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (projection_rvalid),
    .cfg_rdata       (projection_rdata)
  );

  fast_egress u_fast_egress (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_en),
    .setpoint_valid (setpoint_valid),
    .setpoint_word  (setpoint_word),
    .setpoint_space (setpoint_space),
    .resp_valid     (resp_valid),
    .resp_word      (resp_word),
    .resp_ready     (resp_ready),
    .fast_valid     (fast_valid),
    .fast_data      (fast_data),
    .fast_ready     (fast_ready)
  );

  async_fifo u_async_fifo (
    .run_n       (fifo_run_n),
    .wr_clk      (core_clock),
    .wr_rst_n    (core_rst_n),
    .wr_en       (fifo_write),
    .wr_pending  (fifo_pending),
    .scan_enable (scan_en),
    .wr_data     (fifo_wdata),
    .wr_full     (fifo_full),
    .wr_stopped  (fifo_stopped),
    .rd_clk      (slow_clock),
    .rd_en       (fifo_read),
    .rd_data     (fifo_rdata),
    .rd_empty    (fifo_empty),
    .rd_stopped  (slow_stopped)
  );

  slow_egress u_slow_egress (
    .clk        (slow_clock),
    .stopped    (slow_stopped),
    .fifo_empty (fifo_empty),
    .fifo_rdata (fifo_rdata),
    .fifo_read  (fifo_read),
    .slow_valid (slow_valid),
    .slow_data  (slow_data),
    .slow_ready (slow_ready)
  );

endmodule
