Whole sign-off of the frozen design
===================================

``make signoff`` rebuilt the RTL frozen at commit 99774e3, with the outline frozen by commit
ae919b7, from synthesis to GDS, ran the project's own checks and then every check of the
sign-off command. It is the run that the README's figures come from.

.. code-block:: text

   PASS clk insertion 328.9 ps (limit 350), earliest 299.3 ps, skew 29.6 ps (limit 80), 13711 sinks
   PASS axi_clk insertion 319.8 ps (limit 420), earliest 304.1 ps, skew 15.7 ps (limit 80), 77 sinks
   CHECK-SCAN PASS: 8 chains shifted and compared (build/checks/scan.log)
   CHECK-XRESET PASS: 2 netlists (build/checks/xreset.log)
   PASS  slack        42 of 42 items passed, 267 s
   PASS  rtl          6 of 6 items passed, 832 s
   PASS  gatesim      20 of 20 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1340 s
   SIGNOFF PASS jeannette_bin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +86.9 ps
   * - hold slack, func and shift, FF
     - +7.0 ps
   * - setup slack, shift, SS
     - +4,559 ps
   * - mean clock latency, skew at the port registers
     - 312 ps, 11 ps
   * - power, workload
     - 64.2 mW, 48.3 mW of it in the SRAMs
   * - static IR drop
     - 1.21% (8.4 mV)
   * - synthesized cells, placed cells
     - 38,205 and 49,627
   * - utilization after the tree and repair
     - 57.4%
   * - router and DRC violations
     - 0 and 0

The append latency check (``make check-latency``) was added after this run started and was run
on its own at the same RTL: seven edges in every group, against seven.

The run was repeated on commit 82bc79f, after the testbench gained the tests that catch four more
mutants. ``make signoff`` then ran every own check, the latency check included, and the sign-off
command gave the same figures, with the record check comparing them with ``signoff.csv``:

.. code-block:: text

   LATENCY PASS: worst 7 edges, limit 7
   PASS  mutants      2 of 2 items passed, 1134 s
           note: survivor 14 (all): rtl/binner_clock_divider.sv:25: u_clock_divider.axi_first_cycle inverted
           note: survivor 105 (control): rtl/binner_drain.sv:380: u_drain.issue_read stuck at 0 ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power and IR figures
rest on the SRAM's typical-only Liberty view plus 0.2 mW per macro, so they are estimates.
The fast-corner hold margin of 7.0 ps is the thinnest figure of the run.
