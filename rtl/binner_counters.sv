// Event counters of the core, read through the register file.
module binner_counters
  import binner_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           clear,
  input  logic                           prim_accepted,
  input  logic                           prim_culled,
  input  logic [GROUP_COUNT-1:0]         appends,
  input  logic [GROUP_COUNT-1:0]         splits,
  input  logic                           flush_request,
  input  logic                           drained,
  input  logic                           input_stalled,
  input  logic                           ignored_flush,
  output logic [COUNTER_COUNT-1:0][31:0] counters
);

  // INCREMENTS
  logic [COUNTER_COUNT-1:0][2:0] increment;

  always_comb begin
    increment = '0;
    increment[COUNTER_PRIMS_ACCEPTED] = 3'(prim_accepted);
    increment[COUNTER_PRIMS_CULLED] = 3'(prim_culled);
    increment[COUNTER_FLUSH_REQUESTS] = 3'(flush_request);
    increment[COUNTER_DRAINED_ENTRIES] = 3'(drained);
    increment[COUNTER_INPUT_STALLS] = 3'(input_stalled);
    increment[COUNTER_IGNORED_FLUSHES] = 3'(ignored_flush);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      increment[COUNTER_APPENDS] = increment[COUNTER_APPENDS] + 3'(appends[g]);
      increment[COUNTER_SPLITS] = increment[COUNTER_SPLITS] + 3'(splits[g]);
    end
  end

  // COUNTERS
  // A clear in the same cycle as an event wins, and the event is lost.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (reset || clear) begin
        counters[i] <= 32'd0;
      end else begin
        counters[i] <= counters[i] + 32'(increment[i]);
      end
    end
  end

endmodule
