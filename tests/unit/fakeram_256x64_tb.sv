module fakeram_256x64_tb;

  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [7:0]  addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] rd_out;
  int          errors = 0;
  string       bad_case;

  fakeram_256x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  task automatic cycle();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data);
    ce_in = 1'b1;
    we_in = write;
    addr_in = address;
    wd_in = data;
    cycle();
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic expect_read(input logic [63:0] expected, input string what);
    if (rd_out !== expected) begin
      errors++;
      $display("ERROR %s: read %h, expected %h", what, rd_out, expected);
    end
  endtask

  initial begin
    // OVERWRITE
    access(1'b1, 8'd7, 64'h5);
    access(1'b1, 8'd7, 64'hA);
    access(1'b0, 8'd7, '0);
    expect_read(64'hA, "second write replaces the first");

    // READ BEFORE WRITE
    access(1'b1, 8'd7, 64'h123);
    expect_read(64'hA, "write cycle returns the old word");

    // HOLD WITHOUT CHIP ENABLE
    addr_in = 8'd9;
    cycle();
    expect_read(64'hA, "output holds while chip enable is low");
    access(1'b0, 8'd7, '0);
    expect_read(64'h123, "word written last");

    // BAD INPUTS
    if ($value$plusargs("case=%s", bad_case)) begin
      if (bad_case == "double") begin
        ce_in = 1'b1;
        #1 clk = 1'b1;
        #0 clk = 1'b0;
        #0 clk = 1'b1;
        #1 clk = 1'b0;
      end else if (bad_case == "unknown") begin
        ce_in = 1'b1;
        addr_in = 8'bx;
        cycle();
      end
    end

    $display("fakeram_256x64_tb: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $error("fakeram_256x64_tb failed");
    end
    $finish;
  end

endmodule
