// Revision 2's output buffer beside the speed grade's, with every output compared.
module stream_out_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        advance,
  input  logic [71:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_sof,
  input  logic        lane_eol,
  input  logic        pix_out_ready
);

  localparam int ENTRIES = 3;

  // REVISION 2
  logic [71:0] reference_data;
  logic        reference_valid;
  logic        reference_sof;
  logic        reference_eol;
  logic [2:0]  reference_held;

  stream_out_revision2 reference (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .advance       (advance),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .lane_sof      (lane_sof),
    .lane_eol      (lane_eol),
    .pix_out_data  (reference_data),
    .pix_out_valid (reference_valid),
    .pix_out_sof   (reference_sof),
    .pix_out_eol   (reference_eol),
    .pix_out_ready (pix_out_ready),
    .held          (reference_held)
  );

  // SPEED GRADE
  logic [71:0] patched_data;
  logic        patched_valid;
  logic        patched_sof;
  logic        patched_eol;
  logic [2:0]  patched_held;

  stream_out patched (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .advance       (advance),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .lane_sof      (lane_sof),
    .lane_eol      (lane_eol),
    .pix_out_data  (patched_data),
    .pix_out_valid (patched_valid),
    .pix_out_sof   (patched_sof),
    .pix_out_eol   (patched_eol),
    .pix_out_ready (pix_out_ready),
    .held          (patched_held)
  );

  // START
  // Both copies power up in one common state and see reset in the first
  // cycle. The buffer and the port data have no reset, and the port
  // register can load a buffer entry during reset, so equal outputs need an
  // equal start. The pointers start below three, because the model gives
  // each copy a free value of its own for a read of entry three.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (reference.buffer_data == patched.buffer_data);
      assume (reference.buffer_sof == patched.buffer_sof);
      assume (reference.buffer_eol == patched.buffer_eol);
      assume (reference.read_pointer == patched.read_pointer);
      assume (int'(reference.read_pointer) < ENTRIES);
      assume (reference.write_pointer == patched.write_pointer);
      assume (reference.count == patched.count);
      assume (reference.pix_out_data == patched.pix_out_data);
      assume (reference.pix_out_valid == patched.pix_out_valid);
      assume (reference.pix_out_sof == patched.pix_out_sof);
      assume (reference.pix_out_eol == patched.pix_out_eol);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (patched_data == reference_data);
    assert (patched_valid == reference_valid);
    assert (patched_sof == reference_sof);
    assert (patched_eol == reference_eol);
    assert (patched_held == reference_held);
  end

  // LIVE ENTRIES
  // An entry is live when the port will read it before it is written again.
  // A count that wraps past three (advance prevents it in the block, but the
  // inputs here are free) leaves the pointers out of step with the count,
  // and then only the entry at the write pointer may differ, with the count
  // at zero.
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  logic [1:0]         count;
  logic               in_step;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] same;

  assign read_pointer  = reference.read_pointer;
  assign write_pointer = reference.write_pointer;
  assign count         = reference.count;
  assign in_step       = int'(write_pointer) == (int'(read_pointer) + int'(count)) % ENTRIES;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = (i - int'(read_pointer) + ENTRIES) % ENTRIES < int'(count);
      same[i] = reference.buffer_data[i] == patched.buffer_data[i]
              && reference.buffer_sof[i] == patched.buffer_sof[i]
              && reference.buffer_eol[i] == patched.buffer_eol[i];
    end
  end

  always_comb begin
    if (started) begin
      assert (patched.read_pointer == read_pointer);
      assert (patched.write_pointer == write_pointer);
      assert (patched.count == count);
      assert (patched.pix_out_data == reference.pix_out_data);
      assert (int'(read_pointer) < ENTRIES);
      assert (int'(write_pointer) < ENTRIES);
      for (int i = 0; i < ENTRIES; i++) begin
        assert (same[i] || (count == 2'd0 && i == int'(write_pointer)) || (in_step && !live[i]));
      end
    end
  end

endmodule
