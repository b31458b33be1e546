// Measures the append latency, from the edge that accepts a primitive to the edge that writes its entry.
`timescale 1ns/1ps

module append_latency_tb;

  localparam int RESET_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         prim_valid = 1'b0;
  logic [127:0] prim_data = '0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          prim_ready;
  wire          list_valid;
  wire  [79:0]  list_data;
  wire          s_axi_aclk;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [31:0]  trace_data;
  wire          flush_req;
  wire  [7:0]   scan_out;

  jeannette_bin dut (
    .clk,
    .rst_n,
    .prim_valid,
    .prim_ready,
    .prim_data,
    .list_valid,
    .list_ready(1'b1),
    .list_data,
    .s_axi_aclk,
    .s_axi_aresetn,
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb(4'hf),
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h000),
    .s_axi_arvalid(1'b0),
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready(1'b1),
    .trace_data,
    .flush_req,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out
  );

  always #0.5 clk = ~clk;

  // EDGE COUNT
  longint edge_count = 0;
  longint accept_edge = -1;

  always @(posedge clk) begin
    if (prim_valid && prim_ready)
      accept_edge = edge_count;
    edge_count = edge_count + 1;
  end

  // FIRST-ENTRY WRITES
  // Entry 0 of every tile lies in list bank 0 of its group.
  logic [3:0] list_write;

  assign list_write[0] = dut.u_group0.u_list0.u_macro.ce_in & dut.u_group0.u_list0.u_macro.we_in;
  assign list_write[1] = dut.u_group1.u_list0.u_macro.ce_in & dut.u_group1.u_list0.u_macro.we_in;
  assign list_write[2] = dut.u_group2.u_list0.u_macro.ce_in & dut.u_group2.u_list0.u_macro.we_in;
  assign list_write[3] = dut.u_group3.u_list0.u_macro.ce_in & dut.u_group3.u_list0.u_macro.we_in;

  // RUN
  int limit = 7;
  int failures = 0;
  int worst = 0;

  task automatic send_in_tile(int tile_x, int tile_y, int index);
    int x0;
    int y0;
    int group;
    longint write_edge;
    int latency;
    x0 = (32 * tile_x + 4) * 16;
    y0 = (32 * tile_y + 4) * 16;
    group = 2 * (tile_y % 2) + (tile_x % 2);
    prim_data = {8'h00, 24'(index), 16'(y0 + 160), 16'(x0), 16'(y0), 16'(x0 + 160), 16'(y0), 16'(x0)};
    @(negedge clk);
    prim_valid = 1'b1;
    do
      @(posedge clk);
    while (!prim_ready);
    #0.1;
    prim_valid = 1'b0;
    write_edge = -1;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && write_edge < 0; cycle++) begin
      @(negedge clk);
      if (list_write[group])
        write_edge = edge_count;
    end
    latency = int'(write_edge - accept_edge);
    if (write_edge < 0 || latency > limit) begin
      $display("LATENCY FAIL tile (%0d, %0d) group %0d: %0d edges, limit %0d", tile_x, tile_y, group, latency, limit);
      failures++;
    end else begin
      $display("latency tile (%0d, %0d) group %0d: %0d edges", tile_x, tile_y, group, latency);
    end
    if (latency > worst)
      worst = latency;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 s_axi_aresetn = 1'b1;
    repeat (20) @(posedge clk);

    // CONTROL.ENABLE
    s_axi_awaddr = 12'h000;
    s_axi_wdata = 32'h1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do
      @(posedge s_axi_aclk);
    while (!(s_axi_awready && s_axi_wready));
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (20) @(posedge clk);

    send_in_tile(0, 0, 1);
    send_in_tile(1, 0, 2);
    send_in_tile(4, 3, 3);
    send_in_tile(15, 7, 4);
    if (failures == 0)
      $display("LATENCY PASS: worst %0d edges, limit %0d", worst, limit);
    else
      $display("LATENCY FAIL: %0d of 4 primitives over %0d edges", failures, limit);
    $finish;
  end

endmodule
