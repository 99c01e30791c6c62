`default_nettype none

module cmm_rx_phy (
  input  wire         clk,
  output reg  [8:0]   rx_valid,
  output reg  [8:0]   rx_sof,
  output reg  [575:0] rx_data,
  input  wire [8:0]   ctl_lane_en,
  input  wire [3:0]   ctl_eq_boost,
  output reg  [8:0]   stat_lock
);

  // LAUNCH
  // The control inputs are sampled at the launch edge, as their setup and hold figures imply.
  always @(posedge clk) begin
    rx_valid <= cmm_phy_feed_pkg::feed_valid & ctl_lane_en;
    rx_sof <= cmm_phy_feed_pkg::feed_sof;
    rx_data <= cmm_phy_feed_pkg::feed_data;
    stat_lock <= ctl_lane_en;
  end

  // CONTROL MONITOR
  always @* begin
    cmm_phy_feed_pkg::seen_lane_en = ctl_lane_en;
    cmm_phy_feed_pkg::seen_eq_boost = ctl_eq_boost;
  end

endmodule

`default_nettype wire
