// Four-state run of the top level from an unknown start through a minimum-length reset.
`timescale 1ns/1ps
`default_nettype none

module fourstate_tb;

  localparam integer RESET_CYCLES = 4;     // minimum length (Sorell-CMM interface, Reset)
  localparam integer LATENCY = 13;         // launch edge to result port
  localparam integer MAX_RESULTS = 16;
  localparam integer MAX_REPORTS = 20;

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         scan_en = 1'b0;
  reg  [26:0] scan_in = 27'd0;
  wire        result_valid;
  wire [95:0] result_data;
  wire [26:0] scan_out;

  // words that the PHY stand-in launches at the next edge
  reg          phy_unknown = 1'b1;
  reg  [8:0]   launch_valid = 9'd0;
  reg  [8:0]   launch_sof = 9'd0;
  reg  [575:0] launch_data = 576'd0;

  // DESIGN
  sorell_cmm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK AND EDGE COUNT
  // Edge n is the n-th rising edge. Inputs change at falling edges.
  integer edge_count = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    edge_count = edge_count + 1;

  // WORD FORMATS
  function [63:0] candidate;
    input [3:0]  event_id;
    input [7:0]  phi;
    input [5:0]  eta;
    input [15:0] tag;
    begin
      candidate = {2'b00, event_id, phi, eta, 3'd2, 1'b1, tag, 24'd0};
    end
  endfunction

  function [63:0] status_request;
    input [3:0]  selector;
    input [15:0] tag;
    begin
      status_request = {2'b11, selector, 18'd0, tag, 24'd0};
    end
  endfunction

  function [63:0] packet_header;
    input [1:0] target;
    input [7:0] mask;
    begin
      packet_header = {2'b01, target, mask, 8'd0, 44'd0};
    end
  endfunction

  function [63:0] packet_data;
    input [61:0] payload;
    begin
      packet_data = {2'b10, payload};
    end
  endfunction

  function [63:0] map_header;
    input [3:0] event_id;
    input [2:0] sector;
    begin
      map_header = {53'd0, sector, 4'd0, event_id};
    end
  endfunction

  // EXPECTED RESULTS
  integer expected_count = 0;
  integer expected_edge [0:MAX_RESULTS-1];
  reg     expected_kind [0:MAX_RESULTS-1];
  reg     [15:0] expected_tag [0:MAX_RESULTS-1];
  reg     expected_seen [0:MAX_RESULTS-1];

  // Called between edges, so the word is launched at the next edge and its
  // result leaves right after the edge LATENCY later.
  task launch;
    input integer channel;
    input         sof;
    input [63:0]  word;
    input         result;
    begin
      launch_valid[channel] = 1'b1;
      launch_sof[channel] = sof;
      launch_data[64*channel +: 64] = word;
      if (result) begin
        expected_edge[expected_count] = edge_count + 1 + LATENCY;
        expected_kind[expected_count] = word[63:62] == 2'b11;
        expected_tag[expected_count] = word[39:24];
        expected_seen[expected_count] = 1'b0;
        expected_count = expected_count + 1;
      end
    end
  endtask

  task next_cycle;
    begin
      @(negedge clk);
      launch_valid = 9'd0;
      launch_sof = 9'd0;
    end
  endtask

  task idle;
    input integer cycles;
    integer cycle;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        next_cycle;
    end
  endtask

  // Reset is sampled low at edges first..first+RESET_CYCLES-1.
  integer reset_first;
  integer reset_release;

  task reset_pulse;
    begin
      rst_n = 1'b0;
      reset_first = edge_count + 1;
      idle(RESET_CYCLES);
      rst_n = 1'b1;
      reset_release = edge_count + 1;
    end
  endtask

  // CHECKS
  // Units enter reset at edge a+3 for a reset first sampled low at edge a, so
  // every register they clear holds its reset value after edge a+4. That is
  // also the first edge at which a dropped word would have left the result
  // port. The ports are checked from there on to the end. The controls and the
  // slice signals are checked until the lanes carry unknown words again, since
  // words launched before the next reset acts may legally set them, and again
  // from edge a+4 of that reset. The enables of the clock gates in front of
  // registers with a reset are checked one cycle earlier, because edge a+4
  // only clears those registers if their gate is known to open for it.
  localparam integer NEVER = 32'h7fff_ffff;

  integer port_from = NEVER;
  integer control_from = NEVER;
  integer gate_from = NEVER;
  integer checked = 0;
  integer failures = 0;
  integer results = 0;
  integer index;
  integer entry;
  reg     matched;

  task report;
    input [8*40-1:0] signal;
    begin
      failures = failures + 1;
      if (failures <= MAX_REPORTS)
        $display("edge %0d: %0s", edge_count, signal);
    end
  endtask

`define CHECK_KNOWN(signal, name) if (^(signal) === 1'bx) report({name, " unknown"});

  always @(negedge clk) begin
    if (edge_count >= port_from) begin
      checked = checked + 1;

      // result port
      `CHECK_KNOWN(result_valid, "result_valid")
      `CHECK_KNOWN(result_data, "result_data")
      if (result_valid === 1'b0 && result_data !== 96'd0)
        report("result_data not zero without valid");
      `CHECK_KNOWN(scan_out, "scan_out")

      // results only where a launched word expects one
      if (result_valid === 1'b1) begin
        results = results + 1;
        matched = 1'b0;
        for (index = 0; index < expected_count; index = index + 1)
          if (expected_edge[index] == edge_count && expected_kind[index] == result_data[95] &&
              expected_tag[index] == result_data[71:56]) begin
            expected_seen[index] = 1'b1;
            matched = 1'b1;
          end
        if (!matched)
          report("unexpected result");
      end
    end

    if (edge_count >= gate_from) begin
      `CHECK_KNOWN(dut.u_cfg.u_control_gate.enable, "u_cfg control gate enable")
      `CHECK_KNOWN(dut.u_merge.u_merge_gate.enable, "u_merge merge gate enable")
      `CHECK_KNOWN(dut.u_merge.u_output_gate.enable, "u_merge output gate enable")
      `CHECK_KNOWN(dut.u_slice0.root_enable, "u_slice0 root_enable")
      `CHECK_KNOWN(dut.u_slice1.root_enable, "u_slice1 root_enable")
      `CHECK_KNOWN(dut.u_slice2.root_enable, "u_slice2 root_enable")
      `CHECK_KNOWN(dut.u_slice3.root_enable, "u_slice3 root_enable")
      `CHECK_KNOWN(dut.u_slice4.root_enable, "u_slice4 root_enable")
      `CHECK_KNOWN(dut.u_slice5.root_enable, "u_slice5 root_enable")
      `CHECK_KNOWN(dut.u_slice6.root_enable, "u_slice6 root_enable")
      `CHECK_KNOWN(dut.u_slice7.root_enable, "u_slice7 root_enable")
    end

    if (edge_count >= control_from) begin
      // PHY controls at their reset values, since no control packet is sent
      `CHECK_KNOWN(dut.u_phy.ctl_lane_en, "ctl_lane_en")
      `CHECK_KNOWN(dut.u_phy.ctl_eq_boost, "ctl_eq_boost")
      if (dut.u_phy.ctl_lane_en !== 9'h1ff || dut.u_phy.ctl_eq_boost !== 4'd0)
        report("PHY controls not at their reset values");

      // slice bus, slice results and slice status
      `CHECK_KNOWN(dut.map_valid, "slice map_valid")
      `CHECK_KNOWN(dut.map_lane_off, "slice map_lane_off")
      `CHECK_KNOWN(dut.cand_valid, "slice cand_valid")
      `CHECK_KNOWN(dut.res_valid, "slice res_valid")
      `CHECK_KNOWN(dut.stat_dropped, "slice stat_dropped")
      `CHECK_KNOWN(dut.stat_short, "slice stat_short")
      `CHECK_KNOWN(dut.stat_set0, "slice stat_set0")
      `CHECK_KNOWN(dut.stat_set1, "slice stat_set1")
    end
  end

`undef CHECK_KNOWN

  // SEQUENCE
  // Words launched from edge a-9 to edge r+2 get no result, where r is the first
  // edge at which rst_n is sampled high again. The lanes carry unknown words
  // over exactly that span of each reset, and from power-up.
  initial begin
    // clock runs with every register unknown
    phy_unknown = 1'b1;
    idle(3);

    gate_from = edge_count + 4;
    reset_pulse;
    port_from = reset_first + 4;
    control_from = reset_first + 4;
    $display("reset sampled low at edges %0d to %0d, checked from edge %0d", reset_first,
             reset_release - 1, port_from);
    idle(3);
    phy_unknown = 1'b0;

    // first edge at which a word is taken
    launch(0, 1'b1, map_header(4'd2, 3'd0), 1'b0);
    launch(8, 1'b0, candidate(4'd2, 8'd5, 6'd10, 16'ha001), 1'b1);
    next_cycle;
    launch(0, 1'b0, 64'h0101_0202_0303_0404, 1'b0);
    launch(8, 1'b0, status_request(4'd8, 16'h5008), 1'b1);
    next_cycle;
    launch(8, 1'b0, candidate(4'd3, 8'd235, 6'd63, 16'ha007), 1'b1);
    next_cycle;
    launch(8, 1'b0, packet_header(2'b01, 8'hff), 1'b0);
    next_cycle;
    launch(8, 1'b0, packet_data({38'd0, 12'd200, 12'd100}), 1'b0);
    next_cycle;
    launch(8, 1'b0, candidate(4'd2, 8'd100, 6'd0, 16'ha003), 1'b1);
    next_cycle;
    launch(8, 1'b0, candidate(4'd2, 8'd250, 6'd1, 16'hbad0), 1'b0);
    next_cycle;
    launch(8, 1'b0, candidate(4'd0, 8'd61, 6'd33, 16'ha002), 1'b1);
    next_cycle;
    launch(8, 1'b0, status_request(4'd0, 16'h5000), 1'b1);
    next_cycle;
    launch(8, 1'b0, status_request(4'd7, 16'h5007), 1'b1);
    next_cycle;
    idle(4);

    // reset in mid-traffic, whose last kept word is launched at a-10
    launch(8, 1'b0, candidate(4'd2, 8'd40, 6'd20, 16'ha0d0), 1'b1);
    next_cycle;
    phy_unknown = 1'b1;
    control_from = NEVER;
    gate_from = NEVER;
    idle(9);
    gate_from = edge_count + 4;
    reset_pulse;
    control_from = reset_first + 4;
    $display("reset sampled low at edges %0d to %0d, checked from edge %0d", reset_first,
             reset_release - 1, control_from);
    idle(3);
    phy_unknown = 1'b0;
    launch(8, 1'b0, candidate(4'd4, 8'd45, 6'd30, 16'ha0f0), 1'b1);
    next_cycle;
    idle(LATENCY + 10);

    for (entry = 0; entry < expected_count; entry = entry + 1)
      if (!expected_seen[entry]) begin
        failures = failures + 1;
        $display("no result for tag %h at edge %0d", expected_tag[entry], expected_edge[entry]);
      end
    $display("checked %0d cycles, %0d results of %0d expected, %0d failures", checked, results,
             expected_count, failures);
    $display("%s", (failures == 0 && checked > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule

`default_nettype wire
