// Bench wrapper that compares every trace word with the registers it is made from.
module trace_state_monitor;

  jeannette_bin_tb bench ();

  // Register bits of the second word, written from the bit list and not from the RTL's wiring.
  `define STATE_WORD(G) { \
    G.u_pool1.address[4:1], G.u_pool1.chip_enable, G.u_pool0.chip_enable, G.tile_mode[11][0], \
    G.slot_free, G.stage_mode[1], G.stage_token, G.u_hold_queue.free_count, \
    G.u_hold_queue.write_pointer[0], G.u_hold_queue.entry_valid[1], \
    G.u_split_engine.pool_write_address[0][4:3], G.u_split_engine.pool_write_address[0][1], \
    G.u_split_engine.read_index[1][0], G.u_split_engine.read_index[0][0], G.u_split_engine.slot, \
    G.u_split_engine.active}

  `define FIRST_WORD(G, N) { \
    9'd0, bench.dut.pass_end_pending, bench.dut.flush_req, bench.dut.draining, 2'd N, \
    bench.dut.flush_cause[N], G.trace_stall, G.trace_queue_nonempty, G.trace_split_busy, \
    G.trace_mode, G.trace_count, G.trace_tile, G.trace_append_valid}

  logic [31:0] state_word [4];
  logic [31:0] first_word [4];
  logic [31:0] expected;
  bit          expected_valid = 1'b0;
  bit          spare_field_before = 1'b0;
  longint      compared = 0;
  longint      second_words = 0;
  int          mismatches = 0;

  always_comb begin
    state_word[0] = `STATE_WORD(bench.dut.u_group0);
    state_word[1] = `STATE_WORD(bench.dut.u_group1);
    state_word[2] = `STATE_WORD(bench.dut.u_group2);
    state_word[3] = `STATE_WORD(bench.dut.u_group3);
    first_word[0] = `FIRST_WORD(bench.dut.u_group0, 0);
    first_word[1] = `FIRST_WORD(bench.dut.u_group1, 1);
    first_word[2] = `FIRST_WORD(bench.dut.u_group2, 2);
    first_word[3] = `FIRST_WORD(bench.dut.u_group3, 3);
  end

  // Values before the edge give the word registered at the edge. SPARE reaches the core
  // register one clk edge after the register file takes it.
  always @(posedge bench.clk) begin
    if (bench.dut.core_reset) begin
      expected_valid <= 1'b0;
    end else begin
      if (bench.dut.u_registers.trace_spare !== spare_field_before && expected_valid) begin
        mismatches++;
        if (mismatches <= 10)
          $display("TRACE MONITOR: trace_spare %b, the field held %b before the edge, cycle %0d",
                   bench.dut.u_registers.trace_spare, spare_field_before, bench.cycle);
      end
      if (!bench.dut.trace_enable)
        expected <= 32'h0;
      else if (bench.dut.u_registers.trace_spare)
        expected <= state_word[bench.dut.trace_group];
      else
        expected <= first_word[bench.dut.trace_group];
      expected_valid <= 1'b1;
    end
    spare_field_before <= bench.dut.u_registers.trace_spare_field;
  end

  always @(negedge bench.clk) begin
    if (expected_valid && !bench.dut.core_reset) begin
      compared++;
      if (bench.dut.trace_enable && bench.dut.u_registers.trace_spare)
        second_words++;
      if (bench.trace_data !== expected) begin
        mismatches++;
        if (mismatches <= 10)
          $display("TRACE MONITOR: trace_data %h, registers give %h, cycle %0d", bench.trace_data, expected,
                   bench.cycle);
      end
    end
  end

  final begin
    if (mismatches == 0 && compared > 0)
      $display("TRACE MONITOR PASS: %0d words compared, %0d of them second words", compared, second_words);
    else
      $display("TRACE MONITOR FAIL: %0d mismatches in %0d words", mismatches, compared);
  end

endmodule
