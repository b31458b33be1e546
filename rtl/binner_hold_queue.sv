// FIFO of pool-bound appends and pass-end tokens waiting in one group.
module binner_hold_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic        push_token,
  input  logic [4:0]  push_tile,
  input  logic [63:0] push_record,

  input  logic        pop,
  output logic        empty,
  output logic        head_token,
  output logic [4:0]  head_tile,
  output logic [63:0] head_record,

  input  logic [4:0]  match_tile,
  output logic        match,           // an append to match_tile is queued

  output logic [3:0]  free_count,      // registered
  output logic [3:0]  free_count_next
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_token;
  logic [4:0]               entry_tile [DEPTH];
  logic [63:0]              entry_record [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_WIDTH'(1);
  endfunction

  // POINTERS AND FREE COUNT
  assign free_count_next = free_count - 4'(push) + 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= 4'(DEPTH);
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      free_count <= free_count_next;
    end
  end

  assign empty = free_count == 4'(DEPTH);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer == POINTER_WIDTH'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_WIDTH'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == POINTER_WIDTH'(i)) begin
        entry_token[i] <= push_token;
        entry_tile[i] <= push_tile;
        entry_record[i] <= push_record;
      end
    end
  end

  // HEAD
  assign head_token = entry_token[read_pointer];
  assign head_tile = entry_tile[read_pointer];
  assign head_record = entry_record[read_pointer];

  // TILE MATCH
  always_comb begin
    match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && !entry_token[i] && entry_tile[i] == match_tile) begin
        match = 1'b1;
      end
    end
  end

  // CHECKS
  // Sampled on the falling edge, after the reset copy has taken its first edge, so that a random
  // power-up state is never judged.
  always @(negedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && free_count == 4'd0))
        else $error("%m: push into a full hold queue");
      assert (!(pop && empty))
        else $error("%m: pop from an empty hold queue");
    end
  end

endmodule
