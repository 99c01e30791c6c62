// Candidate intake, packet staging and path table lookup.
`default_nettype none

module cmm_intake (
  input  wire         clk,
  input  wire         clk_root,
  input  wire         scan_en,
  input  wire         reset_n,

  input  wire         cand_valid,
  input  wire [1:0]   cand_kind,
  input  wire [63:0]  cand_data,

  output reg          in_valid,
  output reg          s4_cand,
  output reg          s4_threshold,

  output reg          s5_cand,
  output reg          s5_threshold,
  output reg  [37:0]  s5_info,
  output reg  [4:0]   s5_column,
  output reg          s5_path_miss,
  output reg  [103:0] s5_entry
);

  localparam [1:0] KIND_CANDIDATE = 2'b00;
  localparam [1:0] KIND_HEADER    = 2'b01;
  localparam [1:0] KIND_DATA      = 2'b10;
  localparam [1:0] KIND_LAST      = 2'b11;

  localparam [1:0] TARGET_PATH      = 2'b00;
  localparam [1:0] TARGET_THRESHOLD = 2'b01;

  // BOUNDARY REGISTERS
  wire       clk_input;
  reg [1:0]  in_kind;
  reg [63:0] in_data;

  cmm_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (cand_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always @(posedge clk) begin
    if (!reset_n)
      in_valid <= 1'b0;
    else
      in_valid <= cand_valid;
  end

  always @(posedge clk_input) begin
    in_kind <= cand_kind;
    in_data <= cand_data;
  end

  // WORD DECODE
  wire is_candidate = in_valid & (in_kind == KIND_CANDIDATE);
  wire is_header    = in_valid & (in_kind == KIND_HEADER);
  wire is_data      = in_valid & (in_kind == KIND_DATA);
  wire is_last      = in_valid & (in_kind == KIND_LAST);

  // {charge, pT bin, eta[5:2]}
  wire [7:0] lookup_index = {in_data[40], in_data[43:41], in_data[49:46]};

  // PACKET STAGE
  reg        header_valid;
  reg [1:0]  header_target;
  reg [7:0]  header_index;
  reg        first_valid;
  reg [52:0] first_data;

  wire path_write      = is_last & header_valid & first_valid & (header_target == TARGET_PATH);
  wire threshold_write = is_last & header_valid & (header_target == TARGET_THRESHOLD);

  always @(posedge clk_root) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
      first_valid <= 1'b0;
    end else if (is_header) begin
      header_valid <= 1'b1;
      first_valid <= 1'b0;
    end else if (is_data) begin
      first_valid <= header_valid;
    end else if (is_candidate || is_last) begin
      header_valid <= 1'b0;
      first_valid <= 1'b0;
    end
  end

  always @(posedge clk_root) begin
    if (is_header) begin
      header_target <= in_data[61:60];
      header_index <= in_data[51:44];
    end
    if (is_data)
      first_data <= in_data[52:0];
  end

  // WRITTEN ENTRY MAP
  reg [255:0] written;

  always @(posedge clk_root) begin
    if (!reset_n)
      written <= 256'd0;
    else if (path_write)
      written[header_index] <= 1'b1;
  end

  // PATH TABLE
  wire [127:0] path_word;

  cmm_path_ram u_path_ram (
    .clk     (clk_root),
    .ce_in   (is_candidate | path_write),
    .we_in   (path_write),
    .addr_in (path_write ? header_index : lookup_index),
    .wd_in   ({23'd0, first_data, in_data[51:0]}),
    .rd_out  (path_word)
  );

  // STAGE 4
  wire        clk_s4;
  reg  [37:0] s4_info;
  reg  [4:0]  s4_column;
  reg         s4_written;

  cmm_clock_gate u_gate_s4 (
    .clk         (clk_root),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always @(posedge clk_root) begin
    if (!reset_n) begin
      s4_cand <= 1'b0;
      s4_threshold <= 1'b0;
    end else begin
      s4_cand <= is_candidate;
      s4_threshold <= threshold_write;
    end
  end

  // A threshold write carries its payload in the info field
  always @(posedge clk_s4) begin
    s4_info <= (in_kind == KIND_CANDIDATE) ? in_data[61:24] : {14'd0, in_data[23:0]};
    s4_column <= in_data[23:19];
    s4_written <= written[lookup_index];
  end

  // STAGE 5
  wire clk_s5;

  cmm_clock_gate u_gate_s5 (
    .clk         (clk_root),
    .enable      (s4_cand | s4_threshold),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  always @(posedge clk_root) begin
    if (!reset_n) begin
      s5_cand <= 1'b0;
      s5_threshold <= 1'b0;
    end else begin
      s5_cand <= s4_cand;
      s5_threshold <= s4_threshold;
    end
  end

  always @(posedge clk_s5) begin
    s5_info <= s4_info;
    s5_column <= s4_column;
    s5_path_miss <= ~s4_written | ~path_word[104];
    s5_entry <= path_word[103:0];
  end

endmodule

`default_nettype wire
