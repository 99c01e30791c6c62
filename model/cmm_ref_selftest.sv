module cmm_ref_selftest;

  import cmm_ref_pkg::*;

  cmm_ref_model model;
  int edge_number;
  int failures;
  int checks;

  bit [8:0]   offer_valid;
  bit [8:0]   offer_sof;
  bit [575:0] offer_data;
  bit [63:0]  launched [int];

  localparam bit [63:0] UNIFORM_WORD = 64'h0201_0201_0201_0201;   // every tower EM 1, hadronic 2
  localparam bit [63:0] HOT_WORD = 64'h0201_02c8_3264_0201;       // word 166: (21,12) is 100/50, (20,13) is 200/2

  // OFFER AND CLOCK
  function void offer_map(int s, bit sof, bit [63:0] word);
    offer_valid[s] = 1;
    offer_sof[s] = sof;
    offer_data[s*64 +: 64] = word;
  endfunction

  function void offer8(bit [63:0] word);
    offer_valid[8] = 1;
    offer_data[8*64 +: 64] = word;
  endfunction

  function void tick(bit rst_n = 1);
    edge_number++;
    if (offer_valid[8])
      launched[edge_number] = offer_data[8*64 +: 64];
    model.step(edge_number, rst_n, offer_valid, offer_sof, offer_data);
    offer_valid = '0;
    offer_sof = '0;
    offer_data = '0;
  endfunction

  function void idle(int edges);
    repeat (edges) tick();
  endfunction

  function void load_frame(bit [7:0] slices, bit [3:0] event_id, bit hot = 0);
    for (int s = 0; s < SLICES; s++)
      if (slices[s]) offer_map(s, 1, {60'd0, event_id});
    tick();
    for (int n = 0; n < MAP_WORDS; n++) begin
      for (int s = 0; s < SLICES; s++)
        if (slices[s]) offer_map(s, 0, (hot && n == 166) ? HOT_WORD : UNIFORM_WORD);
      tick();
    end
  endfunction

  function void write_entry(bit [7:0] mask, bit [7:0] index, bit entry_valid, bit [51:0] record1, bit [51:0] record2);
    offer8(header_word(TARGET_PATH, mask, index));
    tick();
    offer8(data_word({9'd0, entry_valid, record1}));
    tick();
    offer8(data_word({10'd0, record2}));
    tick();
  endfunction

  function void write_thresholds(bit [7:0] mask, int em, int had);
    offer8(header_word(TARGET_THRESHOLD, mask, 8'd0));
    tick();
    offer8(data_word({38'd0, 12'(had), 12'(em)}));
    tick();
  endfunction

  // RESULT LOOKUP
  function bit find(int launch, output bit [95:0] data);
    foreach (model.results[i])
      if (model.results[i].launch == launch) begin
        data = model.results[i].data;
        if (model.results[i].due != launch + 13) begin
          $display("selftest: result of edge %0d due at %0d", launch, model.results[i].due);
          failures++;
        end
        return 1;
      end
    data = '0;
    return 0;
  endfunction

  function void expect_field(string name, int launch, string field, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("selftest: %s (edge %0d) %s is %0d, expected %0d", name, launch, field, got, expected);
    end
  endfunction

  function void expect_none(string name, int launch);
    bit [95:0] data;
    checks++;
    if (find(launch, data)) begin
      failures++;
      $display("selftest: %s (edge %0d) has a result, expected none", name, launch);
    end
  endfunction

  function void expect_candidate(string name, int launch, int veto, int quality, int map_miss, int path_miss,
                                 int off1, int off2, int mip1, int mip2,
                                 int em1, int had1, int em2, int had2);
    bit [95:0] r;
    bit [63:0] word;
    checks++;
    if (!find(launch, r)) begin
      failures++;
      $display("selftest: %s (edge %0d) has no result", name, launch);
      return;
    end
    word = launched[launch];
    expect_field(name, launch, "kind", r[95], 0);
    expect_field(name, launch, "event id", r[93:90], word[61:58]);
    expect_field(name, launch, "phi", r[89:82], word[57:50]);
    expect_field(name, launch, "eta", r[81:76], word[49:44]);
    expect_field(name, launch, "pT bin", r[75:73], word[43:41]);
    expect_field(name, launch, "charge", r[72], word[40]);
    expect_field(name, launch, "tag", r[71:56], word[39:24]);
    expect_field(name, launch, "veto", r[94], veto);
    expect_field(name, launch, "quality", r[55:54], quality);
    expect_field(name, launch, "map_miss", r[53], map_miss);
    expect_field(name, launch, "path_miss", r[52], path_miss);
    expect_field(name, launch, "off_map1", r[51], off1);
    expect_field(name, launch, "off_map2", r[50], off2);
    expect_field(name, launch, "mip1", r[49], mip1);
    expect_field(name, launch, "mip2", r[48], mip2);
    expect_field(name, launch, "EM sum 1", r[47:36], em1);
    expect_field(name, launch, "hadronic sum 1", r[35:24], had1);
    expect_field(name, launch, "EM sum 2", r[23:12], em2);
    expect_field(name, launch, "hadronic sum 2", r[11:0], had2);
  endfunction

  function void expect_miss(string name, int launch, int map_miss, int path_miss);
    expect_candidate(name, launch, 0, 0, map_miss, path_miss, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function void expect_status(string name, int launch, bit [47:0] payload);
    bit [95:0] r;
    bit [63:0] word;
    checks++;
    if (!find(launch, r)) begin
      failures++;
      $display("selftest: %s (edge %0d) has no result", name, launch);
      return;
    end
    word = launched[launch];
    if (r !== {1'b1, 1'b0, word[61:58], 18'd0, word[39:24], 8'd0, payload}) begin
      failures++;
      $display("selftest: %s (edge %0d) is %h, expected payload %h", name, launch, r, payload);
    end
  endfunction

  function int candidate_at(bit [3:0] event_id, int phi, int eta, int pt_bin, bit charge, bit [15:0] tag);
    offer8(candidate_word(event_id, 8'(phi), 6'(eta), 3'(pt_bin), charge, tag));
    tick();
    return edge_number;
  endfunction

  function int status_at(bit [3:0] selector, bit [15:0] tag);
    offer8(status_word(selector, tag));
    tick();
    return edge_number;
  endfunction

  // SCENARIO
  task automatic run(int window);
    int launch;
    int c;
    bit three;

    model = new(window);
    edge_number = 0;
    launched.delete();
    three = (window == 3);
    $display("selftest: WINDOW %0d", window);

    // reset, then the reset values
    repeat (4) tick(0);
    idle(3);
    launch = status_at(8, 16'h5001);
    expect_status("top status after reset", launch, 48'h01ff_0000_0000);
    launch = status_at(0, 16'h5002);
    expect_status("slice status after reset", launch, 48'h0);
    launch = status_at(12, 16'h5003);
    expect_status("status without source", launch, 48'h0);
    if (model.lane_en != 9'h1ff || model.eq_boost != 0) begin
      failures++;
      $display("selftest: PHY controls after reset %h %h", model.lane_en, model.eq_boost);
    end

    // matching on slice 0: a map with two hot towers
    load_frame(8'h01, 4'd0, 1);
    write_entry(8'h01, 8'h05, 1, crossing_record(0, 0, 100, 110, 50, 70), crossing_record(3, -2, 0, 8, 0, 1023));
    write_entry(8'h01, 8'h85, 1, crossing_record(0, 1, 0, 1023, 0, 1023), crossing_record(-20, 19, 0, 1023, 0, 1023));
    launch = candidate_at(0, 10, 20, 0, 0, 16'ha001);
    if (three) expect_candidate("hot tower, crossing (20,11)", launch, 0, 2, 0, 0, 0, 0, 1, 0, 108, 66, 9, 18);
    else       expect_candidate("hot tower, crossing (20,11)", launch, 0, 3, 0, 0, 0, 0, 1, 1, 103, 56, 4, 8);
    launch = candidate_at(0, 10, 20, 0, 1, 16'ha002);
    if (three) expect_candidate("two hot towers", launch, 0, 2, 0, 0, 0, 1, 1, 0, 307, 66, 6, 12);
    else       expect_candidate("two hot towers", launch, 0, 3, 0, 0, 0, 0, 1, 1, 302, 56, 4, 8);
    launch = candidate_at(0, 10, 24, 0, 1, 16'ha003);
    expect_miss("entry never written", launch, 0, 1);
    launch = candidate_at(1, 10, 20, 0, 0, 16'ha004);
    expect_miss("set 1 empty", launch, 1, 0);
    launch = candidate_at(2, 10, 20, 0, 0, 16'ha005);
    expect_miss("set 0 holds event 0", launch, 1, 0);
    launch = candidate_at(1, 40, 20, 0, 0, 16'ha006);
    expect_miss("slice 1, both misses", launch, 1, 1);

    // veto thresholds
    write_thresholds(8'h01, 300, 4095);
    launch = candidate_at(0, 10, 20, 0, 1, 16'ha011);
    if (three) expect_candidate("EM veto", launch, 1, 0, 0, 0, 0, 1, 1, 0, 307, 66, 6, 12);
    else       expect_candidate("EM veto", launch, 1, 0, 0, 0, 0, 0, 1, 1, 302, 56, 4, 8);
    launch = candidate_at(0, 10, 20, 0, 0, 16'ha012);
    if (three) expect_candidate("below EM veto", launch, 0, 2, 0, 0, 0, 0, 1, 0, 108, 66, 9, 18);
    else       expect_candidate("below EM veto", launch, 0, 3, 0, 0, 0, 0, 1, 1, 103, 56, 4, 8);
    write_thresholds(8'h01, 4095, 60);
    launch = candidate_at(0, 10, 20, 0, 0, 16'ha013);
    if (three) expect_candidate("hadronic veto", launch, 1, 0, 0, 0, 0, 0, 1, 0, 108, 66, 9, 18);
    else       expect_candidate("no hadronic veto", launch, 0, 3, 0, 0, 0, 0, 1, 1, 103, 56, 4, 8);
    write_thresholds(8'h01, 4095, 4095);

    // map edges and corners on slice 1, uniform map of event 1
    load_frame(8'h02, 4'd1);
    write_entry(8'h02, 8'h18, 1, crossing_record(-32, -16, 0, 1023, 0, 1023), crossing_record(31, 15, 0, 1023, 0, 1023));
    write_entry(8'h02, 8'h28, 1, crossing_record(30, 14, 0, 1023, 0, 1023), crossing_record(-31, -15, 0, 1023, 0, 1023));
    write_entry(8'h02, 8'h38, 1, crossing_record(-32, 15, 0, 1023, 0, 1023), crossing_record(31, -16, 0, 1023, 0, 1023));
    write_entry(8'h02, 8'h4a, 1, crossing_record(22, 11, 0, 1023, 0, 1023), crossing_record(23, 10, 0, 1023, 0, 1023));
    write_entry(8'h02, 8'h52, 1, crossing_record(-11, 5, 0, 1023, 0, 1023), crossing_record(22, -11, 0, 1023, 0, 1023));
    write_entry(8'h02, 8'h6f, 1, crossing_record(31, 31, 0, 1023, 0, 1023), crossing_record(-1, -15, 0, 1023, 0, 1023));
    write_entry(8'h02, 8'h71, 1, crossing_record(-7, -5, 0, 1023, 0, 1023), crossing_record(26, 12, 0, 1023, 0, 1023));

    launch = candidate_at(1, 45, 32, 1, 0, 16'hb001);
    if (three) expect_candidate("corners (0,0) and (63,31)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 4, 8, 4, 8);
    else       expect_candidate("corners (0,0) and (63,31)", launch, 0, 2, 0, 0, 0, 1, 1, 0, 4, 8, 1, 2);
    launch = candidate_at(1, 45, 32, 2, 0, 16'hb002);
    if (three) expect_candidate("inner corners (62,30) and (1,1)", launch, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("inner corners (62,30) and (1,1)", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);
    launch = candidate_at(1, 45, 32, 3, 0, 16'hb003);
    if (three) expect_candidate("corners (0,31) and (63,0)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 4, 8, 4, 8);
    else       expect_candidate("corners (0,31) and (63,0)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 2, 4, 2, 4);
    launch = candidate_at(1, 49, 40, 4, 0, 16'hb004);
    if (three) expect_candidate("edges (62,31) and (63,30)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 6, 12, 6, 12);
    else       expect_candidate("edges (62,31) and (63,30)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 2, 4, 2, 4);
    launch = candidate_at(1, 39, 10, 5, 0, 16'hb005);
    if (three) expect_candidate("outside (-1,15) and (32,-1)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 3, 6, 3, 6);
    else       expect_candidate("outside (-1,15) and (32,-1)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 2, 4, 2, 4);
    launch = candidate_at(1, 59, 63, 6, 0, 16'hb006);
    if (three) expect_candidate("far off (94,61), edge row (62,15)", launch, 0, 2, 0, 0, 1, 0, 0, 1, 0, 0, 9, 18);
    else       expect_candidate("far off (94,61), edge row (62,15)", launch, 0, 2, 0, 0, 1, 0, 0, 1, 0, 0, 4, 8);
    launch = candidate_at(1, 49, 5, 7, 0, 16'hb007);
    if (three) expect_candidate("outside (-2,15) and (31,32)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 0, 0, 3, 6);
    else       expect_candidate("outside (-2,15) and (31,32)", launch, 0, 1, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0);

    // order of map words and candidates on slice 2
    write_entry(8'h04, 8'h05, 1, crossing_record(0, 0, 0, 1023, 0, 1023), crossing_record(0, 0, 0, 1023, 0, 1023));
    load_frame(8'h04, 4'd0);
    offer8(candidate_word(0, 70, 20, 0, 0, 16'hc001));
    tick();
    launch = edge_number;
    offer_map(2, 1, 64'd2);
    tick();
    if (three) expect_candidate("header of event 2 one edge later", launch, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("header of event 2 one edge later", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);

    load_frame(8'h04, 4'd0);
    offer8(candidate_word(0, 70, 20, 0, 0, 16'hc002));
    offer_map(2, 1, 64'd2);
    tick();
    launch = edge_number;
    if (three) expect_candidate("header of event 2 at the same edge", launch, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("header of event 2 at the same edge", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);

    load_frame(8'h04, 4'd0);
    offer_map(2, 1, 64'd2);
    tick();
    launch = candidate_at(0, 70, 20, 0, 0, 16'hc003);
    expect_miss("header of event 2 one edge earlier", launch, 1, 0);

    // data word 511 one edge before and at the candidate edge
    offer_map(2, 1, 64'd0);
    tick();
    for (int n = 0; n < MAP_WORDS; n++) begin
      offer_map(2, 0, UNIFORM_WORD);
      tick();
    end
    launch = candidate_at(0, 70, 20, 0, 0, 16'hc004);
    if (three) expect_candidate("word 511 one edge earlier", launch, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("word 511 one edge earlier", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);
    offer_map(2, 1, 64'd4);
    tick();
    for (int n = 0; n < MAP_WORDS - 1; n++) begin
      offer_map(2, 0, UNIFORM_WORD);
      tick();
    end
    offer_map(2, 0, UNIFORM_WORD);
    offer8(candidate_word(4, 70, 20, 0, 0, 16'hc005));
    tick();
    launch = edge_number;
    expect_miss("word 511 at the same edge", launch, 1, 0);
    launch = candidate_at(4, 70, 20, 0, 0, 16'hc006);
    if (three) expect_candidate("event 4 complete", launch, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("event 4 complete", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);
    launch = candidate_at(0, 70, 20, 0, 0, 16'hc007);
    expect_miss("event 0 overwritten by event 4", launch, 1, 0);

    // configuration order: old entry before the packet, new entry right after it
    launch = candidate_at(4, 70, 20, 0, 0, 16'hc011);
    c = launch;
    write_entry(8'h04, 8'h05, 0, crossing_record(0, 0, 0, 1023, 0, 1023), crossing_record(0, 0, 0, 1023, 0, 1023));
    launch = candidate_at(4, 70, 20, 0, 0, 16'hc012);
    if (three) expect_candidate("before the entry write", c, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("before the entry write", c, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);
    expect_miss("right after a write with valid 0", launch, 0, 1);
    write_thresholds(8'h04, 8, 4095);
    launch = candidate_at(4, 70, 20, 0, 0, 16'hc013);
    expect_miss("thresholds do not clear path_miss", launch, 0, 1);
    write_entry(8'h04, 8'h05, 1, crossing_record(0, 0, 0, 1023, 0, 1023), crossing_record(0, 0, 0, 1023, 0, 1023));
    launch = candidate_at(4, 70, 20, 0, 0, 16'hc014);
    if (three) expect_candidate("EM threshold 8", launch, 1, 0, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("EM threshold 8 above both sums", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);
    write_thresholds(8'h00, 4095, 4095);
    launch = candidate_at(4, 70, 20, 0, 0, 16'hc015);
    if (three) expect_candidate("mask none leaves thresholds", launch, 1, 0, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("mask none leaves thresholds", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);

    // packet rules on slice 3, then the top counters
    load_frame(8'h08, 4'd1);
    offer8(data_word(62'd0));                                    // orphan 1
    tick();
    offer8(header_word(TARGET_PATH, 8'h08, 8'h09));
    tick();
    offer8(data_word({9'd0, 1'b1, 52'd0}));
    tick();
    launch = candidate_at(1, 100, 36, 0, 0, 16'hd001);           // abandoned 1, entry 9 unwritten
    expect_miss("candidate abandons the entry write", launch, 0, 1);
    offer8(data_word(62'd0));                                    // orphan 2
    tick();
    launch = candidate_at(1, 100, 36, 0, 0, 16'hd002);
    expect_miss("late second word is an orphan", launch, 0, 1);
    offer8(header_word(2'b11, 8'hff, 8'h09));                    // bad header 1
    tick();
    offer8(header_word(TARGET_PATH, 8'h08, 8'h09));
    tick();
    offer8(header_word(2'b11, 8'hff, 8'h09));                    // abandoned 2, bad header 2
    tick();
    offer8(data_word({9'd0, 1'b1, 52'd0}));                      // orphan 3
    tick();
    launch = candidate_at(1, 240, 36, 0, 0, 16'hd003);           // bad candidate 1
    expect_none("phi 240", launch);
    offer8(header_word(TARGET_THRESHOLD, 8'h08, 8'h00));
    tick();
    launch = candidate_at(1, 255, 36, 0, 0, 16'hd004);           // abandoned 3, bad candidate 2
    expect_none("phi 255", launch);
    offer8(header_word(TARGET_PATH, 8'h08, 8'h09));
    tick();
    offer8(header_word(TARGET_PATH, 8'h00, 8'h09));              // abandoned 4, empty mask
    tick();
    offer8(data_word({9'd0, 1'b1, 52'd0}));
    tick();
    offer8(data_word(62'd0));
    tick();
    launch = candidate_at(1, 100, 36, 0, 0, 16'hd005);
    expect_miss("empty mask writes nothing", launch, 0, 1);
    offer8(header_word(TARGET_PATH, 8'h08, 8'h09));
    tick();
    launch = status_at(8, 16'hd006);                              // abandoned 5
    offer8(data_word({9'd0, 1'b1, 52'd0}));                      // orphan 4
    tick();
    idle(20);
    launch = status_at(8, 16'hd007);
    expect_status("top counters", launch, {7'd0, 9'h1ff, 8'd2, 8'd2, 8'd5, 8'd4});
    write_entry(8'h08, 8'h09, 1, crossing_record(0, 0, 0, 1023, 0, 1023), crossing_record(0, 0, 0, 1023, 0, 1023));
    launch = candidate_at(1, 100, 36, 0, 0, 16'hd008);
    if (three) expect_candidate("entry used on the next edge", launch, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("entry used on the next edge", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);

    // map counters and set states on slice 4
    repeat (3) begin
      offer_map(4, 0, UNIFORM_WORD);                             // dropped 1 to 3
      tick();
    end
    offer_map(4, 1, 64'h0000_0000_0000_0703);                    // event 3, sector bits ignored
    tick();
    repeat (10) begin
      offer_map(4, 0, UNIFORM_WORD);
      tick();
    end
    offer_map(4, 1, 64'd5);                                      // short 1
    tick();
    repeat (514) begin
      offer_map(4, 0, UNIFORM_WORD);                             // dropped 4 and 5
      tick();
    end
    offer_map(4, 1, 64'd6);
    tick();
    repeat (5) begin
      offer_map(4, 0, UNIFORM_WORD);
      tick();
    end
    idle(20);
    launch = status_at(4, 16'he001);
    expect_status("slice 4 counters", launch, {20'd0, 2'd2, 4'd5, 2'd1, 4'd6, 8'd1, 8'd5});
    offer_map(4, 1, 64'd8);                                      // short 2
    tick();
    idle(20);
    launch = status_at(4, 16'he002);
    expect_status("header for the filling set", launch, {20'd0, 2'd2, 4'd5, 2'd1, 4'd8, 8'd2, 8'd5});
    launch = candidate_at(5, 130, 36, 0, 0, 16'he003);
    expect_miss("slice 4 event 5, no entry", launch, 0, 1);

    // reset of 4 edges: results up to a-10, none from a-9 to r+2
    for (int i = 0; i < 40; i++) begin
      offer8(candidate_word(0, 10, 20, 0, 0, 16'(16'hf000 + i)));
      tick(!(i >= 20 && i < 24));
      if (i == 20) c = edge_number;
    end
    if (three) expect_candidate("edge a-10", c - 10, 0, 2, 0, 0, 0, 0, 1, 0, 108, 66, 9, 18);
    else       expect_candidate("edge a-10", c - 10, 0, 3, 0, 0, 0, 0, 1, 1, 103, 56, 4, 8);
    for (int launch_edge = c - 9; launch_edge <= c + 6; launch_edge++)
      expect_none("dropped by reset", launch_edge);
    expect_miss("edge r+3", c + 7, 1, 1);
    expect_miss("edge r+4", c + 8, 1, 1);
    idle(20);
    launch = status_at(8, 16'hf101);
    expect_status("top counters after reset", launch, 48'h01ff_0000_0000);
    launch = status_at(4, 16'hf102);
    expect_status("slice 4 after reset", launch, 48'h0);

    // PHY controls reach the pins three edges after their data word, and
    // lane 8 stays enabled whatever bit 8 of the payload holds
    offer8(header_word(TARGET_CONTROL, 8'h00, 8'h00));
    tick();
    offer8(data_word({49'd0, 4'd5, 9'h0ef}));
    tick();
    c = edge_number;
    offer_map(4, 1, 64'd9);
    launch = candidate_at(5, 130, 36, 0, 0, 16'he004);
    if (model.lane_en != 9'h1ff) begin
      failures++;
      $display("selftest: lanes changed before edge %0d", c + 3);
    end
    launch = candidate_at(5, 130, 36, 0, 0, 16'he005);
    launch = candidate_at(5, 130, 36, 0, 0, 16'he006);
    if (model.lane_en != 9'h1ef || model.eq_boost != 5) begin
      failures++;
      $display("selftest: PHY controls %h %h at edge %0d", model.lane_en, model.eq_boost, edge_number);
    end
    expect_miss("launched at the control edge", launch, 1, 1);
    offer_map(4, 1, 64'd10);
    launch = candidate_at(5, 130, 36, 0, 0, 16'he007);
    expect_miss("lane 8 bit clear", launch, 1, 1);
    idle(20);
    if (model.stat_lock != 9'h1ef) begin
      failures++;
      $display("selftest: stat_lock %h", model.stat_lock);
    end
    launch = status_at(8, 16'he008);
    expect_status("status with lane 8 bit clear", launch, 48'h01ef_0000_0000);

    // the frame that was filling when its lane went off ends short, and the
    // header offered while the lane is off is lost
    launch = status_at(4, 16'he009);
    expect_status("frame cut by its lane", launch, {20'd0, 2'd0, 4'd9, 6'd0, 8'd1, 8'd0});

    // a longer reset enables the lanes again
    repeat (8) tick(0);
    launch = candidate_at(0, 10, 20, 0, 0, 16'hf103);
    launch = candidate_at(0, 10, 20, 0, 0, 16'hf104);
    c = candidate_at(0, 10, 20, 0, 0, 16'hf105);
    launch = candidate_at(0, 10, 20, 0, 0, 16'hf106);
    expect_none("edge r+2 after a long reset", c);
    expect_miss("edge r+3 after a long reset", launch, 1, 1);
    if (model.lane_en != 9'h1ff || model.eq_boost != 0) begin
      failures++;
      $display("selftest: PHY controls not reset");
    end
    idle(20);
    launch = status_at(4, 16'hf107);
    expect_status("slice 4 after the long reset", launch, 48'h0);

    // saturation
    repeat (300) begin
      offer8(data_word(62'd0));
      offer_map(6, 0, UNIFORM_WORD);
      tick();
    end
    idle(20);
    launch = status_at(8, 16'hf201);
    expect_status("orphan_data saturates", launch, {7'd0, 9'h1ff, 24'd0, 8'hff});
    launch = status_at(6, 16'hf202);
    expect_status("dropped saturates", launch, {40'd0, 8'hff});

    // event ids wrap
    load_frame(8'h01, 4'd15);
    write_entry(8'h01, 8'h05, 1, crossing_record(0, 0, 0, 1023, 0, 1023), crossing_record(0, 0, 0, 1023, 0, 1023));
    launch = candidate_at(15, 10, 20, 0, 0, 16'hf301);
    if (three) expect_candidate("event 15 in set 1", launch, 0, 3, 0, 0, 0, 0, 1, 1, 9, 18, 9, 18);
    else       expect_candidate("event 15 in set 1", launch, 0, 3, 0, 0, 0, 0, 1, 1, 4, 8, 4, 8);
    launch = candidate_at(1, 10, 20, 0, 0, 16'hf302);
    expect_miss("event 1 against event 15", launch, 1, 0);
  endtask

  initial begin
    failures = 0;
    checks = 0;
    offer_valid = '0;
    offer_sof = '0;
    offer_data = '0;
    run(3);
    run(2);
    $display("selftest: %0d checks, %0d failures", checks, failures);
    if (failures != 0 || checks == 0)
      $fatal(1, "SELFTEST FAIL");
    $display("SELFTEST PASS");
    $finish;
  end

endmodule
