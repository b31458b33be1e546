// Random traffic, resets and register writes for the port comparison of the two RTL copies.
module port_compare_random;

  // REGISTER MAP
  localparam logic [11:0] CONTROL       = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] TRACE_SELECT  = 12'h008;
  localparam logic [11:0] COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] SPLITS        = 12'h01C;
  localparam logic [11:0] LAST_COUNTER  = 12'h02C;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] FLUSH  = 32'h2;

  localparam int RESET_CYCLES = 16;  // minimum length of either reset in clk cycles

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         prim_valid = 1'b0;
  wire          prim_ready;
  logic [127:0] prim_data = '0;
  wire          list_valid;
  logic         list_ready = 1'b0;
  wire  [79:0]  list_data;
  wire          s_axi_aclk;
  logic         s_axi_aresetn = 1'b1;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  trace_data;
  wire          flush_req;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  jeannette_bin dut (.*);

  // CLOCK
  longint cycle = 0;

  initial
    forever #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // TALLIES
  longint accepted = 0;
  longint beats = 0;
  longint flush_requests = 0;
  longint flush_writes = 0;
  longint enable_clears = 0;
  longint trace_writes = 0;
  longint clear_writes = 0;
  longint other_writes = 0;
  longint writes_done = 0;
  longint reads_done = 0;
  longint trace_cycles = 0;
  longint splits_read = 0;              // highest SPLITS value read
  int     core_resets = 0;
  int     axi_resets = 0;
  int     both_resets = 0;
  int     test_mode_resets = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // PRIMITIVES
  // Most primitives fall around a wandering hot spot, so tiles there pass 16 appends and split,
  // and sub-bins and pools fill up until a flush is needed.
  int     hot_x = 256;
  int     hot_y = 128;
  int     offer_percent = 100;
  int     pass_length = 200;
  longint primitive_index = 0;
  bit     primitive_fire = 1'b0;

  // A sweep sends small primitives to a block of tiles in turn, each inside one tile, so that six
  // to ten tiles of every group split in one pass and take pool slots 4 to 7, or find none free.
  // The sweep's last primitive ends the pass.
  localparam int SWEEP_HEIGHT = 4;      // tiles, two rows of each group

  int     sweep_left = 0;               // primitives still to send
  int     sweep_step = 0;
  int     sweep_x = 0;                  // first tile column
  int     sweep_y = 0;                  // first tile row
  int     sweep_width = 8;              // tiles
  int     sweeps = 0;

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic logic [15:0] coordinate(int pixels);
    if (pixels < -2048)
      pixels = -2048;
    if (pixels > 2047)
      pixels = 2047;
    return 16'(pixels * 16 + pick(0, 15));
  endfunction

  function automatic logic [127:0] new_primitive();
    int x [3];
    int y [3];
    int kind;
    int size;
    int base_x;
    int base_y;
    int tile_x;
    int tile_y;
    logic [7:0] flags;
    logic [127:0] word;

    kind = pick(0, 99);
    if (sweep_left > 0) begin
      tile_x = sweep_x + sweep_step % sweep_width;
      tile_y = sweep_y + sweep_step / sweep_width % SWEEP_HEIGHT;
      sweep_step++;
      base_x = 32 * tile_x + pick(2, 29);
      base_y = 32 * tile_y + pick(2, 29);
      for (int vertex = 0; vertex < 3; vertex++) begin
        x[vertex] = clamp(base_x + pick(-6, 6), 32 * tile_x, 32 * tile_x + 31);
        y[vertex] = clamp(base_y + pick(-6, 6), 32 * tile_y, 32 * tile_y + 31);
      end
    end else if (kind < 65) begin
      base_x = hot_x + pick(-48, 48);
      base_y = hot_y + pick(-48, 48);
      size = chance(80) ? 12 : 48;
      for (int vertex = 0; vertex < 3; vertex++) begin
        x[vertex] = base_x + pick(-size, size);
        y[vertex] = base_y + pick(-size, size);
      end
    end else if (kind < 85) begin
      base_x = pick(-40, 551);
      base_y = pick(-40, 295);
      for (int vertex = 0; vertex < 3; vertex++) begin
        x[vertex] = base_x + pick(-40, 40);
        y[vertex] = base_y + pick(-40, 40);
      end
    end else if (kind < 88) begin
      for (int vertex = 0; vertex < 3; vertex++) begin
        x[vertex] = pick(-300, 811);
        y[vertex] = pick(-300, 555);
      end
    end else if (kind < 92) begin
      base_x = chance(50) ? pick(-600, -1) : pick(512, 1100);
      base_y = chance(50) ? pick(-600, -1) : pick(256, 900);
      for (int vertex = 0; vertex < 3; vertex++) begin
        x[vertex] = chance(50) ? base_x + pick(-30, 30) : pick(0, 511);
        y[vertex] = base_y + pick(-30, 30);
      end
    end else if (kind < 97) begin
      base_x = pick(-8, 519);
      base_y = pick(-8, 263);
      for (int vertex = 0; vertex < 3; vertex++) begin
        x[vertex] = base_x + (chance(50) ? 0 : pick(0, 40));
        y[vertex] = base_y;
      end
    end else begin
      for (int vertex = 0; vertex < 3; vertex++) begin
        x[vertex] = pick(-2048, 2047);
        y[vertex] = pick(-2048, 2047);
      end
    end

    flags = 8'($urandom);
    if (sweep_left > 0) begin
      sweep_left--;
      flags[7] = sweep_left == 0;
      sweeps += int'(flags[7]);
    end else begin
      flags[7] = $urandom_range(pass_length - 1) == 0;
      if (flags[7])
        pass_length = chance(20) ? pick(1, 8) : pick(40, 900);
    end

    word = '0;
    word[15:0] = coordinate(x[0]);
    word[31:16] = coordinate(y[0]);
    word[47:32] = coordinate(x[1]);
    word[63:48] = coordinate(y[1]);
    word[79:64] = coordinate(x[2]);
    word[95:80] = coordinate(y[2]);
    word[119:96] = 24'(primitive_index);
    word[127:120] = flags;
    primitive_index++;
    return word;
  endfunction

  // Inputs are driven at the falling edge of clk, and a handshake seen there completes at the next
  // rising edge.
  always @(negedge clk) begin
    if (primitive_fire) begin
      accepted++;
      prim_valid = 1'b0;
    end
    if (!prim_valid && chance(offer_percent)) begin
      prim_data = new_primitive();
      prim_valid = 1'b1;
    end
    primitive_fire = prim_valid && prim_ready === 1'b1;
  end

  initial
    forever begin
      repeat (pick(100, 3000)) @(negedge clk);
      offer_percent = chance(60) ? 100 : pick(0, 95);
      if (sweep_left == 0 && chance(15)) begin
        sweep_width = 2 * pick(3, 5);
        sweep_x = pick(0, 16 - sweep_width);
        sweep_y = pick(0, 8 - SWEEP_HEIGHT);
        sweep_step = 0;
        sweep_left = pick(18, 40) * sweep_width * SWEEP_HEIGHT;
      end
      hot_x = chance(25) ? pick(0, 511) : hot_x + pick(-40, 40);
      hot_y = chance(25) ? pick(0, 255) : hot_y + pick(-40, 40);
      hot_x = hot_x < 0 ? 0 : hot_x > 511 ? 511 : hot_x;
      hot_y = hot_y < 0 ? 0 : hot_y > 255 ? 255 : hot_y;
    end

  // LIST OUTPUT
  int ready_percent = 100;

  always @(negedge clk) begin
    if (list_valid === 1'b1 && list_ready)
      beats++;
    list_ready = chance(ready_percent);
    if (trace_data != '0)
      trace_cycles++;
  end

  initial
    forever begin
      repeat (pick(50, 2000)) @(negedge clk);
      case (pick(0, 7))
        0: ready_percent = 0;
        1: ready_percent = 10;
        2: ready_percent = 50;
        3: ready_percent = 90;
        default: ready_percent = 100;
      endcase
      if (ready_percent == 0)
        repeat (pick(1, 400)) @(negedge clk);
    end

  // FLUSH REQUESTS
  bit     flush_wanted = 1'b0;
  bit     flush_seen = 1'b0;
  longint flush_last_write = 0;

  always @(negedge clk) begin
    if (flush_req === 1'b1 && !flush_seen)
      flush_requests++;
    flush_seen = flush_req === 1'b1;
  end

  initial
    forever begin
      @(negedge clk);
      if (flush_req === 1'b1 && !flush_wanted && cycle - flush_last_write > 300) begin
        repeat (pick(0, 60)) @(negedge clk);
        flush_wanted = 1'b1;
      end
    end

  // AXI4-LITE MASTER
  // Driven at the falling edge of s_axi_aclk. An AXI reset drops every valid at once and moves the
  // epoch on, so that a transfer that it cuts is abandoned.
  int axi_epoch = 0;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int  epoch;
    int  address_delay;
    int  data_delay;
    bit  address_done;
    bit  data_done;
    bit  address_taken;
    bit  data_taken;
    bit  response_taken;
    epoch = axi_epoch;
    address_delay = chance(70) ? 0 : pick(1, 3);
    data_delay = chance(70) ? 0 : pick(1, 3);
    address_done = 1'b0;
    data_done = 1'b0;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      if (address_delay <= 0 && !address_done)
        s_axi_awvalid = 1'b1;
      if (data_delay <= 0 && !data_done)
        s_axi_wvalid = 1'b1;
      address_delay--;
      data_delay--;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge s_axi_aclk);
      if (epoch != axi_epoch)
        return;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end

    if (chance(30))
      repeat (pick(1, 4)) begin
        @(negedge s_axi_aclk);
        if (epoch != axi_epoch)
          return;
      end
    s_axi_bready = 1'b1;
    do begin
      response_taken = s_axi_bvalid === 1'b1;
      @(negedge s_axi_aclk);
      if (epoch != axi_epoch)
        return;
    end while (!response_taken);
    s_axi_bready = 1'b0;
    writes_done++;
  endtask

  task automatic axi_read(logic [11:0] address);
    int epoch;
    bit address_taken;
    bit response_taken;
    epoch = axi_epoch;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      address_taken = s_axi_arready === 1'b1;
      @(negedge s_axi_aclk);
      if (epoch != axi_epoch)
        return;
    end while (!address_taken);
    s_axi_arvalid = 1'b0;

    do begin
      s_axi_rready = chance(70);
      response_taken = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (response_taken && address[11:2] == SPLITS[11:2] && s_axi_rdata > splits_read)
        splits_read = s_axi_rdata;
      @(negedge s_axi_aclk);
      if (epoch != axi_epoch)
        return;
    end while (!response_taken);
    s_axi_rready = 1'b0;
    reads_done++;
  endtask

  // Writers wait for the AXI reset to end and then start at the next falling edge, so that an
  // access comes in the first s_axi_aclk cycle after the reset.
  initial
    forever begin
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0]  strobe;
      if (s_axi_aresetn !== 1'b1)
        @(posedge s_axi_aresetn);
      @(negedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1)
        continue;

      strobe = chance(85) ? 4'hF : 4'($urandom);
      data = $urandom;
      if (flush_wanted) begin
        address = CONTROL;
        data = ENABLE | FLUSH;
        strobe = 4'h1;
        flush_wanted = 1'b0;
        flush_last_write = cycle;
        flush_writes++;
      end else begin
        case (pick(0, 9))
          0, 1, 2: begin
            address = CONTROL;
            data = chance(12) ? 32'h0 : ENABLE;
            if (chance(8))
              data |= FLUSH;
            enable_clears += longint'(!data[0]);
            flush_writes += longint'(data[1]);
          end
          3, 4: begin
            address = TRACE_SELECT;
            if (chance(70))
              data &= 32'h113;
            trace_writes++;
          end
          5: begin
            address = COUNTER_CLEAR;
            data[0] = chance(80);
            clear_writes++;
          end
          6: begin
            address = 12'(pick(0, 15) * 4 + pick(0, 3));
            if (address[11:2] == 10'(CONTROL >> 2))
              data[0] = 1'b1;
            other_writes++;
          end
          7: begin
            address = 12'($urandom);
            if (address[11:2] == 10'(CONTROL >> 2))
              data[0] = 1'b1;
            other_writes++;
          end
          default: begin
            address = CONTROL;
            data = ENABLE;
          end
        endcase
      end
      axi_write(address, data, strobe);

      if (chance(50))
        repeat (pick(0, 40)) @(negedge s_axi_aclk);
    end

  initial
    forever begin
      logic [11:0] address;
      if (s_axi_aresetn !== 1'b1)
        @(posedge s_axi_aresetn);
      @(negedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1)
        continue;

      if (chance(85))
        address = 12'(pick(0, int'(LAST_COUNTER >> 2)) * 4);
      else
        address = 12'($urandom);
      axi_read(address);

      if (chance(50))
        repeat (pick(0, 30)) @(negedge s_axi_aclk);
    end

  // RESETS
  // Either reset is asserted at a random point of a clk cycle but never on a rising edge, where
  // the two copies could take it in different orders within the time step.
  task automatic off_edge();
    #(0.05 * pick(1, 19));
  endtask

  task automatic assert_axi_reset();
    s_axi_aresetn = 1'b0;
    axi_epoch++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    if (chance(50))
      prim_valid = 1'b0;
  endtask

  task automatic hold_reset();
    repeat (chance(50) ? RESET_CYCLES : pick(RESET_CYCLES, 3 * RESET_CYCLES)) @(posedge clk);
    off_edge();
  endtask

  initial begin
    int     seed;
    longint run_cycles;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 100000;
    void'($urandom(seed));

    // POWER-UP
    // A level held from time 0 gives no edge to an asynchronously reset flip-flop, so the resets
    // fall just after it.
    #0.2;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (pick(0, 8)) @(posedge clk);
    hold_reset();
    rst_n = 1'b1;
    if (chance(50))
      hold_reset();
    s_axi_aresetn = 1'b1;

    // TRAFFIC WITH RESETS
    // Some resets are made in test_mode, where the reset port acts at once, and the traffic after
    // them runs in test_mode until the next reset.
    while (cycle < run_cycles) begin
      repeat (pick(1000, 8000)) @(posedge clk);
      off_edge();
      if (test_mode) begin
        test_mode = 1'b0;
        repeat (pick(1, 100)) @(posedge clk);
        off_edge();
      end
      test_mode = chance(20);
      test_mode_resets += int'(test_mode);
      case (pick(0, 2))
        0: begin
          assert_core_reset();
          hold_reset();
          rst_n = 1'b1;
          core_resets++;
        end
        1: begin
          assert_axi_reset();
          hold_reset();
          s_axi_aresetn = 1'b1;
          axi_resets++;
        end
        default: begin
          assert_core_reset();
          if (chance(50)) begin
            repeat (pick(0, 2 * RESET_CYCLES)) @(posedge clk);
            off_edge();
          end
          assert_axi_reset();
          hold_reset();
          if (chance(50)) begin
            rst_n = 1'b1;
            hold_reset();
            s_axi_aresetn = 1'b1;
          end else if (chance(50)) begin
            s_axi_aresetn = 1'b1;
            hold_reset();
            rst_n = 1'b1;
          end else begin
            rst_n = 1'b1;
            s_axi_aresetn = 1'b1;
          end
          both_resets++;
        end
      endcase
    end

    $display("random traffic, seed %0d: %0d cycles, %0d primitives accepted, %0d beats taken", seed, cycle,
             accepted, beats);
    $display("random traffic: %0d flush requests, %0d FLUSH writes, %0d ENABLE clears, %0d TRACE_SELECT writes, %0d counter clears, %0d other writes",
             flush_requests, flush_writes, enable_clears, trace_writes, clear_writes, other_writes);
    $display("random traffic: %0d writes and %0d reads completed, SPLITS read up to %0d, %0d sweeps, trace_data non-zero in %0d cycles",
             writes_done, reads_done, splits_read, sweeps, trace_cycles);
    $display("random traffic: %0d core resets, %0d AXI resets, %0d of both, %0d of them in test_mode", core_resets,
             axi_resets, both_resets, test_mode_resets);

    // A run that reached too little of the design proves nothing, so it fails.
    if (accepted < run_cycles / 25 || beats < run_cycles / 5 || flush_requests == 0 || splits_read == 0 || sweeps == 0
        || trace_cycles == 0 || reads_done == 0 || core_resets == 0 || axi_resets == 0 || both_resets == 0
        || test_mode_resets == 0)
      $display("RANDOM TRAFFIC FAIL: too little activity");
    else
      $display("RANDOM TRAFFIC PASS");
    $finish;
  end

endmodule
