// Four-state check that no control output is unknown once the resets have acted.
`timescale 1ns/1ps

module xcheck_tb;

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

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  logic [12:0] control;
  assign control = {pix_in_ready, pix_out_valid, pix_out_sof, pix_out_eol, ring_out_frame, scan_out};

  int unsigned errors;
  int unsigned checked;
  logic        judging;

  // The synchronizers need two edges and the clearing a third, so outputs
  // are judged from the fourth core edge of reset on.
  always @(negedge core_clk) begin
    if (judging) begin
      checked++;
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 10) begin
          $display("XCHECK unknown at %0t: ready=%b valid=%b sof=%b eol=%b frame=%b scan_out=%b",
                   $realtime, pix_in_ready, pix_out_valid, pix_out_sof, pix_out_eol, ring_out_frame, scan_out);
        end
      end
    end
  end

  // STIMULUS
  initial begin
    $timeformat(-9, 1, " ns", 0);
    judging       = 1'b0;
    errors        = 0;
    checked       = 0;
    pix_in_data   = 'x;
    pix_in_valid  = 1'b0;
    pix_in_sof    = 1'b0;
    pix_in_eol    = 1'b0;
    pix_out_ready = 1'b0;
    ring_in_data  = 'x;
    ring_in_frame = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;

    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge core_clk);
    judging = 1'b1;
    repeat (30) @(posedge core_clk);

    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    // Offered beats with RUN still 0 must not be taken, and nothing
    // becomes unknown with ready toggling.
    pix_in_valid = 1'b1;
    pix_in_sof   = 1'b1;
    repeat (100) begin
      @(posedge core_clk);
      pix_out_ready = ~pix_out_ready;
    end

    if (checked == 0) begin
      $display("XCHECK FAIL nothing was judged");
    end else if (errors != 0) begin
      $display("XCHECK FAIL %0d of %0d cycles had an unknown control output", errors, checked);
    end else begin
      $display("XCHECK PASS %0d cycles judged", checked);
    end
    $finish;
  end

endmodule
