Speed grade 1.2 GHz: sign-off
=============================

``make signoff-grade SIGNOFF_FLAGS=--record`` on commit f841161 rebuilt the grade's route and
final stages with the port buffer step (run grade-closure), ran the own checks on the grade and
the whole sign-off of ``jeannette_bin_1200mhz``, and wrote its figures to runs/signoff.csv
(commit c9cfaed).

.. code-block:: text

   threshold voltage                 LVT 13.0%  RVT 69.5%  SLVT 17.5%  SRAM 0.0%
   CHECK-SCAN PASS: 8 chains shifted and compared (build/1200mhz/checks/scan.log)
   CHECK-XRESET PASS: 2 netlists (build/1200mhz/checks/xreset.log)
   LATENCY PASS: worst 7 edges, limit 7
   PASS clk insertion 343.7 ps late-derated (limit 350), 327.3 ps without derates, earliest
        295.7 ps, skew 31.7 ps (limit 80), 13712 sinks
   PASS axi_clk insertion 341.4 ps late-derated (limit 420), 325.2 ps without derates,
        earliest 317.9 ps, skew 7.3 ps (limit 80), 77 sinks
   PASS  electrical   13 of 13 items passed, 199 s
   PASS  slack        42 of 42 items passed, 221 s
   PASS  frozen       3 of 3 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 768 s
   PASS  ir           2 of 2 items passed, 1196 s
   SIGNOFF PASS jeannette_bin_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +34.4 ps, ``list_ready`` into ``u_drain.beats_outstanding[3]``
   * - output setup slack, func, SS
     - +75.8 ps, ``u_drain.flush_req`` to ``flush_req``
   * - hold slack, FF
     - +4.9 ps, ``u_group2.u_pool1.address[4]`` into the SRAM's ``addr_in[4]``
   * - output hold slack, FF
     - +24.2 ps, ``s_axi_rdata[31]``
   * - setup slack, shift, SS
     - +4,612 ps
   * - SRAM minimum period
     - 676 ps against 833 ps
   * - port registers around the mean arrival, SS
     - 15.7 ps on ``clk`` (at most 41.65 ps), 5.3 ps on ``axi_clk``
   * - power, workload at TT
     - 76.3 mW, 57.5 mW of it in the SRAMs, 2.2 mW leakage (estimate)
   * - static IR drop
     - 1.345% VDD, 1.431% VSS (10.0 mV), at the group 2 pool SRAMs (estimate)
   * - synthesized cells, placed cells
     - 37,944 and 53,605
   * - utilization
     - 58.2%
   * - sustained rate, bench at 0.833 ns
     - 0.768

.. list-table:: Worst setup slack per interface at SS (ps), from the final stage's own extraction
   :header-rows: 1

   * - interface
     - slack
     - path
   * - core, ``clk``
     - +52.1
     - into ``u_counters.counters[159]``
   * - primitive input
     - +54.6
     - ``prim_data[100]`` into ``u_input.out_data[100]``
   * - primitive output
     - +61.4
     - ``u_input.ready`` to ``prim_ready``
   * - list input
     - +32.2
     - ``list_ready`` into ``u_drain.beats_outstanding[0]``
   * - list output
     - +73.1
     - ``u_core_reset.enable[1]`` to ``list_valid``
   * - trace and flush
     - +40.0
     - ``u_drain.flush_req`` to ``flush_req``
   * - register interface, output
     - +425.3
     - ``u_axi_reset.enable`` to ``s_axi_rvalid``
   * - SRAM read
     - +487.6
     - ``u_group1.u_pool0`` ``rd_out[28]`` into its read register

The worst input holds at FF from the same extraction are +20.4 ps (``prim_data[91]`` into the
skid register) and +23.5 ps (``list_ready`` into ``u_drain.event_drained``). The register
interface's inputs keep over 1.6 ns. The own extraction and sign-off's differ by a few ps, so
the table ranks interfaces and sign-off's figures above are the ones that count.

Findings 13 to 17 of the plan's review, at the grade:

- Port registers kept their place in the tree: 15.7 ps from the mean at SS, and no port
  register over the band (finding 13).
- The frozen check kept pins, pin order and outline (3 of 3), the floorplan check held the 16
  SRAMs to their frozen places and orientations, and the hand-off found the LEF size and the
  375 LEF pins equal to the frozen level's (finding 14, section Hand-off below).
- The register interface keeps over 400 ps of its 636 ps share (finding 15).
- Each SRAM was taken at 3.6 mW: 57.5 mW for the 16, and IR drop 1.43% (finding 16).
- The SRAM read paths keep 488 ps, and the SRAM's minimum period is 676 ps (finding 17).

Margins: hold at FF has 4.9 ps, less than release 1.0's 7.0 ps, and ``clk`` insertion 6.3 ps
against 350 ps late-derated.

Hand-off
--------

``make handoff-1200mhz`` and ``make handoff-view-check HANDOFF_LEVEL=1200mhz`` on the same
database wrote the grade's views into ``build/handoff/1200mhz`` and compared them:

.. code-block:: text

   hand-off 1200mhz: port slack of func at slow, project against hand-off constraints
   setup_ps: largest difference 0.000 ps
   hand-off 1200mhz: port slack of func at fast, project against hand-off constraints
   setup_ps: largest difference 4.471 ps at scan_out[0]
   hand-off 1200mhz: pins and pin order against the frozen level
   PASS: 430 pin positions and 375 LEF pins equal the frozen level's
   hand-off 1200mhz: slow view against the block, ports on clk
   setup_ps: largest difference 0.442 ps at scan_out[4]
   hand-off 1200mhz: fast view against the block, ports on clk
   setup_ps: largest difference 0.449 ps at list_data[24]

The register interface reads up to 38.7 ps worse in the view than in the block, as at the
released levels, and that comparison passes because it may only read worse. The typical view is
written and not compared.
