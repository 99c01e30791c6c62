// Capture registers for the nine PHY channels and the PHY control outputs.
`default_nettype none

module cmm_phy_if (
  input  wire         clk,
  input  wire         tree_rst_n,
  input  wire         scan_en,

  // PHY pins
  input  wire [8:0]   rx_valid,
  input  wire [7:0]   rx_sof,
  input  wire [575:0] rx_data,
  input  wire [8:0]   stat_lock,
  output reg  [8:0]   ctl_lane_en,
  output reg  [3:0]   ctl_eq_boost,

  // captured channels
  output wire [8:0]   channel_valid,
  output wire [7:0]   channel_sof,
  output wire [575:0] channel_data,
  output reg  [8:0]   lock,
  output wire [7:0]   channel_off,      // map lane held off at the word's launch edge

  // control registers of the packet decoder
  input  wire [8:0]   lane_en,
  input  wire [3:0]   eq_boost
);

  // RESET LEAF
  reg leaf_rst_n;

  always @(posedge clk)
    leaf_rst_n <= tree_rst_n;

  // CHANNEL CAPTURE
  // Valids are cleared while the leaf reset is asserted, so no word is taken
  // before every unit behind this interface has left reset.
  genvar channel;
  generate
    for (channel = 0; channel < 9; channel = channel + 1) begin : g_channel
      wire channel_clk;
      reg valid;
      reg [63:0] data;

      cmm_clock_gate u_gate (
        .clk         (clk),
        .enable      (rx_valid[channel]),
        .test_enable (scan_en),
        .gated_clk   (channel_clk)
      );

      always @(posedge clk)
        valid <= rx_valid[channel] & leaf_rst_n;

      always @(posedge channel_clk)
        data <= rx_data[64*channel +: 64];

      assign channel_valid[channel] = valid;
      assign channel_data[64*channel +: 64] = data;

      // channel 8 has no frames
      if (channel < 8) begin : g_sof
        reg sof;

        always @(posedge channel_clk)
          sof <= rx_sof[channel];

        assign channel_sof[channel] = sof;
      end
    end
  endgenerate

  // MAP LANE HOLD
  // The PHY applies ctl_lane_en at the launch edge after it changes, so the
  // enable is delayed by one edge to line up with the capture registers.
  reg [7:0] lane_held_off;
  reg [7:0] capture_off;

  always @(posedge clk) begin
    lane_held_off <= ~ctl_lane_en[7:0];
    capture_off <= lane_held_off & {8{leaf_rst_n}};
  end

  assign channel_off = capture_off;

  // LANE STATUS
  always @(posedge clk)
    lock <= stat_lock;

  // PHY CONTROL OUTPUTS
  // Kept free-running so that these registers share the PHY leaf branch
  // without a gate delay against the 25 ps control hold.
  always @(posedge clk) begin
    if (!leaf_rst_n) begin
      ctl_lane_en <= 9'h1ff;
      ctl_eq_boost <= 4'd0;
    end else begin
      ctl_lane_en <= lane_en;
      ctl_eq_boost <= eq_boost;
    end
  end

endmodule

`default_nettype wire
