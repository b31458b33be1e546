// Simulation model of the fakeram_256x64 macro that overwrites on write.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  realtime     last_access;
  logic        accessed = 1'b0;

  // The platform's model ORs a write into the old word, so two passes over one address
  // would merge their records. This one replaces the word, and a read returns the word
  // held before the edge, also on a write cycle. The access time is kept with blocking
  // assignments so that a second edge in the same time step still sees the first.
  always @(posedge clk) begin
    if (ce_in) begin
      assert (!$isunknown(addr_in) && !$isunknown(we_in))
        else $error("%m: unknown address or write enable with chip enable high at %0t", $realtime);
      assert (!accessed || $realtime != last_access)
        else $error("%m: second access in one cycle at %0t", $realtime);
      accessed = 1'b1;
      last_access = $realtime;
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
