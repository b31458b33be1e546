// Split engine that copies a full tile list into the quadrant sub-bins of its pool slot.
module binner_split_engine
  import binner_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,                 // the drain owns the SRAMs

  input  logic        start_valid,
  input  logic [4:0]  start_tile,
  input  logic [2:0]  start_slot,

  input  logic [1:0]  list_bank_busy,       // append writes win the list banks
  output logic [1:0]  list_read_valid,
  output logic [7:0]  list_read_address [2],
  input  logic [63:0] list_read_data [2],

  output logic [1:0]  pool_write_valid,
  output logic [7:0]  pool_write_address [2],
  output logic [63:0] pool_write_data,

  output logic        done,
  output logic [4:0]  done_tile,
  output logic [2:0]  done_slot,
  output logic [19:0] done_subbin_count,
  output logic        busy
);

  localparam int BUFFER_DEPTH = 3;          // covers the three-cycle read round trip at one entry a cycle

  // JOB QUEUE
  // An idle engine takes a new split at once, and later ones wait here in order.
  logic [4:0] job_tile [POOL_SLOTS];
  logic [2:0] job_slot [POOL_SLOTS];
  logic [2:0] job_write_pointer;
  logic [2:0] job_read_pointer;
  logic [3:0] job_count;
  logic       active;
  logic       job_take;
  logic       direct_start;
  logic       job_push;

  assign job_take = !active && job_count != 4'd0;
  assign direct_start = !active && job_count == 4'd0 && start_valid;
  assign job_push = start_valid && !direct_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_write_pointer <= '0;
      job_read_pointer <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_write_pointer <= job_write_pointer + 3'd1;
      end
      if (job_take) begin
        job_read_pointer <= job_read_pointer + 3'd1;
      end
      job_count <= job_count + 4'(job_push) - 4'(job_take);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_tile[job_write_pointer] <= start_tile;
      job_slot[job_write_pointer] <= start_slot;
    end
  end

  // ACTIVE TILE
  logic [4:0] tile;
  logic [2:0] slot;
  logic       finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (job_take || direct_start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      tile <= job_tile[job_read_pointer];
      slot <= job_slot[job_read_pointer];
    end else if (direct_start) begin
      tile <= start_tile;
      slot <= start_slot;
    end
  end

  assign busy = active || job_count != 4'd0 || pool_write_valid != 2'b00;

  // LIST READS
  // Each bank is read on its own, entries 2k + b of bank b in order, so that a stream of
  // appends to one bank does not hold back the other. The read state returns to zero with
  // the last copy, ready for the next split.
  logic [3:0]  read_index [2];
  logic [1:0]  reserved [2];
  logic [2:0]  returning [2];
  logic [1:0]  buffer_pop;
  logic [63:0] buffer_head [2];
  logic [1:0]  buffer_head_valid;

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic [63:0] buffer [BUFFER_DEPTH];
    logic [1:0]  buffer_write;
    logic [1:0]  buffer_read;
    logic [1:0]  buffer_count;
    logic        buffer_empty;
    logic        incoming;
    logic        buffer_push;

    assign list_read_valid[b] = active && !hold && !list_bank_busy[b] && !read_index[b][3]
                                && reserved[b] != 2'(BUFFER_DEPTH);
    assign list_read_address[b] = {tile, read_index[b][2:0]};

    always_ff @(posedge clk) begin
      if (reset || finish) begin
        read_index[b] <= '0;
        reserved[b] <= '0;
      end else begin
        if (list_read_valid[b]) begin
          read_index[b] <= read_index[b] + 4'd1;
        end
        reserved[b] <= reserved[b] + 2'(list_read_valid[b]) - 2'(buffer_pop[b]);
      end
    end

    // Read data is in the wrapper's output register three cycles after the request. It is
    // written from there when the buffer is empty, else it joins the buffer.
    always_ff @(posedge clk) begin
      if (reset) begin
        returning[b] <= '0;
      end else begin
        returning[b] <= {returning[b][1:0], list_read_valid[b]};
      end
    end

    assign incoming = returning[b][2];
    assign buffer_empty = buffer_count == 2'd0;
    assign buffer_push = incoming && !(buffer_empty && buffer_pop[b]);

    always_ff @(posedge clk) begin
      if (reset || finish) begin
        buffer_write <= '0;
        buffer_read <= '0;
        buffer_count <= '0;
      end else begin
        if (buffer_push) begin
          buffer_write <= (buffer_write == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write + 2'd1;
        end
        if (buffer_pop[b] && !buffer_empty) begin
          buffer_read <= (buffer_read == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read + 2'd1;
        end
        buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop[b] && !buffer_empty);
      end
    end

    always_ff @(posedge clk) begin
      if (buffer_push) begin
        buffer[buffer_write] <= list_read_data[b];
      end
    end

    assign buffer_head[b] = buffer_empty ? list_read_data[b] : buffer[buffer_read];
    assign buffer_head_valid[b] = !buffer_empty || incoming;
  end

  // POOL WRITES
  // Writes leave through a register, so that the queue head sees which pool banks the engine
  // takes without waiting for the buffer select and the quadrant test.
  logic [3:0]  entry;
  logic        phase;                       // second cycle of a four-quadrant entry
  logic [4:0]  subbin_count [4];
  logic [63:0] record;
  logic        record_valid;
  logic [3:0]  quadrants;
  logic        all_four;
  logic [1:0]  quadrant_bank0;
  logic [1:0]  quadrant_bank1;
  logic [1:0]  write_next;
  logic [3:0]  written;
  logic        entry_done;

  assign record = buffer_head[entry[0]];
  assign record_valid = active && !hold && buffer_head_valid[entry[0]];

  always_comb begin
    quadrants[0] = !record[RECORD_CX0_LSB + 4] && !record[RECORD_CY0_LSB + 4];
    quadrants[1] = record[RECORD_CX1_LSB + 4] && !record[RECORD_CY0_LSB + 4];
    quadrants[2] = !record[RECORD_CX0_LSB + 4] && record[RECORD_CY1_LSB + 4];
    quadrants[3] = record[RECORD_CX1_LSB + 4] && record[RECORD_CY1_LSB + 4];
  end

  // Bank 0 holds quadrants 0 and 3, bank 1 quadrants 1 and 2. A four-quadrant entry
  // writes quadrants 0 and 1 first, then 3 and 2.
  assign all_four = &quadrants;
  assign quadrant_bank0 = (all_four ? phase : !quadrants[0]) ? 2'd3 : 2'd0;
  assign quadrant_bank1 = (all_four ? phase : !quadrants[1]) ? 2'd2 : 2'd1;
  assign write_next[0] = record_valid && (quadrants[0] || quadrants[3]);
  assign write_next[1] = record_valid && (quadrants[1] || quadrants[2]);

  always_comb begin
    written = '0;
    if (write_next[0]) begin
      written[quadrant_bank0] = 1'b1;
    end
    if (write_next[1]) begin
      written[quadrant_bank1] = 1'b1;
    end
  end

  assign entry_done = record_valid && (!all_four || phase);
  assign buffer_pop[0] = entry_done && !entry[0];
  assign buffer_pop[1] = entry_done && entry[0];
  assign finish = entry_done && entry == 4'd15;

  always_ff @(posedge clk) begin
    if (reset || finish) begin
      entry <= '0;
      phase <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        subbin_count[q] <= '0;
      end
    end else begin
      if (entry_done) begin
        entry <= entry + 4'd1;
        phase <= 1'b0;
      end else if (record_valid) begin
        phase <= 1'b1;
      end
      for (int q = 0; q < 4; q++) begin
        if (written[q]) begin
          subbin_count[q] <= subbin_count[q] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_write_valid <= '0;
    end else begin
      pool_write_valid <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    pool_write_address[0] <= {slot, quadrant_bank0[1], subbin_count[quadrant_bank0][3:0]};
    pool_write_address[1] <= {slot, quadrant_bank1[1], subbin_count[quadrant_bank1][3:0]};
    pool_write_data <= record;
  end

  // DONE
  // The tile turns split on the edge that registers its last copy. The queue head can write
  // in the next cycle, while that copy waits in the write register, because the copy wins
  // its pool bank and any other bank holds other sub-bins.
  assign done = finish;
  assign done_tile = tile;
  assign done_slot = slot;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      done_subbin_count[5*q +: 5] = subbin_count[q] + 5'(written[q]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(job_push && job_count == 4'(POOL_SLOTS)))
        else $error("%m: split job queue overflow");
      assert (!(record_valid && quadrants == 4'd0))
        else $error("%m: entry with an empty clip box");
    end
  end

endmodule
