// Primitive input register with a skid entry behind a registered ready.
module binner_input
  import binner_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // PRIMITIVE PORT
  input  logic                  prim_valid,
  input  logic [PRIM_WIDTH-1:0] prim_data,
  output logic                  ready,            // register, gated at the top

  // CONTROL
  input  logic                  enable,           // CONTROL.ENABLE, masked after reset
  input  logic                  freeze,           // granted flush until its drain ends
  input  logic                  pass_drained,     // the drain started by the pass-end token has ended

  // TO SETUP
  input  logic                  hold,
  output logic                  out_valid,
  output logic [PRIM_WIDTH-1:0] out_data,

  // STATUS AND EVENTS
  output logic                  pass_end_pending,
  output logic                  busy,
  output logic                  event_accepted,
  output logic                  event_stalled
);

  logic                  skid_valid;
  logic [PRIM_WIDTH-1:0] skid_data;
  logic                  accept;
  logic                  take;
  logic                  skid_valid_next;
  logic                  pending_next;

  assign accept = prim_valid & ready;
  assign take = ~hold;

  // INPUT AND SKID REGISTERS
  // The skid entry fills only while the input register is held, and ready is low while it is full.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      out_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (out_valid) begin
      skid_valid <= skid_valid | accept;
    end else begin
      out_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (take && skid_valid) begin
      out_data <= skid_data;
    end else if ((take || !out_valid) && accept) begin
      out_data <= prim_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= prim_data;
    end
  end

  // PASS END STALL
  // Only the drain started by the pass-end token lifts this stall, never a flush drain.
  assign pending_next = (pass_end_pending & ~pass_drained) | (accept & prim_data[PRIM_FLAGS_LSB + FLAG_END_OF_PASS]);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_end_pending <= 1'b0;
    end else begin
      pass_end_pending <= pending_next;
    end
  end

  // READY
  assign skid_valid_next = take ? 1'b0 : (out_valid & (skid_valid | accept));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & ~freeze & ~pending_next & ~skid_valid_next;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_accepted <= 1'b0;
      event_stalled <= 1'b0;
    end else begin
      event_accepted <= accept;
      event_stalled <= prim_valid & ~ready;
    end
  end

  assign busy = out_valid | skid_valid;

endmodule
