// Top level of the Sorell-CMM calorimeter muon-quality matcher.
`default_nettype none

module sorell_cmm (
  input  wire         clk,
  input  wire         rst_n,
  output wire         result_valid,
  output wire [95:0]  result_data,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [26:0]  scan_in,          // chains 24 to 26 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [26:0]  scan_out
);

  // RESET TREE
  wire tree_rst_n;

  cmm_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .tree_rst_n (tree_rst_n)
  );

  // RECEIVE PHY
  wire [8:0]   phy_valid;
  wire [7:0]   phy_sof;
  wire         unused_channel8_sof;     // channel 8 carries no frames
  wire [575:0] phy_data;
  wire [8:0]   phy_lock;
  wire [8:0]   ctl_lane_en;
  wire [3:0]   ctl_eq_boost;

  cmm_rx_phy u_phy (
    .clk          (clk),
    .rx_valid     (phy_valid),
    .rx_sof       ({unused_channel8_sof, phy_sof}),
    .rx_data      (phy_data),
    .ctl_lane_en  (ctl_lane_en),
    .ctl_eq_boost (ctl_eq_boost),
    .stat_lock    (phy_lock)
  );

  // PHY INTERFACE
  wire [8:0]   channel_valid;
  wire [7:0]   channel_sof;
  wire [575:0] channel_data;
  wire [7:0]   channel_off;
  wire [8:0]   lock;
  wire [8:0]   lane_en;
  wire [3:0]   eq_boost;

  cmm_phy_if u_phy_if (
    .clk           (clk),
    .tree_rst_n    (tree_rst_n),
    .scan_en       (scan_en),
    .rx_valid      (phy_valid),
    .rx_sof        (phy_sof),
    .rx_data       (phy_data),
    .stat_lock     (phy_lock),
    .ctl_lane_en   (ctl_lane_en),
    .ctl_eq_boost  (ctl_eq_boost),
    .channel_valid (channel_valid),
    .channel_sof   (channel_sof),
    .channel_data  (channel_data),
    .channel_off   (channel_off),
    .lock          (lock),
    .lane_en       (lane_en),
    .eq_boost      (eq_boost)
  );

  // PACKET DECODER
  wire [7:0]  packet_slices;
  wire [1:0]  packet_kind;
  wire        cand_drop;
  wire [63:0] stat_dropped;
  wire [63:0] stat_short;
  wire [47:0] stat_set0;
  wire [47:0] stat_set1;
  wire        status_valid;
  wire [95:0] status_data;

  cmm_cfg u_cfg (
    .clk           (clk),
    .tree_rst_n    (tree_rst_n),
    .scan_en       (scan_en),
    .word_valid    (channel_valid[8]),
    .word          (channel_data[575:512]),
    .cand_drop     (cand_drop),
    .stat_dropped  (stat_dropped),
    .stat_short    (stat_short),
    .stat_set0     (stat_set0),
    .stat_set1     (stat_set1),
    .stat_lock     (lock),
    .packet_slices (packet_slices),
    .packet_kind   (packet_kind),
    .lane_en       (lane_en),
    .eq_boost      (eq_boost),
    .status_valid  (status_valid),
    .status_data   (status_data)
  );

  // DISTRIBUTOR
  wire [7:0]   map_valid;
  wire [7:0]   map_sof;
  wire [511:0] map_data;
  wire [7:0]   map_lane_off;
  wire [7:0]   cand_valid;
  wire [1:0]   cand_kind;
  wire [63:0]  cand_data;

  cmm_distrib u_distrib (
    .clk           (clk),
    .tree_rst_n    (tree_rst_n),
    .scan_en       (scan_en),
    .channel_valid (channel_valid),
    .channel_sof   (channel_sof),
    .channel_data  (channel_data),
    .channel_off   (channel_off),
    .packet_slices (packet_slices),
    .packet_kind   (packet_kind),
    .cand_drop     (cand_drop),
    .map_valid     (map_valid),
    .map_sof       (map_sof),
    .map_data      (map_data),
    .map_lane_off  (map_lane_off),
    .cand_valid    (cand_valid),
    .cand_kind     (cand_kind),
    .cand_data     (cand_data)
  );

  // SLICES
  // Slices 0 to 3 form the south row and 4 to 7 the north row, column 0 next
  // to the PHY. Slice s runs scan chains 3s to 3s+2.
  wire [7:0]   res_valid;
  wire [767:0] res_data;

  cmm_slice u_slice0 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[0]),
    .map_sof      (map_sof[0]),
    .map_data     (map_data[63:0]),
    .map_lane_off (map_lane_off[0]),
    .cand_valid   (cand_valid[0]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[95:0]),
    .stat_dropped (stat_dropped[7:0]),
    .stat_short   (stat_short[7:0]),
    .stat_set0    (stat_set0[5:0]),
    .stat_set1    (stat_set1[5:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2:0]),
    .scan_out     (scan_out[2:0])
  );

  cmm_slice u_slice1 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[1]),
    .map_sof      (map_sof[1]),
    .map_data     (map_data[127:64]),
    .map_lane_off (map_lane_off[1]),
    .cand_valid   (cand_valid[1]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[191:96]),
    .stat_dropped (stat_dropped[15:8]),
    .stat_short   (stat_short[15:8]),
    .stat_set0    (stat_set0[11:6]),
    .stat_set1    (stat_set1[11:6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:3]),
    .scan_out     (scan_out[5:3])
  );

  cmm_slice u_slice2 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[2]),
    .map_sof      (map_sof[2]),
    .map_data     (map_data[191:128]),
    .map_lane_off (map_lane_off[2]),
    .cand_valid   (cand_valid[2]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[287:192]),
    .stat_dropped (stat_dropped[23:16]),
    .stat_short   (stat_short[23:16]),
    .stat_set0    (stat_set0[17:12]),
    .stat_set1    (stat_set1[17:12]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:6]),
    .scan_out     (scan_out[8:6])
  );

  cmm_slice u_slice3 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[3]),
    .map_sof      (map_sof[3]),
    .map_data     (map_data[255:192]),
    .map_lane_off (map_lane_off[3]),
    .cand_valid   (cand_valid[3]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[383:288]),
    .stat_dropped (stat_dropped[31:24]),
    .stat_short   (stat_short[31:24]),
    .stat_set0    (stat_set0[23:18]),
    .stat_set1    (stat_set1[23:18]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:9]),
    .scan_out     (scan_out[11:9])
  );

  cmm_slice u_slice4 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[4]),
    .map_sof      (map_sof[4]),
    .map_data     (map_data[319:256]),
    .map_lane_off (map_lane_off[4]),
    .cand_valid   (cand_valid[4]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[4]),
    .res_data     (res_data[479:384]),
    .stat_dropped (stat_dropped[39:32]),
    .stat_short   (stat_short[39:32]),
    .stat_set0    (stat_set0[29:24]),
    .stat_set1    (stat_set1[29:24]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:12]),
    .scan_out     (scan_out[14:12])
  );

  cmm_slice u_slice5 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[5]),
    .map_sof      (map_sof[5]),
    .map_data     (map_data[383:320]),
    .map_lane_off (map_lane_off[5]),
    .cand_valid   (cand_valid[5]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[5]),
    .res_data     (res_data[575:480]),
    .stat_dropped (stat_dropped[47:40]),
    .stat_short   (stat_short[47:40]),
    .stat_set0    (stat_set0[35:30]),
    .stat_set1    (stat_set1[35:30]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:15]),
    .scan_out     (scan_out[17:15])
  );

  cmm_slice u_slice6 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[6]),
    .map_sof      (map_sof[6]),
    .map_data     (map_data[447:384]),
    .map_lane_off (map_lane_off[6]),
    .cand_valid   (cand_valid[6]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[6]),
    .res_data     (res_data[671:576]),
    .stat_dropped (stat_dropped[55:48]),
    .stat_short   (stat_short[55:48]),
    .stat_set0    (stat_set0[41:36]),
    .stat_set1    (stat_set1[41:36]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20:18]),
    .scan_out     (scan_out[20:18])
  );

  cmm_slice u_slice7 (
    .clk          (clk),
    .rst_n        (tree_rst_n),
    .map_valid    (map_valid[7]),
    .map_sof      (map_sof[7]),
    .map_data     (map_data[511:448]),
    .map_lane_off (map_lane_off[7]),
    .cand_valid   (cand_valid[7]),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .res_valid    (res_valid[7]),
    .res_data     (res_data[767:672]),
    .stat_dropped (stat_dropped[63:56]),
    .stat_short   (stat_short[63:56]),
    .stat_set0    (stat_set0[47:42]),
    .stat_set1    (stat_set1[47:42]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:21]),
    .scan_out     (scan_out[23:21])
  );

  // RESULT MERGE
  cmm_merge u_merge (
    .clk          (clk),
    .tree_rst_n   (tree_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .status_valid (status_valid),
    .status_data  (status_data),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // TOP SCAN CHAINS
  // Chains 24 to 26 are stitched through the top registers after synthesis,
  // so their outputs are tied low here.
  assign scan_out[26:24] = 3'b000;

endmodule

`default_nettype wire
