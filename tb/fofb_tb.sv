`timescale 1ns/1ps

module fofb_tb;
  import fofb_model_pkg::*;

  real         period_ns;
  string       test_name;

  logic        clk_core;
  logic        clk_slow;
  logic        clk_scan;
  logic        rst_core_n;
  logic        rst_slow_n;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        ingress_valid;
  logic [63:0] ingress_data;
  logic        ingress_ready;
  logic        fast_valid;
  logic [31:0] fast_data;
  logic        fast_ready;
  logic        slow_valid;
  logic [31:0] slow_data;
  logic        slow_ready;

  fofb dut (
    .clk_core      (clk_core),
    .clk_slow      (clk_slow),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_slow_n    (rst_slow_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ingress_valid (ingress_valid),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .fast_valid    (fast_valid),
    .fast_data     (fast_data),
    .fast_ready    (fast_ready),
    .slow_valid    (slow_valid),
    .slow_data     (slow_data),
    .slow_ready    (slow_ready)
  );

  typedef struct {
    logic [63:0] beat;
    int          tag;
  } offer_t;

  fofb_model   model;

  // ingress driver
  offer_t      in_queue [$];
  bit          offer_valid;
  offer_t      offer;
  bit          offer_taken;
  int          valid_percent;

  // egress readiness
  int          fast_percent;
  int          slow_percent;

  // core side bookkeeping
  longint      cycle;
  longint      slow_cycle;
  event        core_tick;
  event        slow_tick;
  bit          checking;
  bit          failed;
  int          lanes;
  int          slot_cycles;

  fast_entry_t doomed [$];
  longint      reset_fall_sample;
  longint      core_low_samples;
  int          slow_low_samples;
  int          stop_samples;
  bit          head_presented;
  bit          previous_fast_stall;
  logic [31:0] previous_fast_data;
  bit          previous_slow_stall;
  logic [31:0] previous_slow_data;

  logic [15:0] captured [16];
  bit          captured_seen [16];

  // figures
  longint      loop_cycles;
  longint      loop_checked;
  longint      vector_gap;
  longint      last_fast_ready_low;
  bit          chain_used;
  longint      chain_cycle;
  bit          chain_valid;
  int          fast_words;
  int          slow_words;
  int          beats_accepted;
  int          gap_checks;

  // arrival of an offered beat after a reset
  longint      reset_release_sample;
  bit          release_watch;

  // test mode, where the bench drives the ports on clk_scan
  bit          scan_phase;
  logic [63:0] scan_beats [$];
  logic [31:0] scan_expected [$];
  bit          scan_taken;
  int          scan_accepted;
  int          scan_slow_words;
  longint      scan_cycle;

  function automatic real rand01();
    return real'($urandom_range(0, 9999)) / 10000.0;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // clocks
  task automatic core_clock();
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic slow_clock();
    #3.17;
    forever begin
      clk_slow = 1'b1;
      #12.5;
      clk_slow = 1'b0;
      #12.5;
    end
  endtask

  // core domain: drive after the edge, sample just before the next one
  task automatic core_side();
    forever begin
      @(posedge clk_core);
      #(period_ns * 0.1);
      core_drive();
      #(period_ns * 0.8);
      core_sample();
    end
  endtask

  task automatic core_drive();
    if (scan_phase) return;
    if (offer_valid && offer_taken) offer_valid = 0;
    offer_taken = 0;
    if (!offer_valid && rst_core_n && in_queue.size() > 0) begin
      if ($urandom_range(0, 99) < valid_percent) begin
        offer = in_queue.pop_front();
        offer_valid = 1;
      end
    end
    ingress_valid = offer_valid;
    if (offer_valid) ingress_data = offer.beat;
    fast_ready = ($urandom_range(0, 99) < fast_percent);
  endtask

  task automatic core_sample();
    fast_entry_t expected;
    bit          transfer;

    cycle++;
    if (scan_phase) begin
      -> core_tick;
      return;
    end

    if (rst_core_n) core_low_samples = 0;
    else core_low_samples++;

    // outputs known once reset has acted
    if (checking) begin
      if ($isunknown(ingress_ready) || $isunknown(fast_valid) || $isunknown(slow_valid) || $isunknown(scan_out))
        fail($sformatf("unknown output at %0t: ingress_ready %b fast_valid %b slow_valid %b scan_out %b", $time, ingress_ready, fast_valid, slow_valid, scan_out));
      if (fast_valid === 1'b1 && $isunknown(fast_data))
        fail($sformatf("unknown fast_data %h at %0t", fast_data, $time));
      if (core_low_samples > 3 && (ingress_ready !== 1'b0 || fast_valid !== 1'b0))
        fail($sformatf("ingress_ready %b fast_valid %b while rst_core_n is low at %0t", ingress_ready, fast_valid, $time));
    end

    // fast port stability
    if (checking && previous_fast_stall && rst_core_n && core_low_samples == 0 && reset_fall_sample + 3 <= cycle) begin
      if (fast_valid !== 1'b1 || fast_data !== previous_fast_data)
        fail($sformatf("fast word %h withdrawn or changed to %b/%h without a transfer at %0t", previous_fast_data, fast_valid, fast_data, $time));
    end

    // ingress
    if (!fast_ready) last_fast_ready_low = cycle;
    if (!ingress_valid) chain_valid = 0;
    if (ingress_valid && ingress_ready === 1'b1) begin
      offer_taken = 1;
      beats_accepted++;
      release_watch = 0;
      model.now = cycle;
      model.accept(ingress_data);
      if (model.error != "") fail($sformatf("model: %s", model.error));
      if (offer.tag != 0) begin
        model.fast_queue[model.fast_queue.size() - 1].mask = 32'hFFFF_0000;
        model.fast_queue[model.fast_queue.size() - 1].tag = offer.tag;
        captured_seen[offer.tag] = 0;
      end

      // no accepted beat of a frame waits
      if (model.beat_used && !model.beat_opened && chain_used && chain_valid) begin
        if (cycle - chain_cycle > vector_gap) vector_gap = cycle - chain_cycle;
        gap_checks++;
        if (slot_cycles > 0 && cycle - chain_cycle != slot_cycles)
          fail($sformatf("beat of BPM %0d accepted %0d cycles after the previous beat of its frame, expected %0d, at %0t", ingress_data[47:40], cycle - chain_cycle, slot_cycles, $time));
      end
      chain_used = model.beat_used && !model.beat_closed;
      chain_cycle = cycle;
      chain_valid = 1;
    end
    if (release_watch && slot_cycles > 0 && cycle > reset_release_sample + slot_cycles + 4)
      fail($sformatf("beat offered after a reset not accepted in the next slot, at %0t", $time));

    // fast port
    if (doomed.size() > 0 && cycle > reset_fall_sample + 2) doomed = {};
    // the core domain starts from a random state until the power-up reset has acted
    transfer = checking && (fast_valid === 1'b1 && fast_ready);
    if (checking && fast_valid === 1'b1 && !head_presented && doomed.size() == 0 && model.fast_queue.size() > 0) begin
      head_presented = 1;
      if (model.fast_queue[0].pass_end && last_fast_ready_low < model.fast_queue[0].start) begin
        if (cycle - model.fast_queue[0].start > loop_cycles) loop_cycles = cycle - model.fast_queue[0].start;
        loop_checked++;
        if (slot_cycles > 0 && cycle - model.fast_queue[0].start > 161)
          fail($sformatf("last setpoint presented %0d cycles after the closing beat, over 161, at %0t", cycle - model.fast_queue[0].start, $time));
      end
    end
    if (transfer) begin
      fast_words++;
      head_presented = 0;
      if (doomed.size() > 0) begin
        expected = doomed.pop_front();
      end else if (model.fast_queue.size() > 0) begin
        expected = model.fast_queue.pop_front();
      end else begin
        fail($sformatf("unexpected fast word %h at %0t", fast_data, $time));
      end
      if ((fast_data & expected.mask) !== (expected.word & expected.mask))
        fail($sformatf("fast word at %0t: expected %h, seen %h", $time, expected.word, fast_data));
      if (expected.tag != 0) begin
        captured[expected.tag] = fast_data[15:0];
        captured_seen[expected.tag] = 1;
      end
    end
    previous_fast_stall = (fast_valid === 1'b1 && !fast_ready);
    previous_fast_data = fast_data;

    -> core_tick;
  endtask

  // slow domain
  task automatic slow_side();
    forever begin
      @(posedge clk_slow);
      #2.5;
      if (!scan_phase) slow_ready = ($urandom_range(0, 99) < slow_percent);
      #20.0;
      if (!scan_phase) slow_sample();
    end
  endtask

  task automatic slow_sample();
    string text;
    slow_cycle++;
    if (rst_core_n && rst_slow_n) slow_low_samples = 0;
    else slow_low_samples++;

    if (checking) begin
      if ($isunknown(slow_valid) || (slow_valid === 1'b1 && $isunknown(slow_data)))
        fail($sformatf("unknown slow output %b/%h at %0t", slow_valid, slow_data, $time));
      if (slow_low_samples > stop_samples && slow_valid !== 1'b0)
        fail($sformatf("slow_valid high %0d clk_slow cycles into a stop (rst_core_n %b, rst_slow_n %b), at %0t", slow_low_samples, rst_core_n, rst_slow_n, $time));
      if (previous_slow_stall && slow_low_samples == 0 && (slow_valid !== 1'b1 || slow_data !== previous_slow_data))
        fail($sformatf("slow word %h withdrawn or changed to %b/%h without a transfer at %0t", previous_slow_data, slow_valid, slow_data, $time));
    end

    // the slow domain starts from a random state until the first stop has acted
    if (checking && slow_valid === 1'b1 && slow_ready) begin
      slow_words++;
      text = model.check_slow(slow_data);
      if (text != "") fail($sformatf("%s at %0t", text, $time));
    end
    previous_slow_stall = (slow_valid === 1'b1 && !slow_ready);
    previous_slow_data = slow_data;
    -> slow_tick;
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running at %0t", test_name, $time));
  endtask

  // stimulus
  task automatic send(logic [63:0] beat, int tag = 0);
    offer_t item;
    item.beat = beat;
    item.tag = tag;
    in_queue.push_back(item);
  endtask

  task automatic cfg_write(logic [13:0] address, logic [15:0] data);
    send(write_beat(address, data));
  endtask

  task automatic cfg_read(logic [13:0] address);
    send(read_beat(address));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_slow_cycles(int count);
    repeat (count) @(slow_tick);
  endtask

  task automatic drain(string what, int limit = 400000);
    longint start;
    start = cycle;
    while (in_queue.size() != 0 || offer_valid || model.fast_queue.size() != 0 || doomed.size() != 0) begin
      @(core_tick);
      if (cycle - start > limit)
        fail($sformatf("%s: stream or fast port stalled (%0d beats, %0d words still expected) at %0t", what, in_queue.size(), model.fast_queue.size(), $time));
    end
  endtask

  task automatic wait_slow(string what, int limit = 200000);
    longint start;
    start = cycle;
    while (!model.slow_complete()) begin
      @(core_tick);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d windows projected, %0d increments of the last one seen, at %0t", what, model.records.size(), model.next_index, $time));
    end
  endtask

  task automatic read_value(logic [13:0] address, output logic [15:0] value, input int tag = 1);
    captured_seen[tag] = 0;
    send(read_beat(address), tag);
    drain($sformatf("read of %h", address));
    if (!captured_seen[tag]) fail($sformatf("no response to the read of %h", address));
    value = captured[tag];
  endtask

  task automatic expect_register(logic [13:0] address, logic [15:0] want, string name);
    logic [15:0] value;
    read_value(address, value);
    if (value !== want) fail($sformatf("%s reads %0d, expected %0d", name, value, want));
  endtask

  // reset pulses, 200 ns unless told; the pin falls between drive and sample
  task automatic core_reset(real length_ns = 200.0, bit with_slow = 0, real slow_offset_ns = 0.0);
    @(posedge clk_core);
    #(period_ns * (0.2 + 0.6 * rand01()));
    rst_core_n = 0;
    if (with_slow) rst_slow_n = 0;
    ingress_valid = 0;
    offer_valid = 0;
    offer_taken = 0;
    in_queue = {};
    doomed = model.fast_queue;
    head_presented = 0;
    model.core_reset();
    reset_fall_sample = cycle + 1;
    chain_used = 0;
    #(length_ns);
    rst_core_n = 1;
    if (with_slow) begin
      #(slow_offset_ns);
      rst_slow_n = 1;
    end
    reset_release_sample = cycle;
  endtask

  task automatic slow_reset(real length_ns = 200.0);
    rst_slow_n = 0;
    #(length_ns);
    rst_slow_n = 1;
  endtask

  // a beat offered in the first cycle after a reset must be taken in the next slot
  task automatic offer_after_reset(logic [63:0] beat, int tag = 0);
    send(beat, tag);
    reset_release_sample = cycle;
    release_watch = 1;
  endtask

  // power-up
  task automatic start();
    logic [15:0] value;
    rst_core_n = 0;
    rst_slow_n = 0;
    #(300.0);
    rst_core_n = 1;
    rst_slow_n = 1;
    repeat (4) @(core_tick);
    checking = 1;
    read_value(ADDR_LANES, value);
    lanes = int'(value);
    if (lanes != 2 && lanes != 4 && lanes != 8) fail($sformatf("LANES reads %0d", lanes));
    slot_cycles = 64 / lanes;
    model.lanes = lanes;
  endtask

  // configuration contents
  function automatic logic [15:0] random_word(int spread);
    return 16'(rand_range(-spread, spread));
  endfunction

  task automatic load_golden(int count, int spread);
    for (int i = 0; i < count; i++) begin
      cfg_write(golden_address(i, 1), random_word(spread));
      cfg_write(golden_address(i, 0), random_word(spread));
    end
  endtask

  task automatic load_matrix(int first, int count, int spread);
    int slot;
    for (int i = first; i < first + count; i++) begin
      for (int plane = 0; plane < 2; plane++) begin
        for (int k = 0; k < 32; k++) begin
          cfg_write(coef_address(plane, i, k, slot), random_word(spread));
        end
      end
    end
  endtask

  task automatic load_projection(int spread);
    for (int plane = 0; plane < 2; plane++) begin
      for (int j = 0; j < 48; j++) begin
        for (int k = 0; k < 32; k++) begin
          cfg_write(proj_address(plane, j, k), random_word(spread));
        end
      end
    end
  endtask

  // Kp, Ki, b0, b1, b2, a1, a2 of a stable second-order section
  task automatic load_gains();
    int values [7];
    values = '{2048, 410, 8192, 2458, 819, -4915, 1638};
    for (int plane = 0; plane < 2; plane++) begin
      for (int g = 0; g < 7; g++) begin
        cfg_write(14'(ADDR_GAIN_X + 8 * plane + g), 16'(values[g] + rand_range(-200, 200)));
      end
    end
  endtask

  function automatic logic [15:0] reading(int i, int plane, int spread);
    logic [15:0] g;
    g = plane ? model.golden[i][15:0] : model.golden[i][31:16];
    return 16'(s16(g) + rand_range(-spread, spread));
  endfunction

  // a frame of the given BPMs, the last one flagged
  task automatic send_frame(int indices [$], int spread = 3000, bit last = 1);
    for (int n = 0; n < indices.size(); n++) begin
      send(bpm_beat(indices[n], {6'h00, last && n == indices.size() - 1, 1'b1},
                    reading(indices[n], 0, spread), reading(indices[n], 1, spread)));
    end
  endtask

  function automatic void sequence_of(output int indices [$], input int first, input int count, input bit shuffle);
    indices = {};
    for (int i = first; i < first + count; i++) indices.push_back(i);
    if (shuffle) indices.shuffle();
  endfunction

  task automatic end_wait();
    send(bpm_beat(rand_range(0, 79), 8'h03, 16'h0000, 16'h0000));
  endtask

  task automatic short_frames(int count, int bpms, int spread = 3000);
    int indices [$];
    for (int f = 0; f < count; f++) begin
      sequence_of(indices, 0, bpms, 1);
      while (indices.size() > 1 && $urandom_range(0, 2) != 0) void'(indices.pop_back());
      while (indices.size() > 3) void'(indices.pop_back());
      send_frame(indices, spread);
    end
  endtask

  task automatic finish_window(int bpms);
    drain("window");
    short_frames(WINDOW - model.sample_count, bpms);
  endtask

  task automatic summary(string text);
    $display("%s: %0d beats, %0d fast words, %0d slow words, %0d windows projected, %0d passes, %0d gap checks, %0d loop checks, loop %0d cycles; %s",
             test_name, beats_accepted, fast_words, slow_words, model.records.size(), model.passes, gap_checks, loop_checked, loop_cycles, text);
  endtask

  task automatic history_cleared(int samples);
    for (int n = 0; n < samples; n++) begin
      int plane;
      int k;
      plane = n % 2;
      k = n == 0 ? 0 : (n == 1 ? 31 : rand_range(0, 31));
      for (int w = 0; w < 3; w++) begin
        for (int slot = 0; slot < 4; slot++) begin
          cfg_read(hist_address(plane, 4 * k + w, slot));
        end
      end
    end
  endtask

  task automatic check_all_delivered(string what);
    foreach (model.records[r]) begin
      if (model.records[r].delivered != SLOW)
        fail($sformatf("%s: window %0d delivered %0d of 96 increments", what, model.records[r].window, model.records[r].delivered));
    end
  endtask

  // runs
  task automatic test_workload();
    int indices [$];
    start();
    load_golden(BPMS, 2000);
    load_matrix(0, BPMS, 3000);
    load_projection(2000);
    load_gains();
    end_wait();
    drain("load");
    loop_cycles = 0;
    vector_gap = 0;
    for (int f = 0; f < 42; f++) begin
      sequence_of(indices, 0, BPMS, f % 3 == 2);
      send_frame(indices);
    end
    drain("frames");
    wait_slow("projection");
    if (model.records.size() != 1) fail($sformatf("%0d windows projected, expected 1", model.records.size()));
    check_all_delivered("workload");
    expect_register(ADDR_FRAMES, 16'd42, "FRAMES");
    cfg_read(ADDR_SAMPLE);
    cfg_read(ADDR_ABANDONED);
    drain("counters");
    if (loop_checked < 42) fail($sformatf("only %0d passes measured", loop_checked));
    if (loop_cycles > 161) fail($sformatf("loop_cycles %0d over 161", loop_cycles));
    $display("FIGURE loop_cycles %0d", loop_cycles);
    $display("FIGURE vector_cycles %0d", 80 * vector_gap);
    $display("FIGURE lanes %0d", lanes);
    summary("stream always valid");
  endtask

  task automatic memory_words(logic [13:0] base, int words [$], int slots);
    // write every slot, read back, then change one slot and read back again
    for (int n = 0; n < words.size(); n++) begin
      for (int s = 0; s < slots; s++) cfg_write(14'(base + words[n] * slots + s), 16'($urandom));
      for (int s = 0; s < slots; s++) cfg_read(14'(base + words[n] * slots + s));
      cfg_write(14'(base + words[n] * slots + n % slots), 16'($urandom));
      for (int s = 0; s < slots; s++) cfg_read(14'(base + words[n] * slots + s));
    end
  endtask

  task automatic memory_sweep(logic [13:0] base, int words, int slots);
    for (int w = 0; w < words; w++) begin
      for (int s = 0; s < slots; s++) cfg_write(14'(base + w * slots + s), 16'($urandom));
    end
    for (int w = 0; w < words; w++) begin
      for (int s = 0; s < slots; s++) cfg_read(14'(base + w * slots + s));
    end
  endtask

  task automatic test_configuration();
    logic [15:0] value;
    int words [$];
    int indices [$];
    logic [13:0] outside [$];
    int plane;
    int j;
    start();

    // registers
    history_cleared(4);
    for (int r = 0; r < 32; r++) begin
      if (r != 16) cfg_write(14'(14'h3C00 + r), 16'($urandom));
    end
    cfg_write(ADDR_CONTROL, 16'hFFFC);
    for (int r = 0; r < 32; r++) cfg_read(14'(14'h3C00 + r));
    cfg_write(ADDR_CONTROL, 16'hFFF3);
    cfg_read(ADDR_CONTROL);
    drain("registers");

    // every word of every memory, then single-slot changes
    for (int bank = 0; bank < 4; bank++) memory_sweep(14'(bank << 11), 512, 4);
    for (int p = 0; p < 2; p++) memory_sweep(14'(14'h2000 + (p << 11)), 512, 4);
    for (int p = 0; p < 2; p++) memory_sweep(14'(14'h3000 + (p << 10)), 256, 4);
    memory_sweep(14'h3800, 256, 2);
    drain("memory sweep");
    core_reset();
    history_cleared(8);
    cfg_write(ADDR_CONTROL, 16'hFFFC);
    drain("history after a reset");
    for (int bank = 0; bank < 4; bank++) begin
      words = '{0, 1, 319, 320, 511, rand_range(2, 318), rand_range(321, 510)};
      memory_words(14'(bank << 11), words, 4);
    end
    for (int p = 0; p < 2; p++) begin
      words = '{0, 383, 384, 511, rand_range(1, 382)};
      memory_words(14'(14'h2000 + (p << 11)), words, 4);
    end
    for (int p = 0; p < 2; p++) begin
      words = '{3, 127, 128, 255, 4 * rand_range(0, 31) + 3, rand_range(129, 254)};
      memory_words(14'(14'h3000 + (p << 10)), words, 4);
      // a write to a cleared word zeros its other slots
      cfg_write(hist_address(p, 4 * 5 + 1, 2), 16'($urandom));
      cfg_write(hist_address(p, 4 * 9, 0), 16'($urandom));
      for (int s = 0; s < 4; s++) cfg_read(hist_address(p, 21, s));
      for (int s = 0; s < 4; s++) cfg_read(hist_address(p, 36, s));
    end
    words = '{0, 79, 80, 255, rand_range(1, 78), rand_range(81, 254)};
    memory_words(14'h3800, words, 2);
    drain("memories");

    // outside the map, then the words that a loose decoder would alias
    outside = '{14'h3A00, 14'h3A01, 14'h3BFF, 14'h3C20, 14'h3C07, 14'h3C0F, 14'h3C1F, 14'h3E10, 14'h3FFF, 14'h3DFF};
    foreach (outside[n]) cfg_write(outside[n], 16'($urandom) | 16'h0001);
    foreach (outside[n]) cfg_read(outside[n]);
    cfg_read(14'h3800);
    cfg_read(14'h3801);
    cfg_read(14'h3BFF & 14'h39FF);
    for (int r = 0; r < 32; r++) cfg_read(14'(14'h3C00 + r));
    drain("outside the map");

    // a window, then projection coefficients rewritten while it is projected
    cfg_write(ADDR_CONTROL, 16'h0003);
    load_golden(4, 2000);
    load_matrix(0, 4, 3000);
    load_projection(2000);
    load_gains();
    end_wait();
    short_frames(40, 4);
    for (int n = 0; n < 24; n++) begin
      plane = n % 2;
      j = (n / 2) * 4 + rand_range(0, 3);
      cfg_write(proj_address(plane, j, rand_range(0, 31)), random_word(20000));
    end
    read_value(ADDR_STATUS, value);
    if (value[0] !== 1'b1 || value[15:4] !== 12'h000) fail($sformatf("STATUS reads %h during a projection", value));
    for (int k = 0; k < 32; k += 7) begin
      for (int w = 0; w < 3; w++) cfg_read(hist_address(k % 2, 4 * k + w, rand_range(0, 3)));
    end
    drain("writes during the projection");
    wait_slow("first projection");

    // the next window's words hold stale sums, and the ended window's integrators change
    for (int k = 0; k < 32; k += 3) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 4; s++) cfg_write(hist_address(p, 4 * k + 2, s), 16'($urandom));
        cfg_write(hist_address(p, 4 * k + 1, 2 + k % 2), 16'($urandom));
      end
    end

    // projection accesses last ahead of the window end
    cfg_write(proj_address(1, 47, 31), random_word(20000));
    cfg_read(proj_address(0, 0, 0));
    cfg_read(proj_address(1, 47, 31));
    short_frames(40, 4);
    drain("second window");
    wait_slow("projection");
    if (model.records.size() != 2) fail($sformatf("%0d windows projected, expected 2", model.records.size()));
    check_all_delivered("configuration");
    for (int n = 0; n < 96; n++) cfg_read(proj_address(rand_range(0, 1), rand_range(0, 47), rand_range(0, 31)));
    cfg_read(ADDR_SAMPLE);
    drain("readback");
    summary("memories, registers and the map read back");
  endtask

  task automatic test_backpressure();
    int first;
    logic [15:0] value;
    int delivered;
    start();
    model.abandoned_exact = 0;
    load_golden(8, 2000);
    load_matrix(0, 8, 3000);
    load_projection(2000);
    load_gains();
    end_wait();
    drain("load");
    valid_percent = 70;
    fast_percent = 60;
    slow_percent = 50;
    for (int f = 0; f < 39; f++) begin
      short_frames(1, 8);
      if (f % 5 == 0) cfg_read(ADDR_SAMPLE);
      if (f % 7 == 0) cfg_read(hist_address(f % 2, 4 * (f % 32) + 1, f % 4));
    end
    drain("first window");

    // slow port held off across the next window end
    slow_percent = 0;
    short_frames(41, 8);
    drain("second window");
    wait_cycles(4000);
    read_value(ADDR_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS reads %h while a projection waits for the FIFO", value));
    if (model.records.size() != 2) fail($sformatf("%0d windows projected, expected 2", model.records.size()));
    slow_percent = 50;
    wait_slow("after the stall");
    delivered = model.records[0].delivered;
    read_value(ADDR_ABANDONED, value);
    if (delivered >= 96) fail("the older window was not abandoned");
    if (delivered > 9) fail($sformatf("%0d increments of the abandoned window sent, more than the FIFO and output register hold", delivered));
    if (int'(value) != 96 - delivered) fail($sformatf("ABANDONED reads %0d, %0d increments of the older window were sent", value, delivered));
    if (model.records[1].delivered != 96) fail("the newer window was not projected in full");
    fast_percent = 30;
    short_frames(10, 8);
    cfg_read(ADDR_FRAMES);
    cfg_read(ADDR_SAMPLE);
    drain("tail");
    summary($sformatf("%0d increments of the older window sent, ABANDONED %0d", delivered, value));
  endtask

  task automatic test_errors();
    int indices [$];
    start();
    load_golden(16, 2000);
    load_matrix(0, 16, 3000);
    load_gains();
    cfg_write(ADDR_CONTROL, 16'h0001);

    // discarded until the first last flag
    sequence_of(indices, 3, 5, 0);
    send_frame(indices, 3000, 0);
    cfg_read(ADDR_STATUS);
    end_wait();
    cfg_read(ADDR_STATUS);
    cfg_read(ADDR_FRAMES);

    // ignored bits set, then invalid status
    for (int i = 0; i < 16; i++) send(bpm_beat(i, {6'h2A, i == 15, 1'b1}, reading(i, 0, 3000), reading(i, 1, 3000)) | {2'b00, 6'h35, 16'h0000, 8'hC3, 32'h0000_0000});
    for (int i = 0; i < 16; i++) send(bpm_beat(i, {6'h00, i == 15, i % 3 != 0}, reading(i, 0, 3000), reading(i, 1, 3000)));

    // out-of-range index and reserved kind inside a frame, then a dropped beat that closes it
    for (int i = 0; i < 16; i++) begin
      send(bpm_beat(i, 8'hFD, reading(i, 0, 3000), reading(i, 1, 3000)));
      if (i == 4) send(bpm_beat(80, 8'h01, 16'h1234, 16'h4321));
      if (i == 7) send({2'b11, 62'h3FFF_FFFF_FFFF_FFFF});
      if (i == 9) send(bpm_beat(255, 8'h01, 16'h7FFF, 16'h8000));
      if (i == 10) cfg_read(ADDR_STATUS);
    end
    send(bpm_beat(200, 8'h03, 16'h0000, 16'h0000));
    cfg_read(ADDR_DROPPED);
    cfg_read(ADDR_STATUS);

    // repeated index without the last flag opens the next frame
    sequence_of(indices, 0, 10, 0);
    send_frame(indices, 3000, 0);
    sequence_of(indices, 3, 10, 0);
    send_frame(indices);
    cfg_read(ADDR_MISSING_LAST);

    // repeated index with the last flag gives one pass
    sequence_of(indices, 0, 10, 1);
    send_frame(indices, 3000, 0);
    send(bpm_beat(indices[4], 8'h03, 16'h0100, 16'h0100));
    cfg_read(ADDR_FRAMES);
    cfg_read(ADDR_SAMPLE);
    sequence_of(indices, 0, 16, 1);
    send_frame(indices);

    // lost last flag
    sequence_of(indices, 0, 16, 0);
    send_frame(indices, 3000, 0);
    send_frame(indices);
    cfg_read(ADDR_MISSING_LAST);

    // one-beat frame after a full frame
    sequence_of(indices, 0, 16, 0);
    send_frame(indices);
    send(bpm_beat(7, 8'h03, reading(7, 0, 3000), reading(7, 1, 3000)));
    cfg_read(ADDR_STATUS);
    for (int f = 0; f < 4; f++) begin
      sequence_of(indices, 0, 16, 1);
      send_frame(indices);
    end

    // a frame counted but not run while the fast path is disabled
    cfg_write(ADDR_CONTROL, 16'h0000);
    sequence_of(indices, 0, 6, 0);
    send_frame(indices);
    cfg_write(ADDR_CONTROL, 16'h0001);
    sequence_of(indices, 0, 16, 0);
    send_frame(indices);
    for (int r = 19; r <= 25; r++) cfg_read(14'(14'h3C00 + r));
    drain("error frames");
    summary("frame rules and counters");
  endtask

  task automatic test_saturation();
    int slot;
    int indices [$];
    int gains [2][7];
    start();

    // golden x 0, y -20000; x plane +8,000 for BPMs 0-39 and -8,000 for 40-79; y plane full scale of both signs
    for (int i = 0; i < BPMS; i++) begin
      cfg_write(golden_address(i, 1), 16'h0000);
      cfg_write(golden_address(i, 0), 16'(-20000));
      for (int k = 0; k < 32; k++) begin
        cfg_write(coef_address(0, i, k, slot), i < 40 ? 16'(8000) : 16'(-8000));
        cfg_write(coef_address(1, i, k, slot), k % 2 ? 16'h8000 : 16'h7FFF);
      end
    end
    for (int plane = 0; plane < 2; plane++) begin
      for (int j = 0; j < 48; j++) begin
        for (int k = 0; k < 32; k++) cfg_write(proj_address(plane, j, k), j % 3 == 0 ? 16'h7FFF : (j % 3 == 1 ? 16'h8000 : random_word(32768)));
      end
    end
    gains[0] = '{8192, 8192, 8192, 4096, 2048, -4096, 1024};
    gains[1] = '{32767, 32767, 32767, -32768, 32767, 32767, -32768};
    for (int plane = 0; plane < 2; plane++) begin
      for (int g = 0; g < 7; g++) cfg_write(14'(ADDR_GAIN_X + 8 * plane + g), 16'(gains[plane][g]));
    end
    end_wait();

    // dx 16,000 everywhere gives an accumulator of exactly 0; dy saturates to 32,767
    for (int i = 0; i < BPMS; i++) send(bpm_beat(i, {6'h00, i == 79, 1'b1}, 16'd16000, 16'd30000));
    // full-scale x differences of both signs
    for (int i = 0; i < BPMS; i++) send(bpm_beat(i, {6'h00, i == 79, 1'b1}, i % 2 ? 16'h8000 : 16'h7FFF, 16'h8000));
    for (int i = 0; i < BPMS; i++) send(bpm_beat(i, {6'h00, i == 79, 1'b1}, 16'h7FFF, 16'h7FFF));
    for (int i = 0; i < BPMS; i++) send(bpm_beat(i, {6'h00, i == 79, 1'b1}, 16'h8000, 16'h8000));
    for (int k = 0; k < 32; k += 5) begin
      for (int w = 0; w < 2; w++) begin
        for (int s = 0; s < 4; s++) cfg_read(hist_address(1, 4 * k + w, s));
      end
      cfg_read(hist_address(0, 4 * k + 1, 3));
    end

    // window sums driven to the rails through the history words
    for (int k = 0; k < 32; k += 3) begin
      cfg_write(hist_address(0, 4 * k + 1, 1), k % 2 ? 16'h8000 : 16'h7FFF);
      cfg_write(hist_address(0, 4 * k + 1, 0), k % 2 ? 16'h0010 : 16'hFFF0);
      cfg_write(hist_address(1, 4 * k + 1, 1), k % 2 ? 16'h7FFF : 16'h8000);
    end
    for (int f = 0; f < 36; f++) begin
      int i;
      i = rand_range(0, 79);
      send(bpm_beat(i, 8'h03, f % 2 ? 16'h7FFF : 16'h8000, f % 4 < 2 ? 16'h7FFF : 16'h8000));
    end
    cfg_read(ADDR_SAMPLE);
    for (int k = 0; k < 32; k += 3) begin
      for (int s = 0; s < 4; s++) cfg_read(hist_address(0, 4 * k + 1, s));
      for (int s = 0; s < 4; s++) cfg_read(hist_address(0, 4 * k, s));
    end
    drain("saturating passes");
    wait_slow("saturated projection");
    if (model.records.size() != 1) fail($sformatf("%0d windows projected, expected 1", model.records.size()));
    check_all_delivered("saturation");
    foreach (model.clamps[n]) begin
      if (model.clamps[n] == 0) fail($sformatf("saturation case %0d never reached", n));
    end
    summary($sformatf("saturations of d %0d, I %0d, p %0d, y %0d, s1 %0d, s2 %0d, u %0d, W %0d, v %0d",
                      model.clamps[0], model.clamps[1], model.clamps[2], model.clamps[3], model.clamps[4],
                      model.clamps[5], model.clamps[6], model.clamps[7], model.clamps[8]));
  endtask

  // core resets mid-frame, mid-pass and at a coefficient write
  task automatic after_core_reset(string what);
    logic [15:0] value;
    history_cleared(3);
    cfg_read(ADDR_STATUS);
    cfg_read(ADDR_FRAMES);
    cfg_read(ADDR_SAMPLE);
    cfg_read(ADDR_CONTROL);
    cfg_read(ADDR_GAIN_X);
    drain(what);
    read_value(ADDR_ABANDONED, value);
    if (value != 0) fail($sformatf("%s: ABANDONED reads %0d after a core reset", what, value));
  endtask

  task automatic test_reset_core();
    int indices [$];
    int slot;
    logic [13:0] address;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    start();
    load_golden(16, 2000);
    load_matrix(0, 16, 3000);
    load_gains();
    cfg_write(ADDR_CONTROL, 16'h0001);
    end_wait();
    for (int f = 0; f < 3; f++) begin
      sequence_of(indices, 0, 16, 1);
      send_frame(indices);
    end
    drain("first frames");

    // mid-frame, released mid-frame
    sequence_of(indices, 0, 16, 0);
    send_frame(indices);
    send_frame(indices);
    while (!(model.frame_open && model.passes >= 4)) @(core_tick);
    wait_cycles(rand_range(1, 60));
    core_reset();
    offer_after_reset(bpm_beat(9, 8'h01, reading(9, 0, 3000), reading(9, 1, 3000)));
    sequence_of(indices, 10, 6, 0);
    send_frame(indices);
    after_core_reset("mid-frame");
    load_gains();
    cfg_write(ADDR_CONTROL, 16'h0001);
    for (int f = 0; f < 3; f++) begin
      sequence_of(indices, 0, 16, 1);
      send_frame(indices);
    end
    drain("after the mid-frame reset");

    // mid-pass, at several points of the pass
    for (int trial = 0; trial < 4; trial++) begin
      int passes;
      passes = model.passes;
      fast_percent = trial < 2 ? 100 : 40;
      sequence_of(indices, 0, 16, 1);
      send_frame(indices);
      send_frame(indices);
      while (model.passes == passes) @(core_tick);
      wait_cycles(10 + 40 * trial + rand_range(0, 30));
      core_reset();
      offer_after_reset(read_beat(hist_address(trial % 2, 4 * trial + 1, 3)));
      fast_percent = 100;
      after_core_reset("mid-pass");
      load_gains();
      cfg_write(ADDR_CONTROL, 16'h0001);
      end_wait();
      for (int f = 0; f < 2; f++) begin
        sequence_of(indices, 0, 16, 1);
        send_frame(indices);
      end
      drain("after the mid-pass reset");
    end

    // reset asserted around a coefficient write: the slot is old or new, nothing else changes
    for (int trial = 0; trial < 16; trial++) begin
      int bank;
      int word;
      int tag;
      int mark;
      logic [13:0] base;
      bank = trial % 4;
      word = rand_range(0, 511);
      slot = rand_range(0, 3);
      base = trial < 12 ? 14'(bank << 11) : 14'(14'h2000 | ((bank % 2) << 11));
      for (int s = 0; s < 4; s++) cfg_write(14'(base | (word << 2) | s), 16'($urandom));
      for (int s = 0; s < 4; s++) cfg_write(14'(base | (((word + 1) % 512) << 2) | s), 16'($urandom));
      drain("coefficient set-up");
      address = 14'(base | (word << 2) | slot);
      old_value = model.peek(address, value);
      new_value = ~old_value ^ 16'(trial);
      mark = beats_accepted;
      cfg_write(address, new_value);
      while (beats_accepted == mark) @(core_tick);
      // the pin falls one to twelve cycles after the write is taken
      wait_cycles(trial % 12);
      core_reset();
      // the model took the write; the memory holds either value
      tag = 2;
      captured_seen[tag] = 0;
      offer_after_reset(read_beat(address), tag);
      drain("read after the reset");
      if (!captured_seen[tag]) fail("no response to the read after the reset");
      value = captured[tag];
      if (value !== old_value && value !== new_value)
        fail($sformatf("coefficient at %h reads %h after a reset at its write, neither old %h nor new %h", address, value, old_value, new_value));
      if (trial < 12) model.coef[bank][word][16 * slot +: 16] = value;
      else model.proj[bank % 2][word][16 * slot +: 16] = value;
      for (int s = 0; s < 4; s++) cfg_read(14'(base | (word << 2) | s));
      for (int s = 0; s < 4; s++) cfg_read(14'(base | (((word + 1) % 512) << 2) | s));
      after_core_reset("coefficient write");
    end
    summary("core resets");
  endtask

  // slow egress resets swept over the transfer of an increment, core resets at the FIFO, both together
  task automatic test_reset_fifo();
    int indices [$];
    logic [15:0] value;
    logic [15:0] earlier;
    int delivered;
    int trials;
    start();
    model.abandoned_exact = 0;
    load_golden(4, 2000);
    load_matrix(0, 4, 3000);
    load_projection(2000);
    load_gains();
    end_wait();
    drain("load");

    trials = 12;
    for (int trial = 0; trial < trials; trial++) begin
      int record;
      read_value(ADDR_ABANDONED, earlier);
      record = model.records.size();
      finish_window(4);
      while (model.records.size() == record || model.records[record].delivered < 3) @(slow_tick);
      if (trial == trials - 1) begin
        slow_percent = 0;
        wait_slow_cycles(400);
      end
      wait_slow_cycles(trial);
      #(rand01() * 25.0);
      slow_reset();
      offer_after_reset(read_beat(ADDR_ABANDONED));
      delivered = model.records[record].delivered;
      slow_percent = 100;
      drain("slow reset");
      read_value(ADDR_ABANDONED, value);
      if (int'(value - earlier) > 96 - delivered || int'(value - earlier) < 96 - delivered - 9)
        fail($sformatf("slow reset %0d: %0d increments sent and ABANDONED grew by %0d", trial, delivered, value - earlier));
    end

    // the window after the last slow reset is projected in full
    finish_window(4);
    drain("window after the slow resets");
    wait_slow("after the slow resets");

    // core reset alone while increments cross the FIFO
    for (int trial = 0; trial < 4; trial++) begin
      int record;
      record = model.records.size();
      finish_window(4);
      while (model.records.size() == record || model.records[record].delivered < 2 + trial) @(slow_tick);
      wait_slow_cycles(trial * 3);
      core_reset();
      offer_after_reset(read_beat(ADDR_SAMPLE));
      after_core_reset("core reset at the FIFO");
      load_gains();
      end_wait();
    end

    // both resets together from a random state, released together or apart
    for (int trial = 0; trial < 3; trial++) begin
      short_frames(40 + rand_range(0, 30), 4);
      wait_cycles(rand_range(1000, 9000));
      core_reset(200.0, 1, trial * 37.0);
      offer_after_reset(bpm_beat(1, 8'h01, 16'h0000, 16'h0000));
      after_core_reset("both resets");
      load_gains();
      end_wait();
    end

    // a last window after every reset
    short_frames(40, 4);
    drain("last window");
    wait_slow("last window");
    if (model.records[model.records.size() - 1].delivered != 96) fail("last window not projected in full");
    summary("slow and core resets at the FIFO");
  endtask

  // test mode: inputs change a quarter period after the falling edge of clk_scan,
  // outputs are sampled a quarter period before its rising edge
  task automatic scan_sample();
    string text;
    scan_cycle++;
    if ($isunknown({ingress_ready, fast_valid, slow_valid, scan_out}))
      fail($sformatf("unknown output in test mode at %0t: ingress_ready %b fast_valid %b slow_valid %b scan_out %b", $time, ingress_ready, fast_valid, slow_valid, scan_out));
    if (ingress_valid && ingress_ready === 1'b1) begin
      scan_taken = 1;
      scan_accepted++;
    end
    if (fast_valid === 1'b1 && fast_ready) begin
      if (scan_expected.size() == 0) fail($sformatf("unexpected fast word %h in test mode at %0t", fast_data, $time));
      else if (fast_data !== scan_expected[0]) fail($sformatf("fast word in test mode at %0t: expected %h, seen %h", $time, scan_expected[0], fast_data));
      else void'(scan_expected.pop_front());
    end
    if (slow_valid === 1'b1 && slow_ready) begin
      if ($isunknown(slow_data)) fail($sformatf("unknown slow_data %h in test mode at %0t", slow_data, $time));
      text = model.check_slow(slow_data);
      if (text != "") fail($sformatf("%s, in test mode at %0t", text, $time));
      scan_slow_words++;
    end
  endtask

  task automatic scan_drive();
    if (scan_taken) void'(scan_beats.pop_front());
    scan_taken = 0;
    ingress_valid = scan_beats.size() > 0;
    if (ingress_valid) ingress_data = scan_beats[0];
  endtask

  task automatic scan_cycles(int count);
    repeat (count) begin
      #10.0;
      scan_sample();
      clk_scan = 1'b1;
      #20.0;
      clk_scan = 1'b0;
      #10.0;
      scan_drive();
    end
  endtask

  task automatic scan_read(logic [13:0] address);
    logic [15:0] mask;
    logic [15:0] value;
    value = model.peek(address, mask);
    if (mask != 16'hFFFF) fail($sformatf("read of %h in test mode has no exact value", address));
    scan_beats.push_back(read_beat(address));
    scan_expected.push_back({2'b01, address, value});
    scan_drive();
  endtask

  task automatic scan_settle(string what, int limit = 200);
    int count;
    count = 0;
    while (scan_beats.size() != 0 || scan_expected.size() != 0) begin
      scan_cycles(1);
      if (++count > limit) fail($sformatf("%s: %0d beats and %0d words still expected after %0d clk_scan cycles", what, scan_beats.size(), scan_expected.size(), limit));
    end
  endtask

  // the muxes switch while clk_scan and both functional clocks are low, so no domain sees an extra edge
  task automatic enter_test_mode();
    @(core_tick);
    scan_phase = 1;
    ingress_valid = 0;
    scan_beats = {};
    scan_expected = {};
    scan_taken = 0;
    @(negedge clk_slow);
    if (clk_core) @(negedge clk_core);
    clk_scan = 0;
    scan_en = 0;
    test_mode = 1;
  endtask

  task automatic leave_test_mode();
    @(negedge clk_slow);
    if (clk_core) @(negedge clk_core);
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ingress_valid = 0;
    offer_valid = 0;
    offer_taken = 0;
    head_presented = 0;
    previous_fast_stall = 0;
    previous_slow_stall = 0;
    chain_used = 0;
    @(core_tick);
    scan_phase = 0;
  endtask

  task automatic test_test_mode();
    logic [13:0] target;
    logic [15:0] mask;
    logic [15:0] marker;
    bit          moved;
    logic [66:0] held_outputs;
    longint      mark;
    start();

    // increments of one window wait at the slow port
    load_golden(4, 2000);
    load_matrix(0, 4, 3000);
    load_projection(2000);
    load_gains();
    end_wait();
    drain("load");
    slow_percent = 0;
    finish_window(4);
    drain("window");
    wait_cycles(3000);
    if (slow_valid !== 1'b1) fail("no increment waits at the slow port before test mode");
    enter_test_mode();
    fast_ready = 1;
    slow_ready = 1;

    // clk_scan held: neither functional clock may move a domain
    held_outputs = {ingress_ready, fast_valid, slow_valid, slow_data};
    scan_read(ADDR_LANES);
    repeat (48) begin
      #(period_ns);
      if ({ingress_ready, fast_valid, slow_valid, slow_data} !== held_outputs)
        fail($sformatf("outputs moved in test mode with clk_scan held, at %0t", $time));
    end

    // clk_scan clocks both domains: the read is answered and the window drains
    scan_settle("read in test mode", 100);
    mark = scan_cycle;
    while (!model.slow_complete()) begin
      scan_cycles(1);
      if (scan_cycle - mark > 20000)
        fail($sformatf("slow port in test mode: %0d increments of the window seen after %0d clk_scan cycles", model.next_index, scan_cycle - mark));
    end
    if (scan_slow_words == 0) fail("no increment sent in test mode");

    // A reset pulse between clk_scan edges must cancel the coefficient read in flight. The FIFO
    // write side stays stopped after such a pulse, until a reset with clk_scan running.
    marker = model.peek(14'h1000, mask);
    target = 14'h0001;
    while (model.peek(target, mask) == marker || model.peek(target, mask) == model.peek(14'h1800, mask)) target = target + 14'd1;
    for (int delay = 0; delay < 6; delay++) begin
      mark = scan_accepted;
      scan_beats.push_back(read_beat(14'h1000));
      scan_drive();
      while (scan_accepted == mark) scan_cycles(1);
      scan_cycles(delay);
      #5.0;
      rst_core_n = 0;
      #10.0;
      rst_core_n = 1;
      model.core_reset();
      scan_read(target);
      scan_settle($sformatf("read after a reset pulse %0d cycles into a read", delay), 100);
      scan_cycles(24);
    end

    // the core reset pin acts at once, without a clock edge
    fast_ready = 0;
    scan_read(ADDR_CONTROL);
    mark = scan_cycle;
    while (!(fast_valid === 1'b1 && ingress_ready === 1'b1)) begin
      scan_cycles(1);
      if (scan_cycle - mark > 60) fail("read response not waiting at the fast port in test mode");
    end
    #5.0;
    rst_core_n = 0;
    rst_slow_n = 0;
    #1.0;
    if (ingress_ready !== 1'b0 || fast_valid !== 1'b0)
      fail($sformatf("ingress_ready %b fast_valid %b with rst_core_n low and no clk_scan edge in test mode", ingress_ready, fast_valid));
    scan_expected = {};
    model.core_reset();
    for (int n = 0; n < 16; n++) begin
      scan_cycles(1);
      if (ingress_ready !== 1'b0 || fast_valid !== 1'b0 || (n >= stop_samples && slow_valid !== 1'b0))
        fail($sformatf("ingress_ready %b fast_valid %b slow_valid %b, %0d clk_scan cycles into a reset in test mode", ingress_ready, fast_valid, slow_valid, n + 1));
    end
    rst_core_n = 1;
    rst_slow_n = 1;
    fast_ready = 1;
    scan_cycles(3);
    if (ingress_ready !== 1'b1) fail("ingress_ready low three clk_scan cycles after a reset in test mode");
    scan_read(ADDR_FRAMES);
    scan_read(ADDR_CONTROL);
    scan_read(hist_address(1, 4 * 17 + 1, 3));
    scan_settle("reads after a reset in test mode");

    // shift: the stitched netlist's chains hold 53 to 1,156 flip-flops, so after 1,200 zeros
    // scan_out reads low there too, for a few cycles of any scan_in
    fast_ready = 0;
    slow_ready = 0;
    scan_en = 1;
    scan_in = '0;
    scan_cycles(1200);
    for (int n = 0; n < 8; n++) begin
      if (scan_out !== '0) fail($sformatf("scan_out %b after the chains were flushed with zeros", scan_out));
      scan_in = 9'($urandom);
      scan_cycles(1);
    end

    // capture, then both reset pins held and released
    scan_en = 0;
    scan_in = '0;
    scan_cycles(4);
    rst_core_n = 0;
    rst_slow_n = 0;
    #1.0;
    if (ingress_ready !== 1'b0 || fast_valid !== 1'b0) fail("outputs not cleared at once by the reset pins after a capture");
    model.core_reset();
    scan_cycles(16);
    if (slow_valid !== 1'b0) fail("slow_valid high with both reset pins low in test mode");
    rst_core_n = 1;
    rst_slow_n = 1;
    fast_ready = 1;
    slow_ready = 1;
    scan_cycles(3);
    if (ingress_ready !== 1'b1) fail("ingress_ready low three clk_scan cycles after a reset that followed a capture");
    scan_read(ADDR_LANES);
    scan_read(ADDR_SAMPLE);
    scan_read(hist_address(0, 4 * 5, 2));
    scan_settle("reads after the capture");
    moved = 0;
    for (int n = 0; n < 32; n++) begin
      scan_cycles(1);
      if (fast_valid !== 1'b0 || slow_valid !== 1'b0) moved = 1;
    end
    if (moved) fail("fast or slow port active after the reset that followed a capture");
    leave_test_mode();

    // functional again, after a reset with both clocks running
    core_reset(200.0, 1);
    after_core_reset("after test mode");
    load_golden(4, 2000);
    load_matrix(0, 4, 3000);
    load_gains();
    end_wait();
    short_frames(3, 4);
    drain("frames after test mode");
    summary($sformatf("%0d increments and %0d clk_scan cycles in test mode", scan_slow_words, scan_cycle));
  endtask

  bit  go = 0;
  real limit_ns = 6.0e6;

  initial begin
    bit known;
    period_ns = 8.333;
    test_name = "workload";
    clk_core = 0;
    clk_slow = 0;
    clk_scan = 0;
    rst_core_n = 0;
    rst_slow_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ingress_valid = 0;
    ingress_data = '0;
    fast_ready = 0;
    slow_ready = 0;
    in_queue = {};
    offer_valid = 0;
    offer.beat = '0;
    offer.tag = 0;
    offer_taken = 0;
    valid_percent = 100;
    fast_percent = 100;
    slow_percent = 100;
    cycle = 0;
    slow_cycle = 0;
    checking = 0;
    failed = 0;
    lanes = 0;
    slot_cycles = 0;
    doomed = {};
    reset_fall_sample = -10;
    core_low_samples = 0;
    slow_low_samples = 0;
    stop_samples = 3;
    head_presented = 0;
    previous_fast_stall = 0;
    previous_fast_data = '0;
    previous_slow_stall = 0;
    previous_slow_data = '0;
    foreach (captured[n]) begin
      captured[n] = '0;
      captured_seen[n] = 0;
    end
    loop_cycles = 0;
    loop_checked = 0;
    vector_gap = 0;
    last_fast_ready_low = -1;
    chain_used = 0;
    chain_cycle = 0;
    chain_valid = 0;
    fast_words = 0;
    slow_words = 0;
    beats_accepted = 0;
    gap_checks = 0;
    reset_release_sample = 0;
    release_watch = 0;
    scan_phase = 0;
    scan_beats = {};
    scan_expected = {};
    scan_taken = 0;
    scan_accepted = 0;
    scan_slow_words = 0;
    scan_cycle = 0;

    if ($value$plusargs("period_ns=%f", period_ns)) known = 1;
    if ($value$plusargs("test=%s", test_name)) known = 1;
    model = new(4);

    case (test_name)
      "workload": limit_ns = 3.0e6;
      default: limit_ns = 6.0e6;
    endcase

    go = 1;
    case (test_name)
      "workload": test_workload();
      "configuration": test_configuration();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "saturation": test_saturation();
      "reset_core": test_reset_core();
      "reset_fifo": test_reset_fifo();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    if (model.error != "") fail($sformatf("model: %s", model.error));
    if (!model.slow_complete() && test_name != "reset_fifo") fail("slow increments still expected at the end");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (go);
    core_clock();
  end

  initial begin
    wait (go);
    slow_clock();
  end

  initial begin
    wait (go);
    core_side();
  end

  initial begin
    wait (go);
    slow_side();
  end

  initial begin
    wait (go);
    watchdog(limit_ns);
  end

endmodule
