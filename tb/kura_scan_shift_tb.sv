`timescale 1ns / 1ps

// the script sets CHAINS from the chain reports
module kura_scan_shift_tb #(
  parameter int CHAINS = 4
);

  localparam int PATTERN_BITS = 96;
  localparam int CHAIN_OFFSET = 3;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  logic [PATTERN_BITS-1:0] patterns [CHAINS];
  int flush;
  int errors [CHAINS];
  int arrival [CHAINS];
  logic settled [CHAINS];

  // shift period of 10 ns on both clocks
  always #5 clock = ~clock;

`ifdef KURA_SCAN_TOP
  kura_emt dut (
    .clk       (clock),
    .rst_n     (1'b0),
    .cfg_clk   (clock),
    .cfg_rst_n (1'b0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  kura_bank dut (
    .clk      (clock),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Chains see the same pattern shifted by a few cycles each, so that two chains of equal length that were
  // swapped still fail.
  function automatic logic stream(int chain, int step);
    int position;
    position = step - flush - CHAIN_OFFSET * chain;
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    return patterns[chain][position];
  endfunction

  // a single one, alternating bits, then a pseudo-random tail
  task automatic build_pattern(int chain);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain);
    for (int position = 0; position < PATTERN_BITS; position++) begin
      if (position == 0) begin
        patterns[chain][position] = 1'b1;
      end else if (position < 8) begin
        patterns[chain][position] = 1'b0;
      end else if (position < 24) begin
        patterns[chain][position] = position[0];
      end else begin
        patterns[chain][position] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  initial begin
    string length_file;
    int steps;
    int failed;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "no +lengths file given");
    end
    foreach (lengths[chain]) begin
      lengths[chain] = 0;
    end
    $readmemh(length_file, lengths);

    flush = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] <= 0) begin
        $fatal(1, "chain %0d has no length in %s", chain, length_file);
      end
      flush = lengths[chain] > flush ? lengths[chain] : flush;
      build_pattern(chain);
      errors[chain] = 0;
      arrival[chain] = -1;
    end
    steps = 2 * flush + CHAIN_OFFSET * CHAINS + PATTERN_BITS;

    // shift and compare
    // After edge t the last flop holds the bit that entered at edge t - length + 1, inverted once per stage.
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(chain, step);
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (step + 1 < lengths[chain]) begin
          continue;
        end
        expected = stream(chain, step + 1 - lengths[chain]) ^ 1'(lengths[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], step + 1, expected);
          end
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step + 1 == flush) begin
          settled[chain] = scan_out[chain];
        end else if (step + 1 > flush && arrival[chain] < 0 && scan_out[chain] !== settled[chain]) begin
          arrival[chain] = step + 1 - flush - CHAIN_OFFSET * chain;
        end
      end
    end

    // results
    failed = 0;
    $display("chain  length  delay  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %5d  %6d", chain, lengths[chain], arrival[chain], errors[chain]);
      if (errors[chain] != 0 || arrival[chain] != lengths[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end
    $display("PASS: %0d chains shift with their lengths over %0d cycles", CHAINS, steps);
    $finish;
  end

endmodule

// Yosys builds no model for the integrated clock gate from the Liberty, so its latch is written here, for every size
// and threshold voltage that the flow may place (synthesis maps the gates to RVT, the top's clock tree stage moves them
// to SLVT, and the clock-driver repair sizes them up to x5).
`define KURA_ICG_MODEL(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable; \
  always_latch begin \
    if (!CLK) begin \
      enable = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable; \
endmodule

`KURA_ICG_MODEL(ICGx1_ASAP7_75t_R)
`KURA_ICG_MODEL(ICGx2_ASAP7_75t_R)
`KURA_ICG_MODEL(ICGx3_ASAP7_75t_R)
`KURA_ICG_MODEL(ICGx4_ASAP7_75t_R)
`KURA_ICG_MODEL(ICGx5_ASAP7_75t_R)
`KURA_ICG_MODEL(ICGx1_ASAP7_75t_L)
`KURA_ICG_MODEL(ICGx2_ASAP7_75t_L)
`KURA_ICG_MODEL(ICGx3_ASAP7_75t_L)
`KURA_ICG_MODEL(ICGx4_ASAP7_75t_L)
`KURA_ICG_MODEL(ICGx5_ASAP7_75t_L)
`KURA_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`KURA_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`KURA_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`KURA_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`KURA_ICG_MODEL(ICGx5_ASAP7_75t_SL)
