// Scan shift through every chain of a final netlist.
`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb;

`ifdef LEVEL_SORELL_CMM
  localparam integer CHAINS = 27;
`else
  localparam integer CHAINS = 3;
`endif
  localparam integer MAX_CYCLES = 8192;

  reg               clk = 1'b0;
  reg               rst_n = 1'b0;
  reg               scan_en = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held low. Only the scan path matters with scan_en high.
`ifdef LEVEL_SORELL_CMM
  wire        result_valid;
  wire [95:0] result_data;

  sorell_cmm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire        res_valid;
  wire [95:0] res_data;
  wire [7:0]  stat_dropped;
  wire [7:0]  stat_short;
  wire [5:0]  stat_set0;
  wire [5:0]  stat_set1;

  cmm_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .map_valid    (1'b0),
    .map_sof      (1'b0),
    .map_data     (64'd0),
    .map_lane_off (1'b0),
    .cand_valid   (1'b0),
    .cand_kind    (2'd0),
    .cand_data    (64'd0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .stat_dropped (stat_dropped),
    .stat_short   (stat_short),
    .stat_set0    (stat_set0),
    .stat_set1    (stat_set1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // SHIFT CLOCK
  // 10 ns period with rising edges at 10t+5, so cycle t drives scan_in at 10t+2
  // and samples scan_out at 10t+4, before its edge.
  always #5 clk = ~clk;

  // PATTERN
  // Every chain gets its own phase of a PRBS-31 sequence, so a chain that ends
  // at another chain's output or drops or repeats a bit cannot match.
  reg [30:0]       lfsr [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  integer          cycles;
  integer          chain;
  integer          cycle;

  task next_bits;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
    end
  endtask

  // RESULT PER CHAIN
  // Before the first pattern bit arrives a chain shows the unknown start state
  // of its flops, so the first known output bit gives the chain's delay. From
  // there on every bit must equal the bit sent that many cycles earlier, with
  // one inversion parity for the whole chain.
  integer delay;
  integer parity;
  integer mismatch;
  integer failures;

  task check_chain;
    begin
      delay = -1;
      for (cycle = cycles - 1; cycle >= 0; cycle = cycle - 1)
        if (seen[cycle][chain] === 1'b0 || seen[cycle][chain] === 1'b1)
          delay = cycle;
      if (delay < 0) begin
        $display("chain %0d no data", chain);
        failures = failures + 1;
      end else if (cycles - delay < 64) begin
        $display("chain %0d too long for %0d cycles", chain, cycles);
        failures = failures + 1;
      end else begin
        parity = seen[delay][chain] ^ sent[0][chain];
        mismatch = -1;
        for (cycle = cycles - 1; cycle >= delay; cycle = cycle - 1)
          if (seen[cycle][chain] !== (sent[cycle-delay][chain] ^ parity[0]))
            mismatch = cycle;
        if (mismatch >= 0) begin
          $display("chain %0d mismatch at cycle %0d after delay %0d", chain, mismatch, delay);
          failures = failures + 1;
        end else begin
          $display("chain %0d delay %0d inversion %0d compared %0d", chain, delay, parity, cycles - delay);
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 0;
    if (cycles < 64 || cycles > MAX_CYCLES) begin
      $display("bad +cycles=%0d", cycles);
      $display("FAIL");
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = (31'h5a5a_0001 ^ (31'h0123_4567 * (chain + 1))) | 31'd1;

    // scan_en rises while the clock is low, which also opens every clock gate
    #1 scan_en = 1'b1;
    #1;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      next_bits;
      sent[cycle] = scan_in;
      #2 seen[cycle] = scan_out;
      #8;
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      check_chain;
    $display("chains %0d cycles %0d failures %0d", CHAINS, cycles, failures);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

`default_nettype wire
