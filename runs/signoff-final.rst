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

The clock check of this run timed the tree without the OCV derates. Run again on the same routed
database after it was changed to judge the late-derated arrival, it gives 345.3 ps for ``clk``
and 335.8 ps for ``axi_clk`` against 350 ps and 420 ps (run clock-insertion-derate).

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

Worst paths
-----------

The sign-off command reports five paths of each path group for every mode and corner, and it
groups them by capturing clock (``clk``, ``axi_clk``, ``s_axi_aclk``) with ``path delay`` for
the reset bounds. The worst functional paths of the repeated run on commit 82bc79f, from
build/signoff/jeannette_bin/timing/func/SS/setup.rpt and timing/func/FF/hold.rpt:

.. code-block:: text

   Startpoint: u_group0.u_hold_queue.read_pointer[3]$_SDFFE_PP0P_
   Endpoint: u_group0.stage_slot[0]$_DFFE_PP_
   Path Group: clk
                                           0.0869   slack (MET)

   Startpoint: u_group1.u_pool1.write_data[41]$_DFF_P_
   Endpoint: u_group1.u_pool1.u_macro
   Path Group: clk
   Path Type: min
                                           0.0070   slack (MET)

The port paths fall into those clock groups, so we split them by interface in a timer session
of our own (OpenROAD) on the same layout. It read the database that the sign-off made from
build/layout/final.def, the sign-off's libraries and SPEF of each corner, and
constraints/jeannette_bin.func.sdc in the sign-off's order, with propagated clocks, on-chip
variation and the SPEF read again after the constraints. OpenROAD could not read
build/layout/final.odb itself, which the router writes in a newer database revision. One path
group was added for each interface, as the constraints arrange the ports:

.. code-block:: tcl

   group_path -name prim_in -from [get_ports {prim_valid prim_data[*]}]
   group_path -name prim_out -to [get_ports prim_ready]
   group_path -name list_in -from [get_ports list_ready]
   group_path -name list_out -to [get_ports {list_valid list_data[*]}]
   group_path -name trace_flush_out -to [get_ports {trace_data[*] flush_req}]
   group_path -name axi_in -from [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
     s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
   group_path -name axi_out -to [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
     s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
   group_path -name test_in -from [get_ports {scan_en test_mode scan_in[*]}]
   group_path -name test_out -to [get_ports {scan_out[*]}]

The session gives the sign-off's worst slacks exactly (+86.922 ps setup at SS, +7.046 ps hold at
FF), and its ``clk`` and ``axi_clk`` groups then hold register paths only. SS, TT and FF were
timed. Every group has its worst setup path at SS and its worst hold path at FF. The shift mode
was not split by interface. Its worst setup slack is +4,559 ps and its hold is the functional
hold.

.. list-table:: Worst setup path of each group, func mode, SS
   :header-rows: 1

   * - group
     - start point
     - end point
     - slack (ps)
   * - ``clk``
     - ``u_group0.u_hold_queue.read_pointer[3]$_SDFFE_PP0P_``
     - ``u_group0.stage_slot[0]$_DFFE_PP_``
     - +86.9
   * - ``axi_clk``
     - ``u_counters.counters[234]$_SDFF_PP0_``
     - ``u_registers.s_axi_rdata[10]$_DFFE_PP_``
     - +652.4
   * - primitive input
     - ``prim_valid``
     - ``u_input.ready$_SDFF_PP0_``
     - +108.7
   * - primitive output
     - ``u_input.ready$_SDFF_PP0_``
     - ``prim_ready``
     - +216.6
   * - list input
     - ``list_ready``
     - ``u_drain.beats_outstanding[3]$_SDFF_PP0_``
     - +110.4
   * - list output
     - ``u_drain.list_data[70]$_DFFE_PP_``
     - ``list_data[70]``
     - +162.8
   * - trace and flush
     - ``u_drain.flush_req$_SDFF_PP0_``
     - ``flush_req``
     - +133.4
   * - AXI4-Lite input
     - ``s_axi_arvalid``
     - ``u_registers.read_address[2]$_DFFE_PP_``
     - +606.0
   * - AXI4-Lite output
     - ``u_axi_reset.enable$_DFF_PN0_``
     - ``s_axi_rvalid``
     - +769.7
   * - test input
     - ``scan_in[0]``
     - ``u_input.out_data[9]$_DFFE_PP_`` (SI)
     - +206.9
   * - test output
     - ``u_setup.out_single_row$_DFFE_PP_``
     - ``scan_out[0]``
     - +218.7
   * - resets (``path delay``)
     - ``rst_n``
     - ``_43142_/B``
     - +944.9

.. list-table:: Worst hold path of each group, func mode, FF
   :header-rows: 1

   * - group
     - start point
     - end point
     - slack (ps)
   * - ``clk``
     - ``u_group1.u_pool1.write_data[41]$_DFF_P_``
     - ``u_group1.u_pool1.u_macro`` (``wd_in[41]``)
     - +7.0
   * - ``axi_clk``
     - ``u_registers.s_axi_rdata[4]$_DFFE_PP_``
     - ``u_registers.trace_spare_field$_DFFE_PP_`` (SI)
     - +17.2
   * - primitive input
     - ``prim_data[92]``
     - ``u_input.out_data[92]$_DFFE_PP_``
     - +12.5
   * - primitive output
     - ``u_core_reset.enable[0]$_DFF_PN0_``
     - ``prim_ready``
     - +123.3
   * - list input
     - ``list_ready``
     - ``u_drain.event_drained$_SDFF_PP0_``
     - +20.2
   * - list output
     - ``u_drain.list_data[62]$_DFFE_PP_``
     - ``list_data[62]``
     - +58.9
   * - trace and flush
     - ``u_trace.trace_data[30]$_DFF_P_``
     - ``trace_data[30]``
     - +57.3
   * - AXI4-Lite input
     - ``s_axi_araddr[6]``
     - ``u_registers.read_address[6]$_DFFE_PP_``
     - +57.6
   * - AXI4-Lite output
     - ``u_registers.s_axi_rdata[5]$_DFFE_PP_``
     - ``s_axi_rdata[5]``
     - +25.6
   * - test input
     - ``scan_in[3]``
     - ``u_counters.counters[39]$_SDFF_PP0_`` (SI)
     - +18.8
   * - test output
     - ``u_registers.s_axi_rdata[5]$_DFFE_PP_``
     - ``scan_out[7]``
     - +54.5

The reset paths carry no hold check. In the sign-off's own grouping the worst ``axi_clk`` setup
path is ``scan_in[7]`` to ``u_registers.s_axi_rvalid$_DFF_P_`` at +229.7 ps, which the session
counts as a test input. The ``s_axi_aclk`` group of the sign-off holds the AXI4-Lite outputs, with
the same worst paths as in the tables. After the ``clk`` SRAM write data at +7.0 ps, the thinnest
hold is the primitive input at +12.5 ps.
