// One tile group: count table, append path, split engine, hold queue, pool and SRAM arbitration.
module binner_group
  import binner_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int HOLD_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,

  // BROADCAST
  input  logic        append_valid,
  input  logic [4:0]  append_tile,
  input  logic [31:0] append_tile_onehot,
  input  logic [63:0] append_record,
  input  logic        pass_end_valid,

  // CREDIT AND STATUS
  output logic [3:0]  credit_free,
  output logic        settled,
  output logic        queue_empty,
  output logic [1:0]  flush_cause,
  output logic        pass_end_reached,

  // DRAIN
  input  logic        drain_active,
  input  logic        drain_info_valid,
  input  logic [4:0]  drain_info_tile,
  output logic        drain_info_ready_valid,
  output logic [4:0]  drain_info_count,
  output logic        drain_info_split,
  output logic [19:0] drain_info_subbin_count,
  output logic [2:0]  drain_info_slot,
  input  logic        drain_read_valid,
  input  logic        drain_read_pool,
  input  logic        drain_read_bank,
  input  logic [7:0]  drain_read_address,
  output logic        drain_read_data_valid,
  output logic [63:0] drain_read_data,
  input  logic        drain_clear,

  // TRACE
  output logic        trace_append_valid,
  output logic [4:0]  trace_tile,
  output logic [4:0]  trace_count,
  output logic [1:0]  trace_mode,
  output logic        trace_split_busy,
  output logic        trace_queue_nonempty,
  output logic        trace_stall,

  // EVENTS
  output logic        event_append,
  output logic        event_split
);

  // TILE TABLES
  logic [4:0] tile_count [LOCAL_TILES];
  logic [1:0] tile_mode [LOCAL_TILES];
  logic [2:0] tile_slot [LOCAL_TILES];
  logic [19:0] subbin_count [POOL_SLOTS];   // quadrant q in [5*q +: 5]
  logic [7:0] slot_free;
  logic       slot_available;
  logic [2:0] free_slot;                   // lowest free slot, kept ready for the count update
  logic [7:0] slot_free_after;
  logic [2:0] next_free_slot;

  assign slot_free_after = slot_free & ~(8'd1 << free_slot);

  always_comb begin
    next_free_slot = '0;
    for (int s = POOL_SLOTS - 1; s >= 0; s--) begin
      if (slot_free_after[s]) begin
        next_free_slot = 3'(s);
      end
    end
  end

  // HOLD QUEUE
  // The stage register in front of the queue holds the entry being written. A pool-bound
  // append that finds the queue empty goes straight into it (the bypass). The credit counts
  // only the queue entries behind the stage.
  logic        stage_valid;
  logic        stage_token;
  logic [3:0]  stage_written_before;       // quadrants of the stage entry already written
  logic        stage_blocked_pool;         // 17th append that found no free slot
  logic [4:0]  stage_tile;
  logic [63:0] stage_record;

  logic        queue_push;
  logic        queue_pop;
  logic        queue_token;
  logic        fifo_empty;
  logic        fifo_match;
  logic        head_token;
  logic [4:0]  head_tile;
  logic [63:0] head_record;
  logic [3:0]  free_count_next;

  binner_hold_queue #(
    .DEPTH (HOLD_DEPTH)
  ) u_hold_queue (
    .clk             (clk),
    .reset           (reset),
    .push            (queue_push),
    .push_token      (queue_token),
    .push_tile       (append_tile),
    .push_record     (append_record),
    .pop             (queue_pop),
    .empty           (fifo_empty),
    .head_token      (head_token),
    .head_tile       (head_tile),
    .head_record     (head_record),
    .match_tile      (append_tile),
    .match           (fifo_match),
    .free_count      (credit_free),
    .free_count_next (free_count_next)
  );

  // STAGE LOOKUP
  // The stage keeps its tile as a one-hot and its own copy of the tile's mode and slot, so
  // that the head's decisions start from registers rather than from a 32-way lookup.
  logic [1:0]  stage_mode;
  logic [2:0]  stage_slot;
  logic [4:0]  stage_subbin [4];
  logic [31:0] stage_onehot;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      stage_subbin[q] = subbin_count[stage_slot][5*q +: 5];
    end
  end

  // COUNT UPDATE
  // A broadcast append wins the count update. The stage takes it in a free cycle when it
  // holds an append to a primary tile, which a flush leaves behind.
  logic        head_candidate;
  logic        update_valid;
  logic [31:0] update_onehot;
  logic [4:0]  update_tile;
  logic [63:0] update_record;
  logic [4:0]  selected_count;
  logic [1:0]  selected_mode;
  logic [2:0]  selected_slot;
  logic        queue_match;
  logic        direct;
  logic        list_append;
  logic        split_request;
  logic        split_start;
  logic        append_to_queue;

  assign head_candidate = stage_valid && !stage_token && !stage_blocked_pool && stage_mode == MODE_PRIMARY
                          && !append_valid && !drain_active;
  assign update_valid = append_valid || head_candidate;
  assign update_onehot = append_valid ? append_tile_onehot : stage_onehot;
  assign update_tile = append_valid ? append_tile : stage_tile;
  assign update_record = append_valid ? append_record : stage_record;

  always_comb begin
    selected_count = '0;
    selected_mode = '0;
    selected_slot = '0;
    for (int i = 0; i < LOCAL_TILES; i++) begin
      selected_count = selected_count | (tile_count[i] & {5{update_onehot[i]}});
      selected_mode = selected_mode | (tile_mode[i] & {2{update_onehot[i]}});
      selected_slot = selected_slot | (tile_slot[i] & {3{update_onehot[i]}});
    end
  end

  assign queue_match = fifo_match || (stage_valid && !stage_token && stage_tile == append_tile);
  assign direct = selected_mode == MODE_PRIMARY && !(append_valid && queue_match);
  assign list_append = update_valid && direct && !selected_count[4];
  assign split_request = update_valid && direct && selected_count[4];
  assign split_start = split_request && slot_available;
  assign append_to_queue = append_valid && !list_append;

  always_ff @(posedge clk) begin
    if (reset || drain_clear) begin
      for (int i = 0; i < LOCAL_TILES; i++) begin
        tile_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LOCAL_TILES; i++) begin
        if (list_append && update_onehot[i]) begin
          tile_count[i] <= selected_count + 5'd1;
        end
      end
    end
  end

  // SPLIT ENGINE
  logic        list_request_valid;
  logic        list_request_bank;
  logic [7:0]  list_request_address;
  logic [63:0] list_request_record;
  logic [1:0]  list_bank_busy;
  logic [1:0]  split_read_valid;
  logic [7:0]  split_read_address [2];
  logic [63:0] list_read_data [2];
  logic [1:0]  split_write_valid;
  logic [7:0]  split_write_address [2];
  logic [63:0] split_write_data;
  logic        split_done;
  logic [4:0]  split_done_tile;
  logic [2:0]  split_done_slot;
  logic [19:0] split_done_count;
  logic        split_busy;

  assign list_bank_busy[0] = list_request_valid && !list_request_bank;
  assign list_bank_busy[1] = list_request_valid && list_request_bank;

  binner_split_engine u_split_engine (
    .clk                (clk),
    .reset              (reset),
    .hold               (drain_active),
    .start_valid        (split_start),
    .start_tile         (update_tile),
    .start_slot         (free_slot),
    .list_bank_busy     (list_bank_busy),
    .list_read_valid    (split_read_valid),
    .list_read_address  (split_read_address),
    .list_read_data     (list_read_data),
    .pool_write_valid   (split_write_valid),
    .pool_write_address (split_write_address),
    .pool_write_data    (split_write_data),
    .done               (split_done),
    .done_tile          (split_done_tile),
    .done_slot          (split_done_slot),
    .done_subbin_count  (split_done_count),
    .busy               (split_busy)
  );

  // MODES AND SLOTS
  always_ff @(posedge clk) begin
    if (reset || drain_clear) begin
      for (int i = 0; i < LOCAL_TILES; i++) begin
        tile_mode[i] <= MODE_PRIMARY;
      end
      slot_free <= '1;
      free_slot <= '0;
      slot_available <= 1'b1;
    end else begin
      for (int i = 0; i < LOCAL_TILES; i++) begin
        if (split_start && update_onehot[i]) begin
          tile_mode[i] <= MODE_SPLIT_PENDING;
        end else if (split_done && split_done_tile == 5'(i)) begin
          tile_mode[i] <= MODE_SPLIT;
        end
      end
      if (split_start) begin
        slot_free <= slot_free_after;
        free_slot <= next_free_slot;
        slot_available <= |slot_free_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOCAL_TILES; i++) begin
      if (split_start && update_onehot[i]) begin
        tile_slot[i] <= free_slot;
      end
    end
  end

  // STAGE POOL WRITE
  logic [3:0] stage_quadrants;
  logic [3:0] stage_remaining;
  logic       stage_split;
  logic       stage_full;
  logic [1:0] stage_quadrant_bank0;
  logic [1:0] stage_quadrant_bank1;
  logic       stage_pool_ready;
  logic [1:0] stage_write_valid;
  logic [7:0] stage_write_address [2];
  logic [3:0] stage_written;
  logic       stage_entry_done;
  logic       cause_subbin;
  logic       cause_pool;

  always_comb begin
    stage_quadrants[0] = !stage_record[RECORD_CX0_LSB + 4] && !stage_record[RECORD_CY0_LSB + 4];
    stage_quadrants[1] = stage_record[RECORD_CX1_LSB + 4] && !stage_record[RECORD_CY0_LSB + 4];
    stage_quadrants[2] = !stage_record[RECORD_CX0_LSB + 4] && stage_record[RECORD_CY1_LSB + 4];
    stage_quadrants[3] = stage_record[RECORD_CX1_LSB + 4] && stage_record[RECORD_CY1_LSB + 4];
  end

  // Each pool bank takes one of the entry's remaining quadrants whenever the split engine
  // leaves it free, so a two-quadrant entry may take two cycles and a four-quadrant one more.
  // Room in every sub-bin is checked before the first quadrant is written, so that a flush
  // never finds an entry half written.
  assign stage_remaining = stage_quadrants & ~stage_written_before;
  assign stage_split = stage_mode == MODE_SPLIT;
  assign stage_full = |(stage_quadrants & {stage_subbin[3][4], stage_subbin[2][4], stage_subbin[1][4], stage_subbin[0][4]});
  assign stage_quadrant_bank0 = stage_remaining[0] ? 2'd0 : 2'd3;
  assign stage_quadrant_bank1 = stage_remaining[1] ? 2'd1 : 2'd2;

  assign cause_subbin = stage_valid && !stage_token && stage_split && stage_written_before == 4'd0 && stage_full;
  assign cause_pool = stage_valid && stage_blocked_pool;

  assign stage_pool_ready = stage_valid && !stage_token && stage_split && !drain_active && !cause_subbin;
  assign stage_write_valid[0] = stage_pool_ready && (stage_remaining[0] || stage_remaining[3]) && !split_write_valid[0];
  assign stage_write_valid[1] = stage_pool_ready && (stage_remaining[1] || stage_remaining[2]) && !split_write_valid[1];
  assign stage_write_address[0] = {stage_slot, stage_quadrant_bank0[1], stage_subbin[stage_quadrant_bank0][3:0]};
  assign stage_write_address[1] = {stage_slot, stage_quadrant_bank1[1], stage_subbin[stage_quadrant_bank1][3:0]};
  assign stage_entry_done = stage_pool_ready && (stage_remaining & ~stage_written) == 4'd0;

  always_comb begin
    stage_written = '0;
    if (stage_write_valid[0]) begin
      stage_written[stage_quadrant_bank0] = 1'b1;
    end
    if (stage_write_valid[1]) begin
      stage_written[stage_quadrant_bank1] = 1'b1;
    end
  end

  // SUB-BIN COUNTS
  always_ff @(posedge clk) begin
    if (reset || drain_clear) begin
      for (int s = 0; s < POOL_SLOTS; s++) begin
        for (int q = 0; q < 4; q++) begin
          subbin_count[s][5*q +: 5] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < POOL_SLOTS; s++) begin
        for (int q = 0; q < 4; q++) begin
          if (split_done && split_done_slot == 3'(s)) begin
            subbin_count[s][5*q +: 5] <= split_done_count[5*q +: 5];
          end else if (stage_written[q] && stage_slot == 3'(s)) begin
            subbin_count[s][5*q +: 5] <= stage_subbin[q] + 5'd1;
          end
        end
      end
    end
  end

  // STAGE AND QUEUE MOVES
  logic token_leave;
  logic stage_leave;
  logic stage_free_next;
  logic queue_occupied;
  logic token_reached;
  logic queue_enter;
  logic load_from_queue;
  logic load_from_broadcast;

  assign token_leave = stage_valid && stage_token && !drain_active;
  assign stage_leave = token_leave || (head_candidate && list_append) || stage_entry_done;
  assign stage_free_next = !stage_valid || stage_leave;
  assign queue_occupied = stage_valid || !fifo_empty;
  assign token_reached = (pass_end_valid && !queue_occupied) || token_leave;
  assign queue_enter = append_to_queue || (pass_end_valid && queue_occupied);
  assign load_from_queue = stage_free_next && !fifo_empty;
  assign load_from_broadcast = stage_free_next && fifo_empty && queue_enter;
  assign queue_push = queue_enter && !load_from_broadcast;
  assign queue_pop = load_from_queue;
  assign queue_token = pass_end_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_written_before <= '0;
      stage_blocked_pool <= 1'b0;
    end else if (load_from_queue) begin
      stage_valid <= 1'b1;
      stage_written_before <= '0;
      stage_blocked_pool <= 1'b0;
    end else if (load_from_broadcast) begin
      stage_valid <= 1'b1;
      stage_written_before <= '0;
      stage_blocked_pool <= split_request && !slot_available;
    end else if (stage_leave) begin
      stage_valid <= 1'b0;
      stage_written_before <= '0;
      stage_blocked_pool <= 1'b0;
    end else begin
      stage_written_before <= stage_written_before | stage_written;
      if (drain_clear) begin
        stage_blocked_pool <= 1'b0;
      end else if (head_candidate && split_request && !slot_available) begin
        stage_blocked_pool <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_queue) begin
      stage_token <= head_token;
      stage_tile <= head_tile;
      stage_onehot <= 32'd1 << head_tile;
      stage_record <= head_record;
    end else if (load_from_broadcast) begin
      stage_token <= pass_end_valid;
      stage_tile <= append_tile;
      stage_onehot <= append_tile_onehot;
      stage_record <= append_record;
    end
  end

  // A queued tile can change mode only by its own split start, the end of its split or a
  // drain, so the copy follows those three events.
  logic [4:0] loaded_tile;
  logic [1:0] loaded_mode;
  logic [2:0] loaded_slot;
  logic       head_split_start;

  assign head_split_start = split_start && !append_valid;

  always_comb begin
    if (load_from_queue) begin
      loaded_tile = head_tile;
      loaded_mode = tile_mode[head_tile];
      loaded_slot = tile_slot[head_tile];
    end else if (load_from_broadcast) begin
      loaded_tile = append_tile;
      loaded_mode = split_start ? MODE_SPLIT_PENDING : selected_mode;
      loaded_slot = split_start ? free_slot : selected_slot;
    end else begin
      loaded_tile = stage_tile;
      loaded_mode = head_split_start ? MODE_SPLIT_PENDING : stage_mode;
      loaded_slot = head_split_start ? free_slot : stage_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || drain_clear) begin
      stage_mode <= MODE_PRIMARY;
    end else if (split_done && split_done_tile == loaded_tile) begin
      stage_mode <= MODE_SPLIT;
    end else begin
      stage_mode <= loaded_mode;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= loaded_slot;
  end

  // LIST REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      list_request_valid <= 1'b0;
    end else begin
      list_request_valid <= list_append;
    end
  end

  always_ff @(posedge clk) begin
    list_request_bank <= selected_count[0];
    list_request_address <= {update_tile, selected_count[3:1]};
    list_request_record <= update_record;
  end

  // SRAMS
  logic [1:0]  list_request_valid_bank;
  logic [1:0]  list_append_bank;
  logic [7:0]  list_address [2];
  logic [1:0]  list_write_pending;
  logic [1:0]  pool_request_valid;
  logic [7:0]  pool_address [2];
  logic [63:0] pool_data [2];
  logic [1:0]  pool_write_pending;
  logic [63:0] pool_read_data [2];
  logic [1:0]  drain_list;
  logic [1:0]  drain_pool;

  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    assign drain_list[b] = drain_active && drain_read_valid && !drain_read_pool && drain_read_bank == 1'(b);
    assign drain_pool[b] = drain_active && drain_read_valid && drain_read_pool && drain_read_bank == 1'(b);
    assign list_append_bank[b] = !drain_active && list_bank_busy[b];
    assign list_request_valid_bank[b] = drain_list[b] || list_append_bank[b] || (!drain_active && split_read_valid[b]);
    assign list_address[b] = drain_active ? drain_read_address
                           : list_append_bank[b] ? list_request_address
                           : split_read_address[b];
    assign pool_request_valid[b] = drain_pool[b] || split_write_valid[b] || stage_write_valid[b];
    assign pool_address[b] = drain_active ? drain_read_address
                           : split_write_valid[b] ? split_write_address[b]
                           : stage_write_address[b];
    assign pool_data[b] = split_write_valid[b] ? split_write_data : stage_record;
  end

  binner_sram u_list0 (
    .clk             (clk),
    .reset           (reset),
    .request_valid   (list_request_valid_bank[0]),
    .request_write   (list_append_bank[0]),
    .request_address (list_address[0]),
    .request_data    (list_request_record),
    .write_pending   (list_write_pending[0]),
    .read_data       (list_read_data[0])
  );

  binner_sram u_list1 (
    .clk             (clk),
    .reset           (reset),
    .request_valid   (list_request_valid_bank[1]),
    .request_write   (list_append_bank[1]),
    .request_address (list_address[1]),
    .request_data    (list_request_record),
    .write_pending   (list_write_pending[1]),
    .read_data       (list_read_data[1])
  );

  binner_sram u_pool0 (
    .clk             (clk),
    .reset           (reset),
    .request_valid   (pool_request_valid[0]),
    .request_write   (!drain_active),
    .request_address (pool_address[0]),
    .request_data    (pool_data[0]),
    .write_pending   (pool_write_pending[0]),
    .read_data       (pool_read_data[0])
  );

  binner_sram u_pool1 (
    .clk             (clk),
    .reset           (reset),
    .request_valid   (pool_request_valid[1]),
    .request_write   (!drain_active),
    .request_address (pool_address[1]),
    .request_data    (pool_data[1]),
    .write_pending   (pool_write_pending[1]),
    .read_data       (pool_read_data[1])
  );

  // DRAIN READS
  // The read data comes from the wrappers' output registers through one AND-OR level, which
  // keeps the fixed latency of three cycles.
  logic [2:0] read_track_valid;
  logic [2:0] read_track_pool;
  logic [2:0] read_track_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_track_valid <= '0;
    end else begin
      read_track_valid <= {read_track_valid[1:0], drain_active && drain_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_track_pool <= {read_track_pool[1:0], drain_read_pool};
    read_track_bank <= {read_track_bank[1:0], drain_read_bank};
  end

  assign drain_read_data_valid = read_track_valid[2];

  always_comb begin
    case ({read_track_pool[2], read_track_bank[2]})
      2'b00: drain_read_data = list_read_data[0];
      2'b01: drain_read_data = list_read_data[1];
      2'b10: drain_read_data = pool_read_data[0];
      default: drain_read_data = pool_read_data[1];
    endcase
  end

  // DRAIN INFO
  logic       info_valid;
  logic [4:0] info_count;
  logic       info_split;
  logic [2:0] info_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      info_valid <= 1'b0;
      drain_info_ready_valid <= 1'b0;
    end else begin
      info_valid <= drain_info_valid;
      drain_info_ready_valid <= info_valid;
    end
  end

  always_ff @(posedge clk) begin
    info_count <= tile_count[drain_info_tile];
    info_split <= tile_mode[drain_info_tile] == MODE_SPLIT;
    info_slot <= tile_slot[drain_info_tile];
    drain_info_count <= info_count;
    drain_info_split <= info_split;
    drain_info_slot <= info_slot;
    for (int q = 0; q < 4; q++) begin
      drain_info_subbin_count[5*q +: 5] <= subbin_count[info_slot][5*q +: 5];
    end
  end

  // PASS END
  logic write_pipeline_busy;
  logic pass_end_pending;

  assign write_pipeline_busy = list_request_valid || (|list_write_pending) || (|pool_write_pending);

  always_ff @(posedge clk) begin
    if (reset || drain_clear) begin
      pass_end_pending <= 1'b0;
      pass_end_reached <= 1'b0;
    end else begin
      pass_end_pending <= token_reached || (pass_end_pending && write_pipeline_busy);
      if (pass_end_pending && !write_pipeline_busy) begin
        pass_end_reached <= 1'b1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b0;
      queue_empty <= 1'b1;
      flush_cause <= '0;
    end else begin
      settled <= !split_busy && !write_pipeline_busy && !append_valid && !pass_end_valid
                 && (!queue_occupied || cause_subbin || cause_pool);
      queue_empty <= !queue_occupied;
      if (drain_clear) begin
        flush_cause <= '0;
      end else begin
        flush_cause[CAUSE_SUBBIN_FULL] <= cause_subbin;
        flush_cause[CAUSE_POOL_FULL] <= cause_pool;
      end
    end
  end

  // TRACE AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      trace_append_valid <= 1'b0;
      trace_tile <= '0;
      trace_count <= '0;
      trace_mode <= MODE_PRIMARY;
      trace_split_busy <= 1'b0;
      trace_queue_nonempty <= 1'b0;
      trace_stall <= 1'b0;
      event_append <= 1'b0;
      event_split <= 1'b0;
    end else begin
      trace_append_valid <= update_valid;
      if (update_valid) begin
        trace_tile <= update_tile;
        trace_count <= list_append ? selected_count + 5'd1 : selected_count;
        trace_mode <= split_start ? MODE_SPLIT_PENDING : selected_mode;
      end
      trace_split_busy <= split_busy;
      trace_queue_nonempty <= queue_occupied;
      trace_stall <= free_count_next <= 4'(HOLD_ALLOWANCE);
      event_append <= append_valid;
      event_split <= split_start;
    end
  end

  // CHECKS
  // Sampled on the falling edge, after the reset copy has taken its first edge, so that a random
  // power-up state is never judged.
  always @(negedge clk) begin
    if (!reset) begin
      assert (!(append_valid && drain_active))
        else $error("group %0d: append while the drain owns the SRAMs", GROUP);
      assert (!(pass_end_valid && drain_active))
        else $error("group %0d: pass-end token while the drain owns the SRAMs", GROUP);
      assert (!append_valid || append_tile_onehot == 32'd1 << append_tile)
        else $error("group %0d: one-hot tile does not match the tile number", GROUP);
      assert ((split_read_valid & list_bank_busy) == 2'b00)
        else $error("group %0d: split read and append on one list bank", GROUP);
      assert ((split_write_valid & stage_write_valid) == 2'b00)
        else $error("group %0d: split write and queue write on one pool bank", GROUP);
      assert (!stage_valid || stage_token || stage_mode == tile_mode[stage_tile])
        else $error("group %0d: stage mode copy differs from the table", GROUP);
      assert (!stage_valid || stage_token || stage_mode == MODE_PRIMARY || stage_slot == tile_slot[stage_tile])
        else $error("group %0d: stage slot copy differs from the table", GROUP);
    end
  end

endmodule
