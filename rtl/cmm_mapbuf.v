// Map buffer sets, frame write control and map read.
`default_nettype none

module cmm_mapbuf #(
  parameter integer WINDOW = 3
) (
  input  wire                 clk,
  input  wire                 clk_root,
  input  wire                 scan_en,
  input  wire                 reset_n,

  input  wire                 map_valid,
  input  wire                 map_sof,
  input  wire [63:0]          map_data,
  input  wire                 map_lane_off,

  output reg                  map_active,
  output wire                 map_cut,
  output reg  [7:0]           stat_dropped,
  output reg  [7:0]           stat_short,
  output wire [5:0]           stat_set0,
  output wire [5:0]           stat_set1,

  input  wire                 s6_cand,
  input  wire                 s6_threshold,
  input  wire                 s6_read,
  input  wire [37:0]          s6_info,
  input  wire [79:0]          s6_bounds,
  input  wire                 s6_path_miss,
  input  wire [27:0]          s6_address_a,
  input  wire [27:0]          s6_address_b,
  input  wire [6*WINDOW-1:0]  s6_window_a,
  input  wire [6*WINDOW-1:0]  s6_window_b,

  output reg                  s7_cand,
  output reg                  s7_threshold,

  output reg                  s8_cand,
  output reg                  s8_threshold,
  output reg  [37:0]          s8_info,
  output reg  [79:0]          s8_bounds,
  output reg                  s8_path_miss,
  output reg                  s8_map_miss,
  output reg  [6*WINDOW-1:0]  s8_window_a,
  output reg  [6*WINDOW-1:0]  s8_window_b,
  output reg  [255:0]         s8_words_a,    // banks 3 to 0, 64 bits each
  output reg  [255:0]         s8_words_b
);

  localparam integer CONTROL = 6 * WINDOW;

  localparam [1:0] EMPTY    = 2'd0;
  localparam [1:0] FILLING  = 2'd1;
  localparam [1:0] COMPLETE = 2'd2;

  // BOUNDARY REGISTERS
  wire       clk_input;
  reg        map_in_sof;
  reg [63:0] map_in_data;

  cmm_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (map_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  reg map_off;

  always @(posedge clk) begin
    if (!reset_n) begin
      map_active <= 1'b0;
      map_off <= 1'b0;
    end else begin
      map_active <= map_valid;
      map_off <= map_lane_off;
    end
  end

  always @(posedge clk_input) begin
    map_in_sof <= map_sof;
    map_in_data <= map_data;
  end

  // FRAME STATE
  reg [3:0] set_state;    // {set 1, set 0}
  reg [7:0] set_id;       // {set 1, set 0}
  reg [8:0] word_count;

  wire [3:0] event_id  = map_in_data[3:0];
  wire       header    = map_active & map_in_sof;
  wire       data_word = map_active & ~map_in_sof;
  wire       filling   = (set_state[1:0] == FILLING) | (set_state[3:2] == FILLING);
  wire       fill_set  = (set_state[3:2] == FILLING);
  wire       write     = data_word & filling;

  // A lane held off has lost words of the filling frame, and the next frame's
  // header may be among them, so the frame ends short.
  assign map_cut = map_off & filling;

  // Each set is written through a constant slice. A variable-base part-select
  // here comes out of Yosys as a select with a negative base, which Verilator
  // wraps into range, so writes to set 1 are lost in simulation of that netlist.
  always @(posedge clk_root) begin
    if (!reset_n) begin
      set_state <= {EMPTY, EMPTY};
      set_id <= 8'd0;
      word_count <= 9'd0;
      stat_dropped <= 8'd0;
      stat_short <= 8'd0;
    end else if (map_cut) begin
      if (fill_set)
        set_state[3:2] <= EMPTY;
      else
        set_state[1:0] <= EMPTY;
      if (stat_short != 8'hff)
        stat_short <= stat_short + 8'd1;
    end else if (header) begin
      if (filling) begin
        if (fill_set)
          set_state[3:2] <= EMPTY;
        else
          set_state[1:0] <= EMPTY;
        if (stat_short != 8'hff)
          stat_short <= stat_short + 8'd1;
      end
      if (event_id[0]) begin
        set_state[3:2] <= FILLING;
        set_id[7:4] <= event_id;
      end else begin
        set_state[1:0] <= FILLING;
        set_id[3:0] <= event_id;
      end
      word_count <= 9'd0;
    end else if (write) begin
      if (word_count == 9'd511) begin
        if (fill_set)
          set_state[3:2] <= COMPLETE;
        else
          set_state[1:0] <= COMPLETE;
      end
      word_count <= word_count + 9'd1;
    end else if (data_word) begin
      if (stat_dropped != 8'hff)
        stat_dropped <= stat_dropped + 8'd1;
    end
  end

  assign stat_set0 = {set_state[1:0], set_id[3:0]};
  assign stat_set1 = {set_state[3:2], set_id[7:4]};

  // Word n goes to bank {n[4], n[0]} at address {n[8:5], n[3:1]}
  wire [1:0] write_bank    = {word_count[4], word_count[0]};
  wire [6:0] write_address = {word_count[8:5], word_count[3:1]};

  // SET CHECK
  wire [3:0] read_event = s6_info[37:34];
  wire       read_set   = read_event[0];
  wire       map_miss   = (set_state[2*read_set +: 2] != COMPLETE) | (set_id[4*read_set +: 4] != read_event);

  // MAP SRAMS
  // A write and the read of a valid candidate never meet in one macro,
  // because such a candidate reads only a complete set. Where a write meets
  // the read of a map_miss candidate, the write takes the address.
  wire [255:0] read_a [0:1];
  wire [255:0] read_b [0:1];

  genvar set, bank;
  generate
    for (set = 0; set < 2; set = set + 1) begin : set_ram
      for (bank = 0; bank < 4; bank = bank + 1) begin : bank_ram
        wire write_here = write & (fill_set == set) & (write_bank == bank);
        wire read_here  = s6_read & (read_set == set);

        cmm_map_ram u_copy_a (
          .clk     (clk_root),
          .ce_in   (write_here | read_here),
          .we_in   (write_here),
          .addr_in (write_here ? write_address : s6_address_a[7*bank +: 7]),
          .wd_in   (map_in_data),
          .rd_out  (read_a[set][64*bank +: 64])
        );

        cmm_map_ram u_copy_b (
          .clk     (clk_root),
          .ce_in   (write_here | read_here),
          .we_in   (write_here),
          .addr_in (write_here ? write_address : s6_address_b[7*bank +: 7]),
          .wd_in   (map_in_data),
          .rd_out  (read_b[set][64*bank +: 64])
        );
      end
    end
  endgenerate

  // STAGE 7
  wire               clk_s7;
  reg                s7_read;
  reg  [37:0]        s7_info;
  reg  [79:0]        s7_bounds;
  reg                s7_path_miss;
  reg                s7_map_miss;
  reg                s7_set;
  reg  [CONTROL-1:0] s7_window_a;
  reg  [CONTROL-1:0] s7_window_b;

  cmm_clock_gate u_gate_s7 (
    .clk         (clk_root),
    .enable      (s6_cand | s6_threshold),
    .test_enable (scan_en),
    .gated_clk   (clk_s7)
  );

  always @(posedge clk_root) begin
    if (!reset_n) begin
      s7_cand <= 1'b0;
      s7_threshold <= 1'b0;
      s7_read <= 1'b0;
    end else begin
      s7_cand <= s6_cand;
      s7_threshold <= s6_threshold;
      s7_read <= s6_read;
    end
  end

  always @(posedge clk_s7) begin
    s7_info <= s6_info;
    s7_bounds <= s6_bounds;
    s7_path_miss <= s6_path_miss;
    s7_map_miss <= map_miss;
    s7_set <= read_set;
    s7_window_a <= s6_window_a;
    s7_window_b <= s6_window_b;
  end

  // STAGE 8
  wire clk_s8;
  wire clk_words;

  cmm_clock_gate u_gate_s8 (
    .clk         (clk_root),
    .enable      (s7_cand | s7_threshold),
    .test_enable (scan_en),
    .gated_clk   (clk_s8)
  );

  cmm_clock_gate u_gate_words (
    .clk         (clk_root),
    .enable      (s7_read & ~s7_map_miss),
    .test_enable (scan_en),
    .gated_clk   (clk_words)
  );

  always @(posedge clk_root) begin
    if (!reset_n) begin
      s8_cand <= 1'b0;
      s8_threshold <= 1'b0;
    end else begin
      s8_cand <= s7_cand;
      s8_threshold <= s7_threshold;
    end
  end

  always @(posedge clk_s8) begin
    s8_info <= s7_info;
    s8_bounds <= s7_bounds;
    s8_path_miss <= s7_path_miss;
    s8_map_miss <= s7_map_miss;
    s8_window_a <= s7_window_a;
    s8_window_b <= s7_window_b;
  end

  always @(posedge clk_words) begin
    s8_words_a <= s7_set ? read_a[1] : read_a[0];
    s8_words_b <= s7_set ? read_b[1] : read_b[0];
  end

endmodule

`default_nettype wire
