// Divide-by-two register clock, made by gating clk on every other cycle.
module binner_clock_divider (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_first_cycle   // high in the clk cycle that starts with an axi_clk edge
);

  logic toggle;

  // TOGGLE
  // Held low in core reset, so axi_clk stops low while the core is reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // FIRST CYCLE FLAG
  // A copy of the toggle rather than its inverse, so that the first cycle after reset,
  // which has no axi_clk edge before it, is not taken as one.
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_first_cycle <= 1'b0;
    end else begin
      axi_first_cycle <= toggle;
    end
  end

  // GATE
  binner_clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
