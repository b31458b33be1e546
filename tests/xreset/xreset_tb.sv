// Resets a netlist from an unknown state at the minimum reset lengths and watches its control outputs.
`timescale 1ns/1ps

module xreset_tb;

  localparam int RESET_CYCLES = 16;       // rst_n low, clk cycles
  localparam int AXI_RESET_CYCLES = 16;   // s_axi_aresetn low after rst_n rises: eight axi_clk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int RESPONSE_LIMIT = 64;     // axi_clk cycles per handshake
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] CONTROL        = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] TRACE_SELECT   = 12'h008;
  localparam logic [11:0] PRIMS_ACCEPTED = 12'h010;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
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
    .prim_valid(1'b0),
    .prim_ready,
    .prim_data(128'd0),
    .list_valid,
    .list_ready(1'b1),
    .list_data,
    .s_axi_aclk,
    .s_axi_aresetn,
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready,
    .trace_data,
    .flush_req,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out
  );

  always #0.5 clk = ~clk;

  // RESULT FILE
  string result_path;
  int    result_file;
  int    findings = 0;
  int    samples = 0;
  bit    reset_ended = 1'b0;
  bit    first_unknown_written = 1'b0;

  task automatic finding(string text);
    findings++;
    if (findings <= REPORT_LIMIT) begin
      $fdisplay(result_file, "finding %0t %s", $realtime, text);
    end
  endtask

  // OUTPUT WATCH
  // Sampled a quarter period after each clk edge, so that both phases of s_axi_aclk are seen.
  always @(clk) begin
    #0.25;
    samples++;
    if (!rst_n) begin
      if (prim_ready !== 1'b0 || list_valid !== 1'b0) begin
        finding($sformatf("in core reset: prim_ready=%b list_valid=%b", prim_ready, list_valid));
      end
    end
    if (!s_axi_aresetn) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0) begin
        finding($sformatf("in AXI reset: awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                          s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end
    if (reset_ended) begin
      watch_unknown("prim_ready", prim_ready);
      watch_unknown("list_valid", list_valid);
      watch_unknown("s_axi_awready", s_axi_awready);
      watch_unknown("s_axi_wready", s_axi_wready);
      watch_unknown("s_axi_bvalid", s_axi_bvalid);
      watch_unknown("s_axi_arready", s_axi_arready);
      watch_unknown("s_axi_rvalid", s_axi_rvalid);
      watch_unknown("flush_req", flush_req);
      watch_unknown("s_axi_aclk", s_axi_aclk);
    end
  end

  // The first unknown output after the reset is written even past the report limit.
  task automatic watch_unknown(string name, logic value);
    if (!$isunknown(value)) begin
      return;
    end
    finding($sformatf("unknown %s=%b", name, value));
    if (!first_unknown_written) begin
      first_unknown_written = 1'b1;
      $fdisplay(result_file, "first_unknown %0t %s=%b", $realtime, name, value);
    end
  endtask

  // AXI4-LITE MASTER
  // Inputs change a tenth of a nanosecond after the forwarded clock edge, as from a master on that pin.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      if (++waited > RESPONSE_LIMIT) begin
        finding($sformatf("write to 0x%03h not accepted", address));
        return;
      end
      #0.1;
    end
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge s_axi_aclk);
      if (++waited > RESPONSE_LIMIT) begin
        finding($sformatf("write to 0x%03h got no response", address));
        return;
      end
    end
    #0.1;
    s_axi_bready = 1'b0;
    $fdisplay(result_file, "write %0t 0x%03h 0x%08h bresp=%b", $realtime, address, data, s_axi_bresp);
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      if (++waited > RESPONSE_LIMIT) begin
        finding($sformatf("read of 0x%03h not accepted", address));
        return;
      end
    end while (s_axi_arready !== 1'b1);
    #0.1;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge s_axi_aclk);
      if (++waited > RESPONSE_LIMIT) begin
        finding($sformatf("read of 0x%03h got no response", address));
        return;
      end
    end
    $fdisplay(result_file, "read %0t 0x%03h 0x%08h rresp=%b", $realtime, address, s_axi_rdata, s_axi_rresp);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  // SEQUENCE
  // Both resets are asserted from time 0 at their minimum lengths. The AXI reset falls 8
  // axi_clk cycles after rst_n rises and the first access follows on the next axi_clk edge.
  initial begin
    if (!$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "result file must be given");
    end
    result_file = $fopen(result_path, "w");
    if (result_file == 0) begin
      $fatal(1, "cannot open %s", result_path);
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    $fdisplay(result_file, "release %0t rst_n", $realtime);

    repeat (AXI_RESET_CYCLES) @(posedge clk);
    #0.25;
    s_axi_aresetn = 1'b1;
    reset_ended = 1'b1;
    $fdisplay(result_file, "release %0t s_axi_aresetn", $realtime);

    fork
      begin
        @(posedge s_axi_aclk);
        axi_write(CONTROL, 32'h0000_0001);
        axi_read(STATUS);
        axi_write(TRACE_SELECT, 32'h0000_0111);
        axi_read(TRACE_SELECT);
        axi_read(PRIMS_ACCEPTED);
        axi_read(CONTROL);
      end
      begin
        repeat (4 * RESPONSE_LIMIT * 6) @(posedge clk);
        finding("AXI accesses did not finish");
      end
    join_any
    disable fork;

    repeat (IDLE_CYCLES) @(posedge clk);
    $fdisplay(result_file, "samples %0d", samples);
    $fdisplay(result_file, "findings %0d", findings);
    $fdisplay(result_file, "done");
    $fclose(result_file);
    $finish;
  end

endmodule
