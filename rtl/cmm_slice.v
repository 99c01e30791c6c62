// Matcher slice for one phi sector.
`ifndef CMM_WINDOW
`define CMM_WINDOW 3
`endif

`default_nettype none

module cmm_slice #(
  parameter integer WINDOW = `CMM_WINDOW
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        map_valid,
  input  wire        map_sof,
  input  wire [63:0] map_data,
  input  wire        map_lane_off,

  input  wire        cand_valid,
  input  wire [1:0]  cand_kind,
  input  wire [63:0] cand_data,

  output wire        res_valid,
  output wire [95:0] res_data,

  output wire [7:0]  stat_dropped,
  output wire [7:0]  stat_short,
  output wire [5:0]  stat_set0,
  output wire [5:0]  stat_set1,

  input  wire        scan_en,
  input  wire [2:0]  scan_in,
  output wire [2:0]  scan_out
);

  localparam integer CONTROL = 6 * WINDOW;

  // Chains are stitched after synthesis
  assign scan_out = 3'b000;

  // STAGE SIGNALS
  wire               in_valid;
  wire               map_active;
  wire               map_cut;
  wire               s4_cand;
  wire               s4_threshold;

  wire               s5_cand;
  wire               s5_threshold;
  wire [37:0]        s5_info;
  wire [4:0]         s5_column;
  wire               s5_path_miss;
  wire [103:0]       s5_entry;

  wire               s6_cand;
  wire               s6_threshold;
  wire               s6_read;
  wire [37:0]        s6_info;
  wire [79:0]        s6_bounds;
  wire               s6_path_miss;
  wire [27:0]        s6_address_a;
  wire [27:0]        s6_address_b;
  wire [CONTROL-1:0] s6_window_a;
  wire [CONTROL-1:0] s6_window_b;

  wire               s7_cand;
  wire               s7_threshold;

  wire               s8_cand;
  wire               s8_threshold;
  wire [37:0]        s8_info;
  wire [79:0]        s8_bounds;
  wire               s8_path_miss;
  wire               s8_map_miss;
  wire [CONTROL-1:0] s8_window_a;
  wire [CONTROL-1:0] s8_window_b;
  wire [255:0]       s8_words_a;
  wire [255:0]       s8_words_b;

  wire               s9_cand;
  wire               s9_threshold;

  wire               s10_cand;
  wire               s10_threshold;
  wire [37:0]        s10_info;
  wire [79:0]        s10_bounds;
  wire               s10_path_miss;
  wire               s10_map_miss;
  wire [1:0]         s10_off_map;
  wire [47:0]        s10_sums;

  // RESET REGISTER
  // Clocked by the free-running branch, so that a slice whose root gate is
  // closed still sees the reset.
  reg reset_n;      // leaf of the reset tree
  reg reset_tail;   // first cycle after release

  always @(posedge clk) begin
    reset_n <= rst_n;
    reset_tail <= ~reset_n;
  end

  // ROOT CLOCK GATE
  // Frame and packet state are left out of the enable, because they change
  // only when a word arrives and that word opens the gate.
  wire clk_root;

  wire root_enable = in_valid | map_active | map_cut |
                     s4_cand | s4_threshold | s5_cand | s5_threshold |
                     s6_cand | s6_threshold | s7_cand | s7_threshold |
                     s8_cand | s8_threshold | s9_cand | s9_threshold |
                     s10_cand | s10_threshold | res_valid |
                     ~reset_n | reset_tail;

  cmm_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // UNITS
  cmm_intake u_intake (
    .clk          (clk),
    .clk_root     (clk_root),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .cand_valid   (cand_valid),
    .cand_kind    (cand_kind),
    .cand_data    (cand_data),
    .in_valid     (in_valid),
    .s4_cand      (s4_cand),
    .s4_threshold (s4_threshold),
    .s5_cand      (s5_cand),
    .s5_threshold (s5_threshold),
    .s5_info      (s5_info),
    .s5_column    (s5_column),
    .s5_path_miss (s5_path_miss),
    .s5_entry     (s5_entry)
  );

  cmm_xaddr #(
    .WINDOW (WINDOW)
  ) u_xaddr (
    .clk_root     (clk_root),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .s5_cand      (s5_cand),
    .s5_threshold (s5_threshold),
    .s5_info      (s5_info),
    .s5_column    (s5_column),
    .s5_path_miss (s5_path_miss),
    .s5_entry     (s5_entry),
    .s6_cand      (s6_cand),
    .s6_threshold (s6_threshold),
    .s6_read      (s6_read),
    .s6_info      (s6_info),
    .s6_bounds    (s6_bounds),
    .s6_path_miss (s6_path_miss),
    .s6_address_a (s6_address_a),
    .s6_address_b (s6_address_b),
    .s6_window_a  (s6_window_a),
    .s6_window_b  (s6_window_b)
  );

  cmm_mapbuf #(
    .WINDOW (WINDOW)
  ) u_mapbuf (
    .clk          (clk),
    .clk_root     (clk_root),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .map_valid    (map_valid),
    .map_sof      (map_sof),
    .map_data     (map_data),
    .map_lane_off (map_lane_off),
    .map_active   (map_active),
    .map_cut      (map_cut),
    .stat_dropped (stat_dropped),
    .stat_short   (stat_short),
    .stat_set0    (stat_set0),
    .stat_set1    (stat_set1),
    .s6_cand      (s6_cand),
    .s6_threshold (s6_threshold),
    .s6_read      (s6_read),
    .s6_info      (s6_info),
    .s6_bounds    (s6_bounds),
    .s6_path_miss (s6_path_miss),
    .s6_address_a (s6_address_a),
    .s6_address_b (s6_address_b),
    .s6_window_a  (s6_window_a),
    .s6_window_b  (s6_window_b),
    .s7_cand      (s7_cand),
    .s7_threshold (s7_threshold),
    .s8_cand      (s8_cand),
    .s8_threshold (s8_threshold),
    .s8_info      (s8_info),
    .s8_bounds    (s8_bounds),
    .s8_path_miss (s8_path_miss),
    .s8_map_miss  (s8_map_miss),
    .s8_window_a  (s8_window_a),
    .s8_window_b  (s8_window_b),
    .s8_words_a   (s8_words_a),
    .s8_words_b   (s8_words_b)
  );

  cmm_window #(
    .WINDOW (WINDOW)
  ) u_window (
    .clk_root      (clk_root),
    .scan_en       (scan_en),
    .reset_n       (reset_n),
    .s8_cand       (s8_cand),
    .s8_threshold  (s8_threshold),
    .s8_info       (s8_info),
    .s8_bounds     (s8_bounds),
    .s8_path_miss  (s8_path_miss),
    .s8_map_miss   (s8_map_miss),
    .s8_window_a   (s8_window_a),
    .s8_window_b   (s8_window_b),
    .s8_words_a    (s8_words_a),
    .s8_words_b    (s8_words_b),
    .s9_cand       (s9_cand),
    .s9_threshold  (s9_threshold),
    .s10_cand      (s10_cand),
    .s10_threshold (s10_threshold),
    .s10_info      (s10_info),
    .s10_bounds    (s10_bounds),
    .s10_path_miss (s10_path_miss),
    .s10_map_miss  (s10_map_miss),
    .s10_off_map   (s10_off_map),
    .s10_sums      (s10_sums)
  );

  cmm_decide u_decide (
    .clk_root      (clk_root),
    .reset_n       (reset_n),
    .s10_cand      (s10_cand),
    .s10_threshold (s10_threshold),
    .s10_info      (s10_info),
    .s10_bounds    (s10_bounds),
    .s10_path_miss (s10_path_miss),
    .s10_map_miss  (s10_map_miss),
    .s10_off_map   (s10_off_map),
    .s10_sums      (s10_sums),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

endmodule

`default_nettype wire
