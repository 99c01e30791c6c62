package cmm_ref_pkg;

  localparam int SLICES = 8;
  localparam int MAP_WORDS = 512;
  localparam int PATH_ENTRIES = 256;
  localparam int LATENCY = 13;         // launch edge to result edge
  localparam int RESET_DELAY = 4;      // rst_n sampled low at edge a clears every unit at edge a+4
  localparam int CONTROL_DELAY = 3;    // PHY-control data word to the PHY pins

  localparam bit [1:0] SET_EMPTY = 2'd0;
  localparam bit [1:0] SET_FILLING = 2'd1;
  localparam bit [1:0] SET_COMPLETE = 2'd2;

  localparam bit [1:0] KIND_CANDIDATE = 2'd0;
  localparam bit [1:0] KIND_HEADER = 2'd1;
  localparam bit [1:0] KIND_DATA = 2'd2;
  localparam bit [1:0] KIND_STATUS = 2'd3;

  localparam bit [1:0] TARGET_PATH = 2'd0;
  localparam bit [1:0] TARGET_THRESHOLD = 2'd1;
  localparam bit [1:0] TARGET_CONTROL = 2'd2;

  typedef struct {
    int        launch;
    int        due;
    bit [95:0] data;
    bit        status;
  } result_t;

  function automatic bit [7:0] saturated_increment(bit [7:0] value);
    return (value == 8'hff) ? value : value + 8'd1;
  endfunction

  // WORD BUILDERS
  function automatic bit [63:0] candidate_word(bit [3:0] event_id, bit [7:0] phi, bit [5:0] eta,
                                               bit [2:0] pt_bin, bit charge, bit [15:0] tag);
    bit [63:0] word;
    word = '0;
    word[63:62] = KIND_CANDIDATE;
    word[61:58] = event_id;
    word[57:50] = phi;
    word[49:44] = eta;
    word[43:41] = pt_bin;
    word[40] = charge;
    word[39:24] = tag;
    return word;
  endfunction

  function automatic bit [63:0] header_word(bit [1:0] target, bit [7:0] mask, bit [7:0] index);
    bit [63:0] word;
    word = '0;
    word[63:62] = KIND_HEADER;
    word[61:60] = target;
    word[59:52] = mask;
    word[51:44] = index;
    return word;
  endfunction

  function automatic bit [63:0] data_word(bit [61:0] payload);
    return {KIND_DATA, payload};
  endfunction

  function automatic bit [63:0] status_word(bit [3:0] selector, bit [15:0] tag);
    bit [63:0] word;
    word = '0;
    word[63:62] = KIND_STATUS;
    word[61:58] = selector;
    word[39:24] = tag;
    return word;
  endfunction

  function automatic bit [51:0] crossing_record(int eta_offset, int phi_offset,
                                                int em_low, int em_high, int had_low, int had_high);
    bit [51:0] record;
    record[51:46] = eta_offset[5:0];
    record[45:40] = phi_offset[5:0];
    record[39:30] = em_low[9:0];
    record[29:20] = em_high[9:0];
    record[19:10] = had_low[9:0];
    record[9:0] = had_high[9:0];
    return record;
  endfunction

  function automatic bit [7:0] path_index(bit charge, bit [2:0] pt_bin, bit [5:0] eta);
    return {charge, pt_bin, eta[5:2]};
  endfunction

  class cmm_ref_model;

    int window;

    // SLICE STATE
    bit [1:0]  set_state     [SLICES][2];
    bit [3:0]  set_event     [SLICES][2];
    int        filling_set   [SLICES];      // -1 when no frame is filling
    int        word_count    [SLICES];
    bit [63:0] map_word      [SLICES][2][MAP_WORDS];
    bit [7:0]  dropped       [SLICES];
    bit [7:0]  short_frames  [SLICES];
    bit        entry_written [SLICES][PATH_ENTRIES];
    bit        entry_valid   [SLICES][PATH_ENTRIES];
    bit [51:0] record1       [SLICES][PATH_ENTRIES];
    bit [51:0] record2       [SLICES][PATH_ENTRIES];
    bit [11:0] em_threshold  [SLICES];
    bit [11:0] had_threshold [SLICES];

    // TOP STATE
    bit        packet_open;
    bit [1:0]  packet_target;
    bit [7:0]  packet_mask;
    bit [7:0]  packet_index;
    bit        packet_has_first;
    bit [63:0] packet_first;
    bit [7:0]  orphan_data;
    bit [7:0]  abandoned;
    bit [7:0]  bad_header;
    bit [7:0]  bad_cand;

    // PHY PINS
    bit [8:0]  lane_en;                     // ctl_lane_en as driven after the last edge
    bit [3:0]  eq_boost;
    bit [8:0]  stat_lock;
    int        control_due[$];
    bit [12:0] control_value[$];

    bit [RESET_DELAY-1:0] reset_line;
    result_t   results[$];

    function new(int window_size = 3);
      window = window_size;
      reset_line = '1;
      stat_lock = 9'h1ff;
      reset_state();
      for (int s = 0; s < SLICES; s++)
        for (int set = 0; set < 2; set++)
          for (int n = 0; n < MAP_WORDS; n++)
            map_word[s][set][n] = '0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < PATH_ENTRIES; i++) begin
          entry_valid[s][i] = 0;
          record1[s][i] = '0;
          record2[s][i] = '0;
        end
    endfunction

    // RESET
    // Map words and table records stay, as the SRAM contents do.
    function void reset_state();
      for (int s = 0; s < SLICES; s++) begin
        set_state[s][0] = SET_EMPTY;
        set_state[s][1] = SET_EMPTY;
        set_event[s][0] = '0;
        set_event[s][1] = '0;
        filling_set[s] = -1;
        word_count[s] = 0;
        dropped[s] = '0;
        short_frames[s] = '0;
        em_threshold[s] = 12'hfff;
        had_threshold[s] = 12'hfff;
        for (int i = 0; i < PATH_ENTRIES; i++)
          entry_written[s][i] = 0;
      end
      packet_open = 0;
      packet_target = '0;
      packet_mask = '0;
      packet_index = '0;
      packet_has_first = 0;
      packet_first = '0;
      orphan_data = '0;
      abandoned = '0;
      bad_header = '0;
      bad_cand = '0;
      lane_en = 9'h1ff;
      eq_boost = '0;
      control_due.delete();
      control_value.delete();
    endfunction

    // ONE CLOCK EDGE
    // Call once for every edge in order, with rst_n as sampled at that edge and the
    // words that the bench offers the PHY for launch at that edge.
    function void step(int edge_number, bit rst_n, bit [8:0] valid, bit [8:0] sof, bit [575:0] data);
      bit [8:0] enabled;
      bit [8:0] live;
      bit reset_acting;

      enabled = lane_en;
      live = valid & enabled;
      stat_lock = lane_en;

      reset_acting = !reset_line[RESET_DELAY-1];
      reset_line = {reset_line[RESET_DELAY-2:0], rst_n};

      if (reset_acting) begin
        reset_state();
        while (results.size() > 0 && results[$].due >= edge_number)
          void'(results.pop_back());
      end else begin
        while (control_due.size() > 0 && control_due[0] <= edge_number) begin
          lane_en = {1'b1, control_value[0][7:0]};    // channel 8 stays enabled
          eq_boost = control_value[0][12:9];
          void'(control_due.pop_front());
          void'(control_value.pop_front());
        end
      end

      // Channel 8 goes first, because a candidate never sees a map word of its own edge.
      if (live[8])
        channel8_word(edge_number, data[8*64 +: 64]);
      for (int s = 0; s < SLICES; s++)
        if (!enabled[s])
          lane_off(s);
        else if (live[s])
          map_channel_word(s, sof[s], data[s*64 +: 64]);
    endfunction

    // A frame whose lane is switched off has lost words, so it ends short at
    // the first edge at which the PHY holds the lane off.
    function void lane_off(int s);
      if (filling_set[s] >= 0) begin
        set_state[s][filling_set[s]] = SET_EMPTY;
        short_frames[s] = saturated_increment(short_frames[s]);
        filling_set[s] = -1;
      end
    endfunction

    // MAP CHANNELS
    function void map_channel_word(int s, bit sof, bit [63:0] word);
      int set;
      if (sof) begin
        if (filling_set[s] >= 0) begin
          set_state[s][filling_set[s]] = SET_EMPTY;
          short_frames[s] = saturated_increment(short_frames[s]);
        end
        set = word[0];
        set_state[s][set] = SET_FILLING;
        set_event[s][set] = word[3:0];
        filling_set[s] = set;
        word_count[s] = 0;
      end else if (filling_set[s] < 0) begin
        dropped[s] = saturated_increment(dropped[s]);
      end else begin
        set = filling_set[s];
        map_word[s][set][word_count[s]] = word;
        if (word_count[s] == MAP_WORDS - 1) begin
          set_state[s][set] = SET_COMPLETE;
          filling_set[s] = -1;
          word_count[s] = 0;
        end else begin
          word_count[s]++;
        end
      end
    endfunction

    // CHANNEL 8
    function void channel8_word(int edge_number, bit [63:0] word);
      result_t result;

      if (word[63:62] != KIND_DATA && packet_open) begin
        abandoned = saturated_increment(abandoned);
        packet_open = 0;
      end

      case (word[63:62])
        KIND_CANDIDATE: begin
          if (word[57:50] >= 8'd240) begin
            bad_cand = saturated_increment(bad_cand);
          end else begin
            result.launch = edge_number;
            result.due = edge_number + LATENCY;
            result.data = candidate_result(word);
            result.status = 0;
            results.push_back(result);
          end
        end
        KIND_HEADER: begin
          if (word[61:60] == 2'b11) begin
            bad_header = saturated_increment(bad_header);
          end else begin
            packet_open = 1;
            packet_target = word[61:60];
            packet_mask = word[59:52];
            packet_index = word[51:44];
            packet_has_first = 0;
          end
        end
        KIND_DATA: begin
          if (!packet_open)
            orphan_data = saturated_increment(orphan_data);
          else
            packet_data(edge_number, word);
        end
        KIND_STATUS: begin
          result.launch = edge_number;
          result.due = edge_number + LATENCY;
          result.data = status_result(word);
          result.status = 1;
          results.push_back(result);
        end
      endcase
    endfunction

    function void packet_data(int edge_number, bit [63:0] word);
      case (packet_target)
        TARGET_PATH: begin
          if (!packet_has_first) begin
            packet_first = word;
            packet_has_first = 1;
          end else begin
            for (int s = 0; s < SLICES; s++)
              if (packet_mask[s]) begin
                entry_written[s][packet_index] = 1;
                entry_valid[s][packet_index] = packet_first[52];
                record1[s][packet_index] = packet_first[51:0];
                record2[s][packet_index] = word[51:0];
              end
            packet_open = 0;
          end
        end
        TARGET_THRESHOLD: begin
          for (int s = 0; s < SLICES; s++)
            if (packet_mask[s]) begin
              em_threshold[s] = word[11:0];
              had_threshold[s] = word[23:12];
            end
          packet_open = 0;
        end
        default: begin
          control_due.push_back(edge_number + CONTROL_DELAY);
          control_value.push_back(word[12:0]);
          packet_open = 0;
        end
      endcase
    endfunction

    // MATCHING
    function bit [15:0] tower(int s, int set, int eta, int column);
      int n;
      int lane;
      n = (eta / 2) * 16 + column / 2;
      lane = (column % 2) * 2 + eta % 2;
      return map_word[s][set][n][lane*16 +: 16];
    endfunction

    function void window_sums(int s, int set, int eta, int column, output bit off_map,
                              output int em_sum, output int had_sum);
      int first;
      bit [15:0] energy;
      first = (window == 3) ? -1 : 0;
      off_map = 0;
      em_sum = 0;
      had_sum = 0;
      for (int de = first; de <= 1; de++)
        for (int dc = first; dc <= 1; dc++) begin
          if (eta + de < 0 || eta + de > 63 || column + dc < 0 || column + dc > 31) begin
            off_map = 1;
          end else begin
            energy = tower(s, set, eta + de, column + dc);
            em_sum += energy[7:0];
            had_sum += energy[15:8];
          end
        end
    endfunction

    function bit [95:0] candidate_result(bit [63:0] word);
      bit [95:0] result;
      bit [3:0] event_id;
      bit [7:0] phi;
      bit [5:0] eta;
      bit [7:0] index;
      int s;
      int column;
      int set;
      bit map_miss;
      bit path_miss;
      bit [51:0] record;
      bit off_map [2];
      bit mip [2];
      int em_sum [2];
      int had_sum [2];
      bit veto;

      event_id = word[61:58];
      phi = word[57:50];
      eta = word[49:44];
      s = phi / 30;
      column = phi - 30 * s + 1;
      set = event_id[0];
      index = path_index(word[40], word[43:41], eta);

      map_miss = !(set_state[s][set] == SET_COMPLETE && set_event[s][set] == event_id);
      path_miss = !(entry_written[s][index] && entry_valid[s][index]);

      result = '0;
      result[93:90] = event_id;
      result[89:82] = phi;
      result[81:76] = eta;
      result[75:73] = word[43:41];
      result[72] = word[40];
      result[71:56] = word[39:24];
      result[53] = map_miss;
      result[52] = path_miss;
      if (map_miss || path_miss)
        return result;

      veto = 0;
      for (int k = 0; k < 2; k++) begin
        record = (k == 0) ? record1[s][index] : record2[s][index];
        window_sums(s, set, int'(eta) + int'($signed(record[51:46])), column + int'($signed(record[45:40])),
                    off_map[k], em_sum[k], had_sum[k]);
        mip[k] = !off_map[k]
                 && em_sum[k] >= int'(record[39:30]) && em_sum[k] <= int'(record[29:20])
                 && had_sum[k] >= int'(record[19:10]) && had_sum[k] <= int'(record[9:0]);
        if (em_sum[k] > int'(em_threshold[s]) || had_sum[k] > int'(had_threshold[s]))
          veto = 1;
      end

      result[94] = veto;
      result[55:54] = veto ? 2'd0 : 2'd1 + 2'(mip[0]) + 2'(mip[1]);
      result[51] = off_map[0];
      result[50] = off_map[1];
      result[49] = mip[0];
      result[48] = mip[1];
      result[47:36] = 12'(em_sum[0]);
      result[35:24] = 12'(had_sum[0]);
      result[23:12] = 12'(em_sum[1]);
      result[11:0] = 12'(had_sum[1]);
      return result;
    endfunction

    // STATUS
    function bit [47:0] status_payload(int selector);
      bit [47:0] payload;
      payload = '0;
      if (selector < SLICES) begin
        payload[7:0] = dropped[selector];
        payload[15:8] = short_frames[selector];
        payload[21:16] = {set_state[selector][0], set_event[selector][0]};
        payload[27:22] = {set_state[selector][1], set_event[selector][1]};
      end else if (selector == SLICES) begin
        payload[7:0] = orphan_data;
        payload[15:8] = abandoned;
        payload[23:16] = bad_header;
        payload[31:24] = bad_cand;
        payload[40:32] = stat_lock;
      end
      return payload;
    endfunction

    function bit [95:0] status_result(bit [63:0] word);
      bit [95:0] result;
      result = '0;
      result[95] = 1;
      result[93:90] = word[61:58];
      result[71:56] = word[39:24];
      result[47:0] = status_payload(word[61:58]);
      return result;
    endfunction

  endclass

endpackage
