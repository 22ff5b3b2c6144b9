// March C- memory test of all table macros, started over the ring.
module mbist_controller (
  input  logic       clk,
  input  logic       rst,
  input  logic       bist_request,       // raw ring register
  output logic       bist_ack,
  output logic       bist_refused,       // held while bist_ack is high
  output logic       bist_busy,
  output logic       bist_done,
  input  logic       run,                // run as the core sees it
  input  logic       pipeline_empty,
  input  logic       queue_empty,
  output logic       bist_start,         // the start is accepted at this edge
  output logic       bist_active,        // owns the macros; fixed by case analysis in the constraints
  output logic       bist_clear,
  output logic       large_write,
  output logic [7:0] large_address,
  output logic       large_data,
  output logic       large_check,
  output logic       large_expect,
  output logic       small_write,
  output logic [5:0] small_address,
  output logic       small_data,
  output logic       small_check,
  output logic       small_expect
);

  logic request;
  logic arrival;
  logic accept;

  logic [1:0] running;
  logic [1:0] read;
  logic [1:0] write;
  logic [1:0] data;
  // Packed arrays, so that no memory is inferred and every flop keeps its
  // name through synthesis.
  logic [1:0][7:0] address;
  logic [1:0][1:0] read_delay;
  logic [1:0][1:0] expect_delay;
  logic       drain;

  // HANDSHAKE
  synchronizer #(.STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request)
  );

  // A start is acted on once, and never during a core reset
  assign arrival    = ~rst & request & ~bist_ack;
  assign accept     = arrival & ~run & pipeline_empty & queue_empty & ~bist_busy;
  assign bist_start = accept;

  // The acknowledge has no reset of its own. It falls with the request,
  // also during a core reset, so a reset never cuts an answer that the
  // ring has still to take, and the core never acts on one request twice.
  always_ff @(posedge clk) begin
    if (arrival) begin
      bist_ack <= 1'b1;
    end else if (~request) begin
      bist_ack <= 1'b0;
    end
  end

  // Held for the ring, so no reset.
  always_ff @(posedge clk) begin
    if (arrival) begin
      bist_refused <= ~accept;
    end
  end

  // SEQUENCERS
  // Sequencer 0 steps the 256-word macros and sequencer 1 the 64-word
  // macros, both started together. Each runs the six March C- elements
  // (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0), one operation
  // per cycle, from registered outputs.
  for (genvar s = 0; s < 2; s++) begin : g_sequencer
    localparam logic [7:0] TOP = (s == 0) ? 8'd255 : 8'd63;

    logic [2:0] element;
    logic       phase;
    logic       single;
    logic       down;
    logic       element_end;
    logic       address_end;
    logic       running_next;
    logic [2:0] element_next;
    logic       phase_next;
    logic [7:0] address_next;
    logic       down_following;

    assign single      = (element == 3'd0) | (element == 3'd5);
    assign down        = (element == 3'd3) | (element == 3'd4);
    assign element_end = single | phase;
    assign address_end = down ? (address[s] == 8'd0) : (address[s] == TOP);
    assign down_following = (element == 3'd2) | (element == 3'd3);

    always_comb begin
      running_next = running[s];
      element_next = element;
      phase_next   = phase;
      address_next = address[s];
      if (accept) begin
        running_next = 1'b1;
        element_next = 3'd0;
        phase_next   = 1'b0;
        address_next = 8'd0;
      end else if (running[s]) begin
        phase_next = ~element_end;
        if (element_end) begin
          if (!address_end) begin
            address_next = down ? address[s] - 8'd1 : address[s] + 8'd1;
          end else if (element == 3'd5) begin
            running_next = 1'b0;
          end else begin
            element_next = element + 3'd1;
            address_next = down_following ? TOP : 8'd0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        running[s] <= 1'b0;
        element    <= 3'd0;
        phase      <= 1'b0;
        write[s]   <= 1'b0;
        read[s]    <= 1'b0;
      end else begin
        running[s] <= running_next;
        element    <= element_next;
        phase      <= phase_next;
        write[s]   <= running_next & ((element_next == 3'd0) | phase_next);
        read[s]    <= running_next & (element_next != 3'd0) & ~phase_next;
      end
    end

    // Solid background: the bit read or written in each operation.
    always_ff @(posedge clk) begin
      address[s] <= address_next;
      data[s]    <= ((element_next == 3'd1) | (element_next == 3'd3)) ? phase_next :
                    ((element_next == 3'd2) | (element_next == 3'd4)) ? ~phase_next : 1'b0;
    end
  end

  assign large_write   = write[0];
  assign large_address = address[0];
  assign large_data    = data[0];
  assign small_write   = write[1];
  assign small_address = address[1][5:0];
  assign small_data    = data[1];

  // COMPARE STROBES
  // A read presented in cycle t is in the wrapper's read register in cycle
  // t + 2, so the strobe and the expected value are delayed by two.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay[0] <= 2'b00;
      read_delay[1] <= 2'b00;
    end else begin
      read_delay[0] <= {read_delay[0][0], read[0]};
      read_delay[1] <= {read_delay[1][0], read[1]};
    end
  end

  always_ff @(posedge clk) begin
    expect_delay[0] <= {expect_delay[0][0], data[0]};
    expect_delay[1] <= {expect_delay[1][0], data[1]};
  end

  assign large_check  = read_delay[0][1];
  assign large_expect = expect_delay[0][1];
  assign small_check  = read_delay[1][1];
  assign small_expect = expect_delay[1][1];

  // TEST STATE
  // bist_active stays high until the last compare has been captured, so the
  // macro clock gates stay open for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      bist_clear  <= 1'b0;
      drain       <= 1'b0;
    end else begin
      bist_clear <= accept;
      if (accept) begin
        bist_active <= 1'b1;
        bist_busy   <= 1'b1;
        bist_done   <= 1'b0;
        drain       <= 1'b0;
      end else if (bist_active && running == 2'b00) begin
        drain <= 1'b1;
        if (drain) begin
          bist_active <= 1'b0;
          bist_busy   <= 1'b0;
          bist_done   <= 1'b1;
        end
      end
    end
  end

endmodule
