// Bench wrapper that dumps the groups' registers for the trace bit selection.
module trace_dump_top;

  jeannette_bin_tb bench ();

  string path;

  initial begin
    if (!$value$plusargs("dump=%s", path))
      path = "trace.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut.u_group0);
    $dumpvars(0, bench.dut.u_group1);
    $dumpvars(0, bench.dut.u_group2);
    $dumpvars(0, bench.dut.u_group3);
  end

endmodule
