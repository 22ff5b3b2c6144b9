// Pixel input port register and skid buffer in front of the lanes.
module stream_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,         // one edge ahead of rst
  input  logic [71:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_in_ready,
  input  logic        accept_enable,    // run as the core sees it, and no memory test
  input  logic        advance,
  output logic [71:0] head_data,
  output logic        head_valid,
  output logic        head_sof,
  output logic        head_eol,
  output logic        idle              // nothing held and nothing can be taken at the next edge
);

  logic [71:0] port_data;
  logic        port_valid;
  logic        port_sof;
  logic        port_eol;

  logic [1:0][71:0] skid_data;   // packed: no memory is inferred
  logic [1:0]  skid_sof;
  logic [1:0]  skid_eol;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_occupied;

  logic        leave;
  logic [1:0]  held;
  logic [1:0]  bound;

  // PORT REGISTER
  // Loaded from the pins on every edge with no logic in front of the data,
  // because the input budget leaves time only for the wire.
  always_ff @(posedge clk) begin
    port_data <= pix_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
      port_eol   <= 1'b0;
    end else begin
      port_valid <= pix_in_valid & pix_in_ready;
      port_sof   <= pix_in_sof;
      port_eol   <= pix_in_eol;
    end
  end

  // HEAD
  // The oldest beat is in skid entry 0 when the skid holds any, else in the
  // port register. skid_occupied is a register, so the head mux select
  // comes straight from a flop.
  assign head_valid = skid_occupied | port_valid;
  assign head_data  = skid_occupied ? skid_data[0] : port_data;
  assign head_sof   = skid_occupied ? skid_sof[0] : port_sof;
  assign head_eol   = skid_occupied ? skid_eol[0] : port_eol;

  assign leave = advance & head_valid;

  // SKID ENTRIES
  // A beat in the port register that does not leave moves into the skid,
  // because the port register is overwritten at every edge.
  assign skid_count_next = skid_count + {1'b0, port_valid} - {1'b0, leave};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count    <= 2'd0;
      skid_occupied <= 1'b0;
    end else begin
      skid_count    <= skid_count_next;
      skid_occupied <= (skid_count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    case ({leave, skid_count})
      {1'b0, 2'd0},
      {1'b1, 2'd1}: begin
        skid_data[0] <= port_data;
        skid_sof[0]  <= port_sof;
        skid_eol[0]  <= port_eol;
      end
      {1'b0, 2'd1}: begin
        skid_data[1] <= port_data;
        skid_sof[1]  <= port_sof;
        skid_eol[1]  <= port_eol;
      end
      {1'b1, 2'd2}: begin
        skid_data[0] <= skid_data[1];
        skid_sof[0]  <= skid_sof[1];
        skid_eol[0]  <= skid_eol[1];
        skid_data[1] <= port_data;
        skid_sof[1]  <= port_sof;
        skid_eol[1]  <= port_eol;
      end
      default: begin
      end
    endcase
  end

  // READY
  // Ready is a register, so it must leave room for a beat taken at the next
  // edge while nothing leaves. bound counts the beats held after this edge if
  // one is taken now.
  assign held  = skid_count + {1'b0, port_valid};
  assign bound = held + {1'b0, pix_in_ready} - {1'b0, leave};

  // port_rst clears ready one edge before rst clears the port register and
  // the skid entries, so no beat is taken into a reset.
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= accept_enable & (bound <= 2'd1);
    end
  end

  assign idle = ~head_valid & ~pix_in_ready;

endmodule
