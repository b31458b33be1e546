// Reset synchronizer with asynchronous assertion and a synchronous copy for the domain's registers.
module binner_reset_sync #(
  parameter int PORTS = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  output logic [PORTS-1:0] port_enable,
  output logic             reset
);

  logic [1:0]       sync;
  logic [PORTS-1:0] enable;
  logic             copy;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  // PORT ENABLES
  // One flop per port group, placed near its pins. They release on the same edge as the copy, so
  // that no port offers a transfer while the registers behind it are still in reset. In test_mode
  // the reset port clears them directly and they release on the next edge. The bypass sits on D
  // rather than on the output, so that the handshake ports see a single gate.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= '0;
    end else begin
      enable <= {PORTS{sync[1] | test_mode}};
    end
  end

  // SYNCHRONOUS COPY
  // No asynchronous reset here: the copy asserts and releases on clock edges only, so the
  // registers it resets never see an asynchronous change on their D inputs.
  always_ff @(posedge clk) begin
    copy <= ~sync[1];
  end

  // TEST BYPASS
  // In test_mode the reset port asserts reset at once and the copy releases it. An OR is used
  // rather than a select: synthesis covers a select with its consensus term, which keeps the raw
  // reset wired to every register's D logic even with test_mode held low.
  assign port_enable = enable;
  assign reset = copy | (test_mode & ~reset_n);

endmodule
