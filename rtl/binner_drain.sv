// Drain unit: flush and pass-end control, tile walk over the groups, and the list output.
module binner_drain
  import binner_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,

  // CONTROL
  input  logic                                         flush_command,
  output logic                                         freeze,
  output logic                                         flush_req,
  output logic                                         pass_drained,
  output logic                                         draining,

  // GROUP STATUS
  input  logic [GROUP_COUNT-1:0]                       settled,
  input  logic [GROUP_COUNT-1:0][1:0]                  flush_cause,
  input  logic [GROUP_COUNT-1:0]                       pass_end_reached,

  // DRAIN PORT OF THE GROUPS
  output logic                                         drain_active,
  output logic [GROUP_COUNT-1:0]                       info_valid,
  output logic [LOCAL_TILE_WIDTH-1:0]                  info_tile,
  input  logic [GROUP_COUNT-1:0]                       info_ready_valid,
  input  logic [GROUP_COUNT-1:0][COUNT_WIDTH-1:0]      info_count,
  input  logic [GROUP_COUNT-1:0]                       info_split,
  input  logic [GROUP_COUNT-1:0][4*COUNT_WIDTH-1:0]    info_subbin_count,
  input  logic [GROUP_COUNT-1:0][SLOT_WIDTH-1:0]       info_slot,
  output logic [GROUP_COUNT-1:0]                       read_valid,
  output logic                                         read_pool,
  output logic                                         read_bank,
  output logic [7:0]                                   read_address,
  input  logic [GROUP_COUNT-1:0]                       read_data_valid,
  input  logic [GROUP_COUNT-1:0][RECORD_WIDTH-1:0]     read_data,
  output logic                                         drain_clear,

  // LIST PORT
  output logic                                         list_valid,   // register, gated at the top
  output logic [LIST_WIDTH-1:0]                        list_data,
  input  logic                                         list_ready,

  // EVENTS
  output logic                                         event_drained,
  output logic                                         event_ignored_flush,
  output logic                                         event_flush_request
);

  // Beats issued at the stepper before a grant land in the groups within four cycles and
  // show in their registered settled flags one or two cycles later.
  localparam int LANDING_CYCLES = 6;

  // Group status flags are registered after their inputs, so they stay stale for a few
  // cycles after drain_clear. No drain starts and flush_req stays low in that time.
  localparam int RECOVERY_CYCLES = 4;

  localparam int INFO_DEPTH = 8;
  localparam int INFO_POINTER_WIDTH = $clog2(INFO_DEPTH);
  localparam int INFO_COUNT_WIDTH = $clog2(INFO_DEPTH + 1);
  localparam int OUTPUT_DEPTH = 6;
  localparam int BEAT_CAPACITY = OUTPUT_DEPTH + 1;

  typedef enum logic [2:0] {
    IDLE,
    LANDING,
    RUNNING,
    CLEARING,
    RECOVERING
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [2:0] wait_count;
  logic       flush_drain;             // the running drain belongs to a flush
  logic       all_settled;
  logic [GROUP_COUNT-1:0] reached;     // pass-end token seen per group, kept across flush drains
  logic       grant;
  logic       start_pass;
  logic       run_done;

  // GROUP STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      all_settled <= 1'b0;
    end else begin
      all_settled <= &settled;
    end
  end

  // A flush drain also clears pass_end_reached in the groups, while a group still holding its
  // token behind a blocked head reaches the pass end only afterwards. The drain therefore keeps
  // its own copy and clears it only at the end of the pass drain.
  always_ff @(posedge clk) begin
    if (reset) begin
      reached <= '0;
    end else if (state == CLEARING && !flush_drain) begin
      reached <= '0;
    end else if (state == IDLE || state == LANDING || state == RUNNING) begin
      reached <= reached | pass_end_reached;
    end
  end

  // DRAIN CONTROL
  assign grant = flush_command & flush_req & (state == IDLE);
  assign start_pass = (state == IDLE) & ~grant & (&reached) & all_settled;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (grant) begin
          state_next = LANDING;
        end else if (start_pass) begin
          state_next = RUNNING;
        end
      end
      LANDING: begin
        if (wait_count == 3'd0 && all_settled) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (run_done) begin
          state_next = CLEARING;
        end
      end
      CLEARING: begin
        state_next = RECOVERING;
      end
      RECOVERING: begin
        if (wait_count == 3'd0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wait_count <= 3'd0;
      flush_drain <= 1'b0;
      freeze <= 1'b0;
      drain_active <= 1'b0;
      drain_clear <= 1'b0;
      pass_drained <= 1'b0;
      flush_req <= 1'b0;
    end else begin
      state <= state_next;

      if (grant) begin
        wait_count <= 3'(LANDING_CYCLES - 1);
      end else if (state == CLEARING) begin
        wait_count <= 3'(RECOVERY_CYCLES - 1);
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end

      if (grant) begin
        flush_drain <= 1'b1;
      end else if (start_pass) begin
        flush_drain <= 1'b0;
      end

      if (grant) begin
        freeze <= 1'b1;
      end else if (state == CLEARING) begin
        freeze <= 1'b0;
      end

      drain_active <= (state_next == RUNNING) | (state_next == CLEARING);
      drain_clear <= state_next == CLEARING;
      pass_drained <= (state == CLEARING) & ~flush_drain;
      flush_req <= (|flush_cause) & (state_next == IDLE);
    end
  end

  assign draining = drain_active;

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_ignored_flush <= 1'b0;
      event_flush_request <= 1'b0;
    end else begin
      event_ignored_flush <= flush_command & ~grant;
      event_flush_request <= (|flush_cause) & (state_next == IDLE) & ~flush_req;
    end
  end

  // INFO WALK
  // Tile info is requested in raster order, up to INFO_DEPTH ahead of the reads. Empty tiles
  // are dropped when their answer returns.
  localparam int INFO_STAGES = DRAIN_INFO_LATENCY + 1;
  localparam int INFO_WIDTH = TILE_WIDTH + 1 + COUNT_WIDTH + 4 * COUNT_WIDTH + SLOT_WIDTH;

  logic                   running;
  logic [TILE_WIDTH-1:0]  info_next;
  logic                   info_all_issued;
  logic [INFO_COUNT_WIDTH-1:0] info_outstanding;
  logic                   info_issue;
  logic [INFO_STAGES-1:0] info_stage_valid;
  logic [INFO_STAGES-1:0][TILE_WIDTH-1:0] info_stage_tile;
  logic                   info_all_done;

  assign running = state == RUNNING;
  assign info_issue = running & ~info_all_issued & (info_outstanding < INFO_COUNT_WIDTH'(INFO_DEPTH));

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      info_next <= '0;
      info_all_issued <= 1'b0;
    end else if (info_issue) begin
      info_next <= info_next + TILE_WIDTH'(1);
      info_all_issued <= info_next == TILE_WIDTH'(TILE_COUNT - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      info_valid <= '0;
      info_stage_valid <= '0;
    end else begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        info_valid[g] <= info_issue & ({info_next[4], info_next[0]} == 2'(g));
      end
      info_stage_valid <= {info_stage_valid[INFO_STAGES-2:0], info_issue};
    end
  end

  always_ff @(posedge clk) begin
    info_tile <= {info_next[6:5], info_next[3:1]};
    info_stage_tile <= {info_stage_tile[INFO_STAGES-2:0], info_next};
  end

  assign info_all_done = info_all_issued & ~(|info_stage_valid);

  // INFO ANSWER
  logic [TILE_WIDTH-1:0]    answer_tile;
  logic [1:0]               answer_group;
  logic                     answer_valid;
  logic                     answer_split;
  logic [COUNT_WIDTH-1:0]   answer_count;
  logic [4*COUNT_WIDTH-1:0] answer_subbin_count;
  logic [SLOT_WIDTH-1:0]    answer_slot;
  logic                     answer_empty;

  assign answer_tile = info_stage_tile[INFO_STAGES-1];
  assign answer_group = {answer_tile[4], answer_tile[0]};
  assign answer_valid = info_stage_valid[INFO_STAGES-1];
  assign answer_split = info_split[answer_group];
  assign answer_count = info_count[answer_group];
  assign answer_subbin_count = info_subbin_count[answer_group];
  assign answer_slot = info_slot[answer_group];
  assign answer_empty = answer_split ? ~(|answer_subbin_count) : ~(|answer_count);

  // INFO QUEUE
  logic [INFO_DEPTH-1:0][INFO_WIDTH-1:0] info_queue;
  logic [INFO_POINTER_WIDTH-1:0] info_write_pointer;
  logic [INFO_POINTER_WIDTH-1:0] info_read_pointer;
  logic [INFO_COUNT_WIDTH-1:0]   info_queue_count;
  logic                  info_push;
  logic                  info_pop;

  assign info_push = answer_valid & ~answer_empty;

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_queue[info_write_pointer] <= {answer_tile, answer_split, answer_count, answer_subbin_count, answer_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      info_write_pointer <= '0;
      info_read_pointer <= '0;
      info_queue_count <= '0;
      info_outstanding <= '0;
    end else begin
      if (info_push) begin
        info_write_pointer <= info_write_pointer + INFO_POINTER_WIDTH'(1);
      end
      if (info_pop) begin
        info_read_pointer <= info_read_pointer + INFO_POINTER_WIDTH'(1);
      end
      info_queue_count <= info_queue_count + INFO_COUNT_WIDTH'(info_push) - INFO_COUNT_WIDTH'(info_pop);
      info_outstanding <= info_outstanding
                        + INFO_COUNT_WIDTH'(info_issue)
                        - INFO_COUNT_WIDTH'(answer_valid & answer_empty)
                        - INFO_COUNT_WIDTH'(info_pop);
    end
  end

  // CURRENT TILE
  logic [TILE_WIDTH-1:0]    head_tile;
  logic                     head_split;
  logic [COUNT_WIDTH-1:0]   head_count;
  logic [4*COUNT_WIDTH-1:0] head_subbin_count;
  logic [SLOT_WIDTH-1:0]    head_slot;
  logic                     head_valid;

  assign {head_tile, head_split, head_count, head_subbin_count, head_slot} = info_queue[info_read_pointer];
  assign head_valid = info_queue_count != '0;

  // READ WALK
  // A split tile sends its non-empty quadrants in order. The walk holds the last beat of a tile
  // until it is known whether another tile follows, so that last-in-pass can go with it.
  logic                   walk_started;
  logic [1:0]             walk_quadrant;
  logic [3:0]             walk_entry;
  logic [1:0]             quadrant;
  logic [3:0]             entry;
  logic [3:0]             quadrant_nonempty;
  logic [1:0]             first_quadrant;
  logic                   later_quadrant;
  logic [1:0]             next_quadrant;
  logic [COUNT_WIDTH-1:0] list_count;
  logic                   last_in_list;
  logic                   last_of_tile;
  logic                   tiles_follow;
  logic                   tiles_end;
  logic                   pass_issued;
  logic                   any_issued;
  logic [3:0]             beats_outstanding;
  logic                   beat_credit;
  logic                   issue_read;
  logic                   issue_marker;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrant_nonempty[q] = head_subbin_count[q * COUNT_WIDTH +: COUNT_WIDTH] != '0;
    end

    first_quadrant = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (quadrant_nonempty[q]) begin
        first_quadrant = 2'(q);
      end
    end

    quadrant = walk_started ? walk_quadrant : (head_split ? first_quadrant : 2'd0);
    entry = walk_started ? walk_entry : 4'd0;

    later_quadrant = 1'b0;
    next_quadrant = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (q > quadrant && quadrant_nonempty[q]) begin
        later_quadrant = 1'b1;
        next_quadrant = 2'(q);
      end
    end

    list_count = head_split ? head_subbin_count[quadrant * COUNT_WIDTH +: COUNT_WIDTH] : head_count;
  end

  assign last_in_list = {1'b0, entry} == list_count - COUNT_WIDTH'(1);
  assign last_of_tile = last_in_list & ~(head_split & later_quadrant);
  assign tiles_follow = info_queue_count > INFO_COUNT_WIDTH'(1);
  assign tiles_end = (info_queue_count == INFO_COUNT_WIDTH'(1)) & info_all_done;
  assign beat_credit = beats_outstanding < 4'(BEAT_CAPACITY);

  assign issue_read = running & ~pass_issued & head_valid & beat_credit & (~last_of_tile | tiles_follow | tiles_end);
  assign issue_marker = running & ~pass_issued & ~any_issued & info_all_done & ~head_valid & beat_credit;
  assign info_pop = issue_read & last_of_tile;

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      walk_started <= 1'b0;
      pass_issued <= 1'b0;
      any_issued <= 1'b0;
    end else begin
      if (issue_read) begin
        walk_started <= ~last_of_tile;
        any_issued <= 1'b1;
      end
      if ((issue_read && last_of_tile && tiles_end) || issue_marker) begin
        pass_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      if (last_in_list) begin
        walk_quadrant <= next_quadrant;
        walk_entry <= 4'd0;
      end else begin
        walk_quadrant <= quadrant;
        walk_entry <= entry + 4'd1;
      end
    end
  end

  // READ REQUEST
  logic [1:0] head_group;
  logic [4:0] head_local;

  assign head_group = {head_tile[4], head_tile[0]};
  assign head_local = {head_tile[6:5], head_tile[3:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        read_valid[g] <= issue_read & (head_group == 2'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pool <= head_split;
    read_bank <= head_split ? (quadrant[0] ^ quadrant[1]) : entry[0];
    read_address <= head_split ? {head_slot, quadrant[1], entry} : {head_local, entry[3:1]};
  end

  // READ TAGS
  // Tags travel beside the request for the fixed read latency of the groups.
  localparam int READ_STAGES = DRAIN_READ_LATENCY + 1;

  typedef struct packed {
    logic                  marker;
    logic [1:0]            group;
    logic                  last_in_pass;
    logic                  last_in_list;
    logic [2:0]            subbin;
    logic [TILE_WIDTH-1:0] tile;
  } tag_t;

  logic [READ_STAGES-1:0] tag_valid;
  tag_t [READ_STAGES-1:0] tag;
  tag_t                   tag_new;

  always_comb begin
    tag_new.marker = issue_marker;
    tag_new.group = issue_marker ? 2'd0 : head_group;
    tag_new.last_in_pass = issue_marker | (last_of_tile & tiles_end);
    tag_new.last_in_list = ~issue_marker & last_in_list;
    tag_new.subbin = (issue_marker || !head_split) ? SUBBIN_WHOLE : (SUBBIN_QUADRANT0 | {1'b0, quadrant});
    tag_new.tile = issue_marker ? '0 : head_tile;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_STAGES-2:0], issue_read | issue_marker};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[READ_STAGES-2:0], tag_new};
  end

  // BEAT CAPTURE
  tag_t                    tag_done;
  logic                    capture;
  logic [RECORD_WIDTH-1:0] record;
  logic [LIST_WIDTH-1:0]   beat;

  assign tag_done = tag[READ_STAGES-1];
  assign capture = tag_valid[READ_STAGES-1];
  assign record = tag_done.marker ? '0 : read_data[tag_done.group];
  assign beat = {3'b000, flush_drain, tag_done.last_in_pass, tag_done.last_in_list, tag_done.subbin, tag_done.tile, record};

  // OUTPUT QUEUE
  logic [OUTPUT_DEPTH-1:0][LIST_WIDTH-1:0] output_queue;
  logic [2:0] output_write_pointer;
  logic [2:0] output_read_pointer;
  logic [2:0] output_count;
  logic       output_load;
  logic       output_pop;
  logic       sent;

  assign sent = list_valid & list_ready;
  assign output_load = ~list_valid | list_ready;
  assign output_pop = output_load & (output_count != 3'd0);

  always_ff @(posedge clk) begin
    if (capture) begin
      output_queue[output_write_pointer] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_write_pointer <= '0;
      output_read_pointer <= '0;
      output_count <= '0;
      beats_outstanding <= '0;
    end else begin
      if (capture) begin
        output_write_pointer <= (output_write_pointer == 3'(OUTPUT_DEPTH - 1)) ? 3'd0 : output_write_pointer + 3'd1;
      end
      if (output_pop) begin
        output_read_pointer <= (output_read_pointer == 3'(OUTPUT_DEPTH - 1)) ? 3'd0 : output_read_pointer + 3'd1;
      end
      output_count <= output_count + 3'(capture) - 3'(output_pop);
      beats_outstanding <= beats_outstanding + 4'(issue_read | issue_marker) - 4'(sent);
    end
  end

  // LIST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
    end else if (output_load) begin
      list_valid <= output_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_pop) begin
      list_data <= output_queue[output_read_pointer];
    end
  end

  assign run_done = pass_issued & (beats_outstanding == 4'd0);

  // A marker beat has last-in-pass without last-in-list, so it is not counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_drained <= 1'b0;
    end else begin
      event_drained <= sent & ~(list_data[LIST_LAST_IN_PASS] & ~list_data[LIST_LAST_IN_LIST]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset && answer_valid) begin
      assert (info_ready_valid[answer_group]);
    end
    if (!reset && capture && !tag_done.marker) begin
      assert (read_data_valid[tag_done.group]);
    end
  end

endmodule
