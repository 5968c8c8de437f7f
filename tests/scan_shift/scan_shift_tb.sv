// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain on a placed netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD    = 40ns;
  localparam int      PREAMBLE  = 16;
  localparam int      SNAPSHOTS = 16;
  localparam int      REPORTS   = 4;

  logic       shift_clk = 1'b0;
  logic       test_mode;
  logic       scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  scan_harness harness (
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain table and flop probes, written from the chain lists
  `include "scan_chains.svh"

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A walking 1 placed by chain number, an alternating run as long as the
  // chain, then a scrambled run that fills the chain for the order check
  function automatic int pattern_length(int slot);
    return PREAMBLE + 2 * CHAIN_LENGTH[slot] + PREAMBLE + SNAPSHOTS;
  endfunction

  function automatic logic pattern_bit(int slot, int index);
    int          length = CHAIN_LENGTH[slot];
    logic [31:0] mixed;
    if (index < 0 || index >= pattern_length(slot)) begin
      return 1'b0;
    end
    if (index < PREAMBLE) begin
      return index == 4 + CHAIN_ID[slot];
    end
    if (index < PREAMBLE + length) begin
      return index[0];
    end
    mixed = index * 32'h9E37_79B1 + CHAIN_ID[slot] * 32'h7F4A_7C15;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int port_errors  [CHAIN_COUNT];
  int order_errors [CHAIN_COUNT];
  int first_port   [CHAIN_COUNT];
  int first_order  [CHAIN_COUNT];
  int compared     [CHAIN_COUNT];

  initial begin
    int cycles;
    int failed;

    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    cycles = 0;
    for (int slot = 0; slot < CHAIN_COUNT; slot++) begin
      port_errors[slot]  = 0;
      order_errors[slot] = 0;
      first_port[slot]   = -1;
      first_order[slot]  = -1;
      compared[slot]     = 0;
      if (CHAIN_LENGTH[slot] + pattern_length(slot) > cycles) begin
        cycles = CHAIN_LENGTH[slot] + pattern_length(slot);
      end
    end

    // Cycle k: scan_out before rising edge k, then scan_in for that edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge shift_clk);
      end

      for (int slot = 0; slot < CHAIN_COUNT; slot++) begin
        automatic int   chain  = CHAIN_ID[slot];
        automatic int   length = CHAIN_LENGTH[slot];
        automatic int   start  = PREAMBLE + 2 * length + PREAMBLE;
        logic expected;

        // Port: bit i leaves after exactly length edges
        if (cycle >= length && cycle < length + pattern_length(slot)) begin
          expected = pattern_bit(slot, cycle - length);
          compared[slot]++;
          if (scan_out[chain] !== expected) begin
            if (port_errors[slot] < REPORTS) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b (pattern bit %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length);
            end
            if (first_port[slot] < 0) begin
              first_port[slot] = cycle;
            end
            port_errors[slot]++;
          end
        end

        // Order: flop j of the list holds bit cycle - 1 - j
        if (cycle >= start && cycle < start + SNAPSHOTS) begin
          for (int index = 0; index < length; index++) begin
            expected = pattern_bit(slot, cycle - 1 - index);
            if (flop_q[slot][index] !== expected) begin
              if (order_errors[slot] < REPORTS) begin
                $display("chain %0d: cycle %0d flop %0d of the list holds %b, expected %b",
                         chain, cycle, index, flop_q[slot][index], expected);
              end
              if (first_order[slot] < 0) begin
                first_order[slot] = index;
              end
              order_errors[slot]++;
            end
          end
        end

        scan_in[chain] = pattern_bit(slot, cycle);
      end
    end

    // Verdict per chain
    failed = 0;
    for (int slot = 0; slot < CHAIN_COUNT; slot++) begin
      if (port_errors[slot] == 0 && order_errors[slot] == 0 && compared[slot] > 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d edges, order checked at %0d cycles",
                 CHAIN_ID[slot], CHAIN_LENGTH[slot], compared[slot], CHAIN_LENGTH[slot], SNAPSHOTS);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong at scan_out, first at cycle %0d; %0d flop reads out of order, first at list index %0d",
                 CHAIN_ID[slot], CHAIN_LENGTH[slot], port_errors[slot], compared[slot], first_port[slot],
                 order_errors[slot], first_order[slot]);
        failed++;
      end
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);
    $display("FIGURE scan_shift_time_us %0.1f", $realtime / 1us);
    if (failed > 0) begin
      $error("%0d of %0d scan chains failed", failed, CHAIN_COUNT);
    end else begin
      $display("PASS all %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
