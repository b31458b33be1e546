module binner_group_tb;
  import binner_pkg::*;

  parameter int HOLD_DEPTH = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic        append_valid;
  logic [4:0]  append_tile;
  logic [31:0] append_tile_onehot;
  logic [63:0] append_record;
  logic        pass_end_valid;
  logic [3:0]  credit_free;
  logic        settled;
  logic        queue_empty;
  logic [1:0]  flush_cause;
  logic        pass_end_reached;
  logic        drain_active;
  logic        drain_info_valid;
  logic [4:0]  drain_info_tile;
  logic        drain_info_ready_valid;
  logic [4:0]  drain_info_count;
  logic        drain_info_split;
  logic [19:0] drain_info_subbin_count;
  logic [2:0]  drain_info_slot;
  logic        drain_read_valid;
  logic        drain_read_pool;
  logic        drain_read_bank;
  logic [7:0]  drain_read_address;
  logic        drain_read_data_valid;
  logic [63:0] drain_read_data;
  logic        drain_clear;
  logic        trace_append_valid;
  logic [4:0]  trace_tile;
  logic [4:0]  trace_count;
  logic [1:0]  trace_mode;
  logic        trace_split_busy;
  logic        trace_queue_nonempty;
  logic        trace_stall;
  logic        event_append;
  logic        event_split;

  binner_group #(
    .GROUP      (0),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) dut (
    .clk                     (clk),
    .reset                   (reset),
    .append_valid            (append_valid),
    .append_tile             (append_tile),
    .append_tile_onehot      (append_tile_onehot),
    .append_record           (append_record),
    .pass_end_valid          (pass_end_valid),
    .credit_free             (credit_free),
    .settled                 (settled),
    .queue_empty             (queue_empty),
    .flush_cause             (flush_cause),
    .pass_end_reached        (pass_end_reached),
    .drain_active            (drain_active),
    .drain_info_valid        (drain_info_valid),
    .drain_info_tile         (drain_info_tile),
    .drain_info_ready_valid  (drain_info_ready_valid),
    .drain_info_count        (drain_info_count),
    .drain_info_split        (drain_info_split),
    .drain_info_subbin_count (drain_info_subbin_count),
    .drain_info_slot         (drain_info_slot),
    .drain_read_valid        (drain_read_valid),
    .drain_read_pool         (drain_read_pool),
    .drain_read_bank         (drain_read_bank),
    .drain_read_address      (drain_read_address),
    .drain_read_data_valid   (drain_read_data_valid),
    .drain_read_data         (drain_read_data),
    .drain_clear             (drain_clear),
    .trace_append_valid      (trace_append_valid),
    .trace_tile              (trace_tile),
    .trace_count             (trace_count),
    .trace_mode              (trace_mode),
    .trace_split_busy        (trace_split_busy),
    .trace_queue_nonempty    (trace_queue_nonempty),
    .trace_stall             (trace_stall),
    .event_append            (event_append),
    .event_split             (event_split)
  );

  // SCOREBOARD
  typedef struct packed {
    logic       token;
    logic [4:0] tile;
    logic [63:0] record;
  } beat_t;

  beat_t       beats [$];
  logic [63:0] pending [32][$];
  int          errors = 0;
  int          sequence_number = 0;
  int          cycle = 0;
  int          issued_appends = 0;
  int          accepted_appends = 0;
  int          started_splits = 0;
  int          pass_drains = 0;
  int          flush_drains = 0;
  int          subbin_flushes = 0;
  int          pool_flushes = 0;
  int          gap_percent = 0;
  int          stall_cycles = 0;
  logic        frozen = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [3:0] quadrants_of(input logic [63:0] record);
    logic [4:0] cx0;
    logic [4:0] cx1;
    logic [4:0] cy0;
    logic [4:0] cy1;
    cx0 = record[RECORD_CX0_LSB +: 5];
    cx1 = record[RECORD_CX1_LSB +: 5];
    cy0 = record[RECORD_CY0_LSB +: 5];
    cy1 = record[RECORD_CY1_LSB +: 5];
    return {cx1 >= 16 && cy1 >= 16, cx0 <= 15 && cy1 >= 16, cx1 >= 16 && cy0 <= 15, cx0 <= 15 && cy0 <= 15};
  endfunction

  function automatic logic [63:0] make_record(input int x0, input int x1, input int y0, input int y1);
    logic [63:0] record;
    record = '0;
    record[RECORD_INDEX_LSB +: 24] = 24'(sequence_number);
    record[RECORD_FLAGS_LSB +: 8] = 8'($urandom_range(0, 127));
    record[RECORD_CX0_LSB +: 5] = 5'(x0);
    record[RECORD_CX1_LSB +: 5] = 5'(x1);
    record[RECORD_CY0_LSB +: 5] = 5'(y0);
    record[RECORD_CY1_LSB +: 5] = 5'(y1);
    sequence_number++;
    return record;
  endfunction

  // Box wholly inside quadrant q.
  function automatic logic [63:0] quadrant_record(input int q);
    int x0;
    int y0;
    x0 = (q % 2) * 16 + $urandom_range(0, 12);
    y0 = (q / 2) * 16 + $urandom_range(0, 12);
    return make_record(x0, x0 + $urandom_range(0, 3), y0, y0 + $urandom_range(0, 3));
  endfunction

  function automatic logic [63:0] random_record();
    int x0;
    int x1;
    int y0;
    int y1;
    x0 = $urandom_range(0, 31);
    x1 = $urandom_range(x0, 31);
    y0 = $urandom_range(0, 31);
    y1 = $urandom_range(y0, 31);
    return make_record(x0, x1, y0, y1);
  endfunction

  task automatic append(input int tile, input logic [63:0] record);
    beat_t beat;
    beat.token = 1'b0;
    beat.tile = 5'(tile);
    beat.record = record;
    beats.push_back(beat);
  endtask

  task automatic end_pass();
    beat_t beat;
    int drains_before;
    beat.token = 1'b1;
    beat.tile = '0;
    beat.record = '0;
    drains_before = pass_drains;
    beats.push_back(beat);
    while (pass_drains != drains_before + 1) begin
      @(negedge clk);
    end
    for (int t = 0; t < 32; t++) begin
      if (pending[t].size() != 0) begin
        fail($sformatf("tile %0d keeps %0d appends after the pass drain", t, pending[t].size()));
      end
    end
  endtask

  // STEPPER
  // The bench drives and samples on the falling edge. A beat decided in cycle j reaches the
  // group's inputs in cycle j + 2, as through the stepper and broadcast registers of the top,
  // and it is issued only while the registered credit is above the allowance.
  beat_t step_beat [2];
  logic  step_valid [2];

  always @(negedge clk) begin
    cycle++;
    if (reset) begin
      step_valid[0] <= 1'b0;
      step_valid[1] <= 1'b0;
      append_valid <= 1'b0;
      pass_end_valid <= 1'b0;
    end else begin
      append_valid <= step_valid[1] && !step_beat[1].token;
      pass_end_valid <= step_valid[1] && step_beat[1].token;
      append_tile <= step_beat[1].tile;
      append_tile_onehot <= 32'd1 << step_beat[1].tile;
      append_record <= step_beat[1].record;
      step_valid[1] <= step_valid[0];
      step_beat[1] <= step_beat[0];
      if (!frozen && beats.size() != 0 && credit_free <= 4'(HOLD_ALLOWANCE)) begin
        stall_cycles++;
      end
      if (!frozen && beats.size() != 0 && credit_free > 4'(HOLD_ALLOWANCE)
          && $urandom_range(0, 99) >= gap_percent) begin
        beat_t beat;
        beat = beats.pop_front();
        step_valid[0] <= 1'b1;
        step_beat[0] <= beat;
        if (!beat.token) begin
          pending[beat.tile].push_back(beat.record);
          issued_appends++;
        end
      end else begin
        step_valid[0] <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      accepted_appends += int'(event_append);
      started_splits += int'(event_split);
    end
  end

  // DRAIN
  task automatic read_word(input logic pool, input logic bank, input logic [7:0] address, output logic [63:0] data);
    drain_read_valid <= 1'b1;
    drain_read_pool <= pool;
    drain_read_bank <= bank;
    drain_read_address <= address;
    for (int i = 1; i < DRAIN_READ_LATENCY; i++) begin
      @(negedge clk);
      drain_read_valid <= 1'b0;
      if (drain_read_data_valid) begin
        fail("read data early");
      end
    end
    @(negedge clk);
    if (!drain_read_data_valid) begin
      fail($sformatf("no read data %0d cycles after the request", DRAIN_READ_LATENCY));
    end
    data = drain_read_data;
  endtask

  task automatic check_tile(input int tile);
    logic [4:0]  count;
    logic        split;
    logic [19:0] subbin;
    logic [2:0]  slot;
    logic [63:0] data;
    logic [63:0] found [4][$];
    int          taken;
    int          position;
    drain_info_valid <= 1'b1;
    drain_info_tile <= 5'(tile);
    for (int i = 1; i < DRAIN_INFO_LATENCY; i++) begin
      @(negedge clk);
      drain_info_valid <= 1'b0;
      if (drain_info_ready_valid) begin
        fail("tile info early");
      end
    end
    @(negedge clk);
    if (!drain_info_ready_valid) begin
      fail($sformatf("no tile info %0d cycles after the request", DRAIN_INFO_LATENCY));
    end
    count = drain_info_count;
    split = drain_info_split;
    subbin = drain_info_subbin_count;
    slot = drain_info_slot;
    if (!split) begin
      if (count > 5'd16) begin
        fail($sformatf("tile %0d count %0d", tile, count));
        return;
      end
      for (int e = 0; e < int'(count); e++) begin
        read_word(1'b0, 1'(e), {5'(tile), 3'(e >> 1)}, data);
        if (pending[tile].size() == 0 || data != pending[tile][0]) begin
          fail($sformatf("tile %0d entry %0d holds %h", tile, e, data));
          return;
        end
        void'(pending[tile].pop_front());
      end
      return;
    end

    // A split tile holds, per quadrant, the next appends of the tile that overlap it.
    taken = 0;
    for (int q = 0; q < 4; q++) begin
      int number;
      number = int'(subbin[5*q +: 5]);
      if (number > 16) begin
        fail($sformatf("tile %0d sub-bin %0d count %0d", tile, q, number));
        return;
      end
      for (int e = 0; e < number; e++) begin
        read_word(1'b1, 1'(q[0] ^ q[1]), {slot, 1'(q >> 1), 4'(e)}, data);
        found[q].push_back(data);
        position = -1;
        for (int i = 0; i < pending[tile].size(); i++) begin
          if (pending[tile][i] == data) begin
            position = i;
          end
        end
        if (position < 0) begin
          fail($sformatf("tile %0d quadrant %0d entry %0d holds %h, never appended", tile, q, e, data));
          return;
        end
        if (position + 1 > taken) begin
          taken = position + 1;
        end
      end
    end
    if (taken < 16) begin
      fail($sformatf("split tile %0d holds only %0d appends", tile, taken));
    end
    for (int q = 0; q < 4; q++) begin
      int index;
      index = 0;
      for (int i = 0; i < taken; i++) begin
        logic [3:0] overlap;
        overlap = quadrants_of(pending[tile][i]);
        if (overlap[q]) begin
          if (index >= found[q].size() || found[q][index] != pending[tile][i]) begin
            fail($sformatf("tile %0d quadrant %0d entry %0d out of order or missing", tile, q, index));
            return;
          end
          index++;
        end
      end
      if (index != found[q].size()) begin
        fail($sformatf("tile %0d quadrant %0d holds %0d extra entries", tile, q, found[q].size() - index));
      end
    end
    for (int i = 0; i < taken; i++) begin
      void'(pending[tile].pop_front());
    end
  endtask

  task automatic drain();
    drain_active <= 1'b1;
    @(negedge clk);
    for (int t = 0; t < 32; t++) begin
      check_tile(t);
    end
    drain_clear <= 1'b1;
    @(negedge clk);
    drain_clear <= 1'b0;
    drain_active <= 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    drain_active = 1'b0;
    drain_clear = 1'b0;
    drain_info_valid = 1'b0;
    drain_info_tile = '0;
    drain_read_valid = 1'b0;
    drain_read_pool = 1'b0;
    drain_read_bank = 1'b0;
    drain_read_address = '0;
    wait (!reset);
    forever begin
      @(negedge clk);
      if (flush_cause != 2'b00) begin
        if (flush_cause[CAUSE_SUBBIN_FULL]) begin
          subbin_flushes++;
        end
        if (flush_cause[CAUSE_POOL_FULL]) begin
          pool_flushes++;
        end
        frozen = 1'b1;
        repeat (4) @(negedge clk);
        while (!settled) begin
          @(negedge clk);
        end
        drain();
        flush_drains++;
        frozen = 1'b0;
      end else if (pass_end_reached && settled) begin
        drain();
        pass_drains++;
      end
    end
  end

  // TRACE MONITOR
  logic [4:0] trace_tiles [$];
  logic [4:0] trace_counts [$];

  always @(negedge clk) begin
    if (!reset && trace_append_valid) begin
      trace_tiles.push_back(trace_tile);
      trace_counts.push_back(trace_count);
    end
  end

  // SCENARIOS
  task automatic back_to_back();
    gap_percent = 0;
    trace_tiles.delete();
    trace_counts.delete();
    for (int i = 0; i < 16; i++) begin
      append(3, random_record());
    end
    while (beats.size() != 0) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (trace_tiles.size() != 16) begin
      fail($sformatf("%0d count updates for 16 appends", trace_tiles.size()));
    end
    for (int i = 0; i < trace_counts.size(); i++) begin
      if (trace_tiles[i] != 5'd3 || trace_counts[i] != 5'(i + 1)) begin
        fail($sformatf("update %0d: tile %0d count %0d", i, trace_tiles[i], trace_counts[i]));
      end
    end
    end_pass();
  endtask

  task automatic split_with_appends();
    gap_percent = 0;
    for (int i = 0; i < 44; i++) begin
      append(5, quadrant_record(i % 4));
      if (i % 3 == 0) begin
        append(6, random_record());
      end
    end
    end_pass();
  endtask

  task automatic pool_full();
    int flushes_before;
    flushes_before = pool_flushes;
    gap_percent = 0;
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 17; i++) begin
        append(t, quadrant_record(i % 4));
      end
    end
    for (int i = 0; i < 22; i++) begin
      append(8, quadrant_record(i % 4));
      append(0, quadrant_record(i % 4));
    end
    end_pass();
    if (pool_flushes != flushes_before + 1) begin
      fail($sformatf("%0d pool-full flushes, expected 1", pool_flushes - flushes_before));
    end
  endtask

  task automatic subbin_overflow();
    int flushes_before;
    flushes_before = subbin_flushes;
    gap_percent = 0;
    for (int i = 0; i < 24; i++) begin
      append(9, quadrant_record(0));
    end
    for (int i = 0; i < 6; i++) begin
      append(9, random_record());
      append(11, random_record());
    end
    end_pass();
    if (subbin_flushes != flushes_before + 1) begin
      fail($sformatf("%0d sub-bin-full flushes, expected 1", subbin_flushes - flushes_before));
    end
  endtask

  task automatic full_screen_two_splits();
    gap_percent = 0;
    for (int i = 0; i < 15; i++) begin
      append(10, quadrant_record(i % 4));
      append(12, quadrant_record(i % 4));
    end
    append(10, make_record(0, 31, 0, 31));
    append(12, make_record(0, 31, 0, 31));
    for (int i = 0; i < 11; i++) begin
      append(10, make_record(0, 31, 0, 31));
      append(12, make_record(0, 31, 0, 31));
    end
    end_pass();
  endtask

  task automatic pending_burst();
    int stalls_before;
    stalls_before = stall_cycles;
    gap_percent = 0;
    for (int i = 0; i < 16; i++) begin
      append(14, quadrant_record(i % 4));
    end
    for (int i = 0; i < 40; i++) begin
      append(14, quadrant_record(i % 4));
    end
    end_pass();
    if (stall_cycles == stalls_before) begin
      fail("a burst into a split-pending tile never ran out of credit");
    end
  endtask

  task automatic random_passes(input int passes, input int appends);
    for (int p = 0; p < passes; p++) begin
      gap_percent = $urandom_range(0, 30);
      for (int i = 0; i < appends; i++) begin
        int tile;
        tile = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 31) : $urandom_range(0, 11);
        append(tile, random_record());
      end
      end_pass();
    end
  endtask

  // RUN
  int passed = 0;
  int failed = 0;

  task automatic run(input string name, input int which);
    int errors_before;
    errors_before = errors;
    case (which)
      0: back_to_back();
      1: split_with_appends();
      2: pool_full();
      3: subbin_overflow();
      4: full_screen_two_splits();
      5: pending_burst();
      default: random_passes(6, 500);
    endcase
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge clk);
    if ($isunknown({credit_free, settled, queue_empty, flush_cause, pass_end_reached, drain_info_ready_valid,
                    drain_read_data_valid, trace_append_valid, trace_tile, trace_count, trace_mode,
                    trace_split_busy, trace_queue_nonempty, trace_stall, event_append, event_split})) begin
      failed++;
      $display("FAIL unknown control output after reset");
    end
    run("back_to_back", 0);
    run("split_with_appends", 1);
    run("pool_full", 2);
    run("subbin_overflow", 3);
    run("full_screen_two_splits", 4);
    run("pending_burst", 5);
    run("random", 6);
    if (accepted_appends != issued_appends) begin
      failed++;
      $display("FAIL events: %0d appends issued, %0d counted", issued_appends, accepted_appends);
    end
    $display("HOLD_DEPTH %0d: %0d appends, %0d splits, %0d pass drains, %0d flush drains, %0d stall cycles",
             HOLD_DEPTH, issued_appends, started_splits, pass_drains, flush_drains, stall_cycles);
    $display("binner_group_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("binner_group_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("binner_group_tb: watchdog");
    $finish;
  end

endmodule
