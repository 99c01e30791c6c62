package cmm_phy_feed_pkg;

  // WORDS FOR THE NEXT LAUNCH
  logic [8:0]   feed_valid = '0;
  logic [8:0]   feed_sof = '0;
  logic [575:0] feed_data = '0;

  // CONTROL PINS AS THE PHY SEES THEM
  logic [8:0]   seen_lane_en;
  logic [3:0]   seen_eq_boost;

endpackage
