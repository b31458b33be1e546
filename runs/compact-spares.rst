Compact derivative: spare-cell islands
======================================

The compact level was laid out again with 36 islands of spare cells (*Jeannette-BIN
specification*, section Spare cells and a metal-only ECO). The placement stage sources
``flow/spares.tcl`` after the first global placement when ``SPARE_CELLS`` is set, which only
``flow/config_compact.mk`` does. The script finds the strip and the four channels from the core,
the SRAM halos and the hard blockages, packs each island around its grid point, legalizes, fixes
the spares and puts a dont-touch on the 504 gates, buffers and ties. The 72 spare flops hang on
``clk`` and ``scan_en``, and the stitcher takes them into the seven ``clk`` chains.

Run
---

The level was built to GDS on 14bc430 with the islands (not yet committed), with the level's
settings and 8 threads, and ``make compact-checks`` then ran every check of the level. Because
the hook changes ``flow/place.tcl``, ``make compact`` would have rebuilt the frozen layout first,
so the level's inner make call was used for the layout and ``-o compact`` for the checks.

For the "before" column the same flow ran in a scratch folder with ``SPARE_CELLS=0``. It
reproduced release 1.2 exactly (8,156.5 um2 of cells, 349,775 um of wire, +16.80 ps at global
route, +29.22 ps and +9.66 ps at the final stage, ``clk`` insertion 318.0 ps), which also shows
that the hook leaves a level without spares as it was.

.. code-block:: text

   SPARE 4 channels, 36 islands
   SPARE 576 cells, 62.5 um2, moved at most 1.296 um by legalizing, 504 kept from repair
   SCAN chain 0: 1966 flops on clk, hops 2893 um
   PASS largest distance from a standard cell to an island 19.278 um (_39108_ to island 25), at most 21 um
   PASS 36 final islands hold the whole mix of 16 cells, 576 spare cells in all
   PASS clk insertion 342.2 ps late-derated (limit 350), 325.9 ps without derates, earliest 277.9 ps,
        skew 48.0 ps (limit 80), 13784 sinks
   PASS axi_clk insertion 321.6 ps late-derated (limit 420), 306.3 ps without derates, earliest
        293.7 ps, skew 12.6 ps (limit 80), 77 sinks

Results
-------

Slacks are the flow's own, setup at SS and hold with both corners loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with islands
   * - spare cells
     - none
     - 576 in 36 islands, 62.5 um2
   * - standard-cell area, final
     - 8,156.5 um2
     - 8,345.2 um2
   * - utilization, final (taps and SRAMs counted)
     - 71.5%
     - 72.2%
   * - strip, channels at global placement
     - 49.3%, 51.2 to 52.4%
     - 49.7%, 51.5 to 52.7%
   * - strip, channels at the final stage (fill excluded)
     - 52.7%, 58.1 to 60.3%
     - 53.5%, 58.9 to 62.5%
   * - setup at placement
     - +39.6 ps
     - +40.8 ps
   * - setup, hold after the tree
     - +41.9 ps, +15.0 ps
     - +32.1 ps, +15.0 ps
   * - setup, hold at global route
     - +16.8 ps, +14.7 ps
     - +17.4 ps, +15.0 ps
   * - global route overflow, first routes and final
     - 665, 0
     - 546, 0
   * - setup, hold at the final stage
     - +29.2 ps, +9.7 ps
     - +34.7 ps, +6.3 ps
   * - wire, DRC, antenna
     - 349,776 um, 0, 0
     - 356,002 um, 0, 0
   * - tree levels, ``clk`` insertion late-derated, skew
     - 7, 318.0 ps, 32.3 ps
     - 9, 342.2 ps, 48.0 ps
   * - scan chains
     - 7 of 1,956 on ``clk``, 74 on ``axi_clk``
     - 7 of 1,966 or 1,967 on ``clk``, 74 on ``axi_clk``
   * - largest distance from a cell to an island
     - n/a
     - 19.3 um

Scan shift through all eight chains, the four-state check, the SLVT share (5.5%), the append
latency and the floorplan check with the new options passed.

The deeper tree
---------------

The islands cost what the specification expected at placement and global route, but the final
layout came out with 189 um2 more cells where the spares account for 62.5 um2, and with 24 ps
more ``clk`` insertion. Both come from the tree. The tree builder made 9 levels where it made 7
before, and its latency at the tree stage rose from 289.7 to 319.7 ps to 297.9 to 329.8 ps. The
setup repair after the tree then inserted 1,861 buffers and removed 177, against 750 and 1,977
before. The latest sink is now ``u_group2.u_list0.u_macro/clk``, whose path runs from the root
at (6, 1) through (72, 40), (33, 82), (75, 90) and (76, 123) before its leaf at (128, 113), a
detour of about 50 um. Release 1.2 reached that leaf in six stages with no such turn back.

The spare flops are not the cause. With their clock pins taken off the placed database, the tree
builder again made 9 levels (latency 301.1 to 324.8 ps). It is the timing-driven placement,
which places every register a little differently around the fixed islands, and the tree's
topology follows from it. The level still passes its limits, but ``clk`` insertion keeps
7.8 ps of the 350 ps instead of 32 ps, and hold at FF has 6.3 ps in the flow. The metal-only ECO
must therefore measure any change to the tree's wires against this margin.

Picture
-------

.. image:: compact_layout.png

The picture (``make compact-picture``, drawn later from this layout's GDS) frames and numbers
the islands, with each group's logic in its own colour and the SRAMs named.

Not run
-------

Sign-off, the equivalence check and the hand-off were not run in this record. Sign-off of
this layout followed in run compact-spares-signoff. The frozen, ECO and 1.2 GHz levels were not
rebuilt. Only the compact flow with
``SPARE_CELLS=0`` shows that the hook does nothing without the setting.

Islands
-------

Centres are those of each island's cells after legalizing, in um.

====== ================= ======= =======
island region            x       y
====== ================= ======= =======
00     strip             13.743  9.180
01     strip             39.123  9.315
02     strip             64.557  9.450
03     strip             89.667  9.180
04     strip             115.155 9.180
05     strip             140.535 9.045
06     strip             165.915 9.315
07     strip             190.971 9.315
08     strip             13.554  25.515
09     strip             39.042  25.515
10     strip             64.341  25.920
11     strip             89.559  25.650
12     strip             115.128 25.920
13     strip             140.400 25.650
14     strip             165.699 25.920
15     strip             191.268 25.785
16     strip             13.905  41.985
17     strip             39.042  41.850
18     strip             64.044  41.985
19     strip             89.640  41.985
20     strip             114.993 41.715
21     strip             140.427 41.985
22     strip             165.726 41.985
23     strip             191.160 41.850
24     group 0 channel   26.271  64.125
25     group 0 channel   26.325  93.015
26     group 0 channel   26.163  121.230
27     group 1 channel   76.842  64.395
28     group 1 channel   76.950  93.015
29     group 1 channel   76.896  121.365
30     group 2 channel   127.710 64.395
31     group 2 channel   127.548 92.745
32     group 2 channel   127.440 121.095
33     group 3 channel   178.281 64.665
34     group 3 channel   177.984 92.880
35     group 3 channel   178.065 121.095
====== ================= ======= =======
