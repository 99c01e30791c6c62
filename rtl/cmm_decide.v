// Veto and quality decision and the slice result register.
`default_nettype none

module cmm_decide (
  input  wire        clk_root,
  input  wire        reset_n,

  input  wire        s10_cand,
  input  wire        s10_threshold,
  input  wire [37:0] s10_info,
  input  wire [79:0] s10_bounds,
  input  wire        s10_path_miss,
  input  wire        s10_map_miss,
  input  wire [1:0]  s10_off_map,
  input  wire [47:0] s10_sums,

  output reg         res_valid,
  output reg  [95:0] res_data
);

  // THRESHOLDS
  reg [11:0] em_threshold;
  reg [11:0] hadronic_threshold;

  always @(posedge clk_root) begin
    if (!reset_n) begin
      em_threshold <= 12'hfff;
      hadronic_threshold <= 12'hfff;
    end else if (s10_threshold) begin
      em_threshold <= s10_info[11:0];
      hadronic_threshold <= s10_info[23:12];
    end
  end

  // COMPARISONS
  wire [11:0] em_a       = s10_sums[47:36];
  wire [11:0] hadronic_a = s10_sums[35:24];
  wire [11:0] em_b       = s10_sums[23:12];
  wire [11:0] hadronic_b = s10_sums[11:0];

  // Bounds {EM low, EM high, hadronic low, hadronic high} per crossing
  function in_window;
    input [11:0] em;
    input [11:0] hadronic;
    input [39:0] bounds;
    begin
      in_window = ({2'b00, bounds[39:30]} <= em) & (em <= {2'b00, bounds[29:20]}) &
               ({2'b00, bounds[19:10]} <= hadronic) & (hadronic <= {2'b00, bounds[9:0]});
    end
  endfunction

  wire miss = s10_path_miss | s10_map_miss;

  wire [1:0] off_map = s10_off_map & {2{~miss}};

  wire mip_a = ~miss & ~s10_off_map[1] & in_window(em_a, hadronic_a, s10_bounds[79:40]);
  wire mip_b = ~miss & ~s10_off_map[0] & in_window(em_b, hadronic_b, s10_bounds[39:0]);

  // Sums are already zero on a miss, so no sum can exceed a threshold then
  wire veto = (em_a > em_threshold) | (em_b > em_threshold) |
              (hadronic_a > hadronic_threshold) | (hadronic_b > hadronic_threshold);

  wire [1:0] quality = (miss | veto) ? 2'd0 : 2'd1 + {1'b0, mip_a} + {1'b0, mip_b};

  // RESULT REGISTER
  // The data is zero whenever res_valid is low, including the cycle in
  // which reset arrives, so that the top can merge the slices with an OR.
  wire result_load = s10_cand & reset_n;

  always @(posedge clk_root) begin
    res_valid <= result_load;
    if (result_load)
      res_data <= {1'b0, veto, s10_info, quality, s10_map_miss, s10_path_miss,
                   off_map, mip_a, mip_b, s10_sums};
    else
      res_data <= 96'd0;
  end

endmodule

`default_nettype wire
