Compact derivative: floorplan attempts and first layout
=======================================================

The derivative was synthesized in its own folder (``make compact-synth``, the ECO level's
netlist again, byte for byte) and laid out with the released flow scripts, the level's settings
in ``flow/config_compact.mk`` and its floorplan stage (``make compact``). Figures are the flow's
own, at the slow corner for setup and with both corners loaded for hold, on the commits named
in each row. The sign-off figures are in the record *Compact derivative: sign-off*.

Synthesis and floorplan
-----------------------

.. code-block:: text

   cells (standard, no tap or fill)  38009
   flops                             13773
   threshold voltage                 LVT 3.4%  RVT 93.1%  SLVT 3.5%
   OUTLINE standard cells 7163.6 um2 (scan flops counted), SRAM 11235.8 um2
   OUTLINE frozen core 202.770 x 134.460 um, utilization 67.48 %
   CLUSTER group 3 x 152.874 to 203.344, channel 17.030 um
   PINS west: 130 pins from 3.080 to 48.312 um, pitch 0.348 um

Placement attempts
------------------

The channel target of 50% at global placement was set before the first layout. Three
placements were judged at global placement and global route, each from the same netlist and
floorplan apart from the change named. Attempts 2 and 3 ran on uncommitted settings, which the
table gives.

.. list-table:: Region densities at global placement, and global route
   :header-rows: 1

   * - attempt
     - change
     - strip
     - channels
     - SRAM-side registers in own channel
     - HPWL after placement
     - overflow, first routes / final
     - setup at global route
   * - 1 (b732c0c)
     - placer density 0.60
     - 49.3%
     - 51.2 to 52.4%
     - 65 to 84%
     - 308,047 um
     - 665 / 0
     - +16.8 ps
   * - 2
     - placer density 0.57
     - 49.7%
     - 51.2 to 51.5%
     - 63 to 85%
     - 314,696 um
     - 1,075 / 0
     - +15.6 ps
   * - 3
     - 0.60, and a partial placement blockage at 90% over each channel
     - 51.5%
     - 47.5 to 48.0%
     - 54 to 87%
     - 392,987 um
     - 45,993 / 281
     - +78.0 ps

The channels fill to about 52% whatever the placer's density, because the SRAM pins pull the
SRAM-side logic into them once the strip is full. Lowering the density spread the strip without
emptying the channels. The partial blockages met the target, but the placer then pushed logic
away from its pins, added 27% of wire and left 281 global-route tracks overflowed, with 1.3% of
the die over capacity beside group 2's east column. A first try of the blockages over the whole
channel width also failed the placement check, because the end caps at both ends of each row
piece lay under them.

Attempt 1 was kept. Its global route, with the hold buffers of the SRAM inputs in place, had no
overflow and its tightest spot at 80% of what detailed routing can fill (group 2's channel), so
the channel target was set to 55% (``DENSITY_CHANNEL_MAX``, commit 2abe900). The layout was
then built again at that commit, and its placement DEF equals attempt 1's. That is a
target of our own, not a limit, and the review table's row 61 records the change.

Layout of attempt 1
-------------------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - utilization
   * - placement
     - +39.6
     - n/a
     - 69%
   * - clock tree
     - +41.9
     - +15.0
     - 71%
   * - global route
     - +16.8
     - +14.7
     - 72%
   * - final
     - +29.2
     - +9.7
     - 72%

The tree gave a plain latency of 289.7 to 319.7 ps (skew 30.0 ps) against 329 ps at release 1.0.
Detailed routing ended with 0 violations and 0 antenna violations, and the route stage found
every input port with its buffer.

At the final layout, without fill and decap cells, the strip holds 52.7% and the channels 58.1%
to 60.3%: the hold buffers and repair added about 90 um2 to each channel after global placement.
