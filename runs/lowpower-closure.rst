Low-power level closure
=======================

This run judged each measure of the power recovery at the tree stage, with a power estimate
before any routing, and then took the chosen settings to GDS. Every estimate uses the workload's
activity for that database's own netlist, from sign-off's activity step on the tree stage's DEF
(``signoff run ... --only power -D stage=...``, whose power check then stops, since an unrouted
DEF has no wires to extract), and ``make power-estimate`` on the database with placement
parasitics at the typical corner. The same estimate on the ECO level's final database gives
16.09 mW of logic, where sign-off gives 15.78 mW, so it reads about 2% high.

Measures
--------

.. list-table::
   :header-rows: 1

   * - step
     - gates
     - logic power, estimate
     - ``clk`` insertion at the tree stage, late-derated
     - taken
   * - ECO level (final database)
     - 1,359
     - 16.09 mW
     - 345.5 ps routed
     - released
   * - load enables, gate banks as released (at most 6 bits)
     - 2,312
     - 10.02 mW
     - not measured (tree stage 312.8 to 349.2 ps)
     - yes
   * - banks of 2 to 64 bits
     - 595
     - 6.39 mW
     - 383.7 ps
     - yes
   * - SRAM buffers one tree level up
     - 595
     - 6.40 mW
     - 368.1 ps
     - yes
   * - leaf clusters of 32 within 60 um, in place of 24 within 40 um
     - 595
     - 6.27 mW
     - 391.4 ps
     - no
   * - SRAM buffers on any leaf, gate leaves too
     - 595
     - not estimated
     - 379.2 ps, skew 130.8 ps
     - no
   * - banks of at most 24 bits
     - 855
     - 7.19 mW
     - 410.2 ps
     - no
   * - banks of at most 16 bits
     - 1,093
     - 7.50 mW
     - 388.7 ps
     - no

The insertion figures come from the own clock check on the tree stage's database with placement
parasitics. On the frozen level the same check read 375.0 ps at the tree stage and 345.3 ps
routed, so a figure under about 378 ps at the tree stage meets the 350 ps limit once routed.

Cause and fix
-------------

- Load enables took 6 mW off, and gate banks of up to 64 bits took 3.6 mW more, because each
  of the 1,700 gates that they removed cost about 1 uW on every cycle, in the cell and on the
  leaf net.
- With the wide banks the tree's latest sinks were the SRAMs, at up to 365 ps plain. With most
  registers behind gates, the nearest leaf that clocks registers lies 15 to 45 um from each SRAM,
  and the SRAM's buffer hung on that leaf's parent net with a long wire. One level higher, the
  SRAMs come in early, and insertion fell by 15.6 ps at the tree stage. Hanging them on the
  nearer leaves that clock gates did not help, because the tree reaches gates early on purpose:
  the SRAMs then came 130 ps before the latest register.
- Larger clusters saved 0.13 mW but made the tree 23 ps slower. Smaller banks made it slower
  too and cost more gates (7.19 and 7.50 mW). Neither was taken.
- A designed trunk from the southwest pin was not built. The trunk takes 0.31 mW of the level's
  6.14 mW (``make power-breakdown-lowpower``), so it could save a part of that at most, and the
  released tree meets insertion.

Layout
------

The chosen settings went to GDS with the released scripts. The routed database has no
overflow and no router violation, and the own clock check reads::

    PASS clk insertion 346.0 ps late-derated (limit 350), 329.5 ps without derates, earliest 271.5 ps, skew 58.0 ps (limit 80), 13736 sinks
    PASS axi_clk insertion 321.8 ps late-derated (limit 420), 306.5 ps without derates, earliest 290.3 ps, skew 16.2 ps (limit 80), 77 sinks

The floorplan check first failed on utilization, 53.04% against the released 54.0%, because the
level's netlist is smaller in the same frozen core. The level's settings now give 53.0% as its
floorplan utilization, with the derivation in the floorplan log, and a rebuild gave the same
final DEF. Not run: an estimate of the banks of at most 24 and 16 bits beyond the tree stage,
and any trunk design.
