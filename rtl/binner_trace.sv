// Trace multiplexer: one registered 32-bit word from the selected group.
module binner_trace
  import binner_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       enable,
  input  logic [1:0]                                 group,
  input  logic [GROUP_COUNT-1:0]                     append_valid,
  input  logic [GROUP_COUNT-1:0][LOCAL_TILE_WIDTH-1:0] tile,
  input  logic [GROUP_COUNT-1:0][COUNT_WIDTH-1:0]    count,
  input  logic [GROUP_COUNT-1:0][1:0]                mode,
  input  logic [GROUP_COUNT-1:0]                     split_busy,
  input  logic [GROUP_COUNT-1:0]                     queue_nonempty,
  input  logic [GROUP_COUNT-1:0]                     stall,
  input  logic [GROUP_COUNT-1:0][1:0]                flush_cause,
  input  logic                                       draining,
  input  logic                                       flush_req,
  input  logic                                       pass_end_pending,
  output logic [31:0]                                trace_data
);

  logic [31:0] word;

  always_comb begin
    word = '0;
    word[TRACE_APPEND_VALID] = append_valid[group];
    word[TRACE_TILE_LSB +: LOCAL_TILE_WIDTH] = tile[group];
    word[TRACE_COUNT_LSB +: COUNT_WIDTH] = count[group];
    word[TRACE_MODE_LSB +: 2] = mode[group];
    word[TRACE_SPLIT_BUSY] = split_busy[group];
    word[TRACE_QUEUE_NONEMPTY] = queue_nonempty[group];
    word[TRACE_STALL] = stall[group];
    word[TRACE_CAUSE_LSB +: 2] = flush_cause[group];
    word[TRACE_GROUP_LSB +: 2] = group;
    word[TRACE_DRAINING] = draining;
    word[TRACE_FLUSH_REQ] = flush_req;
    word[TRACE_PASS_END_PENDING] = pass_end_pending;
  end

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      trace_data <= '0;
    end else begin
      trace_data <= word;
    end
  end

endmodule
