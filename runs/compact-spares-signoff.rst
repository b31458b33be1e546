Compact derivative with spare cells: sign-off
=============================================

The compact level was signed off again on the layout of run compact-spares, which carries 36
islands of spare cells. The whole sign-off of ``jeannette_bin_compact`` ran with ``--record`` on
commit 7910e86 and wrote the level's figures to runs/signoff.csv in place of those of run
compact-signoff. The own checks were not repeated in this run. They had passed on the same final
layout in run compact-spares, after the layout was written and before the sign-off began.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 141 s
   PASS  frozen       1 of 1 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  clocks       16 of 16 items passed, 573 s
   PASS  routing      6 of 6 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1173 s
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jeannette_bin_compact: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

The level's own checks in run compact-spares (``make compact-checks``):

.. code-block:: text

   threshold voltage                 SLVT 5.5%
   PASS largest distance from a standard cell to an island 19.278 um (_39108_ to island 25), at most 21 um
   PASS 36 final islands hold the whole mix of 16 cells, 576 spare cells in all
   PASS clk insertion 342.2 ps late-derated (limit 350), 325.9 ps without derates, earliest 277.9 ps,
        skew 48.0 ps (limit 80), 13784 sinks
   PASS axi_clk insertion 321.6 ps late-derated (limit 420), 306.3 ps without derates, earliest
        293.7 ps, skew 12.6 ps (limit 80), 77 sinks

Scan shift through all eight chains, the four-state reset check and the append latency (7 edges)
passed there as well.

Before and after
----------------

The "before" column is run compact-signoff (release 1.2, commit 2abe900). Slacks are sign-off's,
insertion, skew and the SLVT share are the own checks'.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares
   * - setup slack, func, SS
     - +46.0 ps, hold-queue read pointer into ``u_group0.stage_slot[0]``
     - +52.2 ps, ``list_ready`` into ``u_drain.beats_outstanding[3]``
   * - output setup slack, func, SS
     - +131.3 ps, ``flush_req``
     - +151.1 ps, ``flush_req``
   * - hold slack, FF
     - +6.0 ps, chip enable of ``u_group0.u_pool1``
     - +7.1 ps, ``scan_in[4]`` into the scan input of ``u_group3.tile_count[20][0]``
   * - hold slack, SS
     - +36.0 ps
     - +30.3 ps, the same ``scan_in[4]`` path
   * - output hold slack, FF
     - +15.6 ps, ``s_axi_rdata[19]``
     - +14.3 ps, ``s_axi_rdata[14]``
   * - setup slack, shift, SS
     - +4,547 ps
     - +4,525 ps
   * - SRAM minimum period
     - 843 ps
     - 843 ps
   * - port registers around the mean arrival, SS
     - 13.6 ps ``clk``, 6.1 ps ``axi_clk``
     - 13.2 ps ``clk``, 6.4 ps ``axi_clk``
   * - ``clk`` insertion late-derated, skew
     - 318.0 ps, 32.3 ps
     - 342.2 ps, 48.0 ps
   * - ``axi_clk`` insertion late-derated, skew
     - 304.6 ps, 9.7 ps
     - 321.6 ps, 12.6 ps
   * - SLVT share
     - 4.0%
     - 5.5%
   * - power, workload at TT (estimate)
     - 63.8 mW
     - 64.1 mW, 48.3 mW of it in the SRAMs, 2.1 mW leakage
   * - static IR drop (estimate)
     - 1.279% VDD, 1.176% VSS
     - 1.278% VDD at ``u_group2.u_pool1`` (8.95 mV), 1.177% VSS at ``u_group2.u_pool0``
   * - synthesized cells, placed cells
     - 38,009 and 49,371
     - 38,009 and 51,725, of which 576 are spare cells
   * - standard-cell area, utilization
     - 8,156.5 um2, 71.5%
     - 8,345.2 um2 with 62.5 um2 of spares, 72.2%
   * - wire length
     - 349,776 um
     - 356,002 um, M2 to M7
   * - timed endpoints
     - 60,341
     - 60,485
   * - coverage, mutants
     - 99.8% lines and branches, 30 of 30 and 20 of 20
     - the same
   * - routing, DRC
     - 0 violations
     - 0 opens of 52,570 signal nets, 0 violations, 51,803 markers in rules that stock blocks
       break too

The equivalence checks proved all 13,823 register next states and 157 outputs of the final
netlist equal to the synthesized netlist and to the RTL, with the spare cells in the layout.

The ``clk`` insertion margin
----------------------------

``clk`` insertion now keeps 7.8 ps of the specification's 350 ps, against 32.0 ps at release 1.2.
Run compact-spares traced the cause to the tree rather than to the spare flops. The tree builder
made 9 levels instead of 7, because the timing-driven placement sets every register slightly
differently around the fixed islands, and the latest sink (``u_group2.u_list0.u_macro/clk``) is
reached with a detour of about 50 um. With the spare flops' clock pins taken off the placed
database the builder still made 9 levels. The level passes its limits, so we keep the tree as it
is. Any later change that moves the tree's wires must be measured against this margin, and the
metal-only ECO level's clock check does so.

Hold at FF came out 0.8 ps better in sign-off than in the flow (+6.3 ps in run compact-spares),
and its worst path moved from an SRAM chip enable to a scan input.

Not run
-------

- The hand-off of the level and its view check were not part of this run.
- The own checks ran in run compact-spares and not again in this run.
- The frozen, ECO and 1.2 GHz levels were not rebuilt, and no release run has been made.
- The figures of the SRAMs' power, IR drop and SRAM paths rest on the typical-only SRAM view and
  are estimates.
