// One 256 x 64 SRAM macro with its input register and read output register.
module binner_sram (
  input  logic        clk,
  input  logic        reset,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [63:0] request_data,
  output logic        write_pending,   // a write waits in the input register
  output logic [63:0] read_data        // three cycles after a read request
);

  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] macro_data;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= request_valid;
      write_enable <= request_valid & request_write;
    end
  end

  always_ff @(posedge clk) begin
    address <= request_address;
    write_data <= request_data;
  end

  assign write_pending = write_enable;

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // READ OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
