Release 1.4
===========

The release run built commit 399a821 from a clean clone with an empty build folder and ran
``make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release``, which takes all six levels
from synthesis to GDS, runs the own checks of each level and the whole sign-off of each with the
release bars, then writes the hand-off of every level and compares each level's timing views
with its block at the slow, typical and fast corners. It ran on 8 of the machine's 15 cores,
beside CI on 7 for its first 13 minutes, took 147 minutes (8,837 s) and ended with exit status
0. Later commits change documents, the port comparison and CI, none of them a level's build.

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
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jeannette_bin_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hand-off lowpower: pins and pin order against the frozen level
   PASS: 430 pin positions and 375 LEF pins equal the frozen level's

The record check compared each level's figures with runs/signoff.csv. The flow's tree stage,
its settings and the synthesis script had changed for the low-power level, with the released
values as defaults. The five released levels' figures equal their records, and the low-power level's equal those of run lowpower-signoff. Its final DEF is
the same file as in that run (sha256 46ab663d).

.. list-table:: Own checks and sign-off figures of the run
   :header-rows: 1

   * - item
     - frozen
     - ECO
     - 1.2 GHz
     - compact
     - metal-only ECO
     - low power
   * - setup / hold slack, ps
     - +86.9 / +7.0
     - +86.6 / +7.0
     - +34.4 / +4.9
     - +52.2 / +7.1
     - +40.4 / +7.2
     - +27.8 / +8.7
   * - power / logic power, mW
     - 64.15 / 15.82
     - 64.11 / 15.78
     - 76.33 / 18.79
     - 64.11 / 15.78
     - 64.11 / 15.78
     - 54.47 / 6.14
   * - static IR drop
     - 1.21%
     - 1.21%
     - 1.43%
     - 1.28%
     - 1.28%
     - 1.16%
   * - ``clk`` insertion late-derated, skew, ps
     - 345.3, 29.6
     - 345.5, 28.4
     - 343.7, 31.7
     - 342.2, 48.0
     - 342.2, 48.0
     - 346.0, 58.0
   * - ``axi_clk`` insertion late-derated, skew, ps
     - 335.8, 15.7
     - 338.0, 15.9
     - 341.4, 7.3
     - 321.6, 12.6
     - 321.7, 12.6
     - 321.8, 16.2
   * - SLVT share of the final netlist
     - 5.3%
     - 5.2%
     - 17.5%
     - 5.5%
     - 5.5%
     - 3.3%

At every level the floorplan check had 0 misses, scan shift passed through the eight chains,
the four-state reset check passed on both netlists and the append latency was 7 edges.

Hand-off
--------

All six levels were written to ``build/handoff``. The 24 comparisons of port slack between the
project's and the hand-off constraints (four a level: both modes at the slow and fast corners)
gave 0.000 ps of difference. The ECO, grade and low-power levels' 430 pin positions and 375 LEF
pins equal the frozen level's, the compact level keeps the frozen edges and order of its 373
pins, and the metal-only ECO's 424 positions and 375 LEF pins equal the compact level's. The
view check passed 36 of 36 comparisons, both port sets of each level at the slow, typical and
fast corners. At the low-power level the ports on ``clk`` agreed within 0.6 ps.

Not run here: CI (run ci-1.4, separately on commit f1cf2c0) and the port comparison, which CI
runs.
