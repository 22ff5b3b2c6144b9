// Shift test through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  // PORTS
  logic [71:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic        pix_in_ready;
  logic [71:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  romblon dut (.*);

  // CHAINS
  // CHAINS, LONGEST, LENGTH, INVERTED and the task check_stages come from
  // the chain description of the netlist under test.
  `include "scan_chains.svh"

  localparam int FLUSH = 2 * LONGEST;
  localparam int LOADED = FLUSH + LONGEST;
  localparam int TOTAL = LOADED + LONGEST;

  logic [CHAINS-1:0] applied [TOTAL + 1];
  logic [CHAINS-1:0] observed [TOTAL + 1];
  int unsigned       compared [CHAINS];
  int unsigned       mismatches [CHAINS];
  int unsigned       stage_errors;
  int unsigned       stages_checked;

  // CLOCK
  // Shift mode has one clock: ring_clk stays low and the ring-domain
  // registers take core_clk through the clock mux.
  realtime period;

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 10.0;
    end
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  // STAGE CONTENTS
  // After edge T the flop at position k (1 next to scan_in) holds in QN
  // the bit applied at edge T - k + 1, inverted when k is odd, because
  // each SDFH stage takes the previous stage's QN.
  function automatic void check_stage(int chain, int position, logic value, string name, int cycle);
    logic expected;
    expected = applied[cycle - position + 1][chain] ^ position[0];
    stages_checked++;
    if (value !== expected) begin
      stage_errors++;
      if (stage_errors <= 10) begin
        $display("SCAN stage %0d of chain %0d (%s) holds %b, expected %b", position, chain, name, value, expected);
      end
    end
  endfunction

  // DIAGNOSIS
  // For a chain that failed, look for the scan input and the number of
  // stages that its output really follows.
  function automatic void diagnose(int chain);
    bit found;
    found = 1'b0;
    for (int source = 0; source < CHAINS && !found; source++) begin
      for (int stages = 1; stages <= FLUSH && !found; stages++) begin
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          bit same;
          same = 1'b1;
          for (int cycle = FLUSH; cycle <= TOTAL && same; cycle++) begin
            if (cycle >= stages && observed[cycle][chain] !== (applied[cycle - stages + 1][source] ^ inverted[0])) begin
              same = 1'b0;
            end
          end
          if (same) begin
            found = 1'b1;
            $display("SCAN chain %0d: scan_out[%0d] follows scan_in[%0d] through %0d stages, %0s (expected scan_in[%0d] through %0d)",
                     chain, chain, source, stages, inverted ? "inverted" : "not inverted", chain, LENGTH[chain]);
          end
        end
      end
    end
    if (!found) begin
      $display("SCAN chain %0d: scan_out[%0d] follows no scan input through up to %0d stages", chain, chain, FLUSH);
    end
  endfunction

  // SHIFT
  // A flush of 0011 long enough to fill and empty every chain, one
  // pseudo-random pattern a chain, then the flush again to unload it.
  initial begin
    int unsigned failed;
    int unsigned seed;

    pix_in_data   = '0;
    pix_in_valid  = 1'b0;
    pix_in_sof    = 1'b0;
    pix_in_eol    = 1'b0;
    pix_out_ready = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    stage_errors  = 0;
    stages_checked = 0;
    seed = 32'h5ca1ab1e;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 1; cycle <= TOTAL; cycle++) begin
      if (cycle > FLUSH && cycle <= LOADED) begin
        seed = seed * 1664525 + 1013904223;
        scan_in = seed[31:24];
      end else begin
        scan_in = {CHAINS{cycle[1]}};
      end
      applied[cycle] = scan_in;

      @(posedge core_clk);
      #(period / 4.0);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (applied[cycle - LENGTH[chain] + 1][chain] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      if (cycle == LOADED) begin
        check_stages(cycle);
      end
      @(negedge core_clk);
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d stages, %0s, %0d cycles compared, %0d mismatches",
               chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
        diagnose(chain);
      end
    end
    $display("SCAN %0d of %0d probed stages hold the shifted pattern", stages_checked - stage_errors, stages_checked);
    if (failed != 0 || stage_errors != 0 || stages_checked == 0) begin
      $display("SCAN FAIL %0d of %0d chains broken, %0d probed stages out of place", failed, CHAINS, stage_errors);
    end else begin
      $display("SCAN PASS %0d chains, %0d cycles at %0.1f ns", CHAINS, TOTAL, period);
    end
    $finish;
  end

endmodule
