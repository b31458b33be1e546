Compact derivative: sign-off
============================

``make signoff-compact SIGNOFF_FLAGS=--record`` on commit 2abe900 (the layout of run
compact-closure) ran the own checks on the level and the whole sign-off of
``jeannette_bin_compact``, and wrote its figures to runs/signoff.csv (commit 3a1bb7f).

.. code-block:: text

   threshold voltage                 LVT 11.9%  RVT 84.0%  SLVT 4.0%  SRAM 0.0%
   CHECK-SCAN PASS: 8 chains shifted and compared (build/compact/checks/scan.log)
   CHECK-XRESET PASS: 2 netlists (build/compact/checks/xreset.log)
   LATENCY PASS: worst 7 edges, limit 7
   PASS strip below the band ... density 49.3 % = 4915.6 / 9969.6 um2, at most 56 %
   PASS group 1 channel ... density 52.4 % = 667.6 / 1274.8 um2, 30 % to 55 %
   PASS clk insertion 318.0 ps late-derated (limit 350), 302.9 ps without derates, earliest
        270.5 ps, skew 32.3 ps (limit 80), 13712 sinks
   PASS axi_clk insertion 304.6 ps late-derated (limit 420), 290.1 ps without derates,
        earliest 280.4 ps, skew 9.7 ps (limit 80), 77 sinks
   PASS  slack        42 of 42 items passed, 307 s
   PASS  frozen       1 of 1 items passed, 359 s
   PASS  ir           2 of 2 items passed, 1365 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS jeannette_bin_compact: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - die
     - 204.930 x 136.620 um, 27,998 um2 (goals on width, height and area passed)
   * - setup slack, func, SS
     - +46.0 ps, ``u_group0.u_hold_queue.read_pointer[3]`` into ``u_group0.stage_slot[0]``
   * - output setup slack, func, SS
     - +131.3 ps, ``u_drain.flush_req`` to ``flush_req``
   * - hold slack, FF
     - +6.0 ps, ``u_group0.u_pool1.chip_enable`` into the SRAM's ``ce_in``
   * - hold slack, SS
     - +36.0 ps, inside the split engine's read buffer
   * - output hold slack, FF
     - +15.6 ps, ``s_axi_rdata[19]``
   * - setup slack, shift, SS
     - +4,547 ps
   * - SRAM minimum period
     - 843 ps against 1,000 ps
   * - port registers around the mean arrival, SS
     - 13.6 ps on ``clk`` (at most 50 ps), 6.1 ps on ``axi_clk``, none of 355 and 67 over
   * - power, workload at TT
     - 63.8 mW, 48.3 mW of it in the SRAMs, 2.1 mW leakage (estimate)
   * - static IR drop
     - 1.279% VDD at ``u_group2.u_pool1`` (8.95 mV), 1.176% VSS at ``u_group2.u_pool0``
       (estimate)
   * - bumps
     - 15 VDD and 24 VSS, from the committed map
   * - synthesized cells, placed cells
     - 38,009 and 49,371
   * - standard-cell area, utilization
     - 8,156.5 um2, 71.5%
   * - wire length
     - 349,776 um, M2 to M7
   * - sustained rate, bench
     - 0.768

.. list-table:: Worst setup slack per interface at SS (ps), from an extraction of our own
   :header-rows: 1

   * - interface
     - slack
     - path
   * - core, ``clk``
     - +29.2
     - ``u_group0.u_hold_queue.read_pointer[3]`` into ``u_group0.stage_slot[0]``
   * - primitive input
     - +135.6
     - ``prim_valid`` into ``u_input.ready``
   * - primitive output
     - +166.5
     - ``u_core_reset.enable[0]`` to ``prim_ready``
   * - list input
     - +48.7
     - ``list_ready`` into ``u_drain.beats_outstanding[3]``
   * - list output
     - +94.2
     - ``u_core_reset.enable[1]`` to ``list_valid``
   * - trace and flush
     - +93.6
     - ``u_drain.flush_req`` to ``flush_req``
   * - register interface, input
     - +546.5
     - ``s_axi_arvalid`` into ``u_registers.read_address[9]``
   * - register interface, output
     - +769.1
     - ``u_registers.s_axi_rdata[20]`` to ``s_axi_rdata[20]``
   * - SRAM read
     - +649.1
     - ``u_group0.u_list0`` ``rd_out[19]`` into its read register

That table comes from the final database and SPEF in a timing session of our own (worst path
per interface, slow corner, propagated clocks). It reads the core path 17 ps worse than
sign-off does, so it ranks interfaces, and sign-off's figures above are the ones that count. Its
worst hold at FF is the same SRAM chip enable, at +9.7 ps.

Findings 18 to 21 of the plan's review, at the level:

- The goals held the die's width, height and area, and the floorplan check the core and die
  against the level's settings (finding 18).
- Sign-off fed the grid at the committed map's 15 VDD and 24 VSS bumps, and the drop was
  1.28%, below the 1.9% that scaling by the bump count gave (finding 19). The worst point is at
  group 2's pools, not at the north-east corner that the review feared.
- At global placement the strip held 49.3% and the channels 51.2% to 52.4% (finding 20).
- The frozen check found 0 changes of pin order, the floorplan check held the spans, and the
  hand-off comparison passed (finding 21, section Hand-off below).

Against release 1.0: setup +46.0 ps against +86.6 ps at the ECO level, hold at FF 6.0 ps against
7.0 ps, and ``clk`` insertion 318.0 ps against 345.5 ps late-derated, since the tree reaches a
smaller die.

Hand-off
--------

``make handoff-compact`` and ``make handoff-view-check-level HANDOFF_LEVEL=compact`` on the same
database wrote the level's views into ``build/handoff/compact`` and compared them:

.. code-block:: text

   hand-off compact: port slack of func at fast, project against hand-off constraints
   setup_ps: largest difference 6.462 ps at scan_out[4]
   SCAN 8 chains hold all 13766 scan flops
   BUMPS VDD: 150 points on its M9 straps
   hand-off compact: pins and pin order against the frozen level
   INFO LEF size 228.312 by 152.82 um frozen, 204.93 by 136.62 um at this level
   PASS: 373 pins on the frozen edges in the frozen order

The view check passed at both corners, with the ports on ``clk`` within 0.5 ps of the block.
The first pin comparison failed on 201 pins because the pin table numbers the supply pins too,
which the comparison now leaves out of the ranking (runs/ci_negative_checks.rst).

Not run here: the typical view is written but not compared, as at the other levels.
