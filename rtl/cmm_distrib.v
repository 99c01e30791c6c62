// Map stations and the candidate and configuration bus to the eight slices.
`default_nettype none

module cmm_distrib (
  input  wire         clk,
  input  wire         tree_rst_n,
  input  wire         scan_en,

  // from the PHY interface
  input  wire [8:0]   channel_valid,
  input  wire [7:0]   channel_sof,
  input  wire [575:0] channel_data,
  input  wire [7:0]   channel_off,

  // packet forwarding from the decoder
  input  wire [7:0]   packet_slices,
  input  wire [1:0]   packet_kind,
  output wire         cand_drop,

  // map words to the slices
  output wire [7:0]   map_valid,
  output wire [7:0]   map_sof,
  output wire [511:0] map_data,
  output wire [7:0]   map_lane_off,

  // slice bus
  output reg  [7:0]   cand_valid,
  output reg  [1:0]   cand_kind,
  output reg  [63:0]  cand_data
);

  localparam STATIONS = 4;

  // RESET LEAF
  reg leaf_rst_n;

  always @(posedge clk)
    leaf_rst_n <= tree_rst_n;

  // MAP STATIONS
  // Every slice sees the same four stations whatever its column, so all
  // slices update their map sets on the same edge.
  genvar slice;
  genvar stage;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_map
      wire [STATIONS:0] chain_valid;
      wire [STATIONS:0] chain_off;
      wire [65*STATIONS+64:0] chain_word;     // {sof, data} per station

      assign chain_valid[0] = channel_valid[slice];
      assign chain_off[0] = channel_off[slice];
      assign chain_word[64:0] = {channel_sof[slice], channel_data[64*slice +: 64]};

      for (stage = 0; stage < STATIONS; stage = stage + 1) begin : g_station
        wire station_clk;
        reg station_valid;
        reg station_off;
        reg [64:0] station_word;

        cmm_clock_gate u_gate (
          .clk         (clk),
          .enable      (chain_valid[stage]),
          .test_enable (scan_en),
          .gated_clk   (station_clk)
        );

        always @(posedge clk) begin
          station_valid <= chain_valid[stage] & leaf_rst_n;
          station_off <= chain_off[stage] & leaf_rst_n;
        end

        always @(posedge station_clk)
          station_word <= chain_word[65*stage +: 65];

        assign chain_valid[stage+1] = station_valid;
        assign chain_off[stage+1] = station_off;
        assign chain_word[65*(stage+1) +: 65] = station_word;
      end

      assign map_valid[slice] = chain_valid[STATIONS];
      assign map_lane_off[slice] = chain_off[STATIONS];
      assign map_sof[slice] = chain_word[65*STATIONS+64];
      assign map_data[64*slice +: 64] = chain_word[65*STATIONS +: 64];
    end
  endgenerate

  // CANDIDATE DECODE
  wire        word_valid = channel_valid[8];
  wire [63:0] word = channel_data[575:512];
  wire        is_candidate = word_valid & (word[63:62] == 2'b00);
  wire [7:0]  phi = word[57:50];
  wire        phi_in_range = (phi < 8'd240);

  reg [2:0] sector;
  integer k;

  always @* begin
    sector = 3'd0;
    for (k = 1; k < 8; k = k + 1)
      if (phi >= 8'd30 * k[7:0])
        sector = k[2:0];
  end

  // Local column phi - 30 sector + 1 is taken modulo 32, where 30 equals -2,
  // so a five-bit add replaces the subtraction.
  wire [4:0] column = phi[4:0] + {1'b0, sector, 1'b1};

  assign cand_drop = is_candidate & ~phi_in_range;

  // SLICE BUS
  wire [7:0] cand_slices = (is_candidate & phi_in_range) ? (8'd1 << sector) : 8'd0;
  wire       bus_clk;

  cmm_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always @(posedge clk)
    cand_valid <= (cand_slices | packet_slices) & {8{leaf_rst_n}};

  always @(posedge bus_clk) begin
    cand_kind <= is_candidate ? 2'b00 : packet_kind;
    cand_data <= is_candidate ? {word[63:24], column, word[18:0]} : word;
  end

endmodule

`default_nettype wire
