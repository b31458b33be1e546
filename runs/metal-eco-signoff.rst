Metal-only ECO: sign-off
========================

``make signoff-metal-eco SIGNOFF_FLAGS=--record`` on commit b9411fe ran the own checks of the
level and the whole sign-off of ``jeannette_bin_metal_eco``, and wrote its figures to
runs/signoff.csv. Make first rebuilt the frozen level's layout from placement to the final
stage, whose placement script had changed, and then found the compact layout of run
compact-spares and the ECO layout of run metal-eco-layout up to date and did not rebuild them.
Sign-off took 1,642 s and gave SIGNOFF PASS.

.. code-block:: text

   threshold voltage                 LVT 10.8%  RVT 83.8%  SLVT 5.5%  SRAM 0.0%
   CHECK-SCAN PASS: 8 chains shifted and compared (build/metal_eco/checks/scan.log)
   CHECK-XRESET PASS: 2 netlists (build/metal_eco/checks/xreset.log)
   LATENCY PASS: worst 7 edges, limit 7
   PASS 13838 scan flops, 0 outside the chains
   PASS largest distance from a standard cell to an island 19.359 um (hold13504 to island 25), at most 21 um
   PASS 36 final islands hold the whole mix of 16 cells, 576 spare cells in all
   0 misses
   PASS clk insertion 342.2 ps late-derated (limit 350), 325.9 ps without derates, earliest 278.0 ps,
        skew 48.0 ps (limit 80), 13784 sinks
   PASS axi_clk insertion 321.7 ps late-derated (limit 420), 306.4 ps without derates, earliest
        293.7 ps, skew 12.6 ps (limit 80), 77 sinks
   PASS  slack        42 of 42 items passed, 156 s
   PASS  frozen       5 of 5 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 601 s
   PASS  bench        14 of 14 items passed, 1042 s
   PASS  gatesim      22 of 22 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS jeannette_bin_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

The frozen check found 0 changes in each of ``base_layers``, ``clock_tree``, ``pins``,
``pin_order`` and ``outline`` against the compact final layout. The goals held cells added,
removed, moved and resized at 0 and nets rerouted at 13 against 20. The equivalence checks
proved all 157 outputs and 13,823 register next states of the final netlist equal to the
patched synthesis and to the patched RTL. The bench passed its eleven runs, ``stalls`` among
them, and the gate-level runs passed all eleven on the synthesized and the final netlist.

Before and after
----------------

The "before" column is the compact level with spare cells (run compact-spares-signoff).

.. list-table::
   :header-rows: 1

   * - figure
     - compact level
     - metal-only ECO
   * - setup slack, func, SS
     - +52.2 ps, ``list_ready`` into ``u_drain.beats_outstanding[3]``
     - +40.4 ps, ``prim_valid`` into ``u_input.event_stalled``
   * - setup slack, shift, SS
     - +4,525 ps
     - +4,490 ps, the same ``event_stalled`` path
   * - output setup slack, func, SS
     - +151.1 ps
     - +151.1 ps
   * - hold slack, FF
     - +7.1 ps, ``scan_in[4]`` into a scan input in group 3
     - +7.2 ps, the same path
   * - output hold slack, FF
     - +14.3 ps
     - +14.3 ps
   * - ``clk`` insertion late-derated, skew
     - 342.2 ps, 48.0 ps
     - 342.2 ps, 48.0 ps
   * - ``axi_clk`` insertion late-derated, skew
     - 321.6 ps, 12.6 ps
     - 321.7 ps, 12.6 ps
   * - port registers around the mean arrival, SS
     - 13.2 ps ``clk``, 6.4 ps ``axi_clk``
     - 13.2 ps, 6.4 ps
   * - SLVT share
     - 5.5%
     - 5.5%
   * - synthesized cells
     - 38,009
     - 37,882 (patched RTL)
   * - placed cells, standard-cell area, utilization
     - 51,725, 8,345.2 um2, 72.2%
     - the same
   * - wire length
     - 356,002 um
     - 356,152 um
   * - power, workload at TT (estimate)
     - 64.1 mW
     - 64.1 mW
   * - static IR drop (estimate)
     - 1.278% VDD, 1.177% VSS
     - the same
   * - routing, DRC
     - 0 opens of 52,570 nets, 0 violations
     - 0 opens of 52,573 nets, 0 violations
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8% (960 of 962), 99.8% (422 of 423)
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - sustained rate, bench
     - 0.768
     - 0.768

The tree's wires were held, and insertion, skew and hold at FF are those of the base within
0.1 ps. Finding 24 of the plan's review feared a moved trunk, and none moved.

The enable term
---------------

The worst setup path is now the ECO's own, from the port ``prim_valid`` through the spare INV
and NOR2 in island 03 into ``u_input.event_stalled``. It keeps +40.4 ps, 11.8 ps below the
base's worst path. The layout stage had timed this register from registers only and left the
port paths to sign-off (run metal-eco-layout). The specification's budget started from the
+135.6 ps of the worst primitive-input path at release 1.2, in an extraction of our own on the
layout without spares. That path was not extracted on the base with spares, so these runs do
not give the exact cost of the two gates and their wires. The level meets its limits, and we
leave the path as it is. A later change in this area should reuse island 03 only after timing
this path.

Not run
-------

- The hand-off of the level, its pin comparison with the compact level and the view check were
  not part of this run.
- The scan check shifted the chains of the compact level's chain file, since the ECO changed no
  chain connection.
- The bench ran in sign-off only, two-state. In the team's simulator the four-state runs of
  workload, split and overflow fail on unknown bits of the second trace word, on this level's
  sources and on the ECO level's alike, as the verification notes list.
- No release run has been made.
- Power, IR drop and the SRAM paths rest on the typical-only SRAM view and are estimates.
