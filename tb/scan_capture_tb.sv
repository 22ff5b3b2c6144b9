// Scan capture test of the stitched netlist with unknown macro read data.
`timescale 1ns/1ps

module scan_capture_tb;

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

  // RECORDS
  // The macro models write their pins to pin_file on sample and their
  // clock edge counts on done.
  event        sample;
  event        done;
  int          pin_file;
  int          pattern;
  int          stimulus_file;
  int          unload_file;
  realtime     period;
  logic [10:0] vector;
  int          cycle;

  function automatic int open_file(string plusarg, string mode);
    string name;
    int    file;
    if (!$value$plusargs({plusarg, "=%s"}, name)) begin
      $fatal(1, "SCAN CAPTURE FAIL no +%s file", plusarg);
    end
    file = $fopen(name, mode);
    if (file == 0) begin
      $fatal(1, "SCAN CAPTURE FAIL cannot open %s", name);
    end
    return file;
  endfunction

  // TESTER CYCLE
  // One line of the stimulus a cycle: scan_en, core_rst_n, ring_rst_n and
  // scan_in. The tester drives 2 ns after the core_clk edge and samples
  // scan_out 2 ns before the next one. ring_clk stays low, because the
  // ring-domain registers take core_clk in test mode.
  initial begin
    pix_in_data   = '0;
    pix_in_valid  = 1'b0;
    pix_in_sof    = 1'b0;
    pix_in_eol    = 1'b0;
    pix_out_ready = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    ring_clk      = 1'b0;
    core_clk      = 1'b0;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    scan_in       = '0;
    pattern       = 0;
    cycle         = 0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 10.0;
    end
    stimulus_file = open_file("stimulus", "r");
    unload_file   = open_file("unload", "w");
    pin_file      = open_file("pins", "w");

    while ($fscanf(stimulus_file, "%b\n", vector) == 1) begin
      #(2.0);
      {scan_en, core_rst_n, ring_rst_n, scan_in} = vector;
      #(period / 2.0 - 2.0);
      core_clk = 1'b0;
      #(period / 2.0 - 2.0);
      $fwrite(unload_file, "%b\n", scan_out);
      if (!scan_en) begin
        ->sample;
      end
      #(2.0);
      core_clk = 1'b1;
      cycle++;
      if (!scan_en) begin
        pattern++;
      end
    end

    // The last edge reaches the macros through the clock tree, so the
    // counts are taken a nanosecond after it.
    #(1.0);
    ->done;
    #(1.0);
    $fclose(stimulus_file);
    $fclose(unload_file);
    $fclose(pin_file);
    $display("SCAN CAPTURE bench: %0d cycles, %0d captures", cycle, pattern);
    $finish;
  end

endmodule
