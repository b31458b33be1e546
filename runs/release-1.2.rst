Release 1.2
===========

The release run built commit 3a1bb7f from a clean clone with an empty build folder and ran
``make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release``, which takes all four levels
from synthesis to GDS, runs the own checks of each level and the whole sign-off of each with the
release bars, then writes the hand-off of every level and compares each level's timing views
with its block. It took 110 minutes (6,591 s) and ended with exit status 0. Later commits change
documents only.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hand-off eco: pins and pin order against the frozen level
   PASS: 430 pin positions and 375 LEF pins equal the frozen level's
   hand-off 1200mhz: pins and pin order against the frozen level
   PASS: 430 pin positions and 375 LEF pins equal the frozen level's
   hand-off compact: pins and pin order against the frozen level
   PASS: 373 pins on the frozen edges in the frozen order

The record check compared each level's figures with runs/signoff.csv: the frozen and ECO levels
with the rows of release 1.0's runs, the grade with those of run grade-signoff and the
derivative with those of run compact-signoff. Every own check passed at every level:

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - ECO
     - 1.2 GHz grade
     - compact
   * - floorplan
     - 0 misses
     - 0 misses, SRAMs as frozen
     - 0 misses, SRAMs as frozen
     - 0 misses, outline, pin spans and region densities
   * - ``clk`` insertion late-derated, plain, skew
     - 345.3, 328.9, 29.6 ps
     - 345.5, 329.1, 28.4 ps
     - 343.7, 327.3, 31.7 ps
     - 318.0, 302.9, 32.3 ps
   * - ``axi_clk`` insertion late-derated, skew
     - 335.8, 15.7 ps
     - 338.0, 15.9 ps
     - 341.4, 7.3 ps
     - 304.6, 9.7 ps
   * - scan shift, four-state reset, append latency
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
   * - SLVT share of the final netlist
     - 5.3%
     - 5.2%
     - 17.5%
     - 4.0%

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - figure
     - frozen
     - ECO
     - 1.2 GHz grade
     - compact
   * - setup slack, SS
     - +86.9 ps
     - +86.6 ps
     - +34.4 ps
     - +46.0 ps
   * - hold slack, FF
     - +7.0 ps
     - +7.0 ps
     - +4.9 ps
     - +6.0 ps
   * - power (estimate)
     - 64.2 mW
     - 64.1 mW
     - 76.3 mW
     - 63.8 mW
   * - static IR drop (estimate)
     - 1.21%
     - 1.21%
     - 1.43%
     - 1.28%
   * - placed cells
     - 49,627
     - 49,858
     - 53,605
     - 49,371

The hand-off wrote the four folders in build/handoff. The view check compared the slow and fast
views of every level with the block, both for the ports on ``clk`` and for the register
interface, and all 16 comparisons passed. The typical views are written but not compared.
