// Pixel output buffer and port register behind the lanes.
module stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,         // one edge ahead of rst
  input  logic        advance,
  input  logic [71:0] lane_data,        // rank LANE_DEPTH of both lanes
  input  logic        lane_valid,
  input  logic        lane_sof,
  input  logic        lane_eol,
  output logic [71:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  input  logic        pix_out_ready,
  output logic [2:0]  held               // beats in the port register and the buffer
);

  localparam int ENTRIES = 3;

  // Packed arrays, so that no memory is inferred: a memory's read port
  // would take in a copy of the read pointer that the RTL does not have.
  logic [ENTRIES-1:0][71:0] buffer_data;
  logic [ENTRIES-1:0]       buffer_sof;
  logic [ENTRIES-1:0]       buffer_eol;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  count;

  logic        arrive;
  logic        port_free;
  logic        from_buffer;
  logic        from_lane;
  logic        to_buffer;

  // STEERING
  // pix_out_ready acts in its own cycle on the port register and the read
  // pointer, so a beat is neither offered twice nor replaced untaken.
  assign arrive      = advance & lane_valid;
  assign port_free   = ~pix_out_valid | pix_out_ready;
  assign from_buffer = port_free & (count != 2'd0);
  assign from_lane   = port_free & (count == 2'd0) & arrive;
  assign to_buffer   = arrive & ~from_lane;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (from_buffer) begin
      pix_out_data <= buffer_data[read_pointer];
    end else if (from_lane) begin
      pix_out_data <= lane_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_eol   <= 1'b0;
    end else if (from_buffer) begin
      pix_out_valid <= 1'b1;
      pix_out_sof   <= buffer_sof[read_pointer];
      pix_out_eol   <= buffer_eol[read_pointer];
    end else if (from_lane) begin
      pix_out_valid <= 1'b1;
      pix_out_sof   <= lane_sof;
      pix_out_eol   <= lane_eol;
    end else if (port_free) begin
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_eol   <= 1'b0;
    end
    // Valid falls one edge before rst clears the buffer, so no beat is
    // offered from logic in reset.
    if (port_rst) begin
      pix_out_valid <= 1'b0;
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (to_buffer) begin
      buffer_data[write_pointer] <= lane_data;
      buffer_sof[write_pointer]  <= lane_sof;
      buffer_eol[write_pointer]  <= lane_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 2'd0;
    end else begin
      if (from_buffer) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (to_buffer) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      count <= count + {1'b0, to_buffer} - {1'b0, from_buffer};
    end
  end

  assign held = {1'b0, count} + {2'b00, pix_out_valid};

endmodule
