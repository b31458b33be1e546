--- a/rtl/binner_input.sv
+++ b/rtl/binner_input.sv
@@ -91,13 +91,15 @@
   end
 
   // EVENTS
+  // A stall counts only while the core's ENABLE is set in the same cycle, so the enable joins
+  // the event here rather than at the counter, where it would meet the next cycle's ENABLE.
   always_ff @(posedge clk) begin
     if (reset) begin
       event_accepted <= 1'b0;
       event_stalled <= 1'b0;
     end else begin
       event_accepted <= accept;
-      event_stalled <= prim_valid & ~ready;
+      event_stalled <= prim_valid & ~ready & enable;
     end
   end
 
--- a/rtl/binner_pkg.sv
+++ b/rtl/binner_pkg.sv
@@ -110,6 +110,7 @@
   localparam int STATUS_DRAINING = 1;
   localparam int STATUS_FLUSH_REQ = 2;
   localparam int STATUS_PASS_END_PENDING = 3;
+  localparam int STATUS_STALLED = 4;
   localparam int STATUS_CAUSE_LSB = 8;
   localparam int TRACE_SELECT_GROUP_LSB = 0;
   localparam int TRACE_SELECT_ENABLE = 4;
--- a/rtl/binner_registers.sv
+++ b/rtl/binner_registers.sv
@@ -12,6 +12,7 @@
   input  logic                                  status_pass_end_pending,
   input  logic [GROUP_COUNT-1:0][1:0]           status_flush_cause,
   input  logic [COUNTER_COUNT-1:0][31:0]        counters,
+  input  logic                                  input_stalled,
   output logic                                  control_enable,
   output logic                                  flush_command,
   output logic                                  counter_clear,
@@ -215,6 +216,7 @@
     status_next[STATUS_DRAINING] = status_draining;
     status_next[STATUS_FLUSH_REQ] = status_flush_req;
     status_next[STATUS_PASS_END_PENDING] = status_pass_end_pending;
+    status_next[STATUS_STALLED] = ~counter_clear & (status[STATUS_STALLED] | input_stalled);
     status_next[STATUS_CAUSE_LSB +: 2 * GROUP_COUNT] = status_flush_cause;
   end
 
--- a/rtl/jeannette_bin.sv
+++ b/rtl/jeannette_bin.sv
@@ -507,6 +507,7 @@
     .status_pass_end_pending (pass_end_pending),
     .status_flush_cause      (flush_cause),
     .counters                (counters),
+    .input_stalled           (event_stalled),
     .control_enable          (control_enable),
     .flush_command           (flush_command),
     .counter_clear           (counter_clear),
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -278,14 +278,30 @@
     check_counters("after a clear met by a read");
   endtask
 
+  // Runs a pass with the list port held, so that its drain stops at the first beat and the
+  // pass-end stall keeps prim_ready low with ENABLE set. A pulse on prim_valid is then a counted
+  // stall that is never accepted.
+  task automatic hold_input(int pass);
+    list_hold = 1'b1;
+    restart_stream(pass, pass);
+    stream_on = 1'b1;
+    wait (awaiting_final_drain && list_valid === 1'b1);
+    wait_clk(4);
+  endtask
+
+  task automatic release_input(int pass);
+    list_hold = 1'b0;
+    wait_passes(pass + 1);
+    wait_clk(4);
+  endtask
+
   task automatic counter_event_trials();
     longint offsets [12];
     int values [12];
     logic [1:0] crossing_seen;
     logic [31:0] base;
     logic [31:0] value;
-    axi_write(CONTROL, 32'h0);
-    wait_clk(10);
+    hold_input(pass_count - 1);
 
     // read and event in one cycle
     for (int trial = 0; trial < 12; trial++) begin
@@ -336,7 +352,7 @@
       fail("COUNTER_CLEAR trials missed a stall one or two edges after the response edge");
 
     clear_counters();
-    axi_write(CONTROL, ENABLE);
+    release_input(pass_count - 1);
   endtask
 
   task automatic test_axi();
@@ -349,7 +365,7 @@
 
     // reset values
     expect_register(CONTROL, 32'h3, 32'h0, "CONTROL after reset");
-    expect_register(STATUS, 32'hFF0F, 32'h0, "STATUS after reset");
+    expect_register(STATUS, 32'hFF0F | STALLED, 32'h0, "STATUS after reset");
     expect_register(TRACE_SELECT, TRACE_SELECT_FIELDS, 32'h0, "TRACE_SELECT after reset");
     expect_register(COUNTER_CLEAR, '1, 32'h0, "COUNTER_CLEAR reads");
     check_counters("after reset");
@@ -589,10 +605,10 @@
     commands_timed++;
   endtask
 
-  // A stall is held through the reset and after it, so INPUT_STALLS shows the edge of the clear.
+  // A stall is held through the reset and after it with ENABLE low, so no stall may be counted
+  // whichever edge answers the clear. The clear itself leaves nothing to see at the counters, since
+  // none can count before edge E4 + 2, and the mask edge is judged by the FLUSH case above.
   task automatic clear_at_mask_edge(bit late);
-    logic [31:0] value;
-    longint expected;
     assert_core_reset();
     prim_data = '0;
     prim_valid = 1'b1;
@@ -601,14 +617,9 @@
     write_at_mask_edge(COUNTER_CLEAR, 32'h1, late);
     wait_clk(6);
     prim_valid = 1'b0;
-    expected = cycle - response_cycle - 1;
     wait_clk(4);
-    axi_read(INPUT_STALLS, value);
-    if (late && value != 32'(expected))
-      fail($sformatf("INPUT_STALLS %0d after a COUNTER_CLEAR as the control mask lifts, expected %0d", value, expected));
-    if (!late && value <= 32'(expected))
-      fail($sformatf("INPUT_STALLS %0d after a COUNTER_CLEAR before the control mask lifts, expected more than %0d",
-                     value, expected));
+    expect_register(INPUT_STALLS, '1, 32'h0, "stalls with ENABLE low through a core reset");
+    expect_register(STATUS, STALLED, 32'h0, "STALLED with ENABLE low through a core reset");
     commands_timed++;
   endtask
 
@@ -635,7 +646,7 @@
     wait_clk(4);
     expect_register(CONTROL, 32'h3, 32'h0, "CONTROL after power-up");
     expect_register(TRACE_SELECT, TRACE_SELECT_FIELDS, 32'h0, "TRACE_SELECT after power-up");
-    expect_register(STATUS, 32'hFF0F, 32'h0, "STATUS after power-up");
+    expect_register(STATUS, 32'hFF0F | STALLED, 32'h0, "STATUS after power-up");
     check_counters("after power-up");
     clear_counters();
 
@@ -806,6 +817,263 @@
     check_counters("random");
   endtask
 
+  // STALL ACCOUNTING
+  // Read only while no stall can be counted, so that both values are exact.
+  task automatic check_stalls(string when);
+    expect_register(INPUT_STALLS, '1, 32'(tally_stalls), {when, ": INPUT_STALLS"});
+    expect_register(STATUS, STALLED, stalled_expected ? STALLED : 32'h0, {when, ": STATUS.STALLED"});
+  endtask
+
+  // One stall pulse against a write that sets or clears ENABLE, with the input held. The stall
+  // meets the new value when it is sampled at edge B + 2 or later.
+  task automatic enable_edge_trials(bit value);
+    logic [31:0] base;
+    logic [31:0] count;
+    logic [2:0] offsets_seen;
+    string what;
+    what = value ? "set" : "cleared";
+    offsets_seen = 3'b000;
+    for (int trial = 0; trial < 12; trial++) begin
+      longint offset;
+      int expected;
+      axi_write(CONTROL, value ? 32'h0 : ENABLE);
+      wait_clk(4);
+      axi_read(INPUT_STALLS, base);
+      fork
+        axi_write(CONTROL, value ? ENABLE : 32'h0);
+        begin
+          wait_clk(trial);
+          pulse_request = 1'b1;
+        end
+      join
+      wait_clk(6);
+      axi_read(INPUT_STALLS, count);
+      offset = pulse_cycle - response_cycle;
+      expected = int'((offset >= 2) == value);
+      if (int'(count - base) != expected)
+        fail($sformatf("stall sampled %0d clk edges after the response edge of a write that %s ENABLE counted %0d, expected %0d",
+                       offset, what, count - base, expected));
+      if (offset >= 1 && offset <= 3)
+        offsets_seen[offset - 1] = 1'b1;
+      commands_timed++;
+    end
+    if (offsets_seen != 3'b111)
+      fail($sformatf("trials with ENABLE %s missed a stall one to three edges after the response edge", what));
+  endtask
+
+  // A STATUS read and an INPUT_STALLS read against one stall each, at every offset. Both must
+  // first see the stall at the same offset, since STALLED is set at the edge that counts it.
+  task automatic stalled_read_trials();
+    longint offsets [2][12];
+    int values [2][12];
+    int latest [2];
+    logic [31:0] value;
+    for (int trial = 0; trial < 12; trial++)
+      for (int register_number = 0; register_number < 2; register_number++) begin
+        axi_write(COUNTER_CLEAR, 32'h1);
+        wait_clk(4);
+        fork
+          axi_read(register_number == 0 ? STATUS : INPUT_STALLS, value);
+          begin
+            wait_clk(trial);
+            pulse_request = 1'b1;
+          end
+        join
+        wait_clk(6);
+        offsets[register_number][trial] = pulse_cycle - read_cycle;
+        values[register_number][trial] = register_number == 0 ? int'(value[4]) : int'(value);
+        expect_register(STATUS, STALLED, STALLED, "STALLED after a stall");
+      end
+    check_ordered(offsets[0], values[0], 1, "STATUS read against a stall");
+    check_ordered(offsets[1], values[1], 1, "INPUT_STALLS read against a stall");
+    for (int register_number = 0; register_number < 2; register_number++) begin
+      latest[register_number] = -1000;
+      for (int trial = 0; trial < 12; trial++)
+        if (values[register_number][trial] == 1 && offsets[register_number][trial] > latest[register_number])
+          latest[register_number] = int'(offsets[register_number][trial]);
+    end
+    if (latest[0] != latest[1])
+      fail($sformatf("a read sees STALLED up to %0d clk edges after its stall and INPUT_STALLS up to %0d",
+                     latest[0], latest[1]));
+  endtask
+
+  // A stall pulse against a COUNTER_CLEAR. The clear wins over a stall sampled at edge B + 1, so
+  // the counter and STALLED stay 0, and a stall sampled at edge B + 2 sets both.
+  task automatic clear_against_stall_trials();
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [2:0] offsets_seen;
+    offsets_seen = 3'b000;
+    for (int trial = 0; trial < 12; trial++) begin
+      longint offset;
+      int expected;
+      fork
+        axi_write(COUNTER_CLEAR, 32'h1);
+        begin
+          wait_clk(trial);
+          pulse_request = 1'b1;
+        end
+      join
+      wait_clk(8);
+      axi_read(INPUT_STALLS, count);
+      axi_read(STATUS, status);
+      offset = pulse_cycle - response_cycle;
+      expected = int'(offset >= 2);
+      if (int'(count) != expected || int'(status[4]) != expected)
+        fail($sformatf("stall sampled %0d clk edges after the COUNTER_CLEAR response edge gives INPUT_STALLS %0d and STALLED %0d, expected %0d",
+                       offset, count, status[4], expected));
+      if (offset >= 0 && offset <= 2)
+        offsets_seen[offset] = 1'b1;
+      commands_timed++;
+    end
+    if (offsets_seen != 3'b111)
+      fail("COUNTER_CLEAR trials missed a stall zero to two edges after the response edge");
+  endtask
+
+  // A counted stall sets STALLED at an axi_clk edge (phase 0) or between two (phase 1), and one
+  // of the resets follows a few cycles later, with a drain in progress. STATUS is read as soon as
+  // the register interface takes a read.
+  task automatic stall_then_reset(int pass, int kind, int phase);
+    logic [31:0] status;
+    string what;
+    what = $sformatf("%s with STALLED set in phase %0d", kind == 0 ? "core reset" : kind == 1 ? "AXI reset" : "both resets",
+                     phase);
+    hold_input(pass);
+    clear_counters();
+    align_to_axi_phase(phase, 0.3);
+    pulse_request = 1'b1;
+    wait_clk(4);
+
+    case (kind)
+      0: begin
+        assert_core_reset();
+        hold_resets(RESET_CYCLES, 1'b1, 1'b0);
+        release_core();
+      end
+      1: begin
+        assert_axi_reset();
+        hold_resets(AXI_RESET_CYCLES, 1'b0, 1'b1);
+        s_axi_aresetn = 1'b1;
+      end
+      default: begin
+        rst_n = 1'b0;
+        s_axi_aresetn = 1'b0;
+        assert_core_reset();
+        assert_axi_reset();
+        hold_resets(RESET_CYCLES, 1'b1, 1'b1);
+        release_core();
+        s_axi_aresetn = 1'b1;
+      end
+    endcase
+
+    // first read after the reset
+    // After a core reset alone the next pass waits through the control mask. Its one counted
+    // stall, sampled at edge E4 + 2, comes after the read.
+    if (kind == 0) begin
+      list_hold = 1'b0;
+      restart_stream(pass + 1, pass + 1);
+      stream_on = 1'b1;
+    end
+    axi_read(STATUS, status);
+    if (status[4] !== (kind == 1))
+      fail($sformatf("%s: STATUS %h in the first read, expected STALLED %0d", what, status, kind == 1));
+    if (kind != 0)
+      expect_register(INPUT_STALLS, '1, 32'(kind == 1), {what, ": INPUT_STALLS"});
+
+    case (kind)
+      0: begin
+        wait_passes(pass + 2);
+        if (tally_stalls != 1)
+          fail($sformatf("%s: %0d stalls counted for the primitive waiting through the control mask, expected 1", what,
+                         tally_stalls));
+      end
+      1: begin
+        release_input(pass);
+        enable_input();
+      end
+      default: begin
+        list_hold = 1'b0;
+        enable_input();
+      end
+    endcase
+    wait_rest();
+    check_counters(what);
+  endtask
+
+  task automatic test_stalls();
+    load_cases("passes");
+    power_up();
+
+    // ENABLE low, then set with a primitive waiting
+    restart_stream(0, 0);
+    stream_on = 1'b1;
+    wait_clk(40);
+    check_stalls("primitive waiting with ENABLE low");
+    enable_input();
+    wait_passes(1);
+    wait_clk(8);
+    if (tally_stalls != 1)
+      fail($sformatf("%0d stalls counted where ENABLE was set with a primitive waiting, expected 1", tally_stalls));
+    check_stalls("ENABLE set with a primitive waiting");
+    clear_counters();
+
+    // a primitive waiting behind a held drain, across ENABLE cleared and set
+    list_hold = 1'b1;
+    restart_stream(1, 2);
+    stream_on = 1'b1;
+    wait (awaiting_final_drain && list_valid === 1'b1);
+    wait_clk(20);
+    axi_write(CONTROL, 32'h0);
+    wait_clk(20);
+    check_stalls("held primitive across ENABLE cleared");
+    clear_counters();
+    check_stalls("held primitive with ENABLE low after a clear");
+    axi_write(CONTROL, ENABLE);
+    wait_clk(20);
+    list_hold = 1'b0;
+    wait_passes(3);
+    wait_clk(8);
+    check_stalls("held primitive across ENABLE set");
+    clear_counters();
+
+    // ENABLE cleared in traffic and set again
+    restart_stream(8, 8);
+    stream_on = 1'b1;
+    wait_accepted(8, 4);
+    axi_write(CONTROL, 32'h0);
+    wait_clk(30);
+    check_stalls("ENABLE cleared in traffic");
+    enable_input();
+    wait_passes(9);
+    wait_clk(8);
+    check_stalls("ENABLE set again in traffic");
+    clear_counters();
+
+    // single stalls against ENABLE, STATUS reads and COUNTER_CLEAR
+    hold_input(10);
+    enable_edge_trials(1'b1);
+    enable_edge_trials(1'b0);
+    axi_write(CONTROL, ENABLE);
+    clear_counters();
+    pulse_request = 1'b1;
+    wait_clk(4);
+    for (int read = 0; read < 6; read++) begin
+      wait_clk(20);
+      expect_register(STATUS, STALLED, STALLED, "STALLED held after one stall");
+    end
+    expect_register(INPUT_STALLS, '1, 32'h1, "one stall");
+    stalled_read_trials();
+    clear_against_stall_trials();
+    clear_counters();
+    release_input(10);
+    check_counters("after the stall trials");
+
+    // resets with a counted stall before them
+    for (int kind = 0; kind < 3; kind++)
+      for (int phase = 0; phase < 2; phase++)
+        stall_then_reset(3, kind, phase);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -817,6 +1085,7 @@
       "axi": test_axi();
       "resets": test_resets();
       "random": test_random();
+      "stalls": test_stalls();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/tb/jeannette_bin_tb.sv
+++ b/tb/jeannette_bin_tb.sv
@@ -18,6 +18,7 @@
 
   localparam logic [31:0] ENABLE = 32'h1;
   localparam logic [31:0] FLUSH  = 32'h2;
+  localparam logic [31:0] STALLED = 32'h10;
   localparam logic [31:0] TRACE_ON = 32'h10;
   localparam logic [31:0] TRACE_SELECT_FIELDS = 32'h113;
 
@@ -219,6 +220,7 @@
   longint tally_flush_drains = 0;
   bit     stalls_unknown = 1'b0;
   bit     ignored_unknown = 1'b0;
+  bit     stalled_expected = 1'b0;    // STATUS.STALLED
 
   task automatic zero_tallies();
     tally_accepted = 0;
@@ -232,6 +234,7 @@
     tally_flush_drains = 0;
     stalls_unknown = 1'b0;
     ignored_unknown = 1'b0;
+    stalled_expected = 1'b0;
   endtask
 
   // STREAM STATE
@@ -349,10 +352,12 @@
     if (stream_on)
       drive_primitive();
     if (prim_valid && rst_n) begin
-      if (prim_ready === 1'b1)
+      if (prim_ready === 1'b1) begin
         primitive_fire = 1'b1;
-      else
+      end else if (core_enable(cycle)) begin
         tally_stalls++;
+        stalled_expected = 1'b1;
+      end
     end
 
     if (list_fire)
@@ -992,6 +997,8 @@
     end else begin
       if (s_axi_bvalid === 1'b1 && !response_seen) begin
         response_cycle = cycle;
+        if (s_axi_awaddr[11:2] == CONTROL[11:2] && s_axi_wstrb[0])
+          change_enable(s_axi_wdata[0], cycle + 1);
         if (s_axi_awaddr[11:2] == CONTROL[11:2] && s_axi_wstrb[0] && s_axi_wdata[1] && !controls_masked(cycle))
           flush_response = cycle;
       end
@@ -1008,6 +1015,40 @@
     response_seen = s_axi_bvalid === 1'b1;
   end
 
+  // CORE ENABLE
+  // The core's copy of CONTROL.ENABLE in each clk cycle, which decides whether a stall counts. A
+  // write reaches it from edge B + 1, and an AXI reset clears it from edge A1 + 2, where A1 is the
+  // first s_axi_aclk edge after s_axi_aresetn falls. The control mask holds it at 0 until edge E4 + 1.
+  bit     enable_before = 1'b0;
+  bit     enable_after = 1'b0;
+  longint enable_change = 0;        // first clk cycle with enable_after
+  bit     axi_reset_pending = 1'b0;
+
+  function automatic bit core_enable(longint at_cycle);
+    if (axi_restart_cycle < 0 || at_cycle < axi_restart_cycle + 7)
+      return 1'b0;
+    return at_cycle >= enable_change ? enable_after : enable_before;
+  endfunction
+
+  function automatic void change_enable(bit value, longint from_cycle);
+    if (cycle >= enable_change)
+      enable_before = enable_after;
+    enable_after = value;
+    enable_change = from_cycle;
+  endfunction
+
+  always @(negedge s_axi_aresetn)
+    axi_reset_pending = 1'b1;
+
+  // An AXI reset that falls while axi_clk is stopped acts at its first edge, even if it has ended.
+  always @(posedge clk) begin
+    #(period_ns * 0.25);
+    if (axi_reset_pending && s_axi_aclk === 1'b1) begin
+      axi_reset_pending = 1'b0;
+      change_enable(1'b0, cycle + 2);
+    end
+  end
+
   task automatic write_flush(string reason);
     axi_write(CONTROL, ENABLE | FLUSH, 4'h1);
     tally_flush_writes++;
@@ -1134,7 +1175,6 @@
     in_drain = 1'b0;
     awaiting_final_drain = 1'b0;
     zero_tallies();
-    stalls_unknown = 1'b1;
     expect_quiet = 1'b1;
     clear_pace();
     previous_drain_taken = -1;
@@ -1295,7 +1335,10 @@
       expect_register(INPUT_STALLS, '1, 32'(tally_stalls), {when, ": INPUT_STALLS"});
     if (!ignored_unknown)
       expect_register(IGNORED_FLUSHES, '1, 32'(tally_flush_writes - tally_flush_drains), {when, ": IGNORED_FLUSHES"});
-    expect_register(STATUS, 32'h0000_FF0F, 32'h0, {when, ": STATUS at rest"});
+    if (stalls_unknown)
+      expect_register(STATUS, 32'h0000_FF0F, 32'h0, {when, ": STATUS at rest"});
+    else
+      expect_register(STATUS, 32'h0000_FF0F | STALLED, stalled_expected ? STALLED : 32'h0, {when, ": STATUS at rest"});
     if (flush_req !== 1'b0)
       fail({when, ": flush_req high at rest"});
   endtask
