package fofb_model_pkg;

  localparam int BPMS = 80;
  localparam int FAST = 64;
  localparam int SLOW = 96;
  localparam int WINDOW = 40;

  localparam logic [13:0] ADDR_GAIN_X = 14'h3C00;
  localparam logic [13:0] ADDR_GAIN_Y = 14'h3C08;
  localparam logic [13:0] ADDR_CONTROL = 14'h3C10;
  localparam logic [13:0] ADDR_STATUS = 14'h3C11;
  localparam logic [13:0] ADDR_LANES = 14'h3C12;
  localparam logic [13:0] ADDR_FRAMES = 14'h3C13;
  localparam logic [13:0] ADDR_DROPPED = 14'h3C14;
  localparam logic [13:0] ADDR_INVALID = 14'h3C15;
  localparam logic [13:0] ADDR_MISSING_LAST = 14'h3C16;
  localparam logic [13:0] ADDR_DUPLICATE = 14'h3C17;
  localparam logic [13:0] ADDR_ABANDONED = 14'h3C18;
  localparam logic [13:0] ADDR_SAMPLE = 14'h3C19;

  // expected word on the fast port
  typedef struct {
    logic [31:0] word;
    logic [31:0] mask;
    int          tag;
    bit          pass_end;
    longint      start;
  } fast_entry_t;

  // one projected window as seen on the slow port
  class slow_record;
    int          number;
    int          window;
    logic [23:0] allowed [SLOW][4];
    int          choices [SLOW];
    int          delivered;
    longint      sums [2][32];
  endclass

  // arithmetic
  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint scaled(longint a, logic [15:0] gain);
    return round_shift(a * longint'($signed(gain)), 13);
  endfunction

  function automatic longint s16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint s32(logic [31:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [63:0] bpm_beat(int index, logic [7:0] status, logic [15:0] x, logic [15:0] y);
    logic [63:0] beat;
    beat = '0;
    beat[55:48] = status;
    beat[47:40] = 8'(index);
    beat[31:16] = x;
    beat[15:0] = y;
    return beat;
  endfunction

  function automatic logic [63:0] write_beat(logic [13:0] address, logic [15:0] data);
    return {2'b01, 16'h0000, address, 16'h0000, data};
  endfunction

  function automatic logic [63:0] read_beat(logic [13:0] address);
    return {2'b10, 16'h0000, address, 32'h0000_0000};
  endfunction

  function automatic logic [13:0] coef_address(int plane, int bpm, int k, output int slot);
    int bank;
    int word;
    bank = 2 * plane + k / 16;
    word = 4 * bpm + (k % 16) / 4;
    slot = k % 4;
    return 14'((bank << 11) | (word << 2) | slot);
  endfunction

  function automatic logic [13:0] proj_address(int plane, int j, int k);
    return 14'(14'h2000 | (plane << 11) | ((8 * j + k / 4) << 2) | (k % 4));
  endfunction

  function automatic logic [13:0] hist_address(int plane, int word, int slot);
    return 14'(14'h3000 | (plane << 10) | (word << 2) | slot);
  endfunction

  function automatic logic [13:0] golden_address(int word, int slot);
    return 14'(14'h3800 | (word << 1) | slot);
  endfunction

  class fofb_model;

    // memories, with the slots written so far
    logic [63:0] coef [4][512];
    logic [3:0]  coef_known [4][512];
    logic [63:0] proj [2][512];
    logic [3:0]  proj_known [2][512];
    logic [63:0] hist [2][256];
    logic [3:0]  hist_known [2][256];
    logic [31:0] golden [256];
    logic [1:0]  golden_known [256];

    // registers
    logic [15:0] gain [2][7];
    logic [1:0]  control;
    logic [15:0] frames;
    logic [15:0] dropped;
    logic [15:0] invalid;
    logic [15:0] missing_last;
    logic [15:0] duplicate;
    int          lanes;
    int          sample_count;
    bit          parity;
    bit          abandoned_exact;

    // frame state
    bit     waiting;
    bit     frame_open;
    bit     seen [BPMS];
    longint accumulator [FAST];

    // outputs
    fast_entry_t fast_queue [$];
    slow_record  records [$];
    int          current;
    int          next_index;
    int          windows;
    int          passes;

    // what the last accepted beat did
    bit     beat_used;
    bit     beat_opened;
    bit     beat_closed;
    bit     beat_passed;
    longint now;

    // saturation events: difference, I, p, y, s1, s2, u, W, increment
    int     clamps [9];

    string error;

    function new(int lanes_parameter = 4);
      lanes = lanes_parameter;
      error = "";
      records = {};
      current = -1;
      next_index = 0;
      windows = 0;
      passes = 0;
      abandoned_exact = 1;
      now = 0;
      foreach (clamps[n]) clamps[n] = 0;
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 512; w++) begin
          coef[b][w] = '0;
          coef_known[b][w] = '0;
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int w = 0; w < 512; w++) begin
          proj[p][w] = '0;
          proj_known[p][w] = '0;
        end
        for (int w = 0; w < 256; w++) begin
          hist[p][w] = '0;
          hist_known[p][w] = '0;
        end
      end
      for (int w = 0; w < 256; w++) begin
        golden[w] = '0;
        golden_known[w] = '0;
      end
      core_reset();
    endfunction

    function longint clamp(longint value, int bits, int kind);
      longint result;
      result = sat(value, bits);
      if (result != value) clamps[kind]++;
      return result;
    endfunction

    function void fail(string text);
      if (error == "") error = text;
    endfunction

    // core reset
    function void core_reset();
      waiting = 1;
      frame_open = 0;
      foreach (seen[i]) seen[i] = 0;
      foreach (accumulator[c]) accumulator[c] = 0;
      frames = 0;
      dropped = 0;
      invalid = 0;
      missing_last = 0;
      duplicate = 0;
      for (int p = 0; p < 2; p++) begin
        for (int g = 0; g < 7; g++) gain[p][g] = 0;
        for (int k = 0; k < 32; k++) begin
          for (int w = 0; w < 3; w++) begin
            hist[p][4 * k + w] = '0;
            hist_known[p][4 * k + w] = 4'hF;
          end
        end
      end
      control = 2'b11;
      sample_count = 0;
      parity = 0;
      fast_queue = {};
    endfunction

    // one accepted ingress beat
    function void accept(logic [63:0] beat);
      beat_used = 0;
      beat_opened = 0;
      beat_closed = 0;
      beat_passed = 0;
      case (beat[63:62])
        2'b00: bpm(beat);
        2'b01: write(beat[45:32], beat[15:0]);
        2'b10: read(beat[45:32]);
        default: dropped++;
      endcase
    endfunction

    function void bpm(logic [63:0] beat);
      int  index;
      bit  valid;
      bit  last;
      index = int'(beat[47:40]);
      valid = beat[48];
      last = beat[49];

      if (waiting) begin
        if (last) waiting = 0;
        return;
      end

      if (index >= BPMS) begin
        dropped++;
        if (!frame_open) open_frame();
        if (last) close_frame();
        return;
      end

      if (frame_open && seen[index]) begin
        if (last) begin
          duplicate++;
          close_frame();
          return;
        end
        missing_last++;
        close_frame();
      end

      if (!frame_open) open_frame();
      use_beat(index, valid, beat[31:16], beat[15:0]);
      if (last) close_frame();
    endfunction

    function void open_frame();
      frame_open = 1;
      beat_opened = 1;
      foreach (seen[i]) seen[i] = 0;
      foreach (accumulator[c]) accumulator[c] = 0;
    endfunction

    function void use_beat(int index, bit valid, logic [15:0] x, logic [15:0] y);
      longint dx;
      longint dy;
      longint d;
      longint c;
      int     slot;
      int     bank;
      int     word;

      seen[index] = 1;
      beat_used = 1;
      if (golden_known[index] != 2'b11) fail($sformatf("golden word %0d used before it was written", index));
      if (valid) begin
        dx = clamp(s16(x) - s16(golden[index][31:16]), 16, 0);
        dy = clamp(s16(y) - s16(golden[index][15:0]), 16, 0);
      end else begin
        invalid++;
        dx = 0;
        dy = 0;
      end

      for (int corrector = 0; corrector < FAST; corrector++) begin
        int plane;
        int k;
        plane = corrector / 32;
        k = corrector % 32;
        bank = 2 * plane + k / 16;
        word = 4 * index + (k % 16) / 4;
        slot = k % 4;
        if (!coef_known[bank][word][slot]) fail($sformatf("coefficient bank %0d word %0d slot %0d used before it was written", bank, word, slot));
        c = s16(coef[bank][word][16 * slot +: 16]);
        d = plane ? dy : dx;
        accumulator[corrector] += round_shift(d * c, 6);
      end
    endfunction

    function void close_frame();
      frames++;
      frame_open = 0;
      beat_closed = 1;
      foreach (seen[i]) seen[i] = 0;
      if (control[0]) run_pass();
    endfunction

    // compensation pass
    function void run_pass();
      bit first;
      first = (sample_count == 0);
      beat_passed = 1;
      passes++;
      for (int k = 0; k < 32; k++) begin
        for (int plane = 0; plane < 2; plane++) begin
          int          corrector;
          int          own;
          int          previous;
          longint      e;
          longint      integrator;
          longint      window_sum;
          longint      s1;
          longint      s2;
          longint      p;
          longint      y;
          longint      u;
          longint      next_integrator;
          longint      next_s1;
          longint      next_s2;
          longint      next_sum;
          fast_entry_t entry;

          corrector = 32 * plane + k;
          own = 4 * k + 1 + parity;
          previous = 4 * k + 1 + (parity ^ 1);
          if (hist_known[plane][4 * k] != 4'hF || (!first && hist_known[plane][own] != 4'hF) || (first && hist_known[plane][previous] != 4'hF))
            fail($sformatf("history of plane %0d index %0d used before it was written", plane, k));

          e = accumulator[corrector];
          if (e != sat(e, 32)) fail("accumulator beyond 32 bits");
          s1 = s32(hist[plane][4 * k][63:32]);
          s2 = s32(hist[plane][4 * k][31:0]);
          integrator = first ? s32(hist[plane][previous][63:32]) : s32(hist[plane][own][63:32]);
          window_sum = s32(hist[plane][own][31:0]);

          next_integrator = clamp(integrator + scaled(e, gain[plane][1]), 32, 1);
          p = clamp(scaled(e, gain[plane][0]) + next_integrator, 32, 2);
          y = clamp(scaled(p, gain[plane][2]) + s1, 32, 3);
          next_s1 = clamp(scaled(p, gain[plane][3]) - scaled(y, gain[plane][5]) + s2, 32, 4);
          next_s2 = clamp(scaled(p, gain[plane][4]) - scaled(y, gain[plane][6]), 32, 5);
          u = clamp(y, 24, 6);
          next_sum = first ? u : clamp(window_sum + u, 32, 7);

          hist[plane][4 * k] = {32'(next_s1), 32'(next_s2)};
          hist[plane][own] = {32'(next_integrator), 32'(next_sum)};
          hist_known[plane][4 * k] = 4'hF;
          hist_known[plane][own] = 4'hF;

          entry.word = {2'b00, 6'(corrector), 24'(u)};
          entry.mask = '1;
          entry.tag = 0;
          entry.pass_end = (corrector == 63);
          entry.start = now;
          fast_queue.push_back(entry);
        end
      end

      sample_count++;
      if (sample_count == WINDOW) begin
        sample_count = 0;
        window_end(parity);
        parity ^= 1;
      end
    endfunction

    // projection of the window that has just ended
    function logic [23:0] increment(slow_record record, int plane, int j);
      longint total;
      total = 0;
      for (int k = 0; k < 32; k++) begin
        int word;
        int slot;
        word = 8 * j + k / 4;
        slot = k % 4;
        if (!proj_known[plane][word][slot]) fail($sformatf("projection coefficient plane %0d word %0d slot %0d used before it was written", plane, word, slot));
        total += record.sums[plane][k] * s16(proj[plane][word][16 * slot +: 16]);
      end
      return 24'(clamp(round_shift(total, 20), 24, 8));
    endfunction

    function void window_end(bit ended_parity);
      slow_record record;
      windows++;
      if (!control[1]) return;
      record = new();
      record.number = records.size();
      record.window = windows;
      record.delivered = 0;
      for (int plane = 0; plane < 2; plane++) begin
        for (int k = 0; k < 32; k++) begin
          record.sums[plane][k] = s32(hist[plane][4 * k + 1 + ended_parity][31:0]);
        end
      end
      for (int plane = 0; plane < 2; plane++) begin
        for (int j = 0; j < 48; j++) begin
          record.allowed[48 * plane + j][0] = increment(record, plane, j);
          record.choices[48 * plane + j] = 1;
        end
      end
      records.push_back(record);
    endfunction

    // a projection coefficient written while the newest window may still be projected
    function void projection_changed(int plane, int j);
      slow_record record;
      logic [23:0] value;
      bit present;
      if (records.size() == 0) return;
      record = records[records.size() - 1];
      if (record.delivered >= SLOW) return;
      value = increment(record, plane, j);
      present = 0;
      for (int a = 0; a < record.choices[48 * plane + j]; a++) begin
        if (record.allowed[48 * plane + j][a] == value) present = 1;
      end
      if (!present) begin
        if (record.choices[48 * plane + j] == 4) fail($sformatf("more than three changes to the coefficients of increment %0d during one projection", 48 * plane + j));
        else begin
          record.allowed[48 * plane + j][record.choices[48 * plane + j]] = value;
          record.choices[48 * plane + j]++;
        end
      end
    endfunction

    // configuration space
    function void write(logic [13:0] address, logic [15:0] data);
      int slot;
      int word;
      int unit;
      slot = int'(address[1:0]);
      if (address < 14'h2000) begin
        unit = int'(address[12:11]);
        word = int'(address[10:2]);
        coef[unit][word][16 * slot +: 16] = data;
        coef_known[unit][word][slot] = 1;
      end else if (address < 14'h3000) begin
        unit = int'(address[11]);
        word = int'(address[10:2]);
        proj[unit][word][16 * slot +: 16] = data;
        proj_known[unit][word][slot] = 1;
        if (word < 384) projection_changed(unit, word / 8);
      end else if (address < 14'h3800) begin
        unit = int'(address[10]);
        word = int'(address[9:2]);
        hist[unit][word][16 * slot +: 16] = data;
        hist_known[unit][word][slot] = 1;
      end else if (address < 14'h3A00) begin
        word = int'(address[8:1]);
        slot = int'(address[0]);
        golden[word][16 * slot +: 16] = data;
        golden_known[word][slot] = 1;
      end else if (address >= 14'h3C00 && address < 14'h3C20) begin
        unit = int'(address[4:0]);
        if (unit < 7) gain[0][unit] = data;
        else if (unit >= 8 && unit < 15) gain[1][unit - 8] = data;
        else if (unit == 16) control = data[1:0];
      end
    endfunction

    function logic [15:0] register_value(int unit, output logic [15:0] mask);
      mask = '1;
      if (unit < 7) return gain[0][unit];
      if (unit >= 8 && unit < 15) return gain[1][unit - 8];
      case (unit)
        16: return {14'h0000, control};
        17: begin
          mask = 16'hFFFE;
          return {12'h000, 1'b0, waiting, frame_open, 1'b0};
        end
        18: return 16'(lanes);
        19: return frames;
        20: return dropped;
        21: return invalid;
        22: return missing_last;
        23: return duplicate;
        24: begin
          if (!abandoned_exact) mask = '0;
          return 16'h0000;
        end
        25: return {7'h00, parity, 2'b00, 6'(sample_count)};
        default: return 16'h0000;
      endcase
    endfunction

    function logic [15:0] peek(logic [13:0] address, output logic [15:0] mask);
      int slot;
      int word;
      int unit;
      slot = int'(address[1:0]);
      mask = '1;
      if (address < 14'h2000) begin
        unit = int'(address[12:11]);
        word = int'(address[10:2]);
        if (!coef_known[unit][word][slot]) fail($sformatf("read of unwritten coefficient at %h", address));
        return coef[unit][word][16 * slot +: 16];
      end
      if (address < 14'h3000) begin
        unit = int'(address[11]);
        word = int'(address[10:2]);
        if (!proj_known[unit][word][slot]) fail($sformatf("read of unwritten projection coefficient at %h", address));
        return proj[unit][word][16 * slot +: 16];
      end
      if (address < 14'h3800) begin
        unit = int'(address[10]);
        word = int'(address[9:2]);
        if (!hist_known[unit][word][slot]) fail($sformatf("read of unwritten history word at %h", address));
        return hist[unit][word][16 * slot +: 16];
      end
      if (address < 14'h3A00) begin
        word = int'(address[8:1]);
        slot = int'(address[0]);
        if (!golden_known[word][slot]) fail($sformatf("read of unwritten golden word at %h", address));
        return golden[word][16 * slot +: 16];
      end
      if (address >= 14'h3C00 && address < 14'h3C20) return register_value(int'(address[4:0]), mask);
      return 16'h0000;
    endfunction

    function void read(logic [13:0] address);
      fast_entry_t entry;
      logic [15:0] data;
      logic [15:0] mask;
      data = peek(address, mask);
      entry.word = {2'b01, address, data};
      entry.mask = {16'hFFFF, mask};
      entry.tag = 0;
      entry.pass_end = 0;
      entry.start = now;
      fast_queue.push_back(entry);
    endfunction

    // slow port
    function string check_slow(logic [31:0] word);
      int number;
      logic [23:0] value;
      number = int'(word[30:24]);
      value = word[23:0];
      if (word[31] || number >= SLOW) return $sformatf("malformed slow word %h", word);

      if (current >= 0 && next_index < SLOW && number == next_index) begin
        if (allowed(records[current], number, value)) begin
          records[current].delivered++;
          next_index++;
          return "";
        end
      end

      if (number == 0) begin
        for (int r = current + 1; r < records.size(); r++) begin
          if (allowed(records[r], 0, value)) begin
            current = r;
            records[r].delivered = 1;
            next_index = 1;
            return "";
          end
        end
      end

      if (current >= 0 && next_index < SLOW && number == next_index)
        return $sformatf("slow increment %0d of window %0d: expected %h, seen %h", number, records[current].window, records[current].allowed[number][0], value);
      if (number == 0 && current + 1 < records.size())
        return $sformatf("slow increment 0 of window %0d: expected %h, seen %h", records[current + 1].window, records[current + 1].allowed[0][0], value);
      return $sformatf("slow increment %0d (%h) out of order: window %0d, next %0d, %0d windows projected", number, value, current >= 0 ? records[current].window : 0, next_index, records.size());
    endfunction

    function bit allowed(slow_record record, int number, logic [23:0] value);
      for (int a = 0; a < record.choices[number]; a++) begin
        if (record.allowed[number][a] == value) return 1;
      end
      return 0;
    endfunction

    function bit slow_complete();
      if (records.size() == 0) return 1;
      return current == records.size() - 1 && next_index == SLOW;
    endfunction

  endclass

endpackage
