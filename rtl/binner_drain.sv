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
  localparam int OUTPUT_DEPTH = 8;
  localparam int OUTPUT_POINTER_WIDTH = $clog2(OUTPUT_DEPTH);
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

  // INFO ANSWER
  // The answer is registered beside the drain before it is sorted, because it comes from
  // registers across the die.
  logic [TILE_WIDTH-1:0]    answer_tile;
  logic [1:0]               answer_group;
  logic                     answer_valid;
  logic                     answer_split;
  logic [COUNT_WIDTH-1:0]   answer_count;
  logic [4*COUNT_WIDTH-1:0] answer_subbin_count;
  logic [SLOT_WIDTH-1:0]    answer_slot;
  logic                     answer_empty;

  assign answer_group = {info_stage_tile[INFO_STAGES-1][4], info_stage_tile[INFO_STAGES-1][0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= info_stage_valid[INFO_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    answer_tile <= info_stage_tile[INFO_STAGES-1];
    answer_split <= info_split[answer_group];
    answer_count <= info_count[answer_group];
    answer_subbin_count <= info_subbin_count[answer_group];
    answer_slot <= info_slot[answer_group];
  end

  assign answer_empty = answer_split ? ~(|answer_subbin_count) : ~(|answer_count);
  assign info_all_done = info_all_issued & ~(|info_stage_valid) & ~answer_valid;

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

  // INFO HEAD
  logic [TILE_WIDTH-1:0]    head_tile;
  logic                     head_split;
  logic [COUNT_WIDTH-1:0]   head_count;
  logic [4*COUNT_WIDTH-1:0] head_subbin_count;
  logic [SLOT_WIDTH-1:0]    head_slot;
  logic                     head_valid;
  logic [1:0]               head_first_quadrant;

  assign {head_tile, head_split, head_count, head_subbin_count, head_slot} = info_queue[info_read_pointer];
  assign head_valid = info_queue_count != '0;

  always_comb begin
    head_first_quadrant = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (head_subbin_count[q * COUNT_WIDTH +: COUNT_WIDTH] != '0) begin
        head_first_quadrant = 2'(q);
      end
    end
  end

  // CURRENT TILE
  // The tile being read sits in its own registers, loaded from the info queue, so that the
  // queue's read multiplexer stays off the issue path. A primary tile keeps its count as quadrant 0.
  logic                                current_valid;
  logic [TILE_WIDTH-1:0]               current_tile;
  logic                                current_split;
  logic [SLOT_WIDTH-1:0]               current_slot;
  logic [3:0][COUNT_WIDTH-1:0]         current_count;
  logic [3:0]                          current_nonempty;
  logic [1:0]                          current_quadrant;
  logic [3:0]                          current_entry;

  // READ WALK
  // The walk holds the last beat of a tile until it is known whether another tile follows,
  // so that last-in-pass can go with it.
  logic                   later_quadrant;
  logic [1:0]             next_quadrant;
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
  logic                   issue_beat;
  logic                   load;

  always_comb begin
    later_quadrant = 1'b0;
    next_quadrant = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (q > current_quadrant && current_nonempty[q]) begin
        later_quadrant = 1'b1;
        next_quadrant = 2'(q);
      end
    end
  end

  assign last_in_list = ({1'b0, current_entry} + COUNT_WIDTH'(1)) == current_count[current_quadrant];
  assign last_of_tile = last_in_list & ~later_quadrant;
  assign tiles_follow = head_valid;
  assign tiles_end = ~head_valid & info_all_done;
  assign beat_credit = beats_outstanding < 4'(BEAT_CAPACITY);

  assign issue_read = running & ~pass_issued & current_valid & beat_credit & (~last_of_tile | tiles_follow | tiles_end);
  assign issue_marker = running & ~pass_issued & ~any_issued & ~current_valid & tiles_end & beat_credit;
  assign issue_beat = issue_read | issue_marker;
  assign load = running & head_valid & (~current_valid | (issue_read & last_of_tile));
  assign info_pop = load;

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      current_valid <= 1'b0;
      pass_issued <= 1'b0;
      any_issued <= 1'b0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
      end else if (issue_read && last_of_tile) begin
        current_valid <= 1'b0;
      end
      if (issue_read) begin
        any_issued <= 1'b1;
      end
      if ((issue_read && last_of_tile && tiles_end) || issue_marker) begin
        pass_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_tile <= head_tile;
      current_split <= head_split;
      current_slot <= head_slot;
      current_entry <= 4'd0;
      if (head_split) begin
        current_count <= head_subbin_count;
        current_quadrant <= head_first_quadrant;
        for (int q = 0; q < 4; q++) begin
          current_nonempty[q] <= head_subbin_count[q * COUNT_WIDTH +: COUNT_WIDTH] != '0;
        end
      end else begin
        current_count <= {{3 * COUNT_WIDTH{1'b0}}, head_count};
        current_quadrant <= 2'd0;
        current_nonempty <= 4'b0001;
      end
    end else if (issue_read) begin
      if (last_in_list) begin
        current_quadrant <= next_quadrant;
        current_entry <= 4'd0;
      end else begin
        current_entry <= current_entry + 4'd1;
      end
    end
  end

  // READ REQUEST
  logic [1:0] current_group;
  logic [4:0] current_local;

  assign current_group = {current_tile[4], current_tile[0]};
  assign current_local = {current_tile[6:5], current_tile[3:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        read_valid[g] <= issue_read & (current_group == 2'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pool <= current_split;
    read_bank <= current_split ? (current_quadrant[0] ^ current_quadrant[1]) : current_entry[0];
    read_address <= current_split ? {current_slot, current_quadrant[1], current_entry} : {current_local, current_entry[3:1]};
  end

  // READ TAGS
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
    tag_new.group = issue_marker ? 2'd0 : current_group;
    tag_new.last_in_pass = issue_marker | (last_of_tile & tiles_end);
    tag_new.last_in_list = ~issue_marker & last_in_list;
    tag_new.subbin = (issue_marker || !current_split) ? SUBBIN_WHOLE : (SUBBIN_QUADRANT0 | {1'b0, current_quadrant});
    tag_new.tile = issue_marker ? '0 : current_tile;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_STAGES-2:0], issue_beat};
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
  // list_ready arrives late in the cycle, so every register that depends on it has both of its
  // next values prepared and list_ready only selects between them.
  logic [OUTPUT_DEPTH-1:0][LIST_WIDTH-1:0] output_queue;
  logic [OUTPUT_POINTER_WIDTH-1:0] output_write_pointer;
  logic [OUTPUT_POINTER_WIDTH-1:0] output_read_pointer;
  logic [OUTPUT_POINTER_WIDTH:0]   output_count;
  logic                            output_nonempty;
  logic                            pop_waiting;
  logic                            sent;

  assign output_nonempty = output_count != '0;
  assign pop_waiting = ~list_valid & output_nonempty;
  assign sent = list_valid & list_ready;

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
      output_write_pointer <= output_write_pointer + OUTPUT_POINTER_WIDTH'(capture);
      if (list_ready) begin
        output_read_pointer <= output_read_pointer + OUTPUT_POINTER_WIDTH'(output_nonempty);
        output_count <= output_count + (OUTPUT_POINTER_WIDTH + 1)'(capture) - (OUTPUT_POINTER_WIDTH + 1)'(output_nonempty);
        beats_outstanding <= beats_outstanding + 4'(issue_beat) - 4'(list_valid);
      end else begin
        output_read_pointer <= output_read_pointer + OUTPUT_POINTER_WIDTH'(pop_waiting);
        output_count <= output_count + (OUTPUT_POINTER_WIDTH + 1)'(capture) - (OUTPUT_POINTER_WIDTH + 1)'(pop_waiting);
        beats_outstanding <= beats_outstanding + 4'(issue_beat);
      end
    end
  end

  // LIST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= output_nonempty | (list_valid & ~list_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (list_ready || !list_valid) begin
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
  // Sampled on the falling edge, after the reset copy has taken its first edge, so that a random
  // power-up state is never judged.
  always @(negedge clk) begin
    if (!reset && info_stage_valid[INFO_STAGES-1]) begin
      assert (info_ready_valid[answer_group]);
    end
    if (!reset && capture && !tag_done.marker) begin
      assert (read_data_valid[tag_done.group]);
    end
  end

endmodule
