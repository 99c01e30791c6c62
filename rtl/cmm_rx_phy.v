// Port stub of the receive PHY hard macro.
`default_nettype none

module cmm_rx_phy (
  input  wire         clk,
  output wire [8:0]   rx_valid,
  output wire [8:0]   rx_sof,
  output wire [575:0] rx_data,
  input  wire [8:0]   ctl_lane_en,
  input  wire [3:0]   ctl_eq_boost,
  output wire [8:0]   stat_lock
);

endmodule

`default_nettype wire
