// Jeannette-BIN streaming tile binner with overflow splitting.
module jeannette_bin
  import binner_pkg::*;
#(
  parameter int HOLD_DEPTH = HOLD_DEPTH_DEFAULT
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // PRIMITIVE INPUT
  input  logic                     prim_valid,
  output logic                     prim_ready,
  input  logic [PRIM_WIDTH-1:0]    prim_data,

  // LIST OUTPUT
  output logic                     list_valid,
  input  logic                     list_ready,
  output logic [LIST_WIDTH-1:0]    list_data,

  // REGISTER INTERFACE
  output logic                     s_axi_aclk,
  input  logic                     s_axi_aresetn,
  input  logic [ADDRESS_WIDTH-1:0] s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [ADDRESS_WIDTH-1:0] s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  // TRACE AND FLUSH
  output logic [31:0]              trace_data,
  output logic                     flush_req,

  // TEST
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // CLOCKS AND RESETS
  logic [1:0] core_port_enable;   // [0] primitive port, [1] list port
  logic       core_reset;
  logic       axi_clk;
  logic       axi_first_cycle;
  logic       axi_port_enable;
  logic       axi_reset;

  binner_reset_sync #(
    .PORTS (2)
  ) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .port_enable (core_port_enable),
    .reset       (core_reset)
  );

  binner_clock_divider u_clock_divider (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .axi_clk         (axi_clk),
    .axi_first_cycle (axi_first_cycle)
  );

  binner_reset_sync #(
    .PORTS (1)
  ) u_axi_reset (
    .clk         (axi_clk),
    .reset_n     (s_axi_aresetn),
    .test_mode   (test_mode),
    .port_enable (axi_port_enable),
    .reset       (axi_reset)
  );

  assign s_axi_aclk = axi_clk;

  // INPUT
  logic                  control_enable;
  logic                  freeze;
  logic                  pass_drained;
  logic                  hold;
  logic                  input_ready;
  logic                  input_valid;
  logic [PRIM_WIDTH-1:0] input_data;
  logic                  pass_end_pending;
  logic                  input_busy;
  logic                  event_accepted;
  logic                  event_stalled;

  binner_input u_input (
    .clk              (clk),
    .reset            (core_reset),
    .prim_valid       (prim_valid),
    .prim_data        (prim_data),
    .ready            (input_ready),
    .enable           (control_enable),
    .freeze           (freeze),
    .pass_drained     (pass_drained),
    .hold             (hold),
    .out_valid        (input_valid),
    .out_data         (input_data),
    .pass_end_pending (pass_end_pending),
    .busy             (input_busy),
    .event_accepted   (event_accepted),
    .event_stalled    (event_stalled)
  );

  // SETUP
  logic                   setup_valid;
  logic                   setup_culled;
  logic                   setup_pass_end;
  logic [INDEX_WIDTH-1:0] setup_index;
  logic [FLAGS_WIDTH-1:0] setup_flags;
  logic [3:0]             setup_tile_x0;
  logic [3:0]             setup_tile_x1;
  logic [2:0]             setup_tile_y0;
  logic [2:0]             setup_tile_y1;
  logic [CLIP_WIDTH-1:0]  setup_first_cx0;
  logic [CLIP_WIDTH-1:0]  setup_last_cx1;
  logic [CLIP_WIDTH-1:0]  setup_first_cy0;
  logic [CLIP_WIDTH-1:0]  setup_last_cy1;
  logic                   setup_single_column;
  logic                   setup_single_row;
  logic                   setup_busy;

  binner_setup u_setup (
    .clk           (clk),
    .reset         (core_reset),
    .hold          (hold),
    .in_valid      (input_valid),
    .in_data       (input_data),
    .out_valid     (setup_valid),
    .out_culled    (setup_culled),
    .out_pass_end  (setup_pass_end),
    .out_index     (setup_index),
    .out_flags     (setup_flags),
    .out_tile_x0   (setup_tile_x0),
    .out_tile_x1   (setup_tile_x1),
    .out_tile_y0   (setup_tile_y0),
    .out_tile_y1   (setup_tile_y1),
    .out_first_cx0 (setup_first_cx0),
    .out_last_cx1  (setup_last_cx1),
    .out_first_cy0 (setup_first_cy0),
    .out_last_cy1  (setup_last_cy1),
    .out_single_column (setup_single_column),
    .out_single_row    (setup_single_row),
    .busy          (setup_busy)
  );

  // STEPPER
  logic [GROUP_COUNT-1:0][CREDIT_WIDTH-1:0]     credit_free;
  logic [GROUP_COUNT-1:0]                       slot_valid;
  logic [GROUP_COUNT-1:0][LOCAL_TILE_WIDTH-1:0] slot_tile;
  logic [GROUP_COUNT-1:0][LOCAL_TILES-1:0]      slot_tile_onehot;
  logic [GROUP_COUNT-1:0][4*CLIP_WIDTH-1:0]     slot_clip;
  logic [INDEX_WIDTH-1:0]                       beat_index;
  logic [FLAGS_WIDTH-1:0]                       beat_flags;
  logic                                         beat_pass_end;
  logic                                         stepper_busy;
  logic                                         event_culled;

  binner_stepper u_stepper (
    .clk              (clk),
    .reset            (core_reset),
    .freeze           (freeze),
    .in_valid         (setup_valid),
    .in_culled        (setup_culled),
    .in_pass_end      (setup_pass_end),
    .in_index         (setup_index),
    .in_flags         (setup_flags),
    .in_tile_x0       (setup_tile_x0),
    .in_tile_x1       (setup_tile_x1),
    .in_tile_y0       (setup_tile_y0),
    .in_tile_y1       (setup_tile_y1),
    .in_first_cx0     (setup_first_cx0),
    .in_last_cx1      (setup_last_cx1),
    .in_first_cy0     (setup_first_cy0),
    .in_last_cy1      (setup_last_cy1),
    .in_single_column (setup_single_column),
    .in_single_row    (setup_single_row),
    .hold             (hold),
    .credit_free      (credit_free),
    .slot_valid       (slot_valid),
    .slot_tile        (slot_tile),
    .slot_tile_onehot (slot_tile_onehot),
    .slot_clip        (slot_clip),
    .beat_index       (beat_index),
    .beat_flags       (beat_flags),
    .beat_pass_end    (beat_pass_end),
    .busy             (stepper_busy),
    .event_culled     (event_culled)
  );

  // BROADCAST
  // One register set per group, placed at the group, because the beats cross the whole die.
  logic [GROUP_COUNT-1:0]                       broadcast_valid;
  logic [GROUP_COUNT-1:0][LOCAL_TILE_WIDTH-1:0] broadcast_tile;
  logic [GROUP_COUNT-1:0][LOCAL_TILES-1:0]      broadcast_tile_onehot;
  logic [GROUP_COUNT-1:0][RECORD_WIDTH-1:0]     broadcast_record;
  logic [GROUP_COUNT-1:0]                       broadcast_pass_end;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      broadcast_valid <= '0;
      broadcast_pass_end <= '0;
    end else begin
      broadcast_valid <= slot_valid;
      broadcast_pass_end <= {GROUP_COUNT{beat_pass_end}};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      broadcast_tile[g] <= slot_tile[g];
      broadcast_tile_onehot[g] <= slot_tile_onehot[g];
      broadcast_record[g] <= {12'd0, slot_clip[g], beat_flags, beat_index};
    end
  end

  // GROUPS
  logic [GROUP_COUNT-1:0]                        settled;
  logic [GROUP_COUNT-1:0]                        queue_empty;
  logic [GROUP_COUNT-1:0][1:0]                   flush_cause;
  logic [GROUP_COUNT-1:0]                        pass_end_reached;
  logic                                          drain_active;
  logic [GROUP_COUNT-1:0]                        drain_info_valid;
  logic [LOCAL_TILE_WIDTH-1:0]                   drain_info_tile;
  logic [GROUP_COUNT-1:0]                        drain_info_ready_valid;
  logic [GROUP_COUNT-1:0][COUNT_WIDTH-1:0]       drain_info_count;
  logic [GROUP_COUNT-1:0]                        drain_info_split;
  logic [GROUP_COUNT-1:0][4*COUNT_WIDTH-1:0]     drain_info_subbin_count;
  logic [GROUP_COUNT-1:0][SLOT_WIDTH-1:0]        drain_info_slot;
  logic [GROUP_COUNT-1:0]                        drain_read_valid;
  logic                                          drain_read_pool;
  logic                                          drain_read_bank;
  logic [7:0]                                    drain_read_address;
  logic [GROUP_COUNT-1:0]                        drain_read_data_valid;
  logic [GROUP_COUNT-1:0][RECORD_WIDTH-1:0]      drain_read_data;
  logic                                          drain_clear;
  logic [GROUP_COUNT-1:0]                        trace_append_valid;
  logic [GROUP_COUNT-1:0][LOCAL_TILE_WIDTH-1:0]  trace_tile;
  logic [GROUP_COUNT-1:0][COUNT_WIDTH-1:0]       trace_count;
  logic [GROUP_COUNT-1:0][1:0]                   trace_mode;
  logic [GROUP_COUNT-1:0]                        trace_split_busy;
  logic [GROUP_COUNT-1:0]                        trace_queue_nonempty;
  logic [GROUP_COUNT-1:0]                        trace_stall;
  logic [GROUP_COUNT-1:0]                        event_append;
  logic [GROUP_COUNT-1:0]                        event_split;

  binner_group #(
    .GROUP      (0),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_group0 (
    .clk                     (clk),
    .reset                   (core_reset),
    .append_valid            (broadcast_valid[0]),
    .append_tile             (broadcast_tile[0]),
    .append_tile_onehot      (broadcast_tile_onehot[0]),
    .append_record           (broadcast_record[0]),
    .pass_end_valid          (broadcast_pass_end[0]),
    .credit_free             (credit_free[0]),
    .settled                 (settled[0]),
    .queue_empty             (queue_empty[0]),
    .flush_cause             (flush_cause[0]),
    .pass_end_reached        (pass_end_reached[0]),
    .drain_active            (drain_active),
    .drain_info_valid        (drain_info_valid[0]),
    .drain_info_tile         (drain_info_tile),
    .drain_info_ready_valid  (drain_info_ready_valid[0]),
    .drain_info_count        (drain_info_count[0]),
    .drain_info_split        (drain_info_split[0]),
    .drain_info_subbin_count (drain_info_subbin_count[0]),
    .drain_info_slot         (drain_info_slot[0]),
    .drain_read_valid        (drain_read_valid[0]),
    .drain_read_pool         (drain_read_pool),
    .drain_read_bank         (drain_read_bank),
    .drain_read_address      (drain_read_address),
    .drain_read_data_valid   (drain_read_data_valid[0]),
    .drain_read_data         (drain_read_data[0]),
    .drain_clear             (drain_clear),
    .trace_append_valid      (trace_append_valid[0]),
    .trace_tile              (trace_tile[0]),
    .trace_count             (trace_count[0]),
    .trace_mode              (trace_mode[0]),
    .trace_split_busy        (trace_split_busy[0]),
    .trace_queue_nonempty    (trace_queue_nonempty[0]),
    .trace_stall             (trace_stall[0]),
    .event_append            (event_append[0]),
    .event_split             (event_split[0])
  );

  binner_group #(
    .GROUP      (1),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_group1 (
    .clk                     (clk),
    .reset                   (core_reset),
    .append_valid            (broadcast_valid[1]),
    .append_tile             (broadcast_tile[1]),
    .append_tile_onehot      (broadcast_tile_onehot[1]),
    .append_record           (broadcast_record[1]),
    .pass_end_valid          (broadcast_pass_end[1]),
    .credit_free             (credit_free[1]),
    .settled                 (settled[1]),
    .queue_empty             (queue_empty[1]),
    .flush_cause             (flush_cause[1]),
    .pass_end_reached        (pass_end_reached[1]),
    .drain_active            (drain_active),
    .drain_info_valid        (drain_info_valid[1]),
    .drain_info_tile         (drain_info_tile),
    .drain_info_ready_valid  (drain_info_ready_valid[1]),
    .drain_info_count        (drain_info_count[1]),
    .drain_info_split        (drain_info_split[1]),
    .drain_info_subbin_count (drain_info_subbin_count[1]),
    .drain_info_slot         (drain_info_slot[1]),
    .drain_read_valid        (drain_read_valid[1]),
    .drain_read_pool         (drain_read_pool),
    .drain_read_bank         (drain_read_bank),
    .drain_read_address      (drain_read_address),
    .drain_read_data_valid   (drain_read_data_valid[1]),
    .drain_read_data         (drain_read_data[1]),
    .drain_clear             (drain_clear),
    .trace_append_valid      (trace_append_valid[1]),
    .trace_tile              (trace_tile[1]),
    .trace_count             (trace_count[1]),
    .trace_mode              (trace_mode[1]),
    .trace_split_busy        (trace_split_busy[1]),
    .trace_queue_nonempty    (trace_queue_nonempty[1]),
    .trace_stall             (trace_stall[1]),
    .event_append            (event_append[1]),
    .event_split             (event_split[1])
  );

  binner_group #(
    .GROUP      (2),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_group2 (
    .clk                     (clk),
    .reset                   (core_reset),
    .append_valid            (broadcast_valid[2]),
    .append_tile             (broadcast_tile[2]),
    .append_tile_onehot      (broadcast_tile_onehot[2]),
    .append_record           (broadcast_record[2]),
    .pass_end_valid          (broadcast_pass_end[2]),
    .credit_free             (credit_free[2]),
    .settled                 (settled[2]),
    .queue_empty             (queue_empty[2]),
    .flush_cause             (flush_cause[2]),
    .pass_end_reached        (pass_end_reached[2]),
    .drain_active            (drain_active),
    .drain_info_valid        (drain_info_valid[2]),
    .drain_info_tile         (drain_info_tile),
    .drain_info_ready_valid  (drain_info_ready_valid[2]),
    .drain_info_count        (drain_info_count[2]),
    .drain_info_split        (drain_info_split[2]),
    .drain_info_subbin_count (drain_info_subbin_count[2]),
    .drain_info_slot         (drain_info_slot[2]),
    .drain_read_valid        (drain_read_valid[2]),
    .drain_read_pool         (drain_read_pool),
    .drain_read_bank         (drain_read_bank),
    .drain_read_address      (drain_read_address),
    .drain_read_data_valid   (drain_read_data_valid[2]),
    .drain_read_data         (drain_read_data[2]),
    .drain_clear             (drain_clear),
    .trace_append_valid      (trace_append_valid[2]),
    .trace_tile              (trace_tile[2]),
    .trace_count             (trace_count[2]),
    .trace_mode              (trace_mode[2]),
    .trace_split_busy        (trace_split_busy[2]),
    .trace_queue_nonempty    (trace_queue_nonempty[2]),
    .trace_stall             (trace_stall[2]),
    .event_append            (event_append[2]),
    .event_split             (event_split[2])
  );

  binner_group #(
    .GROUP      (3),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_group3 (
    .clk                     (clk),
    .reset                   (core_reset),
    .append_valid            (broadcast_valid[3]),
    .append_tile             (broadcast_tile[3]),
    .append_tile_onehot      (broadcast_tile_onehot[3]),
    .append_record           (broadcast_record[3]),
    .pass_end_valid          (broadcast_pass_end[3]),
    .credit_free             (credit_free[3]),
    .settled                 (settled[3]),
    .queue_empty             (queue_empty[3]),
    .flush_cause             (flush_cause[3]),
    .pass_end_reached        (pass_end_reached[3]),
    .drain_active            (drain_active),
    .drain_info_valid        (drain_info_valid[3]),
    .drain_info_tile         (drain_info_tile),
    .drain_info_ready_valid  (drain_info_ready_valid[3]),
    .drain_info_count        (drain_info_count[3]),
    .drain_info_split        (drain_info_split[3]),
    .drain_info_subbin_count (drain_info_subbin_count[3]),
    .drain_info_slot         (drain_info_slot[3]),
    .drain_read_valid        (drain_read_valid[3]),
    .drain_read_pool         (drain_read_pool),
    .drain_read_bank         (drain_read_bank),
    .drain_read_address      (drain_read_address),
    .drain_read_data_valid   (drain_read_data_valid[3]),
    .drain_read_data         (drain_read_data[3]),
    .drain_clear             (drain_clear),
    .trace_append_valid      (trace_append_valid[3]),
    .trace_tile              (trace_tile[3]),
    .trace_count             (trace_count[3]),
    .trace_mode              (trace_mode[3]),
    .trace_split_busy        (trace_split_busy[3]),
    .trace_queue_nonempty    (trace_queue_nonempty[3]),
    .trace_stall             (trace_stall[3]),
    .event_append            (event_append[3]),
    .event_split             (event_split[3])
  );

  // DRAIN
  logic flush_command;
  logic draining;
  logic list_valid_register;
  logic event_drained;
  logic event_ignored_flush;
  logic event_flush_request;

  binner_drain u_drain (
    .clk                 (clk),
    .reset               (core_reset),
    .flush_command       (flush_command),
    .freeze              (freeze),
    .flush_req           (flush_req),
    .pass_drained        (pass_drained),
    .draining            (draining),
    .settled             (settled),
    .flush_cause         (flush_cause),
    .pass_end_reached    (pass_end_reached),
    .drain_active        (drain_active),
    .info_valid          (drain_info_valid),
    .info_tile           (drain_info_tile),
    .info_ready_valid    (drain_info_ready_valid),
    .info_count          (drain_info_count),
    .info_split          (drain_info_split),
    .info_subbin_count   (drain_info_subbin_count),
    .info_slot           (drain_info_slot),
    .read_valid          (drain_read_valid),
    .read_pool           (drain_read_pool),
    .read_bank           (drain_read_bank),
    .read_address        (drain_read_address),
    .read_data_valid     (drain_read_data_valid),
    .read_data           (drain_read_data),
    .drain_clear         (drain_clear),
    .list_valid          (list_valid_register),
    .list_data           (list_data),
    .list_ready          (list_ready),
    .event_drained       (event_drained),
    .event_ignored_flush (event_ignored_flush),
    .event_flush_request (event_flush_request)
  );

  // REGISTER FILE
  logic                                  counter_clear;
  logic                                  trace_enable;
  logic [1:0]                            trace_group;
  logic [COUNTER_COUNT-1:0][31:0]        counters;
  logic                                  core_busy;
  logic                                  awready_register;
  logic                                  wready_register;
  logic                                  bvalid_register;
  logic                                  arready_register;
  logic                                  rvalid_register;

  assign core_busy = input_busy
                   | setup_busy
                   | stepper_busy
                   | (|broadcast_valid)
                   | (|broadcast_pass_end)
                   | ~(&queue_empty)
                   | ~(&settled)
                   | draining;

  binner_registers u_registers (
    .clk                     (clk),
    .reset                   (core_reset),
    .axi_first_cycle         (axi_first_cycle),
    .status_busy             (core_busy),
    .status_draining         (draining),
    .status_flush_req        (flush_req),
    .status_pass_end_pending (pass_end_pending),
    .status_flush_cause      (flush_cause),
    .counters                (counters),
    .control_enable          (control_enable),
    .flush_command           (flush_command),
    .counter_clear           (counter_clear),
    .trace_enable            (trace_enable),
    .trace_group             (trace_group),
    .axi_clk                 (axi_clk),
    .axi_reset               (axi_reset),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (awready_register),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (wready_register),
    .s_axi_bvalid            (bvalid_register),
    .s_axi_bready            (s_axi_bready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (arready_register),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rvalid            (rvalid_register),
    .s_axi_rready            (s_axi_rready)
  );

  // COUNTERS
  binner_counters u_counters (
    .clk           (clk),
    .reset         (core_reset),
    .clear         (counter_clear),
    .prim_accepted (event_accepted),
    .prim_culled   (event_culled),
    .appends       (event_append),
    .splits        (event_split),
    .flush_request (event_flush_request),
    .drained       (event_drained),
    .input_stalled (event_stalled),
    .ignored_flush (event_ignored_flush),
    .counters      (counters)
  );

  // TRACE
  binner_trace u_trace (
    .clk              (clk),
    .reset            (core_reset),
    .enable           (trace_enable),
    .group            (trace_group),
    .append_valid     (trace_append_valid),
    .tile             (trace_tile),
    .count            (trace_count),
    .mode             (trace_mode),
    .split_busy       (trace_split_busy),
    .queue_nonempty   (trace_queue_nonempty),
    .stall            (trace_stall),
    .flush_cause      (flush_cause),
    .draining         (draining),
    .flush_req        (flush_req),
    .pass_end_pending (pass_end_pending),
    .trace_data       (trace_data)
  );

  // PORT GATES
  // Handshake outputs leave their registers through the asynchronously asserted port enable only.
  assign prim_ready = input_ready & core_port_enable[0];
  assign list_valid = list_valid_register & core_port_enable[1];
  assign s_axi_awready = awready_register & axi_port_enable;
  assign s_axi_wready = wready_register & axi_port_enable;
  assign s_axi_bvalid = bvalid_register & axi_port_enable;
  assign s_axi_arready = arready_register & axi_port_enable;
  assign s_axi_rvalid = rvalid_register & axi_port_enable;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // SCAN
  // Chains are stitched in the flow, so the scan inputs are unread here.
  assign scan_out = 8'd0;

endmodule
