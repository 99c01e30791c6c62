// Merge of the slice and status results and the result port register.
`default_nettype none

module cmm_merge (
  input  wire         clk,
  input  wire         tree_rst_n,
  input  wire         scan_en,

  // sources, at most one valid in any cycle
  input  wire [7:0]   res_valid,
  input  wire [767:0] res_data,
  input  wire         status_valid,
  input  wire [95:0]  status_data,

  // result port
  output reg          result_valid,
  output reg  [95:0]  result_data
);

  // RESET LEAF
  reg leaf_rst_n;

  always @(posedge clk)
    leaf_rst_n <= tree_rst_n;

  // AND-OR MERGE
  wire [8:0] source_valid = {status_valid, res_valid} & {9{leaf_rst_n}};
  reg [95:0] merge_next;
  integer slice;

  always @* begin
    merge_next = status_data & {96{source_valid[8]}};
    for (slice = 0; slice < 8; slice = slice + 1)
      merge_next = merge_next | (res_data[96*slice +: 96] & {96{source_valid[slice]}});
  end

  // MERGE REGISTER
  // The data registers also load in the cycle after a valid word and during
  // reset, so the data is all zeros whenever its valid is low.
  reg        merged_valid;
  reg [95:0] merged_data;
  wire       merge_clk;

  cmm_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((|res_valid) | status_valid | merged_valid | ~leaf_rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always @(posedge clk)
    merged_valid <= |source_valid;

  always @(posedge merge_clk)
    merged_data <= merge_next;

  // RESULT PORT REGISTER
  wire output_clk;

  cmm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (merged_valid | result_valid | ~leaf_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge clk)
    result_valid <= merged_valid & leaf_rst_n;

  always @(posedge output_clk)
    result_data <= merged_data & {96{leaf_rst_n}};

endmodule

`default_nettype wire
