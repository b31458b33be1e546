Release 1.1
===========

The release run built commit c9cfaed from a clean clone with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--release``, which takes all three levels from synthesis to GDS,
runs the own checks of each level and the whole sign-off of each with the release bars. It took
71 minutes and ended with exit status 0. Later commits change documents only.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jeannette_bin_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each level's figures with runs/signoff.csv: the frozen and ECO
levels with the rows of release 1.0's runs, the grade with those of run grade-signoff. Every
own check passed at every level:

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - ECO
     - 1.2 GHz grade
   * - floorplan
     - 0 misses
     - 0 misses, SRAMs as frozen
     - 0 misses, SRAMs as frozen
   * - ``clk`` insertion late-derated, plain, skew
     - 345.3, 328.9, 29.6 ps
     - 345.5, 329.1, 28.4 ps
     - 343.7, 327.3, 31.7 ps
   * - ``axi_clk`` insertion late-derated, skew
     - 335.8, 15.7 ps
     - 338.0, 15.9 ps
     - 341.4, 7.3 ps
   * - scan shift, four-state reset, append latency
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
     - 8 chains, 2 netlists, 7 edges
   * - SLVT share of the final netlist
     - 5.3%
     - 5.2%
     - 17.5%

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - figure
     - frozen
     - ECO
     - 1.2 GHz grade
   * - setup slack, SS
     - +86.9 ps
     - +86.6 ps
     - +34.4 ps
   * - hold slack, FF
     - +7.0 ps
     - +7.0 ps
     - +4.9 ps
   * - power, workload (estimate)
     - 64.15 mW
     - 64.11 mW
     - 76.33 mW
   * - static IR drop (estimate)
     - 1.21%
     - 1.21%
     - 1.43%
   * - synthesized / placed cells
     - 38,205 / 49,627
     - 38,009 / 49,858
     - 37,944 / 53,605

The hand-off was not part of this run. The grade's hand-off and view check ran on the same
layout in run grade-signoff, and the released levels' in release-1.0.

CI (``.ci/run``) passed on a fresh clone of commit 08b3af8 with an empty home folder: 10 steps,
the grade's lock, design and bench among them (331 s), in 23.4 minutes.
