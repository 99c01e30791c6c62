// Configuration-packet decoder, PHY control registers and status requests.
`default_nettype none

module cmm_cfg (
  input  wire         clk,
  input  wire         tree_rst_n,
  input  wire         scan_en,

  // channel 8 after the PHY interface
  input  wire         word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  word,             // path index and table payload are read by the slices
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         cand_drop,

  // status sources
  input  wire [63:0]  stat_dropped,     // eight bits per slice
  input  wire [63:0]  stat_short,
  input  wire [47:0]  stat_set0,        // six bits per slice
  input  wire [47:0]  stat_set1,
  input  wire [8:0]   stat_lock,

  // packet forwarding to the distributor
  output reg  [7:0]   packet_slices,
  output reg  [1:0]   packet_kind,

  // PHY control
  output reg  [8:0]   lane_en,
  output reg  [3:0]   eq_boost,

  // status result, in the slot of a slice result
  output wire         status_valid,
  output wire [95:0]  status_data
);

  localparam [1:0] KIND_CANDIDATE = 2'b00;
  localparam [1:0] KIND_HEADER = 2'b01;
  localparam [1:0] KIND_DATA = 2'b10;
  localparam [1:0] KIND_STATUS = 2'b11;

  localparam [1:0] TARGET_PATH = 2'b00;
  localparam [1:0] TARGET_THRESHOLD = 2'b01;
  localparam [1:0] TARGET_CONTROL = 2'b10;
  localparam [1:0] TARGET_RESERVED = 2'b11;

  localparam [1:0] BUS_HEADER = 2'b01;
  localparam [1:0] BUS_DATA = 2'b10;
  localparam [1:0] BUS_LAST = 2'b11;

  localparam STATUS_STAGES = 9;         // edges 2 to 10, the result register is edge 11

  // RESET LEAF
  reg leaf_rst_n;

  always @(posedge clk)
    leaf_rst_n <= tree_rst_n;

  // WORD DECODE
  wire [1:0] kind = word[63:62];
  wire       is_candidate = word_valid & (kind == KIND_CANDIDATE);
  wire       is_header = word_valid & (kind == KIND_HEADER);
  wire       is_data = word_valid & (kind == KIND_DATA);
  wire       is_status = word_valid & (kind == KIND_STATUS);
  wire [1:0] header_target = word[61:60];
  wire [7:0] header_mask = word[59:52];

  // PACKET STATE
  reg       packet_open;
  reg [1:0] packet_target;
  reg [7:0] packet_mask;
  reg       packet_second;              // next data word is the second of a path-table packet

  wire header_bad = is_header & (header_target == TARGET_RESERVED);
  wire abandon = packet_open & (is_candidate | is_header | is_status);
  wire orphan = is_data & ~packet_open;
  wire beat = is_data & packet_open;
  wire last_beat = beat & ((packet_target != TARGET_PATH) | packet_second);
  wire control_commit = beat & (packet_target == TARGET_CONTROL);

  // SLICE FORWARDING
  wire header_to_slices = is_header & ((header_target == TARGET_PATH) | (header_target == TARGET_THRESHOLD));
  wire beat_to_slices = beat & (packet_target != TARGET_CONTROL);

  always @* begin
    packet_slices = 8'd0;
    packet_kind = BUS_HEADER;
    if (header_to_slices)
      packet_slices = header_mask;
    if (beat_to_slices) begin
      packet_slices = packet_mask;
      packet_kind = last_beat ? BUS_LAST : BUS_DATA;
    end
  end

  // COUNTERS AND CONTROL REGISTERS
  reg [7:0] orphan_data;
  reg [7:0] abandoned;
  reg [7:0] bad_header;
  reg [7:0] bad_cand;

  function [7:0] saturated_increment;
    input [7:0] count;
    input       increment;
    begin
      saturated_increment = (increment && count != 8'hff) ? count + 8'd1 : count;
    end
  endfunction

  // This state changes only when a channel-8 word arrives, so its clock is
  // gated by the word valid and kept running through reset.
  wire control_clk;

  cmm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (word_valid | ~leaf_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (!leaf_rst_n) begin
      packet_open <= 1'b0;
      orphan_data <= 8'd0;
      abandoned <= 8'd0;
      bad_header <= 8'd0;
      bad_cand <= 8'd0;
      lane_en <= 9'h1ff;
      eq_boost <= 4'd0;
    end else begin
      if (is_header)
        packet_open <= ~header_bad;
      else if (is_candidate | is_status | last_beat)
        packet_open <= 1'b0;

      orphan_data <= saturated_increment(orphan_data, orphan);
      abandoned <= saturated_increment(abandoned, abandon);
      bad_header <= saturated_increment(bad_header, header_bad);
      bad_cand <= saturated_increment(bad_cand, cand_drop);

      // Channel 8 carries the packets that enable the lanes again, so its
      // enable is held whatever bit 8 of the payload holds.
      if (control_commit) begin
        lane_en <= {1'b1, word[7:0]};
        eq_boost <= word[12:9];
      end
    end
  end

  // Target, mask and beat are read only while the packet is open.
  always @(posedge control_clk) begin
    if (is_header) begin
      packet_target <= header_target;
      packet_mask <= header_mask;
      packet_second <= 1'b0;
    end else if (beat) begin
      packet_second <= 1'b1;
    end
  end

  // STATUS DELAY LINE
  wire [STATUS_STAGES:0]       line_valid;
  wire [20*STATUS_STAGES+19:0] line_request;    // {selector, tag} per stage

  assign line_valid[0] = is_status;
  assign line_request[19:0] = {word[61:58], word[39:24]};

  genvar stage;
  generate
    for (stage = 0; stage < STATUS_STAGES; stage = stage + 1) begin : g_status
      wire stage_clk;
      reg valid;
      reg [19:0] request;

      cmm_clock_gate u_gate (
        .clk         (clk),
        .enable      (line_valid[stage]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge clk)
        valid <= line_valid[stage] & leaf_rst_n;

      always @(posedge stage_clk)
        request <= line_request[20*stage +: 20];

      assign line_valid[stage+1] = valid;
      assign line_request[20*(stage+1) +: 20] = request;
    end
  endgenerate

  // STATUS PAYLOAD
  wire [3:0]   request_selector = line_request[20*STATUS_STAGES+16 +: 4];
  wire [15:0]  request_tag = line_request[20*STATUS_STAGES +: 16];
  wire [223:0] slice_status;
  reg  [40:0]  payload;

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_status
      assign slice_status[28*slice +: 28] = {stat_set1[6*slice +: 6], stat_set0[6*slice +: 6],
                                             stat_short[8*slice +: 8], stat_dropped[8*slice +: 8]};
    end
  endgenerate

  always @* begin
    payload = 41'd0;
    if (!request_selector[3])
      payload[27:0] = slice_status[28*request_selector[2:0] +: 28];
    else if (request_selector == 4'd8)
      payload = {stat_lock, bad_cand, bad_header, abandoned, orphan_data};
  end

  // STATUS RESULT
  wire       result_clk;
  reg        result_valid;
  reg [3:0]  result_selector;
  reg [15:0] result_tag;
  reg [40:0] result_payload;

  cmm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (line_valid[STATUS_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge clk)
    result_valid <= line_valid[STATUS_STAGES] & leaf_rst_n;

  always @(posedge result_clk) begin
    result_selector <= request_selector;
    result_tag <= request_tag;
    result_payload <= payload;
  end

  // The merger masks this word with its valid, as it does a slice result.
  assign status_valid = result_valid;
  assign status_data = {1'b1, 1'b0, result_selector, 18'd0, result_tag, 15'd0, result_payload};

endmodule

`default_nettype wire
