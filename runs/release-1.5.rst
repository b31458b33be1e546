Release 1.5
===========

All six levels were laid out again from the mended register file, in a clean clone with an empty
build folder, at 8 threads a layout as ``make signoff`` runs them (the four derived levels side by
side). Each level's own checks and whole sign-off ran with ``--record``, which writes
runs/signoff.csv anew. The run stopped twice and went on in the same clone after a commit:

.. list-table::
   :header-rows: 1

   * - commit
     - what ran
     - result
   * - cef5d1e
     - the six layouts (7.7 minutes), then ``make signoff``
     - frozen level SIGNOFF PASS. ECO level FAIL in ``frozen``: ``1 changes: _61457_
       (removed)``, the tie cell of trace bit 24, which the exception list did not name
   * - 1b271b5
     - the exception names it. The tree stage's comment had changed, so every level ran again
       from the tree stage, and all six final DEFs came out byte-equal to the first ones. Then the
       sign-off of the other five levels
     - ECO, 1.2 GHz, compact and metal-only ECO SIGNOFF PASS. The low-power level's own clock
       check FAIL: ``clk insertion 369.2 ps late-derated (limit 350)``
   * - e3a9cc0
     - SLVT clock buffers at the low-power level, its layout and sign-off
     - SIGNOFF PASS
   * - 1b271b5 and e3a9cc0
     - ``make handoff-LEVEL`` and ``make handoff-view-check-level`` for each level
     - passed

.. code-block:: text

   SIGNOFF PASS jeannette_bin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jeannette_bin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jeannette_bin_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jeannette_bin_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jeannette_bin_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jeannette_bin_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS: 430 pin positions and 375 LEF pins equal the frozen level's

The record check is not applicable in a recording run. No run with ``--release``, which compares
the figures with the record, was made on these layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - frozen
     - ECO
     - 1.2 GHz
     - compact
     - metal-only ECO
     - low power
   * - setup / hold, ps
     - +44.4 / +7.3
     - +44.1 / +7.8
     - +35.7 / +4.3
     - +77.5 / +8.3
     - +1.0 / +8.3
     - +61.3 / +10.9
   * - power / logic power, mW
     - 64.09 / 15.75
     - 64.04 / 15.71
     - 76.57 / 19.02
     - 64.00 / 15.66
     - 64.00 / 15.66
     - 54.80 / 6.47
   * - static IR drop
     - 1.20%
     - 1.20%
     - 1.43%
     - 1.28%
     - 1.28%
     - 1.16%
   * - ``clk`` insertion late-derated, skew, ps
     - 328.7, 30.3
     - 329.1, 28.2
     - 316.9, 34.2
     - 322.4, 37.9
     - 322.4, 37.9
     - 326.0, 57.7
   * - SLVT
     - 3.7%
     - 3.7%
     - 14.2%
     - 4.8%
     - 4.8%
     - 4.5%
   * - cells, synthesized / placed
     - 37,849 / 49,504
     - 38,252 / 49,735
     - 38,429 / 53,117
     - 38,252 / 50,658
     - 38,065 / 50,658
     - 35,512 / 48,942
   * - standard-cell area, um2
     - 8215
     - 8238
     - 8452
     - 8283
     - 8283
     - 7881
   * - mutants caught
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
     - 29 / 30, 19 / 20

The worst setup paths are the event counters' carry at every 1.0 GHz level. At the metal-only
ECO it starts at ``u_input.event_stalled``, whose output now also drives the AOI22 taken in
island 03. That load costs the path 76 ps against the compact base. The ECO level added 240
cells, removed 9 and rerouted 426 nets (goals 300, 9 and 500). The metal-only ECO took four
spare cells (``spare_02_inv_2``, ``spare_02_nor2_1``, ``spare_03_aoi22_1``, ``spare_03_nand2_1``)
and rerouted 15 nets (goal 20), with none added, removed, moved or resized. At the low-power
level 596 clock gates have a worst enable slack of 197.2 ps (``make lowpower-gates``).

Own checks and hand-off
-----------------------

Every level passed its floorplan, scan shift, four-state reset, latency, threshold-voltage and
clock checks. The hand-off compared the project's and the hand-off constraints' port slack of
each level at SS and FF in both modes, 24 comparisons with a largest difference of 0.000 ps, and
the view check passed 36 of 36 comparisons at the slow, typical and fast corners. The low-power
level's pins equal the frozen level's. ``make clock-rules`` on the six final DEFs is given in
the specification's section Clock tree.
