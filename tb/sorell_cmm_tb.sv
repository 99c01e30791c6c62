`timescale 1ns/1ps
`ifndef CMM_WINDOW
`define CMM_WINDOW 3
`endif

module sorell_cmm_tb;

  import cmm_ref_pkg::*;
  import cmm_phy_feed_pkg::*;

  localparam int WINDOW = `CMM_WINDOW;
  localparam int REPORT_LIMIT = 30;

  class cmm_stimulus;

    localparam int QUIET = 16;           // status payloads are exact only this far from other words

    localparam int STYLE_UNIFORM = 0;    // every tower EM 1, hadronic 2
    localparam int STYLE_MIP = 1;        // towers 0 to 63
    localparam int STYLE_FULL = 2;       // towers 0 to 255
    localparam int STYLE_HOT = 3;        // towers 192 to 255, so that sums reach bit 11

    int         window;
    bit [63:0]  random_state;
    int         stimulus_errors;
    int         tag_counter;

    // SCHEDULE, ONE ENTRY PER EDGE
    bit         schedule_rst_n [$];
    bit [8:0]   schedule_valid [$];
    bit [8:0]   schedule_sof   [$];
    bit [575:0] schedule_data  [$];

    // intended outcome of directed words, checked against the prediction
    int         intent_launch [$];
    string      intent_name [$];
    int         intent_result [$];   // 1 a result, 0 none
    int         intent_map_miss [$]; // -1 for either value
    int         intent_path_miss [$];
    int         intent_veto [$];
    int         intent_mip [$];      // {mip1, mip2}, -1 for any

    // workload marks
    int         load_start;
    int         load_end;
    int         idle_start;
    int         idle_end;

    // Own generator rather than $urandom, because the gate-level runs reseed $urandom.
    function new(int window_size, int seed);
      window = window_size;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h0000_0100_0000_01b3;
      for (int i = 0; i < 8; i++) void'(random32());
      stimulus_errors = 0;
      tag_counter = 0;
      load_start = -100;
      load_end = -100;
      idle_start = -1;
      idle_end = -1;
    endfunction

    function void intend(int e, string name, int result, int map_miss = -1, int path_miss = -1, int veto = -1,
                         int mip = -1);
      intent_launch.push_back(e);
      intent_name.push_back(name);
      intent_result.push_back(result);
      intent_map_miss.push_back(map_miss);
      intent_path_miss.push_back(path_miss);
      intent_veto.push_back(veto);
      intent_mip.push_back(mip);
    endfunction

    // RANDOM NUMBERS
    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random32() % 32'd100) < percent;
    endfunction


    // SCHEDULE ACCESS
    function void ensure(int e);
      while (schedule_valid.size() <= e) begin
        schedule_rst_n.push_back(1);
        schedule_valid.push_back('0);
        schedule_sof.push_back('0);
        schedule_data.push_back('0);
      end
    endfunction

    function bit free_at(int channel, int e);
      ensure(e);
      return !schedule_valid[e][channel];
    endfunction

    function void put_word(int channel, int e, bit sof, bit [63:0] word);
      bit [8:0] valid;
      bit [8:0] starts;
      bit [575:0] data;
      ensure(e);
      if (schedule_valid[e][channel]) begin
        stimulus_errors++;
        $display("stimulus: channel %0d already used at edge %0d", channel, e);
      end
      if (channel < 8 && sof) begin
        word[63:11] = {random32(), 21'(random32())};
        word[7:4] = 4'(random32());
      end else if (channel == 8) begin
        sof = random32() >= 32'h8000_0000;
        case (word[63:62])
          KIND_CANDIDATE: word[23:0] = 24'(random32());
          KIND_HEADER:    word[43:0] = {12'(random32()), random32()};
          KIND_STATUS:    {word[57:40], word[23:0]} = {10'(random32()), random32()};
          default: ;
        endcase
      end
      valid = schedule_valid[e];
      valid[channel] = 1;
      schedule_valid[e] = valid;
      starts = schedule_sof[e];
      starts[channel] = sof;
      schedule_sof[e] = starts;
      data = schedule_data[e];
      data[channel*64 +: 64] = word;
      schedule_data[e] = data;
    endfunction

    function void hold_reset(int e, int length);
      ensure(e + length);
      for (int i = 0; i < length; i++)
        schedule_rst_n[e + i] = 0;
    endfunction

    // Reset at the start of every run. Returns the first edge at which words are processed.
    function int power_on_reset(int length);
      hold_reset(1, length);
      return length + 1 + 3;
    endfunction

    // MAP STIMULUS
    function bit [63:0] map_content(int style);
      bit [63:0] word;
      case (style)
        STYLE_UNIFORM: word = 64'h0201_0201_0201_0201;
        STYLE_MIP:     word = {random32(), random32()} & 64'h3f3f_3f3f_3f3f_3f3f;
        STYLE_HOT:     word = {random32(), random32()} | 64'hc0c0_c0c0_c0c0_c0c0;
        default:       word = {random32(), random32()};
      endcase
      return word;
    endfunction

    function int map_words(int channel, int e, int count, int gap_percent, int style);
      for (int n = 0; n < count; n++) begin
        while (gap_percent > 0 && chance(gap_percent))
          e++;
        put_word(channel, e, 0, map_content(style));
        e++;
      end
      return e;
    endfunction

    // Header at edge e and count data words after it. Returns the edge after the last word.
    function int map_frame(int channel, int e, bit [3:0] event_id, int count, int gap_percent, int style);
      put_word(channel, e, 1, {53'd0, 3'(channel), 4'd0, event_id});   // sector in bits 10:8
      return map_words(channel, e + 1, count, gap_percent, style);
    endfunction

    // The same full frame on every map channel.
    function int map_frame_everywhere(int e, bit [3:0] event_id, int style);
      bit [63:0] word;
      for (int channel = 0; channel < 8; channel++)
        put_word(channel, e, 1, {53'd0, 3'(channel), 4'd0, event_id});
      for (int n = 1; n <= 512; n++) begin
        word = map_content(style);
        for (int channel = 0; channel < 8; channel++)
          put_word(channel, e + n, 0, word);
      end
      return e + 513;
    endfunction

    // CHANNEL 8 STIMULUS
    function int next_tag();
      tag_counter++;
      return tag_counter;
    endfunction

    function int put_candidate(int e, bit [3:0] event_id, int phi, int eta, int pt_bin, bit charge);
      put_word(8, e, 0, candidate_word(event_id, 8'(phi), 6'(eta), 3'(pt_bin), charge, 16'(next_tag())));
      return e + 1;
    endfunction

    // Candidate of slice s that uses path-table entry index.
    function int put_candidate_for(int e, bit [3:0] event_id, int s, bit [7:0] index);
      int phi;
      phi = 30 * s + random_range(0, 29);
      return put_candidate(e, event_id, phi, {index[3:0], 2'(random32())}, index[6:4], index[7]);
    endfunction

    function int put_entry(int e, bit [7:0] mask, bit [7:0] index, bit valid, bit [51:0] record1, bit [51:0] record2,
                           int gap = 0);
      put_word(8, e, 0, header_word(TARGET_PATH, mask, index));
      put_word(8, e + 1, 0, data_word({9'(random32()), valid, record1}));
      put_word(8, e + 2 + gap, 0, data_word({10'(random32()), record2}));
      return e + 3 + gap;
    endfunction

    function int put_thresholds(int e, bit [7:0] mask, int em, int had);
      put_word(8, e, 0, header_word(TARGET_THRESHOLD, mask, 8'(random32())));
      put_word(8, e + 1, 0, data_word({38'(random32()), 12'(had), 12'(em)}));
      return e + 2;
    endfunction

    function int put_controls(int e, bit [8:0] lanes, bit [3:0] eq_boost);
      put_word(8, e, 0, header_word(TARGET_CONTROL, 8'(random32()), 8'(random32())));
      put_word(8, e + 1, 0, data_word({49'd0, eq_boost, lanes}));
      return e + 2;
    endfunction

    function int put_status(int e, bit [3:0] selector);
      put_word(8, e, 0, status_word(selector, 16'(next_tag())));
      return e + 1;
    endfunction

    function bit [51:0] random_record(int eta_spread, int phi_spread);
      int towers;
      int em_low;
      int had_low;
      towers = window * window;
      em_low = towers * random_range(20, 28);
      had_low = towers * random_range(20, 28);
      return crossing_record(random_range(-eta_spread, eta_spread), random_range(-phi_spread, phi_spread),
                             em_low, em_low + towers * random_range(8, 16),
                             had_low, had_low + towers * random_range(8, 16));
    endfunction

    function bit [51:0] wide_record(int eta_offset, int phi_offset);
      return crossing_record(eta_offset, phi_offset, 0, 1023, 0, 1023);
    endfunction

    // BOUNDS AND THRESHOLDS NEXT TO A SUM
    // A value from low to high, clipped to 0 to top, whose bit k is b, or -1.
    function int value_with_bit(int low, int high, int top, int k, bit b);
      int values[$];
      if (low < 0) low = 0;
      if (high > top) high = top;
      for (int v = low; v <= high; v++)
        if (v[k] == b) values.push_back(v);
      return values.size() > 0 ? values[random_range(0, values.size() - 1)] : -1;
    endfunction

    // Bounds {EM low, EM high, hadronic low, hadronic high} of one crossing with
    // sums em and had, placed so that a change of bit k in a chosen bound flips
    // the crossing's mip. Kinds 0 and 1 pass two bounds by less than 2^k, kinds 2
    // to 5 fail one bound by at most 2^k. The other bounds pass by any margin.
    function bit bounds_at_sums(int kind, int k, int em, int had, output int bound[4]);
      int size;
      size = 1 << k;
      foreach (bound[i]) bound[i] = -1;
      if (em > 1023 || had > 1023) return 0;
      bound[0] = random_range(0, em);
      bound[1] = random_range(em, 1023);
      bound[2] = random_range(0, had);
      bound[3] = random_range(had, 1023);
      case (kind)
        0: begin
          bound[0] = value_with_bit(em - size + 1, em, 1023, k, 0);
          bound[3] = value_with_bit(had, had + size - 1, 1023, k, 1);
        end
        1: begin
          bound[1] = value_with_bit(em, em + size - 1, 1023, k, 1);
          bound[2] = value_with_bit(had - size + 1, had, 1023, k, 0);
        end
        2: bound[0] = value_with_bit(em + 1, em + size, 1023, k, 1);
        3: bound[1] = value_with_bit(em - size, em - 1, 1023, k, 0);
        4: bound[2] = value_with_bit(had + 1, had + size, 1023, k, 1);
        default: bound[3] = value_with_bit(had - size, had - 1, 1023, k, 0);
      endcase
      return bound[0] >= 0 && bound[1] >= 0 && bound[2] >= 0 && bound[3] >= 0;
    endfunction

    // A crossing tower and its window's sums in a set that holds the same map in
    // every slice. The window is on the map, or with over_edge it may also be
    // cut by a map edge, which gives smaller sums.
    function void window_at(cmm_ref_model guide, int set, bit over_edge, output int eta, output int column,
                            output int em, output int had);
      bit off_map;
      eta = over_edge ? random_range(-1, 64) : random_range(window == 3 ? 1 : 0, 62);
      column = over_edge ? random_range(-1, 32) : random_range(window == 3 ? 1 : 0, 30);
      guide.window_sums(0, set, eta, column, off_map, em, had);
    endfunction

    // Pool of distinct path-table indices.
    function void pick_indices(int count, ref int pool[$]);
      bit used [256];
      int index;
      pool.delete();
      foreach (used[i]) used[i] = 0;
      while (pool.size() < count) begin
        index = random_range(0, 255);
        if (!used[index]) begin
          used[index] = 1;
          pool.push_back(index);
        end
      end
    endfunction

    // WORKLOAD
    function void build_workload();
      int e;
      int start;
      int pool[$];
      int s;
      bit [3:0] event_id;
      int block;
      int tail_end;

      e = power_on_reset(8);
      start = e;
      for (int channel = 0; channel < 8; channel++)
        void'(map_frame(channel, start, 0, 512, 0, STYLE_MIP));

      pick_indices(48, pool);
      foreach (pool[i])
        e = put_entry(e, 8'hff, 8'(pool[i]), chance(92), random_record(4, 3), random_record(6, 4));
      for (int slice = 4; slice < 8; slice++)
        e = put_thresholds(e, 8'(1 << slice), random_range(340, 420), random_range(340, 420));

      // maps on all ports and a candidate on every edge
      load_start = start + 513;
      for (int k = 1; k <= 3; k++) begin
        block = load_start + (k - 1) * 513;
        for (int channel = 0; channel < 8; channel++)
          void'(map_frame(channel, block, 4'(k), 512, 0, STYLE_MIP));
        for (int i = 0; i < 513; i++) begin
          s = random_range(0, 7);
          event_id = chance(96) ? 4'(k - 1) : 4'(k + random_range(0, 3));
          if (chance(94))
            void'(put_candidate_for(block + i, event_id, s, 8'(pool[random_range(0, pool.size() - 1)])));
          else
            void'(put_candidate_for(block + i, event_id, s, 8'(random32())));
        end
      end
      load_end = load_start + 3 * 513 - 1;

      // drain, a short frame and a truncated packet
      e = load_end + 1;
      for (int i = 0; i < 20; i++)
        e = put_candidate_for(e, 3, random_range(0, 7), 8'(pool[random_range(0, pool.size() - 1)]));
      e = put_status(e, 8);
      e = put_status(e, 0);
      tail_end = map_frame(0, e, 4, 100, 0, STYLE_MIP);
      put_word(8, e, 0, header_word(TARGET_PATH, 8'hff, 8'(pool[0])));
      put_word(8, e + 1, 0, data_word({9'd0, 1'b0, 52'(random32())}));
      idle_start = tail_end + 20;
      idle_end = idle_start + 520;

      // first words after the idle stretch
      e = idle_end + 1;
      void'(put_candidate_for(e, 3, 5, 8'(pool[0])));
      tail_end = map_frame(3, e, 5, 512, 0, STYLE_MIP);
      e = put_candidate_for(e + 1, 3, 3, 8'(pool[1]));
      e = put_candidate_for(e, 4, 0, 8'(pool[1]));
      for (int i = 0; i < 30; i++)
        e = put_candidate_for(e + random_range(0, 6), 3, random_range(0, 7), 8'(pool[random_range(0, pool.size() - 1)]));
      e = put_candidate_for(tail_end, 5, 3, 8'(pool[2]));
      e = put_candidate_for(e, 4, 3, 8'(pool[2]));

      // exact status after a quiet stretch
      e += QUIET + 4;
      for (int selector = 0; selector <= 9; selector++)
        e = put_status(e, 4'(selector)) + QUIET + 2;
    endfunction

    // RESET
    function void build_reset();
      int e;
      int start;
      int pool[$];
      int a;
      int r;
      int s;
      int extra;
      int fill_end;
      int cut_index;

      e = power_on_reset(6);
      start = e;
      for (int channel = 0; channel < 8; channel++)
        void'(map_frame(channel, start, 0, 512, 0, STYLE_MIP));
      pick_indices(16, pool);
      foreach (pool[i])
        e = put_entry(e, 8'hff, 8'(pool[i]), 1, random_record(3, 3), random_record(5, 3));
      e = put_thresholds(e, 8'h0f, 400, 400);

      // reset of the minimum length in mid-traffic
      e = start + 513;
      a = e + 150;
      r = a + 4;
      hold_reset(a, 4);
      for (int channel = 0; channel < 8; channel++) begin
        if (channel == 2)
          void'(map_frame(channel, e, 1, r + 2 - e, 0, STYLE_MIP));
        else if (channel == 5)
          void'(map_frame(channel, e, 1, r + 1 - e, 0, STYLE_MIP));
        else
          void'(map_frame(channel, e, 1, 512, 0, STYLE_MIP));
      end
      fill_end = map_frame(2, r + 3, 2, 512, 0, STYLE_MIP);
      put_word(5, r + 2, 1, 64'd3);
      void'(map_words(5, r + 3, 30, 0, STYLE_MIP));
      for (int c = e; c <= r + 12; c++)
        void'(put_candidate_for(c, 0, random_range(0, 7), 8'(pool[random_range(0, 15)])));
      intend(a - 10, "launched at a-10", 1, 0, 0);
      intend(a - 9, "launched at a-9", 0);
      intend(r + 2, "launched at r+2", 0);
      intend(r + 3, "launched at r+3", 1, 1, 1);
      e = r + 13;
      e = put_status(e, 8);

      // configuration again, and the frames that survived
      for (int i = 0; i < 8; i++)
        e = put_entry(e, 8'hff, 8'(pool[i]), 1, random_record(3, 3), random_record(5, 3));
      e = put_thresholds(e, 8'h04, 300, 4095);
      while (e < fill_end + 40) begin
        s = random_range(0, 7);
        e = put_candidate_for(e, s == 2 ? 4'd2 : 4'd0, s, 8'(pool[random_range(0, 15)]));
      end
      for (int i = 0; i < 40; i++)
        e = put_candidate_for(e, 2, 2, 8'(pool[random_range(0, 7)]));
      e = put_status(e, 2);

      // threshold packet cut by the reset of an idle design
      e = put_thresholds(e + 2, 8'h04, 4095, 4095);
      put_word(8, e, 0, header_word(TARGET_THRESHOLD, 8'hff, 8'd0));
      a = e + 60;
      r = a + 4;
      hold_reset(a, 4);
      put_word(8, r + 3, 0, candidate_word(2, 8'(60 + 10), {pool[0][3:0], 2'd1}, pool[0][6:4], pool[0][7], 16'(next_tag())));
      intend(r + 3, "idle reset, pre-reset event, entry unwritten", 1, 1, 1);
      put_word(8, r + 4, 0, data_word({38'd0, 12'd1, 12'd1}));
      e = put_entry(r + 5, 8'h04, 8'(pool[1]), 1, random_record(3, 3), random_record(3, 3));
      intend(e, "idle reset, pre-reset event, entry rewritten", 1, 1, 0);
      e = put_candidate_for(e, 2, 2, 8'(pool[1]));
      e = put_candidate_for(e, 2, 2, 8'(pool[2]));
      fill_end = map_frame(2, e, 3, 512, 0, STYLE_MIP);
      intend(fill_end, "idle reset, new event, entry written before reset", 1, 0, 1);
      e = put_candidate_for(fill_end, 3, 2, 8'(pool[2]));
      intend(e, "idle reset, new event, entry rewritten", 1, 0, 0, 0);
      e = put_candidate_for(e, 3, 2, 8'(pool[1]));
      e = put_candidate_for(e, 3, 2, 8'(pool[1]));
      e = put_status(e + QUIET + 2, 8) + QUIET + 2;
      e = put_status(e, 2) + QUIET + 2;

      // path-table packet cut by a longer reset in mid-traffic
      start = e;
      cut_index = pool[3];
      e = put_entry(e, 8'hff, 8'(pool[4]), 1, random_record(3, 3), random_record(3, 3));
      put_word(8, e, 0, header_word(TARGET_PATH, 8'hff, 8'(cut_index)));
      put_word(8, e + 1, 0, data_word({9'd0, 1'b1, 52'(random32())}));
      a = e + 12;
      extra = 7;
      r = a + 4 + extra;
      hold_reset(a, 4 + extra);
      for (int channel = 0; channel < 8; channel++)
        void'(map_frame(channel, start, 6, channel == 6 ? 512 : r + 2 - start, 0, STYLE_MIP));
      for (int c = e + 2; c < a + 20; c++)
        void'(put_candidate_for(c, 6, random_range(0, 7), 8'(pool[random_range(3, 4)])));
      for (int channel = 0; channel < 8; channel++)
        if (channel != 6) void'(map_frame(channel, r + 3, 7, 512, 0, STYLE_MIP));
      e = a + 20;
      put_word(8, e, 0, data_word({10'd0, 52'(random32())}));
      e = put_entry(e + 1, 8'hff, 8'(pool[4]), 1, random_record(3, 3), random_record(3, 3));
      e = r + 3 + 513;
      for (int i = 0; i < 24; i++) begin
        s = random_range(0, 7);
        if (s != 6) intend(e, "after a cut packet", 1, 0, i % 2);
        e = put_candidate_for(e, 7, s, 8'(i % 2 ? cut_index : pool[4]));
      end

      // counters after the resets
      e += QUIET + 2;
      for (int selector = 0; selector <= 8; selector++)
        e = put_status(e, 4'(selector)) + QUIET + 2;
    endfunction

    // FRAMES
    function void build_frames();
      int e;
      int start;
      int pool[$];
      int last_word;
      int phase_end;
      int edge_at;

      e = power_on_reset(5);
      start = e;
      pick_indices(16, pool);
      foreach (pool[i])
        e = put_entry(e, 8'hff, 8'(pool[i]), 1, random_record(3, 3), random_record(3, 3));

      // slice 0: a late frame, candidates all along
      last_word = map_frame(0, start, 0, 512, 60, STYLE_MIP) - 1;
      for (int c = e; c < last_word + 20; c += random_range(1, 5))
        if (c != last_word && c != last_word + 1)
          void'(put_candidate_for(c, 0, 0, 8'(pool[random_range(0, 15)])));
      void'(put_candidate_for(last_word, 0, 0, 8'(pool[0])));
      void'(put_candidate_for(last_word + 1, 0, 0, 8'(pool[0])));
      intend(last_word, "late frame, word 511 at the same edge", 1, 1, 0);
      intend(last_word + 1, "late frame, word 511 one edge earlier", 1, 0, 0);
      phase_end = last_word + 20;

      // slice 1: short frames and a header for the set being filled
      e = map_frame(1, start, 0, 100, 10, STYLE_MIP);
      e = map_frame(1, e + 3, 1, 50, 10, STYLE_MIP);
      e = map_frame(1, e, 2, 512, 5, STYLE_MIP);
      e = map_frame(1, e + 2, 3, 10, 0, STYLE_MIP);
      e = map_frame(1, e, 5, 512, 0, STYLE_MIP);
      if (e > phase_end) phase_end = e;

      // slice 2: three events, the third overwrites the first
      e = map_frame(2, start, 0, 512, 0, STYLE_FULL);
      e = map_frame(2, e, 1, 512, 0, STYLE_FULL);
      e = map_frame(2, e, 2, 512, 0, STYLE_FULL);
      if (e > phase_end) phase_end = e;

      // slice 3: an over-long frame
      e = map_frame(3, start, 0, 600, 0, STYLE_MIP);

      // slice 4: data before any header, then a frame and a bare header
      e = map_words(4, start, 20, 0, STYLE_MIP);
      e = map_frame(4, e, 0, 512, 0, STYLE_MIP);
      put_word(4, e + 5, 1, 64'd1);
      put_word(4, e + 9, 1, 64'd2);

      // slice 5: headers only, until short saturates
      for (int i = 0; i < 260; i++)
        put_word(5, start + i, 1, 64'(i % 16));

      // slice 6: words with no frame, until dropped saturates
      void'(map_words(6, start, 300, 0, STYLE_MIP));

      // slice 7: a frame that pauses for the quiet status below
      e = map_frame(7, start, 6, 200, 20, STYLE_MIP);

      // quiet status in the middle of the frame on slice 7
      e = phase_end + QUIET + 2;
      for (int selector = 0; selector <= 8; selector++)
        e = put_status(e, 4'(selector)) + QUIET + 2;

      // second phase
      start = e;
      e = map_words(7, start, 312, 0, STYLE_MIP);
      e = map_frame(7, e, 8, 512, 0, STYLE_MIP);
      phase_end = e;
      e = start;
      foreach (pool[i]) begin
        for (int s = 0; s < 8; s++) begin
          bit [3:0] event_id;
          case (s)
            0: event_id = 0;
            1: event_id = 4'(random_range(0, 5));
            2: event_id = 4'(random_range(0, 2));
            3: event_id = 0;
            4: event_id = 4'(random_range(0, 2));
            5: event_id = 4'(random_range(0, 15));
            6: event_id = 0;
            default: event_id = 4'(random_range(6, 8));
          endcase
          e = put_candidate_for(e + random_range(0, 3), event_id, s, 8'(pool[i]));
        end
      end
      edge_at = phase_end - 1;
      for (int i = -2; i <= 2; i++)
        if (free_at(8, edge_at + i)) void'(put_candidate_for(edge_at + i, 8, 7, 8'(pool[0])));

      // event ids wrap on slice 3
      e = map_frame(3, phase_end, 14, 512, 0, STYLE_FULL);
      e = map_frame(3, e, 15, 512, 0, STYLE_FULL);
      e = map_frame(3, e, 0, 512, 0, STYLE_FULL);
      phase_end = e;
      for (int c = phase_end - 700; c < phase_end + 20; c += 3)
        void'(put_candidate_for(c, 4'(random_range(13, 16)), 3, 8'(pool[random_range(0, 15)])));

      e = phase_end + 20 + QUIET + 2;
      for (int selector = 0; selector <= 15; selector++)
        e = put_status(e, 4'(selector)) + QUIET + 2;

      // short and dropped up to saturation on every slice
      start = e;
      for (int channel = 0; channel < 8; channel++) begin
        for (int i = 0; i < 260; i++)
          put_word(channel, start + i, 1, 64'(i % 16));
        e = map_words(channel, start + 260, 512 + 300, 0, STYLE_MIP);
      end
      e += QUIET + 2;
      for (int selector = 0; selector < 8; selector++)
        e = put_status(e, 4'(selector)) + QUIET + 2;
    endfunction

    // PACKETS
    function void build_packets();
      int e;
      int start;
      int pool[$];
      bit [7:0] index;
      int frame_end;
      bit [8:0] lane_patterns[$];

      e = power_on_reset(7);
      start = e;
      lane_patterns = '{9'h1df, 9'h1aa, 9'h155};
      for (int channel = 0; channel < 8; channel++)
        void'(map_frame(channel, start, 0, 512, 0, STYLE_MIP));
      pick_indices(24, pool);
      e = start + 513;

      // Orphans, truncated packets and interruptions. The top sends a slice the
      // words of a packet only in order, header first, so the slice's clearing of
      // its staged header on a candidate or a last word cannot show at the top
      // ports, and no case here aims at it.
      e = put_word_at(e, data_word(62'(random32())));
      e = put_word_at(e, data_word(62'(random32())));
      index = 8'(pool[0]);
      e = put_word_at(e, header_word(TARGET_PATH, 8'hff, index));
      e = put_word_at(e, data_word({9'd0, 1'b1, 52'(random32())}));
      intend(e, "candidate between the data words", 1, 0, 1);
      e = put_candidate_for(e, 0, 1, index);
      e = put_word_at(e, data_word({10'd0, 52'(random32())}));
      e = put_candidate_for(e, 0, 1, index);
      e = put_word_at(e, header_word(TARGET_PATH, 8'hff, index));
      e = put_word_at(e + 2, data_word({9'd0, 1'b1, 52'(random32())}));
      e = put_word_at(e + 1, header_word(TARGET_THRESHOLD, 8'h01, 8'd0));
      e = put_word_at(e, data_word({38'd0, 12'd200, 12'd200}));
      e = put_candidate_for(e, 0, 0, index);
      e = put_word_at(e, header_word(TARGET_PATH, 8'hff, index));
      e = put_word_at(e, data_word({9'd0, 1'b1, 52'(random32())}));
      e = put_status(e, 8);
      e = put_word_at(e, data_word({10'd0, 52'(random32())}));
      e = put_candidate_for(e, 0, 2, index);
      e = put_word_at(e, header_word(2'b11, 8'hff, index));
      e = put_word_at(e, header_word(TARGET_PATH, 8'hff, index));
      e = put_word_at(e, header_word(2'b11, 8'hff, index));
      e = put_word_at(e, data_word({9'd0, 1'b1, 52'(random32())}));
      e = put_candidate(e, 0, 240, 10, 0, 0);
      e = put_candidate(e, 0, 255, 10, 0, 0);
      e = put_word_at(e, header_word(TARGET_PATH, 8'hff, index));
      e = put_candidate(e, 0, 250, 10, 0, 0);
      e = put_word_at(e, data_word({9'd0, 1'b1, 52'(random32())}));
      e = put_word_at(e, header_word(TARGET_CONTROL, 8'h00, 8'h00));
      e = put_candidate_for(e, 0, 3, index);
      e = put_word_at(e, data_word({49'd0, 4'd9, 9'h000}));
      e = put_candidate_for(e, 0, 3, index);
      e = put_status(e + QUIET + 2, 8) + QUIET + 2;

      // masks of none, one slice and all slices, each used on the next edge
      index = 8'(pool[1]);
      e = put_entry(e, 8'h00, index, 1, random_record(3, 3), random_record(3, 3));
      for (int s = 0; s < 8; s++) begin
        intend(e, "mask none", 1, 0, 1);
        e = put_candidate_for(e, 0, s, index);
      end
      e = put_entry(e, 8'h08, index, 1, random_record(3, 3), random_record(3, 3));
      intend(e, "mask of slice 3, next edge", 1, 0, 0);
      e = put_candidate_for(e, 0, 3, index);
      for (int s = 0; s < 8; s++) begin
        intend(e, "mask of slice 3", 1, 0, s == 3 ? 0 : 1);
        e = put_candidate_for(e, 0, s, index);
      end
      e = put_entry(e, 8'hff, index, 1, random_record(3, 3), random_record(3, 3));
      intend(e, "mask of all slices, next edge", 1, 0, 0);
      e = put_candidate_for(e, 0, 6, index);
      for (int s = 0; s < 8; s++) begin
        intend(e, "mask of all slices", 1, 0, 0);
        e = put_candidate_for(e, 0, s, index);
      end
      e = put_entry(e, 8'ha5, index, 0, random_record(3, 3), random_record(3, 3));
      intend(e, "entry valid 0, next edge", 1, 0, 1);
      e = put_candidate_for(e, 0, 5, index);
      for (int s = 0; s < 8; s++) begin
        intend(e, "entry valid 0 in some slices", 1, 0, 8'ha5 >> s & 1);
        e = put_candidate_for(e, 0, s, index);
      end
      for (int i = 2; i < pool.size(); i++) begin
        e = put_entry(e, 8'(random32()) | 8'(1 << (i % 8)), 8'(pool[i]), 1, random_record(4, 4), random_record(6, 4));
        e = put_candidate_for(e, 0, i % 8, 8'(pool[i]));
      end
      e = put_thresholds(e, 8'h00, 0, 0);
      e = put_candidate_for(e, 0, 4, 8'(pool[2]));
      e = put_thresholds(e, 8'h10, 0, 4095);
      e = put_candidate_for(e, 0, 4, 8'(pool[4]));
      e = put_candidate_for(e, 0, 5, 8'(pool[5]));
      e = put_thresholds(e, 8'hff, 4095, 0);
      for (int s = 0; s < 8; s++) e = put_candidate_for(e, 0, s, 8'(pool[2 + s]));
      e = put_thresholds(e, 8'hff, 4095, 4095);
      e = put_candidate_for(e, 0, 4, 8'(pool[4]));
      for (int i = 0; i < 40; i++) begin
        int s;
        s = random_range(0, 7);
        e = put_candidate_for(e + random_range(0, 2), 0, s, 8'(pool[random_range(0, pool.size() - 1)]));
      end

      // gaps inside packets
      index = 8'(pool[3]);
      e = put_word_at(e, header_word(TARGET_PATH, 8'hff, index));
      e = put_word_at(e + 5, data_word({9'd0, 1'b1, random_record(2, 2)}));
      e = put_word_at(e + 9, data_word({10'd0, random_record(2, 2)}));
      e = put_candidate_for(e, 0, 7, index);
      e = put_word_at(e, header_word(TARGET_THRESHOLD, 8'h80, 8'd0));
      e = put_word_at(e + 30, data_word({38'd0, 12'd100, 12'd100}));
      e = put_candidate_for(e, 0, 7, index);
      e = put_status(e + QUIET + 2, 8) + QUIET + 2;

      // equaliser values and a disabled map lane
      e = put_controls(e, 9'h1ff, 4'd5);
      e = put_controls(e + 3, 9'h1ff, 4'd10);
      e = put_controls(e, 9'h1fb, 4'd15);
      frame_end = map_frame(2, e - 4, 1, 512, 0, STYLE_MIP);
      e = put_candidate_for(e + 4, 0, 2, 8'(pool[4]));
      e = put_status(e + QUIET + 2, 8) + QUIET + 2;
      e = put_controls(e + 100, 9'h1ff, 4'd0);
      e = put_candidate_for(frame_end + 5, 1, 2, 8'(pool[4]));
      e = map_frame(2, e + 10, 3, 512, 0, STYLE_MIP);
      e = put_candidate_for(e, 3, 2, 8'(pool[4]));
      e = put_candidate_for(e, 1, 2, 8'(pool[4]));
      e = put_status(e + QUIET + 2, 2) + QUIET + 2;
      e = put_status(e, 8) + QUIET + 2;

      // stat_lock with lanes off, each map lane at least once
      foreach (lane_patterns[i]) begin
        e = put_controls(e, lane_patterns[i], 4'(7 + i));
        e = put_status(e + QUIET + 2, 8) + QUIET + 2;
      end
      e = put_controls(e, 9'h1ff, 4'd0);
      e += QUIET + 2;

      // map lane off across a frame boundary: the last three words of event 4 and the
      // header and first five words of event 5 are lost
      e = put_entry(e, 8'hff, 8'(pool[2]), 1, random_record(3, 3), random_record(3, 3));
      for (int round = 0; round < 3; round++) begin
        int channel;
        int header_edge;
        channel = round == 0 ? 1 : round == 1 ? 6 : 3;
        header_edge = e;
        void'(map_frame(channel, header_edge, 4, 512, 0, STYLE_MIP));
        void'(map_frame(channel, header_edge + 513, 5, 512, 0, STYLE_MIP));
        void'(put_controls(header_edge + 505, 9'h1ff & ~(9'd1 << channel), 4'd0));
        void'(put_controls(header_edge + 514, 9'h1ff, 4'd0));
        e = header_edge + 1030;
        intend(e, "event whose frame lost its tail", 1, 1, 0);
        e = put_candidate_for(e, 4, channel, 8'(pool[2]));
        intend(e, "event whose header was lost", 1, 1, 0);
        e = put_candidate_for(e, 5, channel, 8'(pool[2]));
        e = put_status(e + QUIET + 2, 4'(channel)) + QUIET + 2;
        e = map_frame(channel, e, 4, 512, 0, STYLE_MIP);
        intend(e, "next whole frame", 1, 0, 0);
        e = put_candidate_for(e, 4, channel, 8'(pool[2]));
      end
      e += QUIET + 2;

      // counters up to saturation
      for (int i = 0; i < 300; i++) e = put_word_at(e, data_word(62'(random32())));
      for (int i = 0; i < 300; i++) e = put_word_at(e, header_word(2'(random_range(0, 2)), 8'(random32()), 8'(random32())));
      e = put_status(e, 8);
      for (int i = 0; i < 300; i++) e = put_word_at(e, header_word(2'b11, 8'(random32()), 8'(random32())));
      for (int i = 0; i < 300; i++) e = put_candidate(e, 4'(random32()), random_range(240, 255), random_range(0, 63), 0, 0);
      e = put_status(e + QUIET + 2, 8) + QUIET + 2;

      // lane 8 stays enabled whatever bit 8 of the payload holds
      e = put_controls(e, 9'h0ff, 4'd3);
      for (int i = 0; i < 10; i++) begin
        intend(e, "lane 8 bit clear", 1);
        e = put_candidate_for(e, 0, i % 8, 8'(pool[2 + i % 8]));
      end
      e = put_controls(e, 9'h000, 4'd4);
      e = put_status(e + 4, 8);
      e = put_controls(e, 9'h1ff, 4'd0);
      intend(e + 4, "lanes enabled again through channel 8", 1);
      e = put_candidate_for(e + 4, 0, 3, 8'(pool[5]));
      e = put_status(e + QUIET + 2, 8);
      hold_reset(e + 5, 4);
      e = e + 5 + 4 + 3;
      intend(e, "first word after the reset", 1, 1, 1);
      e = put_candidate_for(e, 0, 0, 8'(pool[2]));
      e = put_status(e + QUIET + 2, 8) + QUIET + 2;

      // every entry of every slice, unwritten after the reset and then written
      for (int i = 0; i < 256; i++)
        for (int s = 0; s < 8; s++) begin
          intend(e, "entry unwritten after reset", 1, 1, 1);
          e = put_candidate_for(e, 0, s, 8'(i));
        end
      for (int i = 0; i < 256; i++)
        e = put_entry(e, 8'hff, 8'(i), 1, wide_record(0, 0), wide_record(0, 0));
      for (int i = 0; i < 256; i++)
        for (int s = 0; s < 8; s++) begin
          intend(e, "entry written", 1, 1, 0);
          e = put_candidate_for(e, 0, s, 8'(i));
        end
    endfunction

    function int put_word_at(int e, bit [63:0] word);
      put_word(8, e, 0, word);
      return e + 1;
    endfunction

    // ORDER
    function void build_order();
      int e;
      int pool[$];
      int base;
      int c;
      bit [7:0] index;

      e = power_on_reset(5);
      pick_indices(8, pool);
      foreach (pool[i])
        e = put_entry(e, 8'hff, 8'(pool[i]), 1, random_record(3, 3), random_record(3, 3));
      base = 100;

      // header of event 2 one edge after, at, and one edge before the candidate
      for (int round = 0; round < 3; round++) begin
        for (int channel = 0; channel < 8; channel++)
          void'(map_frame(channel, base, 0, 512, 0, round == 1 ? STYLE_FULL : STYLE_MIP));
        for (int s = 0; s < 8; s++) begin
          c = base + 520 + 4 * s;
          void'(put_candidate_for(c, 0, s, 8'(pool[s])));
          intend(c, $sformatf("slice %0d, header of event 2 %0d edges after the candidate", s, 1 - round), 1, round == 2 ? 1 : 0, 0);
          put_word(s, c + 1 - round, 1, 64'd2);
          void'(put_candidate_for(c + 1, 0, s, 8'(pool[s])));
          void'(put_candidate_for(c + 2, 2, s, 8'(pool[s])));
        end
        base += 560;
      end

      // data word 511 one edge before and at the candidate
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 8; s++) begin
          c = base + 520 + 4 * s;
          void'(map_frame(s, c - 513 + round, 4'(2 * round), 512, 0, STYLE_MIP));
          void'(put_candidate_for(c, 4'(2 * round), s, 8'(pool[s])));
          void'(put_candidate_for(c + 1, 4'(2 * round), s, 8'(pool[s])));
          intend(c, $sformatf("slice %0d, word 511 %0d edges after the candidate", s, round - 1), 1, round, 0);
          intend(c + 1, $sformatf("slice %0d, word 511 before C+1", s), 1, 0, 0);
        end
        base += 560;
      end

      // threshold packet right after a candidate, candidate right after its data word
      e = base;
      for (int s = 0; s < 8; s++) begin
        intend(e, "candidate before a threshold packet", 1, 0, 0, 0);
        e = put_candidate_for(e, 2, s, 8'(pool[s]));
        e = put_thresholds(e, 8'(1 << s), 0, 0);
        intend(e, "candidate right after thresholds 0", 1, 0, 0, 1);
        e = put_candidate_for(e, 2, s, 8'(pool[s]));
        intend(e, "slice outside the mask", 1, 0, 0, 0);
        e = put_candidate_for(e, 2, (s + 1) % 8, 8'(pool[(s + 1) % 8]));
        e = put_thresholds(e, 8'(1 << s), 4095, 4095);
        intend(e, "candidate right after thresholds 4095", 1, 0, 0, 0);
        e = put_candidate_for(e, 2, s, 8'(pool[s]));
      end

      // path-table packet right after a candidate, candidate right after its last word
      for (int s = 0; s < 8; s++) begin
        index = 8'(pool[s]);
        e = put_candidate_for(e, 2, s, index);
        e = put_entry(e, 8'(1 << s), index, 1, random_record(6, 5), random_record(6, 5));
        e = put_candidate_for(e, 2, s, index);
        e = put_entry(e, 8'(1 << s), index, 0, random_record(6, 5), random_record(6, 5));
        intend(e, "candidate right after an entry with valid 0", 1, 0, 1);
        e = put_candidate_for(e, 2, s, index);
        e = put_entry(e, 8'hff, index, 1, random_record(6, 5), random_record(6, 5));
        e = put_candidate_for(e, 2, s, index);
      end

      // map words and candidates on the same edge in every slice
      base = e + 10;
      for (int channel = 0; channel < 8; channel++)
        void'(map_frame(channel, base, 1, 512, 0, STYLE_MIP));
      for (int c2 = base; c2 < base + 540; c2++)
        void'(put_candidate_for(c2, 4'(random_range(0, 2)), random_range(0, 7), 8'(pool[random_range(0, 7)])));
    endfunction

    // EDGES
    // Crossing towers just inside, on and outside every map edge and corner, for both crossings.
    function void build_edges();
      int e;
      int eta_list[$];
      int column_list[$];
      int eta1[$];
      int column1[$];
      int eta2[$];
      int column2[$];
      bit index_used [256];
      bit second_used [];
      int entry_index [$];
      int entry_eta [$];
      int count;
      int j;
      int low;
      int high;
      int eta;
      int found;
      int phi;
      int frame_end;
      cmm_ref_model guide;
      int pt_bin;
      bit charge;
      int tries;
      int bound [4];
      bit [51:0] record [2];
      int tower_eta [2];
      int tower_column [2];
      int em [2];
      int had [2];
      int lead;
      int em_threshold;
      int had_threshold;
      int start;
      int guided;
      int hot_event;

      eta_list = '{-3, -2, -1, 0, 1, 2, 31, 61, 62, 63, 64, 65};
      column_list = '{-2, -1, 0, 1, 2, 16, 29, 30, 31, 32, 33};
      foreach (eta_list[i])
        foreach (column_list[k]) begin
          eta1.push_back(eta_list[i]);
          column1.push_back(column_list[k]);
        end
      count = eta1.size();
      second_used = new[count];
      foreach (second_used[i]) second_used[i] = 0;
      foreach (index_used[i]) index_used[i] = 0;

      // pair every position with a second one that one candidate eta can reach
      for (int i = 0; i < count; i++) begin
        found = -1;
        for (int step = 0; step < 2 * count && found < 0; step++) begin
          j = (i * 37 + 11 + step) % count;
          if (!second_used[j] || step >= count) begin
            low = eta1[i] - 31;
            if (eta1[j] - 31 > low) low = eta1[j] - 31;
            if (low < 0) low = 0;
            high = eta1[i] + 32;
            if (eta1[j] + 32 < high) high = eta1[j] + 32;
            if (high > 63) high = 63;
            for (eta = low; eta <= high && found < 0; eta++)
              for (int sub = 0; sub < 16; sub++)
                if (!index_used[{sub[3:0], eta[5:2]}] && found < 0) begin
                  found = j;
                  index_used[{sub[3:0], eta[5:2]}] = 1;
                  entry_index.push_back({sub[3:0], eta[5:2]});
                  entry_eta.push_back(eta);
                end
          end
        end
        if (found < 0) begin
          stimulus_errors++;
          $display("stimulus: no pairing for edge case %0d", i);
          return;
        end
        second_used[found] = 1;
        eta2.push_back(eta1[found]);
        column2.push_back(column1[found]);
      end

      e = power_on_reset(5);
      for (int channel = 0; channel < 8; channel++)
        void'(map_frame(channel, e, 0, 512, 0, channel % 2 ? STYLE_FULL : STYLE_MIP));
      frame_end = map_frame_everywhere(e + 513, 1, STYLE_MIP);
      for (int i = 0; i < count; i++)
        e = put_entry(e, 8'hff, 8'(entry_index[i]), 1,
                      crossing_record(eta1[i] - entry_eta[i], column1[i] - 16, random_range(0, 200), random_range(200, 1023),
                                      random_range(0, 200), random_range(200, 1023)),
                      crossing_record(eta2[i] - entry_eta[i], column2[i] - 16, random_range(0, 200), random_range(200, 1023),
                                      random_range(0, 200), random_range(200, 1023)));
      if (e < 530) e = 530;

      // every case on two slices, candidate column 16
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < count; i++) begin
          int s;
          s = (i + pass * 3) % 8;
          phi = 30 * s + 15;
          e = put_candidate(e, 0, phi, entry_eta[i], entry_index[i][6:4], entry_index[i][7]);
        end
        if (pass == 0)
          e = put_thresholds(e, 8'h0f, 600, 700);
      end

      // windows around the crossing tower, with the candidate column at the sector edges
      e = put_thresholds(e, 8'hff, 4095, 4095);
      e = put_entry(e, 8'hff, 8'h00, 1, wide_record(0, 0), wide_record(0, -1));
      e = put_entry(e, 8'hff, 8'h01, 1, wide_record(0, 1), wide_record(-4, 0));
      e = put_entry(e, 8'hff, 8'h0f, 1, wide_record(0, 0), wide_record(3, 1));
      for (int s = 0; s < 8; s++) begin
        e = put_candidate(e, 0, 30 * s, random_range(0, 3), 0, 0);
        e = put_candidate(e, 0, 30 * s + 29, random_range(0, 3), 0, 0);
        e = put_candidate(e, 0, 30 * s, random_range(4, 7), 0, 0);
        e = put_candidate(e, 0, 30 * s + 29, random_range(60, 63), 0, 0);
      end

      // bounds next to the sums, every bound bit in both directions
      if (e < frame_end) e = frame_end;
      guide = new(window);
      for (int g = 1; g < e; g++)
        guide.step(g, schedule_rst_n[g], schedule_valid[g], schedule_sof[g], schedule_data[g]);
      guided = e;
      start = e;
      for (int k = 0; k < 10; k++)
        for (int kind = 0; kind < 6; kind++) begin
          eta = random_range(32, 35);
          pt_bin = random_range(0, 7);
          charge = random32() >= 32'h8000_0000;
          for (int crossing = 0; crossing < 2; crossing++) begin
            for (tries = 0; tries < 400; tries++) begin
              window_at(guide, 1, 0, tower_eta[crossing], tower_column[crossing], em[crossing], had[crossing]);
              if (tower_eta[crossing] - eta >= -32 && bounds_at_sums(kind, k, em[crossing], had[crossing], bound))
                break;
            end
            if (tries == 400) begin
              stimulus_errors++;
              $display("stimulus: no window for bound bit %0d, kind %0d", k, kind);
              return;
            end
            record[crossing] = crossing_record(tower_eta[crossing] - eta, tower_column[crossing] - 16,
                                               bound[0], bound[1], bound[2], bound[3]);
          end
          e = put_entry(e, 8'hff, path_index(charge, 3'(pt_bin), 6'(eta)), 1, record[0], record[1], random_range(1, 3));
          for (int s = 0; s < 8; s++) begin
            intend(e, $sformatf("bound bit %0d, kind %0d", k, kind), 1, 0, 0, 0, kind < 2 ? 3 : 0);
            e = put_candidate(e, 1, 30 * s + 15, eta, pt_bin, charge);
          end
        end

      // Hot frames into set 0 keep every slice clocked through the gaps inside the
      // entry packets above, where a slice holds the first data word.
      hot_event = 2;
      start = map_frame_everywhere(start, 4'(hot_event), STYLE_HOT);
      while (start < e) begin
        hot_event += 2;
        start = map_frame_everywhere(start, 4'(hot_event), STYLE_HOT);
      end
      for (int g = guided; g < start; g++)
        guide.step(g, schedule_rst_n[g], schedule_valid[g], schedule_sof[g], schedule_data[g]);
      e = start;

      // thresholds next to the larger sum of the hot map, which alternates between
      // the crossings
      for (int k = 0; k < 12; k++)
        for (int kind = 0; kind < 3; kind++) begin
          eta = random_range(32, 35);
          pt_bin = random_range(0, 7);
          charge = random32() >= 32'h8000_0000;
          lead = (k + kind) % 2;
          for (tries = 0; tries < 400; tries++) begin
            for (int crossing = 0; crossing < 2; crossing++)
              window_at(guide, 0, 1, tower_eta[crossing], tower_column[crossing], em[crossing], had[crossing]);
            if (tower_eta[0] - eta < -32 || tower_eta[1] - eta < -32 || tower_eta[0] - eta > 31 || tower_eta[1] - eta > 31)
              continue;
            if (em[lead] <= em[1 - lead] || had[lead] <= had[1 - lead]) continue;
            em_threshold = value_with_bit(em[lead], em[lead] + (1 << k) - 1, 4095, k, 1);
            had_threshold = value_with_bit(had[lead], had[lead] + (1 << k) - 1, 4095, k, 1);
            if (kind == 1)
              em_threshold = value_with_bit(em[1 - lead] > em[lead] - (1 << k) ? em[1 - lead] : em[lead] - (1 << k),
                                            em[lead] - 1, 4095, k, 0);
            if (kind == 2)
              had_threshold = value_with_bit(had[1 - lead] > had[lead] - (1 << k) ? had[1 - lead] : had[lead] - (1 << k),
                                             had[lead] - 1, 4095, k, 0);
            if (em_threshold >= 0 && had_threshold >= 0) break;
          end
          if (tries == 400) begin
            stimulus_errors++;
            $display("stimulus: no windows for threshold bit %0d, kind %0d", k, kind);
            return;
          end
          e = put_entry(e, 8'hff, path_index(charge, 3'(pt_bin), 6'(eta)), 1,
                        wide_record(tower_eta[0] - eta, tower_column[0] - 16),
                        wide_record(tower_eta[1] - eta, tower_column[1] - 16));
          e = put_thresholds(e, 8'hff, em_threshold, had_threshold);
          for (int s = 0; s < 8; s++) begin
            intend(e, $sformatf("threshold bit %0d, kind %0d", k, kind), 1, 0, 0, kind > 0);
            e = put_candidate(e, 4'(hot_event), 30 * s + 15, eta, pt_bin, charge);
          end
        end

      // Misses with entries whose low bounds are 0, so that a window on the map
      // would pass, and with windows off the map. Set 1 holds event 1, not 5.
      e = put_thresholds(e, 8'hff, 4095, 4095);
      e = put_entry(e, 8'hff, path_index(0, 1, 32), 1, wide_record(0, 0), wide_record(1, 1));
      e = put_entry(e, 8'hff, path_index(1, 1, 32), 1, wide_record(0, 15), wide_record(31, -16));
      e = put_entry(e, 8'hff, path_index(0, 2, 32), 0, wide_record(0, 0), wide_record(-1, 1));
      for (int s = 0; s < 8; s++) begin
        intend(e, "map_miss, windows on the map", 1, 1, 0, 0, 0);
        e = put_candidate(e, 5, 30 * s + 15, random_range(32, 35), 1, 0);
        intend(e, "map_miss, windows off the map", 1, 1, 0, 0, 0);
        e = put_candidate(e, 5, 30 * s + 15, random_range(32, 35), 1, 1);
        intend(e, "path_miss, windows on the map", 1, 0, 1, 0, 0);
        e = put_candidate(e, 1, 30 * s + 15, random_range(32, 35), 2, 0);
        intend(e, "windows off the map", 1, 0, 0, 0, 0);
        e = put_candidate(e, 1, 30 * s + 15, random_range(32, 35), 1, 1);
      end
    endfunction

    // RANDOM
    function void build_random(int length);
      int e;
      int pool[$];
      int frame_left [8];
      int gap_left [8];
      int gap_percent [8];
      bit [3:0] next_event [8];
      bit [3:0] complete_event [8];
      bit [63:0] packet_words [$];
      int idle_percent;
      int reset_at [$];
      int s;
      int pick;
      bit [7:0] mask;
      cmm_ref_model guide;
      int ready [$];
      bit [3:0] event_id;
      bit [7:0] index;

      e = power_on_reset(random_range(4, 9));
      pick_indices(24, pool);
      idle_percent = random_range(5, 45);
      for (int channel = 0; channel < 8; channel++) begin
        frame_left[channel] = 0;
        gap_left[channel] = random_range(0, 20);
        gap_percent[channel] = chance(50) ? 0 : random_range(1, 30);
        next_event[channel] = 4'(random32());
        complete_event[channel] = next_event[channel] - 1;
      end
      pick = random_range(1, 3);
      for (int i = 0; i < pick; i++)
        reset_at.push_back(random_range(e + 200, e + length - 200));
      foreach (reset_at[i])
        hold_reset(reset_at[i], random_range(4, 10));
      foreach (pool[i])
        e = put_entry(e, 8'hff, 8'(pool[i]), chance(90), random_record(6, 5), random_record(8, 6));

      // The guide is a model of its own that only steers the stimulus towards complete sets
      // and written entries. Expected results come from a separate model run.
      guide = new(window);
      for (int g = 1; g < e - 1; g++)
        guide.step(g, schedule_rst_n[g], schedule_valid[g], schedule_sof[g], schedule_data[g]);

      for (; e < length; e++) begin
        ensure(e);
        if (e > 1)
          guide.step(e - 1, schedule_rst_n[e - 1], schedule_valid[e - 1], schedule_sof[e - 1], schedule_data[e - 1]);

        // map channels
        for (int channel = 0; channel < 8; channel++) begin
          if (gap_left[channel] > 0) begin
            gap_left[channel]--;
            if (chance(1)) put_word(channel, e, 0, map_content(STYLE_MIP));
          end else if (frame_left[channel] > 0) begin
            if (!chance(gap_percent[channel])) begin
              put_word(channel, e, 0, map_content(STYLE_MIP));
              frame_left[channel]--;
              if (frame_left[channel] == 0) begin
                complete_event[channel] = next_event[channel];
                next_event[channel] = next_event[channel] + (chance(90) ? 4'd1 : 4'(random32()));
                gap_left[channel] = random_range(0, 60);
              end
            end
          end else begin
            pick = random_range(0, 99);
            put_word(channel, e, 1, {60'(random32()), next_event[channel]});
            frame_left[channel] = pick < 75 ? 512 : pick < 90 ? random_range(0, 511) : random_range(513, 530);
            if (frame_left[channel] == 0) gap_left[channel] = random_range(0, 5);
          end
        end

        // channel 8
        if (packet_words.size() > 0) begin
          if (chance(85)) begin
            put_word(8, e, 0, packet_words.pop_front());
            continue;
          end
          if (chance(30)) packet_words.delete();
          if (chance(50)) continue;
        end
        if (chance(idle_percent)) continue;
        pick = random_range(0, 99);
        if (pick < 70) begin
          s = random_range(0, 7);
          event_id = chance(85) ? complete_event[s] : 4'(random32());
          for (int set = 0; set < 2; set++)
            if (guide.set_state[s][set] == SET_COMPLETE && chance(85)) event_id = guide.set_event[s][set];
          index = 8'(chance(85) ? pool[random_range(0, pool.size() - 1)] : random32());
          ready.delete();
          foreach (pool[i])
            if (guide.entry_written[s][pool[i]] && guide.entry_valid[s][pool[i]]) ready.push_back(pool[i]);
          if (ready.size() > 0 && chance(80)) index = 8'(ready[random_range(0, ready.size() - 1)]);
          void'(put_candidate_for(e, event_id, s, index));
        end else if (pick < 80) begin
          pick = random_range(0, 99);
          mask = pick < 45 ? 8'hff : pick < 75 ? 8'(1 << random_range(0, 7)) : pick < 95 ? 8'(random32()) : 8'h00;
          put_word(8, e, 0, header_word(TARGET_PATH, mask, 8'(pool[random_range(0, pool.size() - 1)])));
          packet_words.push_back(data_word({9'd0, chance(90), random_record(6, 5)}));
          packet_words.push_back(data_word({10'd0, random_record(8, 6)}));
        end else if (pick < 85) begin
          put_word(8, e, 0, header_word(TARGET_THRESHOLD, 8'(random32()), 8'(random32())));
          packet_words.push_back(data_word({38'(random32()), 12'(chance(40) ? 4095 : random_range(250, 700)),
                                            12'(chance(40) ? 4095 : random_range(250, 700))}));
        end else if (pick < 86) begin
          put_word(8, e, 0, header_word(TARGET_CONTROL, 8'(random32()), 8'(random32())));
          packet_words.push_back(data_word({49'(random32()), 4'(random32()),
                                            chance(75) ? 9'h1ff : 9'h1ff & ~(9'd1 << random_range(0, 7))}));
        end else if (pick < 92) begin
          void'(put_status(e, 4'(random_range(0, 15))));
        end else if (pick < 94) begin
          put_word(8, e, 0, data_word(62'(random32())));
        end else if (pick < 96) begin
          put_word(8, e, 0, header_word(2'b11, 8'(random32()), 8'(random32())));
        end else begin
          void'(put_candidate(e, 4'(random32()), random_range(240, 255), random_range(0, 63), random_range(0, 7), 1'(random32())));
        end
      end

      // quiet status to close
      e += QUIET + 60;
      for (int selector = 0; selector <= 8; selector++)
        e = put_status(e, 4'(selector)) + QUIET + 2;
    endfunction

  endclass

  // DESIGN
  logic        clk;
  logic        rst_n;
  wire         result_valid;
  wire  [95:0] result_data;
  wire  [26:0] scan_out;

  sorell_cmm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .scan_en      (1'b0),
    .scan_in      (27'd0),
    .scan_out     (scan_out)
  );

  // EXPECTED, BY EDGE
  bit         expect_valid  [];
  bit [95:0]  expect_data   [];
  bit [95:0]  expect_mask   [];
  int         expect_launch [];
  bit         expect_status [];
  bit [8:0]   expect_lane   [];
  bit [3:0]   expect_eq     [];
  int         pending_launch [$];

  cmm_ref_model model;
  cmm_stimulus stimulus;
  bit [95:0]  predicted [int];
  int         intents_checked;
  int         intent_failures;
  string      test_name;
  int         seed;
  real        period_ns;
  int         last_edge;
  int         judge_from;
  int         errors;
  int         results_seen;
  int         results_expected;
  int         status_exact;
  int         max_latency;
  bit         junk_on_idle_lanes;
  bit [63:0]  junk_state;

  // workload marks
  int         load_results;
  realtime    load_start_time;
  realtime    load_end_time;
  realtime    idle_start_time;
  realtime    idle_end_time;

  function automatic bit [63:0] junk64();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  // STATUS PAYLOADS
  // A word launched within QUIET edges of a request may or may not be counted in
  // it, so a counter must lie between the values that it takes in that window, and
  // a set or stat_lock field must equal one of them. A field that no word in the
  // window changes is exact.
  bit [47:0]  status_history [];   // model payloads after each edge, nine selectors an edge

  function automatic bit status_field(int selector, int field, output string name, output int low,
                                      output int width, output bit counter);
    name = "";
    low = 0;
    width = 0;
    counter = 0;
    if (selector < 8) begin
      case (field)
        0: begin name = "dropped"; low = 0; width = 8; counter = 1; end
        1: begin name = "short"; low = 8; width = 8; counter = 1; end
        2: begin name = "set 0"; low = 16; width = 6; end
        3: begin name = "set 1"; low = 22; width = 6; end
        default: return 0;
      endcase
    end else if (selector == 8) begin
      case (field)
        0: begin name = "orphan_data"; low = 0; width = 8; counter = 1; end
        1: begin name = "abandoned"; low = 8; width = 8; counter = 1; end
        2: begin name = "bad_header"; low = 16; width = 8; counter = 1; end
        3: begin name = "bad_cand"; low = 24; width = 8; counter = 1; end
        4: begin name = "stat_lock"; low = 32; width = 9; end
        default: return 0;
      endcase
    end else begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit [47:0] status_field_bits(int selector);
    string name;
    int low;
    int width;
    bit counter;
    bit [47:0] bits;
    bits = '0;
    for (int field = 0; field < 8; field++) begin
      if (!status_field(selector, field, name, low, width, counter)) break;
      bits |= ((48'd1 << width) - 48'd1) << low;
    end
    return bits;
  endfunction

  // Returns 1 when no field changes in the window. With judge set, a field of
  // got that the window does not allow is a mismatch.
  function automatic bit status_window(int launch, int selector, bit judge, bit [47:0] got);
    string name;
    int low;
    int width;
    bit counter;
    int first;
    int last;
    int value;
    int held;
    int least;
    int most;
    bit seen;
    bit exact;
    string held_values;
    exact = 1;
    first = launch - cmm_stimulus::QUIET - 1;
    if (first < 1) first = 1;
    last = launch + cmm_stimulus::QUIET;
    if (last > last_edge) last = last_edge;
    for (int field = 0; field < 8; field++) begin
      if (!status_field(selector, field, name, low, width, counter)) break;
      value = int'((got >> low) & ((48'd1 << width) - 48'd1));
      least = 1 << width;
      most = -1;
      seen = 0;
      held_values = "";
      for (int e = first; e <= last; e++) begin
        held = int'((status_history[e * 9 + selector] >> low) & ((48'd1 << width) - 48'd1));
        if (e == first || held != int'((status_history[(e - 1) * 9 + selector] >> low) & ((48'd1 << width) - 48'd1)))
          held_values = {held_values, $sformatf(" %0h", held)};
        if (held < least) least = held;
        if (held > most) most = held;
        if (held == value) seen = 1;
      end
      if (least != most) exact = 0;
      if (judge && counter && (value < least || value > most))
        fail($sformatf("status launched at edge %0d, selector %0d: %s %0d, expected %0d to %0d", launch, selector,
                       name, value, least, most));
      else if (judge && !counter && !seen)
        fail($sformatf("status launched at edge %0d, selector %0d: %s %0h, expected one of%s", launch, selector,
                       name, value, held_values));
    end
    return exact;
  endfunction

  // EXPECTED RESULTS
  function automatic void check_intent(int i);
    int launch;
    bit [95:0] data;
    bit wrong;
    launch = stimulus.intent_launch[i];
    wrong = 0;
    if (!predicted.exists(launch)) begin
      wrong = stimulus.intent_result[i] != 0;
    end else begin
      data = predicted[launch];
      wrong = stimulus.intent_result[i] != 1
              || (stimulus.intent_map_miss[i] >= 0 && data[53] != 1'(stimulus.intent_map_miss[i]))
              || (stimulus.intent_path_miss[i] >= 0 && data[52] != 1'(stimulus.intent_path_miss[i]))
              || (stimulus.intent_veto[i] >= 0 && data[94] != 1'(stimulus.intent_veto[i]))
              || (stimulus.intent_mip[i] >= 0 && data[49:48] != 2'(stimulus.intent_mip[i]));
    end
    intents_checked++;
    if (wrong) begin
      intent_failures++;
      stimulus.stimulus_errors++;
      $display("stimulus: case \"%s\" at edge %0d is not set up as intended (%s)", stimulus.intent_name[i], launch,
               predicted.exists(launch) ? $sformatf("%h", predicted[launch]) : "no result");
    end
  endfunction

  function automatic void predict();
    int due;
    int selector;

    model = new(WINDOW);
    last_edge = stimulus.schedule_valid.size() + LATENCY + 8;
    stimulus.ensure(last_edge + 1);
    expect_valid = new[last_edge + 2];
    expect_data = new[last_edge + 2];
    expect_mask = new[last_edge + 2];
    expect_launch = new[last_edge + 2];
    expect_status = new[last_edge + 2];
    status_history = new[(last_edge + 1) * 9];
    expect_lane = new[last_edge + 2];
    expect_eq = new[last_edge + 2];
    foreach (expect_valid[e]) begin
      expect_valid[e] = 0;
      expect_data[e] = '0;
      expect_mask[e] = '1;
      expect_launch[e] = -1;
      expect_status[e] = 0;
      expect_lane[e] = '0;
      expect_eq[e] = '0;
    end

    for (int e = 1; e <= last_edge; e++) begin
      model.step(e, stimulus.schedule_rst_n[e], stimulus.schedule_valid[e], stimulus.schedule_sof[e], stimulus.schedule_data[e]);
      expect_lane[e] = model.lane_en;
      expect_eq[e] = model.eq_boost;
      for (int selector = 0; selector < 9; selector++)
        status_history[e * 9 + selector] = model.status_payload(selector);
    end

    judge_from = 1;
    for (int e = 1; e <= last_edge; e++)
      if (!stimulus.schedule_rst_n[e]) begin
        judge_from = e + RESET_DELAY;
        break;
      end

    foreach (model.results[i])
      predicted[model.results[i].launch] = model.results[i].data;
    foreach (stimulus.intent_launch[i])
      check_intent(i);

    foreach (model.results[i]) begin
      due = model.results[i].due;
      if (due > last_edge || expect_valid[due]) begin
        stimulus.stimulus_errors++;
        $display("stimulus: result due at edge %0d cannot be placed", due);
        continue;
      end
      tally(model.results[i].data);
      expect_valid[due] = 1;
      expect_data[due] = model.results[i].data;
      expect_launch[due] = model.results[i].launch;
      pending_launch.push_back(model.results[i].launch);
      results_expected++;
      if (model.results[i].status) begin
        selector = model.results[i].data[93:90];
        expect_status[due] = 1;
        expect_mask[due][47:0] = ~status_field_bits(selector);
        if (status_window(model.results[i].launch, selector, 0, '0))
          status_exact++;
      end
    end
  endfunction

  // RESULT MIX
  int tally_count [string];

  function automatic void count(string name);
    if (tally_count.exists(name)) tally_count[name]++;
    else tally_count[name] = 1;
  endfunction

  function automatic void tally(bit [95:0] data);
    if (data[95]) begin
      count("status");
      return;
    end
    count($sformatf("quality%0d", data[55:54]));
    if (data[94]) count("veto");
    if (data[53]) count("map_miss");
    if (data[52]) count("path_miss");
    if (data[51]) count("off_map1");
    if (data[50]) count("off_map2");
    if (data[49]) count("mip1");
    if (data[48]) count("mip2");
  endfunction

  function automatic string tally_text();
    string text;
    text = "";
    foreach (tally_count[name])
      text = {text, $sformatf(" %s %0d", name, tally_count[name])};
    return text;
  endfunction

  // CHECKING
  function automatic string field_report(bit [95:0] got, bit [95:0] expected, bit [95:0] mask);
    string names [$];
    int high [$];
    int low [$];
    string text;
    bit [95:0] difference;
    if (expected[95]) begin
      names = '{"kind", "zero 94", "selector", "zero 89:72", "tag", "zero 55:48", "payload"};
      high = '{95, 94, 93, 89, 71, 55, 47};
      low = '{95, 94, 90, 72, 56, 48, 0};
    end else begin
      names = '{"kind", "veto", "event id", "phi", "eta", "pT bin", "charge", "tag", "quality", "map_miss",
                "path_miss", "off_map1", "off_map2", "mip1", "mip2", "EM sum 1", "hadronic sum 1",
                "EM sum 2", "hadronic sum 2"};
      high = '{95, 94, 93, 89, 81, 75, 72, 71, 55, 53, 52, 51, 50, 49, 48, 47, 35, 23, 11};
      low = '{95, 94, 90, 82, 76, 73, 72, 56, 54, 53, 52, 51, 50, 49, 48, 36, 24, 12, 0};
    end
    difference = (got ^ expected) & mask;
    text = "";
    foreach (names[i]) begin
      bit [95:0] field_mask;
      field_mask = ((96'd1 << (high[i] - low[i] + 1)) - 96'd1) << low[i];
      if ((difference & field_mask) != 0)
        text = {text, $sformatf(" %s %0d (expected %0d)", names[i], (got & field_mask) >> low[i],
                                (expected & field_mask) >> low[i])};
    end
    return text;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s", text);
  endfunction

  function automatic void check_edge(int e);
    int latency;
    if (e < judge_from)
      return;

    if (seen_lane_en !== expect_lane[e] || seen_eq_boost !== expect_eq[e])
      fail($sformatf("edge %0d: PHY controls lanes %h eq %h, expected lanes %h eq %h", e,
                     seen_lane_en, seen_eq_boost, expect_lane[e], expect_eq[e]));

    if (result_valid === 1'b1) begin
      results_seen++;
      while (pending_launch.size() > 1 && pending_launch[0] + LATENCY < e - 8)
        void'(pending_launch.pop_front());
      if (pending_launch.size() > 0) begin
        latency = e - pending_launch.pop_front();
        if (latency > max_latency) max_latency = latency;
      end
      if (e >= stimulus.load_start + LATENCY && e <= stimulus.load_end + LATENCY)
        load_results++;
    end

    if (expect_valid[e]) begin
      if (result_valid !== 1'b1)
        fail($sformatf("edge %0d: no result for the word launched at edge %0d (%h)", e, expect_launch[e], expect_data[e]));
      else if ($isunknown(result_data) || ((result_data ^ expect_data[e]) & expect_mask[e]) != 0)
        fail($sformatf("edge %0d, launched %0d:%s", e, expect_launch[e],
                       field_report(result_data, expect_data[e], expect_mask[e])));
      else if (expect_status[e])
        void'(status_window(expect_launch[e], expect_data[e][93:90], 1, result_data[47:0]));
    end else begin
      if (result_valid !== 1'b0)
        fail($sformatf("edge %0d: result %h where none is due", e, result_data));
      else if (result_data !== '0)
        fail($sformatf("edge %0d: result_data %h while result_valid is low", e, result_data));
    end
  endfunction

  // DRIVE
  function automatic void drive(int e);
    bit [575:0] data;
    bit [8:0] sof;
    rst_n = stimulus.schedule_rst_n[e];
    data = stimulus.schedule_data[e];
    sof = stimulus.schedule_sof[e];
    if (junk_on_idle_lanes)
      for (int channel = 0; channel < 9; channel++)
        if (!stimulus.schedule_valid[e][channel]) begin
          data[channel*64 +: 64] = junk64();
          sof[channel] = junk_state[0];
        end
    feed_valid = stimulus.schedule_valid[e];
    feed_sof = sof;
    feed_data = data;
  endfunction

  // RUN
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(WINDOW, seed);

    errors = 0;
    results_seen = 0;
    results_expected = 0;
    status_exact = 0;
    intents_checked = 0;
    intent_failures = 0;
    max_latency = 0;
    load_results = 0;
    junk_state = 64'hd1b5_4a32_d192_ed03 ^ 64'(seed);
    junk_on_idle_lanes = 1;
    rst_n = 0;
    clk = 0;
    feed_valid = '0;
    feed_sof = '0;
    feed_data = '0;

    case (test_name)
      "workload": begin
        junk_on_idle_lanes = 0;
        stimulus.build_workload();
      end
      "reset":   stimulus.build_reset();
      "frames":  stimulus.build_frames();
      "packets": stimulus.build_packets();
      "order":   stimulus.build_order();
      "edges":   stimulus.build_edges();
      "random":  stimulus.build_random(5000);
      default: begin
        $display("unknown test %s", test_name);
        stimulus.stimulus_errors++;
      end
    endcase
    predict();
    $display("test %s seed %0d WINDOW %0d: %0d edges, %0d results due, %0d exact status payloads",
             test_name, seed, WINDOW, last_edge, results_expected, status_exact);
    $display("results due:%s", tally_text());
    $display("directed cases set up as intended: %0d of %0d", intents_checked - intent_failures, intents_checked);

    fork
      forever begin
        #(period_ns - $floor(period_ns * 500.0) / 1000.0) clk = 1;
        #($floor(period_ns * 500.0) / 1000.0) clk = 0;
      end
      begin
        #(period_ns * (last_edge + 200) * 1.5);
        $display("BENCH FAIL watchdog at %0t", $realtime);
        $finish;
      end
    join_none

    drive(1);
    for (int e = 1; e <= last_edge; e++) begin
      @(posedge clk);
      if (e == stimulus.load_start + LATENCY) load_start_time = $realtime;
      if (e == stimulus.load_end) load_end_time = $realtime;
      if (e == stimulus.idle_start) idle_start_time = $realtime;
      if (e == stimulus.idle_end) idle_end_time = $realtime;
      @(negedge clk);
      check_edge(e);
      drive(e + 1);
    end

    if (results_seen != results_expected)
      $display("results seen %0d, expected %0d", results_seen, results_expected);
    if (max_latency > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload") begin
      $display("FIGURE results_per_cycle %0.3f", real'(load_results) / real'(stimulus.load_end - stimulus.load_start + 1));
      $display("FIGURE load_start_ns %0.3f", load_start_time);
      $display("FIGURE load_end_ns %0.3f", load_end_time);
      $display("FIGURE idle_start_ns %0.3f", idle_start_time);
      $display("FIGURE idle_end_ns %0.3f", idle_end_time);
    end
    if (errors > REPORT_LIMIT)
      $display("%0d mismatches in all", errors);
    if (errors == 0 && stimulus.stimulus_errors == 0 && results_expected > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d stimulus errors", errors, stimulus.stimulus_errors);
    $finish;
  end

endmodule
