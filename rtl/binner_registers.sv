// AXI4-Lite register file on axi_clk and the commands it hands to the core.
module binner_registers
  import binner_pkg::*;
(
  // CORE DOMAIN
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  axi_first_cycle,
  input  logic                                  status_busy,
  input  logic                                  status_draining,
  input  logic                                  status_flush_req,
  input  logic                                  status_pass_end_pending,
  input  logic [GROUP_COUNT-1:0][1:0]           status_flush_cause,
  input  logic [COUNTER_COUNT-1:0][31:0]        counters,
  output logic                                  control_enable,
  output logic                                  flush_command,
  output logic                                  counter_clear,
  output logic                                  trace_enable,
  output logic [1:0]                            trace_group,

  // REGISTER DOMAIN
  input  logic                                  axi_clk,
  input  logic                                  axi_reset,
  input  logic [ADDRESS_WIDTH-1:0]              s_axi_awaddr,
  input  logic                                  s_axi_awvalid,
  output logic                                  s_axi_awready,
  input  logic [31:0]                           s_axi_wdata,
  input  logic [3:0]                            s_axi_wstrb,
  input  logic                                  s_axi_wvalid,
  output logic                                  s_axi_wready,
  output logic                                  s_axi_bvalid,
  input  logic                                  s_axi_bready,
  input  logic [ADDRESS_WIDTH-1:0]              s_axi_araddr,
  input  logic                                  s_axi_arvalid,
  output logic                                  s_axi_arready,
  output logic [31:0]                           s_axi_rdata,
  output logic                                  s_axi_rvalid,
  input  logic                                  s_axi_rready
);

  // WRITE CHANNELS
  // Address and data are registered on their handshakes and the write is applied one cycle
  // after both are held. A read taken in the same cycle is served from the old value.
  logic                     aw_held;
  logic                     w_held;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic                     write_apply;
  logic                     aw_held_next;
  logic                     w_held_next;
  logic                     bvalid_next;

  assign write_apply = aw_held & w_held;
  assign aw_held_next = ~write_apply & (aw_held | (s_axi_awvalid & s_axi_awready));
  assign w_held_next = ~write_apply & (w_held | (s_axi_wvalid & s_axi_wready));
  assign bvalid_next = write_apply | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_awready <= ~aw_held_next & ~bvalid_next;
      s_axi_wready <= ~w_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // REGISTER FILE
  logic       write_control;
  logic       write_trace_select;
  logic       write_counter_clear;
  logic       enable_field;
  logic       flush_field;
  logic       clear_field;
  logic       trace_enable_field;
  logic       trace_spare_field;
  logic [1:0] trace_group_field;

  assign write_control = write_apply & (write_address[ADDRESS_WIDTH-1:2] == ADDRESS_CONTROL[ADDRESS_WIDTH-1:2]);
  assign write_trace_select = write_apply & (write_address[ADDRESS_WIDTH-1:2] == ADDRESS_TRACE_SELECT[ADDRESS_WIDTH-1:2]);
  assign write_counter_clear = write_apply & (write_address[ADDRESS_WIDTH-1:2] == ADDRESS_COUNTER_CLEAR[ADDRESS_WIDTH-1:2]);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      enable_field <= 1'b0;
      trace_group_field <= 2'd0;
      trace_enable_field <= 1'b0;
      trace_spare_field <= 1'b0;
      flush_field <= 1'b0;
      clear_field <= 1'b0;
    end else begin
      if (write_control && write_strobe[0]) begin
        enable_field <= write_data[CONTROL_ENABLE];
      end
      if (write_trace_select && write_strobe[0]) begin
        trace_group_field <= write_data[TRACE_SELECT_GROUP_LSB +: 2];
        trace_enable_field <= write_data[TRACE_SELECT_ENABLE];
      end
      if (write_trace_select && write_strobe[1]) begin
        trace_spare_field <= write_data[TRACE_SELECT_SPARE];
      end

      // Commands last one axi_clk cycle and are taken by the core in its first clk cycle.
      flush_field <= write_control & write_strobe[0] & write_data[CONTROL_FLUSH];
      clear_field <= write_counter_clear & write_strobe[0] & write_data[COUNTER_CLEAR_BIT];
    end
  end

  // READ CHANNEL
  logic                     ar_held;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     ar_held_next;
  logic                     rvalid_next;

  assign ar_held_next = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_held | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      ar_held <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= ~ar_held_next & ~rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // READ DATA
  // Status and counters are core registers read across to axi_clk, a synchronous path of one clk cycle.
  logic [15:0] status;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (read_address[ADDRESS_WIDTH-1:2])
      ADDRESS_CONTROL[ADDRESS_WIDTH-1:2]: begin
        read_value[CONTROL_ENABLE] = enable_field;
      end
      ADDRESS_STATUS[ADDRESS_WIDTH-1:2]: begin
        read_value[15:0] = status;
      end
      ADDRESS_TRACE_SELECT[ADDRESS_WIDTH-1:2]: begin
        read_value[TRACE_SELECT_GROUP_LSB +: 2] = trace_group_field;
        read_value[TRACE_SELECT_ENABLE] = trace_enable_field;
        read_value[TRACE_SELECT_SPARE] = trace_spare_field;
      end
      ADDRESS_PRIMS_ACCEPTED[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_PRIMS_ACCEPTED];
      end
      ADDRESS_PRIMS_CULLED[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_PRIMS_CULLED];
      end
      ADDRESS_APPENDS[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_APPENDS];
      end
      ADDRESS_SPLITS[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_SPLITS];
      end
      ADDRESS_FLUSH_REQUESTS[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_FLUSH_REQUESTS];
      end
      ADDRESS_DRAINED_ENTRIES[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_DRAINED_ENTRIES];
      end
      ADDRESS_INPUT_STALLS[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_INPUT_STALLS];
      end
      ADDRESS_IGNORED_FLUSHES[ADDRESS_WIDTH-1:2]: begin
        read_value = counters[COUNTER_IGNORED_FLUSHES];
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (ar_held) begin
      s_axi_rdata <= read_value;
    end
  end

  // CORE STATUS
  logic [15:0] status_next;

  always_comb begin
    status_next = '0;
    status_next[STATUS_BUSY] = status_busy;
    status_next[STATUS_DRAINING] = status_draining;
    status_next[STATUS_FLUSH_REQ] = status_flush_req;
    status_next[STATUS_PASS_END_PENDING] = status_pass_end_pending;
    status_next[STATUS_CAUSE_LSB +: 2 * GROUP_COUNT] = status_flush_cause;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= status_next;
    end
  end

  // CONTROL MASK
  // After a core reset the register file may hold values it never reset, because axi_clk was
  // stopped. Controls stay masked until three axi_clk edges have passed, which brings a pending
  // register-file reset through its synchronizer, and until that reset has released.
  logic [1:0] axi_edges;
  logic       controls_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_edges <= 2'd0;
      controls_valid <= 1'b0;
    end else begin
      if (axi_first_cycle && axi_edges != 2'd3) begin
        axi_edges <= axi_edges + 2'd1;
      end
      controls_valid <= (axi_edges == 2'd3) & ~axi_reset;
    end
  end

  // CORE CONTROLS
  // The register file's reset asserts at an axi_clk edge, and a write applied at that edge still
  // loads its fields. While the reset is asserted the core takes no command and keeps its
  // selection, so that such a write has no effect; ENABLE and the trace enable fall one cycle after
  // controls_valid does.
  always_ff @(posedge clk) begin
    if (reset) begin
      control_enable <= 1'b0;
      flush_command <= 1'b0;
      counter_clear <= 1'b0;
      trace_enable <= 1'b0;
      trace_group <= 2'd0;
    end else if (!axi_reset) begin
      control_enable <= controls_valid & enable_field;
      flush_command <= controls_valid & axi_first_cycle & flush_field;
      counter_clear <= controls_valid & axi_first_cycle & clear_field;
      trace_enable <= controls_valid & trace_enable_field;
      trace_group <= trace_group_field;
    end else begin
      control_enable <= controls_valid & control_enable;
      flush_command <= 1'b0;
      counter_clear <= 1'b0;
      trace_enable <= controls_valid & trace_enable;
    end
  end

endmodule
