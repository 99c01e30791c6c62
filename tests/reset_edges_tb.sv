`timescale 1ns/1ps
`ifndef CMM_WINDOW
`define CMM_WINDOW 3
`endif

module reset_edges_tb;

  import cmm_ref_pkg::*;
  import cmm_phy_feed_pkg::*;

  localparam int WINDOW = `CMM_WINDOW;
  localparam int REPORT_LIMIT = 40;
  localparam int QUIET = 24;            // edges between a baseline status read and other channel-8 words
  localparam int LAST_KEPT = 10;        // a word launched at a-10 or earlier leaves its result
  localparam int FIRST_LOST = 9;        // a word launched from a-9 to r+2 gets none
  localparam int FIRST_TAKEN = 3;       // r+3 is the first launch edge that is processed
  localparam int SLICE_CUT = 3;         // slice fields of a status request launched at R stand after R+3
  localparam int TOP_CUT = 8;           // the top counters after R+8
  localparam int LOCK_CUT = 9;          // stat_lock as the PHY drives it after R+9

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

  // SCHEDULE, ONE ENTRY PER EDGE
  bit         schedule_rst_n [$];
  bit [8:0]   schedule_valid [$];
  bit [8:0]   schedule_sof [$];
  bit [575:0] schedule_data [$];
  int         reset_first [$];      // a, the first edge with rst_n sampled low
  int         reset_release [$];    // r, the first edge with rst_n sampled high again

  int         seed;
  int         reset_cycles;
  real        period_ns;
  bit [63:0]  random_state;
  int         tag_counter;
  int         stimulus_errors;
  int         pool [$];

  // directed outcomes, checked against the reference model before the run
  int         intent_launch [$];
  string      intent_name [$];
  int         intent_result [$];
  int         intent_map_miss [$];
  int         intent_path_miss [$];

  // status fields against an earlier read, or against a value when the base is -1
  int         relation_launch [$];
  int         relation_base [$];
  int         relation_low [$];
  int         relation_width [$];
  int         relation_step [$];
  string      relation_name [$];

  // PHY control pins at named edges
  int         control_edge [$];
  bit [8:0]   control_lanes [$];
  bit [3:0]   control_eq [$];
  string      control_name [$];
  int         control_checked;

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // SCHEDULE ACCESS
  function automatic void ensure(int e);
    while (schedule_valid.size() <= e) begin
      schedule_rst_n.push_back(1);
      schedule_valid.push_back('0);
      schedule_sof.push_back('0);
      schedule_data.push_back('0);
    end
  endfunction

  function automatic void put_word(int channel, int e, bit sof, bit [63:0] word);
    bit [8:0] valid;
    bit [8:0] starts;
    bit [575:0] data;
    ensure(e);
    if (schedule_valid[e][channel]) begin
      stimulus_errors++;
      $display("stimulus: channel %0d already used at edge %0d", channel, e);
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

  // Returns r.
  function automatic int hold_reset(int a, int length);
    ensure(a + length);
    for (int i = 0; i < length; i++)
      schedule_rst_n[a + i] = 0;
    reset_first.push_back(a);
    reset_release.push_back(a + length);
    return a + length;
  endfunction

  function automatic void intend(int launch, string name, int result, int map_miss = -1, int path_miss = -1);
    intent_launch.push_back(launch);
    intent_name.push_back(name);
    intent_result.push_back(result);
    intent_map_miss.push_back(map_miss);
    intent_path_miss.push_back(path_miss);
  endfunction

  function automatic void relate(int launch, int base, int low, int width, int step, string name);
    relation_launch.push_back(launch);
    relation_base.push_back(base);
    relation_low.push_back(low);
    relation_width.push_back(width);
    relation_step.push_back(step);
    relation_name.push_back(name);
  endfunction

  function automatic void expect_controls(int e, bit [8:0] lanes, bit [3:0] eq_boost, string name);
    control_edge.push_back(e);
    control_lanes.push_back(lanes);
    control_eq.push_back(eq_boost);
    control_name.push_back(name);
  endfunction

  // WORDS
  function automatic bit [63:0] map_content();
    return {random32(), random32()} & 64'h3f3f_3f3f_3f3f_3f3f;
  endfunction

  function automatic int map_frame(int channel, int e, bit [3:0] event_id, int count);
    put_word(channel, e, 1, {53'(random32()), 3'(channel), 4'(random32()), event_id});
    for (int n = 1; n <= count; n++)
      put_word(channel, e + n, 0, map_content());
    return e + count + 1;
  endfunction

  function automatic int map_frame_everywhere(int e, bit [3:0] event_id);
    int frame_end;
    for (int channel = 0; channel < 8; channel++)
      frame_end = map_frame(channel, e, event_id, 512);
    return frame_end;
  endfunction

  function automatic void put_candidate(int e, bit [3:0] event_id, int s, bit [7:0] index);
    bit [63:0] word;
    tag_counter++;
    word = candidate_word(event_id, 8'(30 * s + random_range(0, 29)), {index[3:0], 2'(random32())}, index[6:4],
                          index[7], 16'(tag_counter));
    word[23:0] = 24'(random32());
    put_word(8, e, random32() >= 32'h8000_0000, word);
  endfunction

  function automatic void put_status(int e, bit [3:0] selector);
    bit [63:0] word;
    tag_counter++;
    word = status_word(selector, 16'(tag_counter));
    {word[57:40], word[23:0]} = {18'(random32()), 24'(random32())};
    put_word(8, e, 0, word);
  endfunction

  function automatic void put_orphan(int e);
    put_word(8, e, 0, data_word(62'(random32())));
  endfunction

  function automatic bit [51:0] random_record();
    int em_low;
    int had_low;
    em_low = random_range(180, 300);
    had_low = random_range(180, 300);
    return crossing_record(random_range(-3, 3), random_range(-3, 3), em_low, em_low + random_range(40, 200),
                           had_low, had_low + random_range(40, 200));
  endfunction

  function automatic int put_entry(int e, bit [7:0] mask, bit [7:0] index);
    put_word(8, e, 0, header_word(TARGET_PATH, mask, index) | 64'(random32()));
    put_word(8, e + 1, 0, data_word({9'(random32()), 1'b1, random_record()}));
    put_word(8, e + 2, 0, data_word({10'(random32()), random_record()}));
    return e + 3;
  endfunction

  function automatic int put_thresholds(int e, bit [7:0] mask, int em, int had);
    put_word(8, e, 0, header_word(TARGET_THRESHOLD, mask, 8'(random32())));
    put_word(8, e + 1, 0, data_word({38'(random32()), 12'(had), 12'(em)}));
    return e + 2;
  endfunction

  // The data word goes out at e + 1.
  function automatic int put_controls(int e, bit [8:0] payload, bit [3:0] eq_boost);
    put_word(8, e, 0, header_word(TARGET_CONTROL, 8'(random32()), 8'(random32())));
    put_word(8, e + 1, 0, data_word({49'(random32()), eq_boost, payload}));
    return e + 2;
  endfunction

  function automatic bit [8:0] lanes_of(bit [8:0] payload);
    return {1'b1, payload[7:0]};
  endfunction

  // CANDIDATES ACROSS A RESET
  // Every edge from a-16 to r+8 carries a candidate of slice s. A second frame
  // fills set 1 from a-14, so the reset cuts it in mid-traffic. Candidates from
  // r+3 on ask for event 0, which matches the id that reset leaves in set 0, so
  // only the set state gives their map_miss. With a threshold of 0 no threshold
  // packet is sent, so the candidates before the reset see the values that the
  // last reset restored.
  function automatic int sweep(int e, int s, int threshold_low, int threshold_high);
    int a;
    int r;
    int frame_end;
    bit [3:0] event_id;
    string name;
    event_id = 4'(random32()) & 4'he;
    frame_end = map_frame_everywhere(e, event_id);
    foreach (pool[i])
      e = put_entry(e, 8'hff, 8'(pool[i]));
    if (threshold_low > 0)
      e = put_thresholds(e, 8'hff, random_range(threshold_low, threshold_high),
                         random_range(threshold_low, threshold_high));

    a = frame_end + 18;
    r = hold_reset(a, reset_cycles);
    for (int channel = 0; channel < 8; channel++)
      void'(map_frame(channel, a - 14, event_id + 4'd1, r + 8 - (a - 14)));

    for (int launch = a - 16; launch <= r + 8; launch++) begin
      put_candidate(launch, launch < r + FIRST_TAKEN ? event_id : 4'd0, s,
                    8'(pool[random_range(0, pool.size() - 1)]));
      name = $sformatf("slice %0d, candidate at %s", s, edge_name(launch));
      if (launch <= a - LAST_KEPT)
        intend(launch, name, 1, 0, 0);
      else if (launch < r + FIRST_TAKEN)
        intend(launch, name, 0);
      else
        intend(launch, name, 1, 1, 1);
    end
    return r + 9;
  endfunction

  // ORPHAN DATA WORDS ACROSS A RESET
  function automatic int orphans(int e);
    int base;
    int a;
    int r;
    for (int i = 0; i < 5; i++)
      put_orphan(e + i);
    base = e + 5 + QUIET;
    put_status(base, 8);
    a = base + QUIET + 11;
    r = hold_reset(a, reset_cycles);
    put_status(a - 11, 8);
    put_status(a - 10, 8);
    for (int launch = a - FIRST_LOST; launch <= r + 2; launch++)
      put_orphan(launch);
    put_status(r + 3, 8);
    for (int launch = r + 4; launch <= r + 6; launch++)
      put_orphan(launch);
    relate(a - 11, base, 0, 8, 7, "orphan_data of the request at a-11 against the read before");
    relate(a - 10, base, 0, 8, 8, "orphan_data of the request at a-10 against the read before");
    relate(r + 3, -1, 0, 8, 3, "orphan_data of the request at r+3");
    return r + 7 + QUIET;
  endfunction

  // DROPPED MAP WORDS ACROSS A RESET
  // Slices 0 and s have no frame filling, so every map word is dropped.
  function automatic int drops(int e, int s);
    int base_zero;
    int base_other;
    int a;
    int r;
    for (int i = 0; i < 4; i++)
      put_word(0, e + i, 0, map_content());
    for (int i = 0; i < 6; i++)
      put_word(s, e + i, 0, map_content());
    base_zero = e + QUIET;
    put_status(base_zero, 0);
    base_other = base_zero + QUIET;
    put_status(base_other, 4'(s));
    a = base_other + QUIET + 11;
    r = hold_reset(a, reset_cycles);
    put_status(a - 11, 4'(s));
    put_status(a - 10, 0);
    for (int launch = a - FIRST_LOST; launch <= r + 10; launch++) begin
      put_word(0, launch, 0, map_content());
      put_word(s, launch, 0, map_content());
    end
    put_status(r + 3, 0);
    put_status(r + 4, 4'(s));
    relate(a - 11, base_other, 0, 8, 2, $sformatf("dropped of slice %0d, request at a-11 against the read before", s));
    relate(a - 10, base_zero, 0, 8, 3, "dropped of slice 0, request at a-10 against the read before");
    relate(r + 3, -1, 0, 8, 4, "dropped of slice 0, request at r+3");
    relate(r + 4, -1, 0, 8, 5, $sformatf("dropped of slice %0d, request at r+4", s));
    return r + 11 + QUIET;
  endfunction

  // PHY CONTROL WRITES ACROSS A RESET
  // With late set, the last data word goes out at a+1 instead of a.
  function automatic int controls(int e, bit late);
    bit [8:0] previous;
    bit [3:0] previous_eq;
    bit [8:0] last;
    bit [3:0] last_eq;
    bit [3:0] after_eq;
    int a;
    int r;
    previous = 9'(random32()) & ~9'(1 << random_range(0, 7));
    previous_eq = 4'(random_range(1, 15));
    last = 9'(random32()) & ~9'(1 << random_range(0, 7));
    if (last[7:0] == previous[7:0]) last[7:0] = ~previous[7:0];
    last_eq = previous_eq ^ 4'(random_range(1, 15));
    if (last_eq == 0) last_eq = 4'd15;
    void'(put_controls(e, previous, previous_eq));
    a = e + 24;
    r = hold_reset(a, reset_cycles);
    put_status(a - 12, 8);
    put_status(a - FIRST_LOST, 8);
    put_status(r + FIRST_TAKEN - 1, 8);
    intend(a - FIRST_LOST, "status request at a-9", 0);
    intend(r + FIRST_TAKEN - 1, "status request at r+2", 0);
    if (late) begin
      void'(put_controls(a, last, last_eq));
      expect_controls(a + 3, lanes_of(previous), previous_eq, "data word at a+1, the earlier write still shows at a+3");
      expect_controls(a + 4, 9'h1ff, 4'd0, "data word at a+1, reset values at a+4");
      expect_controls(a + 5, 9'h1ff, 4'd0, "data word at a+1 never shows");
      expect_controls(r + 3, 9'h1ff, 4'd0, "data word at a+1, reset values at r+3");
      return r + 4 + QUIET;
    end

    void'(put_controls(a - 1, last, last_eq));
    expect_controls(a + 2, lanes_of(previous), previous_eq, "data word at a, the write before it still shows at a+2");
    expect_controls(a + 3, lanes_of(last), last_eq, "data word at a shows at a+3");
    expect_controls(a + 4, 9'h1ff, 4'd0, "reset values from a+4");
    expect_controls(r + 5, 9'h1ff, 4'd0, "reset values until the first write after reset");

    after_eq = 4'(random_range(1, 15));
    void'(put_controls(r + 3, 9'h0ff, after_eq));
    expect_controls(r + 6, 9'h1ff, 4'd0, "write after reset, data word at r+4, the edge before it shows");
    expect_controls(r + 7, 9'h1ff, after_eq, "write after reset, data word at r+4 shows at r+7 with lane 8 on");
    return r + 8 + QUIET;
  endfunction

  function automatic void build(int slice_a, int slice_b);
    int e;

    e = hold_reset(1, reset_cycles) + FIRST_TAKEN;
    while (pool.size() < 8) begin
      int index;
      bit used;
      index = random_range(0, 255);
      used = 0;
      foreach (pool[i])
        if (pool[i] == index) used = 1;
      if (!used) pool.push_back(index);
    end

    e = sweep(e, 0, 300, 420);
    e = sweep(e, slice_a, 150, 250);
    e = orphans(e);
    e = drops(e, slice_a);
    e = controls(e, 0);
    e = controls(e, 1);
    e = sweep(e, slice_b, 0, 0);

    // quiet reads of every source
    e += QUIET;
    for (int selector = 0; selector <= 9; selector++) begin
      put_status(e, 4'(selector));
      e += QUIET;
    end
  endfunction

  // EXPECTED, BY EDGE
  cmm_ref_model model;
  int         last_edge;
  int         judge_from;
  bit         expect_valid [];
  bit [95:0]  expect_data [];
  int         expect_launch [];
  bit [8:0]   expect_lane [];
  bit [3:0]   expect_eq [];
  bit [47:0]  status_history [];      // nine selectors per edge, after that edge's words
  bit [95:0]  predicted [int];
  bit [95:0]  received [int];
  int         results_expected;
  int         results_seen;
  int         mix [string];
  int         errors;

  function automatic bit cut_by_reset(int launch);
    foreach (reset_first[k])
      if (launch >= reset_first[k] - FIRST_LOST && launch <= reset_release[k] + FIRST_TAKEN - 1)
        return 1;
    return 0;
  endfunction

  function automatic string edge_name(int e);
    foreach (reset_first[k]) begin
      if (e >= reset_first[k] - 20 && e < reset_first[k])
        return $sformatf("%0d (a-%0d)", e, reset_first[k] - e);
      if (e >= reset_first[k] && e < reset_release[k])
        return $sformatf("%0d (a+%0d)", e, e - reset_first[k]);
      if (e >= reset_release[k] && e <= reset_release[k] + 20)
        return $sformatf("%0d (a+%0d, r+%0d)", e, e - reset_first[k], e - reset_release[k]);
    end
    return $sformatf("%0d", e);
  endfunction

  function automatic bit [47:0] history(int e, int selector);
    return status_history[e * 9 + selector];
  endfunction

  // payload at the cuts
  function automatic bit [95:0] status_expected(int launch, bit [63:0] word);
    bit [3:0] selector;
    bit [47:0] payload;
    bit [47:0] slice_fields;
    bit [47:0] counters;
    bit [47:0] lock;
    selector = word[61:58];
    payload = '0;
    if (selector < 8) begin
      slice_fields = history(launch + SLICE_CUT, int'(selector));
      payload[27:0] = slice_fields[27:0];
    end else if (selector == 8) begin
      counters = history(launch + TOP_CUT, 8);
      lock = history(launch + LOCK_CUT, 8);
      payload[40:0] = {lock[40:32], counters[31:0]};
    end
    return {1'b1, 1'b0, selector, 18'd0, word[39:24], 8'd0, payload};
  endfunction

  function automatic void count(string name);
    if (mix.exists(name)) mix[name]++;
    else mix[name] = 1;
  endfunction

  function automatic void tally(bit [95:0] data);
    if (data[95]) begin
      count("status");
      return;
    end
    count("candidate");
    if (data[94]) count("veto");
    if (data[53]) count("map_miss");
    if (data[52]) count("path_miss");
    if (data[51] | data[50]) count("off_map");
    if (data[49]) count("mip1");
    if (data[48]) count("mip2");
  endfunction

  function automatic void predict();
    bit [63:0] word;
    bit [575:0] words;
    bit by_rule;
    bit by_model;
    bit [95:0] data;
    bit wrong;

    last_edge = schedule_valid.size() + LATENCY + LOCK_CUT + 4;
    ensure(last_edge + 1);
    expect_valid = new[last_edge + 2];
    expect_data = new[last_edge + 2];
    expect_launch = new[last_edge + 2];
    expect_lane = new[last_edge + 2];
    expect_eq = new[last_edge + 2];
    status_history = new[(last_edge + 2) * 9];
    foreach (expect_valid[e]) begin
      expect_valid[e] = 0;
      expect_data[e] = '0;
      expect_launch[e] = -1;
    end

    model = new(WINDOW);
    for (int e = 1; e <= last_edge; e++) begin
      model.step(e, schedule_rst_n[e], schedule_valid[e], schedule_sof[e], schedule_data[e]);
      expect_lane[e] = model.lane_en;
      expect_eq[e] = model.eq_boost;
      for (int selector = 0; selector < 9; selector++)
        status_history[e * 9 + selector] = model.status_payload(selector);
    end
    foreach (model.results[i])
      predicted[model.results[i].launch] = model.results[i].data;
    judge_from = reset_first[0] + RESET_DELAY;

    // presence by the reset rule, contents by the model
    for (int launch = 1; launch + LATENCY <= last_edge; launch++) begin
      if (!schedule_valid[launch][8]) continue;
      words = schedule_data[launch];
      word = words[8*64 +: 64];
      if (word[63:62] != KIND_CANDIDATE && word[63:62] != KIND_STATUS) continue;
      if (word[63:62] == KIND_CANDIDATE && word[57:50] >= 8'd240) continue;
      by_rule = !cut_by_reset(launch);
      by_model = predicted.exists(launch);
      if (by_rule != by_model) begin
        stimulus_errors++;
        $display("stimulus: word launched at edge %s, the reset rule gives %s and the model %s",
                 edge_name(launch), by_rule ? "a result" : "none", by_model ? "a result" : "none");
      end
      if (!by_rule) continue;
      expect_valid[launch + LATENCY] = 1;
      expect_launch[launch + LATENCY] = launch;
      expect_data[launch + LATENCY] = word[63:62] == KIND_STATUS ? status_expected(launch, word) : predicted[launch];
      results_expected++;
      tally(expect_data[launch + LATENCY]);
    end

    foreach (intent_launch[i]) begin
      if (!predicted.exists(intent_launch[i])) begin
        wrong = intent_result[i] != 0;
      end else begin
        data = predicted[intent_launch[i]];
        wrong = intent_result[i] != 1
                || (intent_map_miss[i] >= 0 && data[53] != 1'(intent_map_miss[i]))
                || (intent_path_miss[i] >= 0 && data[52] != 1'(intent_path_miss[i]));
      end
      if (wrong) begin
        stimulus_errors++;
        $display("stimulus: \"%s\" at edge %s is not set up as intended", intent_name[i], edge_name(intent_launch[i]));
      end
    end
  endfunction

  // CHECKING
  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s", text);
  endfunction

  function automatic string field_report(bit [95:0] got, bit [95:0] expected);
    string names [$];
    int high [$];
    int low [$];
    string text;
    bit [95:0] field_mask;
    if (expected[95]) begin
      names = '{"kind", "bit 94", "selector", "bits 89:72", "tag", "bits 55:48", "payload"};
      high = '{95, 94, 93, 89, 71, 55, 47};
      low = '{95, 94, 90, 72, 56, 48, 0};
    end else begin
      names = '{"kind", "veto", "event id", "phi", "eta", "pT bin", "charge", "tag", "quality", "map_miss",
                "path_miss", "off_map1", "off_map2", "mip1", "mip2", "EM sum 1", "hadronic sum 1",
                "EM sum 2", "hadronic sum 2"};
      high = '{95, 94, 93, 89, 81, 75, 72, 71, 55, 53, 52, 51, 50, 49, 48, 47, 35, 23, 11};
      low = '{95, 94, 90, 82, 76, 73, 72, 56, 54, 53, 52, 51, 50, 49, 48, 36, 24, 12, 0};
    end
    text = "";
    foreach (names[i]) begin
      field_mask = ((96'd1 << (high[i] - low[i] + 1)) - 96'd1) << low[i];
      if (((got ^ expected) & field_mask) != 0)
        text = {text, $sformatf(" %s %0h (expected %0h)", names[i], (got & field_mask) >> low[i],
                                (expected & field_mask) >> low[i])};
    end
    return text;
  endfunction

  function automatic void check_edge(int e);
    int launch;
    if (e < judge_from)
      return;

    // control pins
    foreach (control_edge[i])
      if (control_edge[i] == e) begin
        control_checked++;
        if (seen_lane_en !== control_lanes[i] || seen_eq_boost !== control_eq[i])
          fail($sformatf("edge %s, %s: lanes %h eq %0d, expected lanes %h eq %0d", edge_name(e), control_name[i],
                         seen_lane_en, seen_eq_boost, control_lanes[i], control_eq[i]));
      end
    if (seen_lane_en !== expect_lane[e] || seen_eq_boost !== expect_eq[e])
      fail($sformatf("edge %s: PHY controls lanes %h eq %0d, expected lanes %h eq %0d", edge_name(e),
                     seen_lane_en, seen_eq_boost, expect_lane[e], expect_eq[e]));

    // result port
    launch = e - LATENCY;
    if (expect_valid[e]) begin
      if (result_valid !== 1'b1) begin
        fail($sformatf("edge %s: no result for the word launched at edge %s", edge_name(e), edge_name(launch)));
      end else begin
        results_seen++;
        received[launch] = result_data;
        if (result_data !== expect_data[e])
          fail($sformatf("edge %s, word launched at edge %s:%s", edge_name(e), edge_name(launch),
                         field_report(result_data, expect_data[e])));
      end
    end else if (result_valid !== 1'b0) begin
      fail($sformatf("edge %s: result %h where none is due (launch edge %s)", edge_name(e), result_data,
                     edge_name(launch)));
    end else if (result_data !== '0) begin
      fail($sformatf("edge %s: result_data %h while result_valid is low", edge_name(e), result_data));
    end
  endfunction

  function automatic int field_of(bit [95:0] data, int low, int width);
    return int'((data >> low) & ((96'd1 << width) - 96'd1));
  endfunction

  function automatic void check_relations();
    int got;
    int base;
    foreach (relation_launch[i]) begin
      if (!received.exists(relation_launch[i]) || (relation_base[i] >= 0 && !received.exists(relation_base[i]))) begin
        fail($sformatf("%s: no status result to compare", relation_name[i]));
        continue;
      end
      got = field_of(received[relation_launch[i]], relation_low[i], relation_width[i]);
      base = relation_base[i] >= 0 ? field_of(received[relation_base[i]], relation_low[i], relation_width[i]) : 0;
      if (got != base + relation_step[i])
        fail($sformatf("%s: %0d, expected %0d + %0d", relation_name[i], got, base, relation_step[i]));
    end
  endfunction

  // DRIVE
  function automatic void drive(int e);
    bit [575:0] data;
    bit [8:0] sof;
    rst_n = schedule_rst_n[e];
    data = schedule_data[e];
    sof = schedule_sof[e];
    for (int channel = 0; channel < 9; channel++)
      if (!schedule_valid[e][channel]) begin
        data[channel*64 +: 64] = {random32(), random32()};
        sof[channel] = random_state[0];
      end
    feed_valid = schedule_valid[e];
    feed_sof = sof;
    feed_data = data;
  endfunction

  // RUN
  int other_slices [4][2] = '{'{7, 3}, '{1, 5}, '{2, 6}, '{4, 7}};
  int pair;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reset_cycles = 4;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    random_state = 64'h2545_f491_4f6c_dd1d ^ 64'(seed) * 64'h0000_0100_0000_01b3;
    for (int i = 0; i < 8; i++) void'(random32());
    pair = ((seed - 1) % 4 + 4) % 4;

    errors = 0;
    stimulus_errors = 0;
    results_expected = 0;
    results_seen = 0;
    control_checked = 0;
    tag_counter = 0;
    rst_n = 0;
    clk = 0;
    feed_valid = '0;
    feed_sof = '0;
    feed_data = '0;

    if (reset_cycles < 4) begin
      stimulus_errors++;
      $display("stimulus: reset of %0d cycles is below the minimum of 4", reset_cycles);
    end
    build(other_slices[pair][0], other_slices[pair][1]);
    predict();
    $display("seed %0d, reset %0d cycles, slices 0, %0d and %0d: %0d edges, %0d resets, %0d results due", seed,
             reset_cycles, other_slices[pair][0], other_slices[pair][1], last_edge,
             reset_first.size(), results_expected);
    begin
      string text;
      text = "";
      foreach (mix[name])
        text = {text, $sformatf(" %s %0d", name, mix[name])};
      $display("results due:%s", text);
    end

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
      @(negedge clk);
      check_edge(e);
      drive(e + 1);
    end

    check_relations();
    if (control_checked != control_edge.size())
      fail($sformatf("%0d of %0d control pin checks ran", control_checked, control_edge.size()));
    if (results_seen != results_expected)
      $display("results seen %0d, expected %0d", results_seen, results_expected);
    $display("status relations %0d, control pin checks %0d, directed words %0d", relation_launch.size(),
             control_edge.size(), intent_launch.size());
    if (errors > REPORT_LIMIT)
      $display("%0d mismatches in all", errors);
    if (errors == 0 && stimulus_errors == 0 && results_expected > 0 && results_seen == results_expected)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d stimulus errors", errors, stimulus_errors);
    $finish;
  end

endmodule
