// Receive PHY stand-in for the four-state run.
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
  // Icarus cannot assign package variables, which the project's PHY model
  // uses, so the words are read from the bench by hierarchical name. While the
  // bench asks for it, every lane launches unknown words, which stand for any
  // traffic in the cycles whose words the design must drop.
  always @(posedge clk) begin
    if (fourstate_tb.phy_unknown) begin
      rx_valid <= {9{1'bx}};
      rx_sof <= {9{1'bx}};
      rx_data <= {576{1'bx}};
    end else begin
      rx_valid <= fourstate_tb.launch_valid & ctl_lane_en;
      rx_sof <= fourstate_tb.launch_sof;
      rx_data <= fourstate_tb.launch_data;
    end
    stat_lock <= ctl_lane_en;
  end

endmodule

`default_nettype wire
