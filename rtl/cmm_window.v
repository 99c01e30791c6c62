// Crossing window select and EM and hadronic sums.
`default_nettype none

module cmm_window #(
  parameter integer WINDOW = 3
) (
  input  wire                 clk_root,
  input  wire                 scan_en,
  input  wire                 reset_n,

  input  wire                 s8_cand,
  input  wire                 s8_threshold,
  input  wire [37:0]          s8_info,
  input  wire [79:0]          s8_bounds,
  input  wire                 s8_path_miss,
  input  wire                 s8_map_miss,
  input  wire [6*WINDOW-1:0]  s8_window_a,
  input  wire [6*WINDOW-1:0]  s8_window_b,
  input  wire [255:0]         s8_words_a,
  input  wire [255:0]         s8_words_b,

  output reg                  s9_cand,
  output reg                  s9_threshold,

  output reg                  s10_cand,
  output reg                  s10_threshold,
  output reg  [37:0]          s10_info,
  output reg  [79:0]          s10_bounds,
  output reg                  s10_path_miss,
  output reg                  s10_map_miss,
  output reg  [1:0]           s10_off_map,    // {crossing 1, crossing 2}
  output reg  [47:0]          s10_sums        // {EM 1, hadronic 1, EM 2, hadronic 2}
);

  localparam integer ROWS = 20 * WINDOW;   // EM and hadronic row sums, 10 bits each

  wire miss = s8_path_miss | s8_map_miss;

  function [15:0] pick;
    input [63:0] choices;
    input [1:0]  index;
    begin
      case (index)
        2'd0:    pick = choices[15:0];
        2'd1:    pick = choices[31:16];
        2'd2:    pick = choices[47:32];
        default: pick = choices[63:48];
      endcase
    end
  endfunction

  // WINDOW SELECT AND ROW SUMS
  // The four words of a crossing hold a 4x4 tower patch. Tower (eta, column)
  // sits in bank {eta[1], column[1]} at position {column[0], eta[0]}, so each
  // window row and column is picked by its position modulo 4.
  wire [ROWS-1:0] rows_next [0:1];
  wire [1:0]      off_map_next;

  genvar crossing, row, column, slot;
  generate
    for (crossing = 0; crossing < 2; crossing = crossing + 1) begin : crossing_sum
      wire [255:0]          words   = (crossing == 0) ? s8_words_a : s8_words_b;
      wire [6*WINDOW-1:0]   control = (crossing == 0) ? s8_window_a : s8_window_b;
      wire [WINDOW-1:0]     row_on       = control[6*WINDOW-1:5*WINDOW];
      wire [WINDOW-1:0]     column_on    = control[5*WINDOW-1:4*WINDOW];
      wire [2*WINDOW-1:0]   row_index    = control[4*WINDOW-1:2*WINDOW];
      wire [2*WINDOW-1:0]   column_index = control[2*WINDOW-1:0];

      // Patch indexed by {eta mod 4, column mod 4}
      wire [255:0] patch;
      for (slot = 0; slot < 16; slot = slot + 1) begin : patch_wire
        localparam integer PATCH_ETA = slot / 4;
        localparam integer PATCH_COLUMN = slot % 4;
        localparam integer BANK = 2 * (PATCH_ETA / 2) + (PATCH_COLUMN / 2);
        localparam integer POSITION = (PATCH_ETA % 2) + 2 * (PATCH_COLUMN % 2);
        assign patch[16*slot +: 16] = words[64*BANK + 16*POSITION +: 16];
      end

      assign off_map_next[1-crossing] = ~(&row_on & &column_on);

      for (row = 0; row < WINDOW; row = row + 1) begin : row_sum
        wire [63:0] line;

        for (column = 0; column < 4; column = column + 1) begin : row_pick
          assign line[16*column +: 16] = pick({patch[16*(12+column) +: 16],
                                               patch[16*(8+column) +: 16],
                                               patch[16*(4+column) +: 16],
                                               patch[16*column +: 16]}, row_index[2*row +: 2]);
        end

        wire [9:0] em_sum;
        wire [9:0] hadronic_sum;
        wire [10*WINDOW-1:0] em_terms;
        wire [10*WINDOW-1:0] hadronic_terms;

        for (column = 0; column < WINDOW; column = column + 1) begin : column_pick
          wire        keep = row_on[row] & column_on[column] & ~miss;
          wire [15:0] tower = pick(line, column_index[2*column +: 2]) & {16{keep}};
          assign em_terms[10*column +: 10] = {2'b00, tower[7:0]};
          assign hadronic_terms[10*column +: 10] = {2'b00, tower[15:8]};
        end

        if (WINDOW == 3) begin : add3
          assign em_sum = em_terms[9:0] + em_terms[19:10] + em_terms[29:20];
          assign hadronic_sum = hadronic_terms[9:0] + hadronic_terms[19:10] + hadronic_terms[29:20];
        end else begin : add2
          assign em_sum = em_terms[9:0] + em_terms[19:10];
          assign hadronic_sum = hadronic_terms[9:0] + hadronic_terms[19:10];
        end

        assign rows_next[crossing][20*row +: 20] = {em_sum, hadronic_sum};
      end
    end
  endgenerate

  // STAGE 9
  wire            clk_s9;
  reg  [37:0]     s9_info;
  reg  [79:0]     s9_bounds;
  reg             s9_path_miss;
  reg             s9_map_miss;
  reg  [1:0]      s9_off_map;
  reg  [ROWS-1:0] s9_rows_a;
  reg  [ROWS-1:0] s9_rows_b;

  cmm_clock_gate u_gate_s9 (
    .clk         (clk_root),
    .enable      (s8_cand | s8_threshold),
    .test_enable (scan_en),
    .gated_clk   (clk_s9)
  );

  always @(posedge clk_root) begin
    if (!reset_n) begin
      s9_cand <= 1'b0;
      s9_threshold <= 1'b0;
    end else begin
      s9_cand <= s8_cand;
      s9_threshold <= s8_threshold;
    end
  end

  always @(posedge clk_s9) begin
    s9_info <= s8_info;
    s9_bounds <= s8_bounds;
    s9_path_miss <= s8_path_miss;
    s9_map_miss <= s8_map_miss;
    s9_off_map <= off_map_next;
    s9_rows_a <= rows_next[0];
    s9_rows_b <= rows_next[1];
  end

  // WINDOW SUMS
  function [23:0] window_sum;
    input [ROWS-1:0] rows;
    reg   [11:0] em;
    reg   [11:0] hadronic;
    integer i;
    begin
      em = 12'd0;
      hadronic = 12'd0;
      for (i = 0; i < WINDOW; i = i + 1) begin
        em = em + {2'b00, rows[20*i+10 +: 10]};
        hadronic = hadronic + {2'b00, rows[20*i +: 10]};
      end
      window_sum = {em, hadronic};
    end
  endfunction

  // STAGE 10
  wire clk_s10;

  cmm_clock_gate u_gate_s10 (
    .clk         (clk_root),
    .enable      (s9_cand | s9_threshold),
    .test_enable (scan_en),
    .gated_clk   (clk_s10)
  );

  always @(posedge clk_root) begin
    if (!reset_n) begin
      s10_cand <= 1'b0;
      s10_threshold <= 1'b0;
    end else begin
      s10_cand <= s9_cand;
      s10_threshold <= s9_threshold;
    end
  end

  always @(posedge clk_s10) begin
    s10_info <= s9_info;
    s10_bounds <= s9_bounds;
    s10_path_miss <= s9_path_miss;
    s10_map_miss <= s9_map_miss;
    s10_off_map <= s9_off_map;
    s10_sums <= {window_sum(s9_rows_a), window_sum(s9_rows_b)};
  end

endmodule

`default_nettype wire
