// Crossing tower coordinates and map bank addresses.
`default_nettype none

module cmm_xaddr #(
  parameter integer WINDOW = 3
) (
  input  wire                    clk_root,
  input  wire                    scan_en,
  input  wire                    reset_n,

  input  wire                    s5_cand,
  input  wire                    s5_threshold,
  input  wire [37:0]             s5_info,
  input  wire [4:0]              s5_column,
  input  wire                    s5_path_miss,
  input  wire [103:0]            s5_entry,

  output reg                     s6_cand,
  output reg                     s6_threshold,
  output reg                     s6_read,
  output reg  [37:0]             s6_info,
  output reg  [79:0]             s6_bounds,
  output reg                     s6_path_miss,
  output reg  [27:0]             s6_address_a,   // crossing 1, 7 bits a bank
  output reg  [27:0]             s6_address_b,   // crossing 2
  output reg  [6*WINDOW-1:0]     s6_window_a,    // {rows on map, columns on map, row and column index modulo 4}
  output reg  [6*WINDOW-1:0]     s6_window_b
);

  localparam integer CONTROL = 6 * WINDOW;

  // WINDOW ORIGIN
  localparam [7:0] ORIGIN_SHIFT = (WINDOW == 3) ? 8'd1 : 8'd0;

  wire [7:0] eta    = {2'b00, s5_info[25:20]};
  wire [7:0] column = {3'b000, s5_column};

  wire [51:0] record_a = s5_entry[103:52];
  wire [51:0] record_b = s5_entry[51:0];

  wire [7:0] eta_a    = eta + {{2{record_a[51]}}, record_a[51:46]} - ORIGIN_SHIFT;
  wire [7:0] column_a = column + {{2{record_a[45]}}, record_a[45:40]} - ORIGIN_SHIFT;
  wire [7:0] eta_b    = eta + {{2{record_b[51]}}, record_b[51:46]} - ORIGIN_SHIFT;
  wire [7:0] column_b = column + {{2{record_b[45]}}, record_b[45:40]} - ORIGIN_SHIFT;

  // BANK ADDRESSES
  // Bank {eta parity, column parity} holds the block of the window whose eta
  // block and column block have those parities. The odd bank holds block
  // origin/2 or the one after it, both at address origin/4, and the even bank
  // moves on to the next address when bit 1 of the origin is set.
  function [27:0] bank_addresses;
    input [5:1] eta_origin;
    input [4:1] column_origin;
    reg   [3:0] eta_next;
    reg   [2:0] column_next;
    begin
      eta_next = eta_origin[5:2] + {3'd0, eta_origin[1]};
      column_next = column_origin[4:2] + {2'd0, column_origin[1]};
      bank_addresses = {eta_origin[5:2], column_origin[4:2],
                        eta_origin[5:2], column_next,
                        eta_next,        column_origin[4:2],
                        eta_next,        column_next};
    end
  endfunction

  // ON-MAP MASKS AND PATCH INDICES
  // Each window row and column is registered with its position modulo 4 in
  // the tower patch, to keep the select at edge 9 short.
  function [CONTROL-1:0] window_control;
    input [7:0] eta_origin;
    input [7:0] column_origin;
    reg   [WINDOW-1:0]   row_on;
    reg   [WINDOW-1:0]   column_on;
    reg   [2*WINDOW-1:0] row_index;
    reg   [2*WINDOW-1:0] column_index;
    reg   [7:0] position;
    integer i;
    begin
      for (i = 0; i < WINDOW; i = i + 1) begin
        position = eta_origin + i[7:0];
        row_on[i] = (position < 8'd64);
        row_index[2*i +: 2] = position[1:0];
        position = column_origin + i[7:0];
        column_on[i] = (position < 8'd32);
        column_index[2*i +: 2] = position[1:0];
      end
      window_control = {row_on, column_on, row_index, column_index};
    end
  endfunction

  // STAGE 6
  wire clk_s6;

  cmm_clock_gate u_gate_s6 (
    .clk         (clk_root),
    .enable      (s5_cand | s5_threshold),
    .test_enable (scan_en),
    .gated_clk   (clk_s6)
  );

  always @(posedge clk_root) begin
    if (!reset_n) begin
      s6_cand <= 1'b0;
      s6_threshold <= 1'b0;
      s6_read <= 1'b0;
    end else begin
      s6_cand <= s5_cand;
      s6_threshold <= s5_threshold;
      s6_read <= s5_cand & ~s5_path_miss;
    end
  end

  always @(posedge clk_s6) begin
    s6_info <= s5_info;
    s6_bounds <= {record_a[39:0], record_b[39:0]};
    s6_path_miss <= s5_path_miss;
    s6_address_a <= bank_addresses(eta_a[5:1], column_a[4:1]);
    s6_address_b <= bank_addresses(eta_b[5:1], column_b[4:1]);
    s6_window_a <= window_control(eta_a, column_a);
    s6_window_b <= window_control(eta_b, column_b);
  end

endmodule

`default_nettype wire
