// Top level that holds the block as a black box, every port wired straight through.
module romblon_top (
  input         core_clk,
  input         core_rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input  [71:0] pix_in_data,
  input         pix_in_valid,
  input         pix_in_sof,
  input         pix_in_eol,
  output        pix_in_ready,
  output [71:0] pix_out_data,
  output        pix_out_valid,
  output        pix_out_sof,
  output        pix_out_eol,
  input         pix_out_ready,
  input  [7:0]  ring_in_data,
  input         ring_in_frame,
  output [7:0]  ring_out_data,
  output        ring_out_frame
);

  romblon u_block (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_data(pix_in_data),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_ready(pix_in_ready),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_ready(pix_out_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

endmodule
