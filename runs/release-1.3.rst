Release 1.3
===========

The release run built commit cb22cac from a clean clone with an empty build folder and ran
``make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release``, which takes all five levels
from synthesis to GDS, runs the own checks of each level and the whole sign-off of each with the
release bars, then writes the hand-off of every level and compares each level's timing views
with its block. It took 78 minutes (4,673 s) and ended with exit status 0. Later commits change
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
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hand-off eco: pins and pin order against the frozen level
   PASS: 430 pin positions and 375 LEF pins equal the frozen level's
   hand-off 1200mhz: pins and pin order against the frozen level
   PASS: 430 pin positions and 375 LEF pins equal the frozen level's
   hand-off compact: pins and pin order against the frozen level
   PASS: 373 pins on the frozen edges in the frozen order
   hand-off metal_eco: pins and pin order against the compact level
   PASS: 424 pin positions and 375 LEF pins equal the compact level's

The record check compared each level's figures with runs/signoff.csv: the frozen and ECO levels
with the rows of release 1.0's runs, the grade with those of run grade-signoff, the compact
level with those of run compact-spares-signoff and the metal-only ECO with those of run
metal-eco-signoff. The frozen, ECO and grade levels were placed again, because the placement
script gained the spare-cell step that only the compact level runs, and their figures equal the
records. Every own check passed at every level:

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - ECO
     - 1.2 GHz grade
     - compact
     - metal-only ECO
   * - floorplan
     - 0 misses
     - 0 misses, SRAMs as frozen
     - 0 misses, SRAMs as frozen
     - 0 misses, 36 islands of 16 cells, 19.359 um to the farthest cell
     - 0 misses, 36 islands complete in the final layout
   * - ``clk`` insertion late-derated, plain, skew
     - 345.3, 328.9, 29.6 ps
     - 345.5, 329.1, 28.4 ps
     - 343.7, 327.3, 31.7 ps
     - 342.2, 325.9, 48.0 ps
     - 342.2, 325.9, 48.0 ps
   * - ``axi_clk`` insertion late-derated, skew
     - 335.8, 15.7 ps
     - 338.0, 15.9 ps
     - 341.4, 7.3 ps
     - 321.6, 12.6 ps
     - 321.7, 12.6 ps
   * - scan shift, four-state reset, append latency
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
   * - SLVT share of the final netlist
     - 5.3%
     - 5.2%
     - 17.5%
     - 5.5%
     - 5.5%

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - figure
     - frozen
     - ECO
     - 1.2 GHz grade
     - compact
     - metal-only ECO
   * - setup slack, SS
     - +86.9 ps
     - +86.6 ps
     - +34.4 ps
     - +52.2 ps
     - +40.4 ps
   * - hold slack, FF
     - +7.0 ps
     - +7.0 ps
     - +4.9 ps
     - +7.1 ps
     - +7.2 ps
   * - power (estimate)
     - 64.2 mW
     - 64.1 mW
     - 76.3 mW
     - 64.1 mW
     - 64.1 mW
   * - static IR drop (estimate)
     - 1.21%
     - 1.21%
     - 1.43%
     - 1.28%
     - 1.28%
   * - placed cells
     - 49,627
     - 49,858
     - 53,605
     - 51,725 (576 spare)
     - 51,725 (576 spare)

The hand-off wrote the five folders in build/handoff, each with its constraints per mode and
corner. The project's and the hand-off constraints gave equal port slack at the slow and the fast
corner in all 20 comparisons (largest difference 0.000 ps). The compact and metal-only ECO folders
list their 576 spare cells, three of them taken at the metal-only ECO. The view check compared the
slow and fast views of every level with the block, both for the ports on ``clk`` and for the
register interface, and all 20 comparisons passed. The typical views are written but not
compared.
