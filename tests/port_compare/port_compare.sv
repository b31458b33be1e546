// The ECO level's and the low-power level's RTL side by side, compared at every output port.
module jeannette_bin
  import eco_binner_pkg::*;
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

  // OUTPUTS OF EACH COPY
  typedef struct packed {
    logic                  prim_ready;
    logic                  list_valid;
    logic [LIST_WIDTH-1:0] list_data;
    logic                  s_axi_aclk;
    logic                  s_axi_awready;
    logic                  s_axi_wready;
    logic [1:0]            s_axi_bresp;
    logic                  s_axi_bvalid;
    logic                  s_axi_arready;
    logic [31:0]           s_axi_rdata;
    logic [1:0]            s_axi_rresp;
    logic                  s_axi_rvalid;
    logic [31:0]           trace_data;
    logic                  flush_req;
    logic [7:0]            scan_out;
  } outputs_t;

  outputs_t eco;
  outputs_t lowpower;

  eco_jeannette_bin #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_eco (
    .clk           (clk),
    .rst_n         (rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (eco.prim_ready),
    .prim_data     (prim_data),
    .list_valid    (eco.list_valid),
    .list_ready    (list_ready),
    .list_data     (eco.list_data),
    .s_axi_aclk    (eco.s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (eco.s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (eco.s_axi_wready),
    .s_axi_bresp   (eco.s_axi_bresp),
    .s_axi_bvalid  (eco.s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (eco.s_axi_arready),
    .s_axi_rdata   (eco.s_axi_rdata),
    .s_axi_rresp   (eco.s_axi_rresp),
    .s_axi_rvalid  (eco.s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .trace_data    (eco.trace_data),
    .flush_req     (eco.flush_req),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (eco.scan_out)
  );

  lowpower_jeannette_bin #(
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_lowpower (
    .clk           (clk),
    .rst_n         (rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (lowpower.prim_ready),
    .prim_data     (prim_data),
    .list_valid    (lowpower.list_valid),
    .list_ready    (list_ready),
    .list_data     (lowpower.list_data),
    .s_axi_aclk    (lowpower.s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (lowpower.s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (lowpower.s_axi_wready),
    .s_axi_bresp   (lowpower.s_axi_bresp),
    .s_axi_bvalid  (lowpower.s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (lowpower.s_axi_arready),
    .s_axi_rdata   (lowpower.s_axi_rdata),
    .s_axi_rresp   (lowpower.s_axi_rresp),
    .s_axi_rvalid  (lowpower.s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .trace_data    (lowpower.trace_data),
    .flush_req     (lowpower.flush_req),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (lowpower.scan_out)
  );

  // PORTS DRIVEN BY THE ECO COPY
  assign prim_ready = eco.prim_ready;
  assign list_valid = eco.list_valid;
  assign list_data = eco.list_data;
  assign s_axi_aclk = eco.s_axi_aclk;
  assign s_axi_awready = eco.s_axi_awready;
  assign s_axi_wready = eco.s_axi_wready;
  assign s_axi_bresp = eco.s_axi_bresp;
  assign s_axi_bvalid = eco.s_axi_bvalid;
  assign s_axi_arready = eco.s_axi_arready;
  assign s_axi_rdata = eco.s_axi_rdata;
  assign s_axi_rresp = eco.s_axi_rresp;
  assign s_axi_rvalid = eco.s_axi_rvalid;
  assign trace_data = eco.trace_data;
  assign flush_req = eco.flush_req;
  assign scan_out = eco.scan_out;

  // COMPARISON
  longint clk_cycles = 0;
  longint read_cycles = 0;
  longint mismatches = 0;
  string  first_mismatch = "";

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge eco.s_axi_aclk)
    if (eco.s_axi_rvalid)
      read_cycles <= read_cycles + 1;

  task automatic report(string port, logic [LIST_WIDTH-1:0] eco_value, logic [LIST_WIDTH-1:0] lowpower_value);
    string line;
    line = $sformatf("%s at %0.3f ns, clk cycle %0d: ECO %0h, low power %0h", port, $realtime, clk_cycles, eco_value,
                     lowpower_value);
    mismatches++;
    if (mismatches == 1)
      first_mismatch = line;
    if (mismatches <= 20)
      $display("PORT COMPARE MISMATCH %s", line);
  endtask

  `define COMPARE_PORT(NAME) \
    if (eco.NAME !== lowpower.NAME) \
      report(`"NAME`", LIST_WIDTH'(eco.NAME), LIST_WIDTH'(lowpower.NAME));

  // The interface leaves the read data and response free while s_axi_rvalid is low.
  task automatic compare_ports();
    `COMPARE_PORT(prim_ready)
    `COMPARE_PORT(list_valid)
    `COMPARE_PORT(list_data)
    `COMPARE_PORT(s_axi_aclk)
    `COMPARE_PORT(s_axi_awready)
    `COMPARE_PORT(s_axi_wready)
    `COMPARE_PORT(s_axi_bresp)
    `COMPARE_PORT(s_axi_bvalid)
    `COMPARE_PORT(s_axi_arready)
    `COMPARE_PORT(s_axi_rvalid)
    `COMPARE_PORT(trace_data)
    `COMPARE_PORT(flush_req)
    `COMPARE_PORT(scan_out)
    if (eco.s_axi_rvalid !== 1'b0) begin
      `COMPARE_PORT(s_axi_rdata)
      `COMPARE_PORT(s_axi_rresp)
    end
  endtask

  `undef COMPARE_PORT

  // Both copies are sampled 1 ps after every clk edge and after every change of an output, so a
  // difference that an asynchronous reset makes between clock edges is seen too.
  always begin
    @(clk or eco or lowpower);
    #0.001;
    compare_ports();
  end

  final begin
    if (mismatches == 0 && clk_cycles > 0)
      $display("PORT COMPARE PASS: %0d clk cycles compared, s_axi_rdata in %0d s_axi_aclk cycles", clk_cycles,
               read_cycles);
    else if (mismatches == 0)
      $display("PORT COMPARE FAIL: no clk cycle compared");
    else
      $display("PORT COMPARE FAIL: %0d mismatching samples in %0d clk cycles compared, the first %s", mismatches,
               clk_cycles, first_mismatch);
  end

endmodule
