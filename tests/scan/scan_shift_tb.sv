// Shifts a stitched netlist in test mode and records its scan outputs and chain flops.
`timescale 1ns/1ps

module scan_shift_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axi_aresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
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

  jeannette_bin dut (
    .clk,
    .rst_n,
    .prim_valid(1'b0),
    .prim_ready,
    .prim_data(128'd0),
    .list_valid,
    .list_ready(1'b0),
    .list_data,
    .s_axi_aclk,
    .s_axi_aresetn,
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready,
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready(1'b0),
    .trace_data,
    .flush_req,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  `include "scan_probes.svh"

  // SHIFT CLOCK
  always #5 clk = ~clk;

  // SHIFT AND RECORD
  string stimulus_path;
  string result_path;
  int    stimulus_file;
  int    result_file;
  logic [7:0] pattern;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "stimulus and result files must be given");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    result_file = $fopen(result_path, "w");
    if (stimulus_file == 0 || result_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_path, result_path);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if ($fscanf(stimulus_file, "%b\n", pattern) != 1) begin
        $fatal(1, "stimulus ends at cycle %0d", cycle);
      end
      scan_in = pattern;
      @(posedge clk);
      #1;
      $fdisplay(result_file, "out %0d %b", cycle, scan_out);
      if (cycle >= CYCLES - SNAPSHOTS) begin
        $fdisplay(result_file, "state %0d %b", cycle, flop_state);
      end
    end

    $fdisplay(result_file, "done");
    $fclose(result_file);
    $finish;
  end

endmodule
