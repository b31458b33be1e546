First layout
============

The first layout took the complete RTL (33,800 cells after synthesis, 12,124 flops, 1,147
clock gates) from the floorplan to GDS with the scripts in flow/. It decided the outline and
showed that the floorplan, grid and clock plan route cleanly at 1.0 GHz.

Outline
-------

Standard cells 6,302 um2 (flops counted at the scan flop's area) and 16 SRAMs of 702 um2 give
17,538 um2. At 54% the core is 32,478 um2, which at 3:2 and on the site and row grid is
220.698 by 147.150 um. The floorplan check read 54.00%.

Placement
---------

Before setup repair at placement the worst slack was -72.8 ps, with a total of -35,311 ps, and
every failing path ended at a scan enable pin: the flow constraints time ``scan_en`` at
1 GHz with half the period outside, and the enable fans out to 12,124 flops without a tree yet.
Register-to-register paths had +57.4 ps (``u_group2.u_split_engine.job_count[3]``), and the
ports ``list_valid`` +25.5 ps and ``prim_ready`` +28.0 ps. Setup repair at placement buffers the
enable, after which the worst slack was +7.6 ps and utilization 55%.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - global route overflow
     - 0 (usage 14.85%)
   * - detailed route violations
     - 0
   * - setup, extracted, SS
     - +35.0 ps
   * - hold, extracted, FF
     - +11.2 ps
   * - utilization after repair
     - 57%
   * - SLVT share
     - 5.0% of cells
   * - ``clk`` insertion and skew, SS
     - 326.0 ps, 58.5 ps
   * - ``axi_clk`` insertion and skew, SS
     - 298.1 ps, 12.9 ps

The latest clock sinks are the pool SRAMs on the north edge, so ``clk`` insertion has 24 ps in
hand against 350 ps. The clock figures come from the flow's own check, which times the tree
without the OCV derates.

Not run here: IR drop, DRC and LVS (see the sign-off probe).
