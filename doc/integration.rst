=================================
Jeannette-BIN integration notes
=================================

Jeannette-BIN is a flat ASAP7 hard block (``jeannette_bin``) with 16 SRAM
macros inside. It is delivered as a routed layout with its abstract, timing
views and constraints. The GPU carries two instances, one for each geometry
front end. Each instance has its own clock pin, resets and register
interface.

Pins
====

Every pin is on the block's edge, on the signal layers M1 to M7, with buses
placed in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - west
     - ``prim_valid``, ``prim_ready``, ``prim_data[127:0]``
     - geometry front end
   * - east
     - ``list_valid``, ``list_ready``, ``list_data[79:0]``
     - rasterizer
   * - south, west end
     - ``clk``
     - GPU clock controller
   * - south
     - ``s_axi_*``, ``s_axi_aclk``, ``trace_data[31:0]``, ``flush_req``,
       ``rst_n``, ``s_axi_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - command processor, debug, test

The pin order file of the hand-off gives each pin's edge and position. Port
directions, widths and budgets are in *Jeannette-BIN interface*, section
Ports.

Clocks
======

``clk`` is the only clock input (1.0 ns). The block divides it by two inside
and forwards the result on ``s_axi_aclk``. The AXI4-Lite master must be
clocked by ``s_axi_aclk``, or by a clock derived from it at the chip level
with the same phase. Every ``s_axi_*`` budget counts from the
``s_axi_aclk`` pin.

The block's port budgets count from the mean clock arrival at its own
registers. The chip's tree should therefore clock the registers facing this
block at about that arrival. The Liberty view's arcs count from the ``clk``
pin and include the block's insertion, so chip-level timing sees the real
figures. The insertion limits are given in *Jeannette-BIN specification*,
section Clock tree.

``s_axi_aclk`` stops low while ``rst_n`` is asserted, and the master then
pauses with it. Chip logic that must run through a core reset cannot use
``s_axi_aclk``.

Resets
======

Both resets are active low, asserted asynchronously and synchronized inside.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - core (``clk``)
     - 16 ``clk`` cycles
   * - ``s_axi_aresetn``
     - register interface (``s_axi_aclk``)
     - 8 ``s_axi_aclk`` cycles with ``rst_n`` released

At power-up both resets are asserted with ``clk`` running. ``rst_n`` is
released first, and ``s_axi_aresetn`` at least 8 ``s_axi_aclk`` cycles
later. The AXI4-Lite master should be reset by the same ``s_axi_aresetn``.
Software then sets CONTROL.ENABLE, and ``prim_ready`` rises.

A core reset alone keeps the register contents but clears the counters and
abandons a running drain. An AXI reset alone drops a transfer in flight and
clears ENABLE, while the core finishes the work already accepted.

Test
====

The block is full scan with eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. One of the chains holds the registers of the divided
clock. In shift mode ``scan_en`` and ``test_mode`` are high, every clock gate
is open, the reset synchronizers are bypassed, and every register shifts on
``clk`` at up to 100 MHz. The chain order and lengths come with the
hand-off. In functional use ``scan_en`` and ``test_mode`` must be held low.

Power
=====

The block has one supply pair, VDD and VSS, with no power domains or
switches.

- The main mesh is on M8 and M9, and M9 is the top supply layer.
- The block is designed for flip-chip bumps on a 40 um grid for each rail,
  each a 16 um pad over the M9 straps beneath it. The bump positions used in
  the analysis come with the hand-off.
- The block holds its own static IR drop within 3% per rail with that bump
  model. The chip's drop from the bumps adds to it, so the chip's share must
  be budgeted separately.
- The SRAM band along the north edge is the densest part of the block. Its
  power density is derived in *Jeannette-BIN specification*, section Power
  grid.

Hand-off
========

``make handoff`` writes the views of each level from its own routed database:
``build/handoff/frozen/`` from the signed-off layout, ``build/handoff/eco/``
from the ECO's, ``build/handoff/1200mhz/`` from the speed grade's,
``build/handoff/compact/`` from the compact derivative's,
``build/handoff/metal_eco/`` from the metal-only ECO's and
``build/handoff/lowpower/`` from the low-power level's. ``make
handoff-frozen``, ``handoff-eco``, ``handoff-1200mhz``, ``handoff-compact``,
``handoff-metal_eco`` and ``handoff-lowpower`` build one level each, and ``make
handoff-view-check`` compares each level's timing views with its block at the
slow, typical and fast corners. Every
level carries the same file names, and the two levels with spare cells add
the spare-cell list.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - File
     - Contents
   * - layout
     - ``jeannette_bin.gds``
     - standard cells merged, SRAMs as ``fakeram_256x64`` cells
   * - abstract
     - ``jeannette_bin.lef``
     - outline, signal and supply pins, obstructions
   * - timing
     - ``jeannette_bin.slow.lib``, ``jeannette_bin.typical.lib``,
       ``jeannette_bin.fast.lib``
     - one corner per file
   * - parasitics
     - ``jeannette_bin.slow.spef``, ``jeannette_bin.typical.spef``,
       ``jeannette_bin.fast.spef``
     - extracted from the routed layout
   * - netlist
     - ``jeannette_bin.v``
     - final netlist with the scan chains
   * - constraints
     - ``jeannette_bin.func.slow.sdc``, ``jeannette_bin.func.typical.sdc``,
       ``jeannette_bin.func.fast.sdc`` and the same three of ``shift``
     - the two sign-off modes, standalone, one file per corner
   * - pin order
     - ``jeannette_bin.pins``
     - pin, edge, order along the edge, layer, centre
   * - scan chains
     - ``jeannette_bin.scan``
     - chain, position, polarity, instance
   * - bumps
     - ``jeannette_bin.bumps``
     - net, layer and position of each supply feed point

The kit has no layout for its SRAM model, so the GDS holds the 16 SRAMs as
empty cells named ``fakeram_256x64``. The chip's GDS merge must fill them with
the memory's own layout.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Used for
   * - ``slow``
     - SS, 0.63 V, 100 C
     - setup and hold
   * - ``typical``
     - TT, 0.70 V, 25 C
     - power
   * - ``fast``
     - FF, 0.77 V, 0 C
     - hold

ASAP7 has one set of extraction rules, so the three SPEF files differ only in
their header. Each timing view is written in a session that loads only its own
corner, from that corner's functional constraints without the driving cells, so that the
clock pin's driver is not counted into every arc. The SRAMs have only a typical
timing view, derated by 10% at every corner, so figures that rest on it are
estimates.

Timing views
------------

The views' arcs count from the ``clk`` pin and include the block's insertion
delay. We timed every port of the views against the block's own layout at the
slow and fast corners, and from release 1.4 at the typical corner too. The figures are in the run record *Hand-off views*. The
following points matter at the chip level:

- The setup and hold arcs of the inputs carry the block's 5% OCV derates. The
  clock-to-output arcs carry none, so the chip's own 5% derates must be applied
  to the block's instance as to any other cell. With them, every port on
  ``clk`` agreed with the block within 10 ps.
- The register interface's arcs are related to ``clk``, while its registers
  run on the divided clock inside. Paths between ``s_axi_aclk`` and the block's
  ``s_axi_*`` pins need a setup multicycle of two ``clk`` periods and a hold
  multicycle of one, as ``flow/view_check.tcl`` sets them. The view then reads
  worse than the block, because it can't credit the clock path that the
  forwarded clock shares with the registers.
- The reset pins have setup arcs to ``clk`` that include the clock latency,
  while the block bounds its resets without it. The view is therefore more
  optimistic there than the block's own bound, and the reset paths must be
  judged on the block's constraints.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Contents
   * - ``func``
     - ``clk`` at 1.0 ns, ``axi_clk`` generated at the divider's clock gate
       (2.0 ns) and ``s_axi_aclk`` generated on its port. Port budgets from
       *Jeannette-BIN interface*, resets as asynchronous inputs with a
       bounded delay, ``scan_en`` and ``test_mode`` held low.
   * - ``shift``
     - every clock at 10 ns, ``scan_en`` and ``test_mode`` held high, scan
       ports at 50% of the period.

Both modes use 30 ps of setup and 8 ps of hold uncertainty and 5% OCV
derates, with 10% on the SRAMs. The flow's own constraints leave ``scan_en``
and ``test_mode`` free so that shift paths get hold repair. Integration
should use the two sign-off modes.

The port budgets count from the mean clock arrival at the block's registers.
The project's constraints find that register on the loaded layout, with a
helper of the sign-off installation, and each corner finds its own. The
hand-off files are therefore written per corner, each from a timing session of
that corner alone with extracted parasitics, after that helper has run. Each
budget then names its register by ``-reference_pin``, and the files need
nothing beyond the netlist. They also propagate every clock. Use each corner's
file with that corner's timing view. The slow corner's file timed at the fast
corner reads port slack up to 15 ps off, because the other register shares a
different part of the clock tree with each port's register (run record
*Hand-off constraints per corner*).

``make handoff`` times the project's and the hand-off constraints of each mode
in fresh sessions on the extracted layout at the slow and the fast corner, and
fails if either matches nothing or if a port's worst setup or hold slack
differs by more than 0.5 ps.

Scan chains and bumps
---------------------

``jeannette_bin.scan`` lists each chain from ``scan_in[N]`` to
``scan_out[N]`` in shift order. It is traced through the final database, and
every scan flop must be on exactly one chain. The scan flops have only an
inverted output, so each row says whether the flop holds the bit shifted in
(``true``) or its complement (``inverted``). Instance names are those of the
netlist without the Verilog escape.

``jeannette_bin.bumps`` gives the points at which the power analysis feeds
each rail, on the M9 straps under each bump. ``make handoff`` checks that every
point still lies on a strap of its own net in the level's layout.

Frozen and ECO levels
---------------------

Both levels have the same outline, pins, pin order and macro placement.
``make handoff-eco`` compares the ECO's pin order and LEF pins with the frozen
level's and fails on any difference. The chip takes one level's folder whole
and never mixes files of the two. The frozen views serve until the ECO is
signed off, and the ECO's views replace them from then on.

ECO changes
-----------

The ECO adds the second trace word (*Jeannette-BIN interface*, section Late
change: second trace word). For the chip the change is small:

- No port, pin, register address or reset value changes. TRACE_SELECT.SPARE,
  which the frozen level stores and reads back without effect, selects the
  second word on ``trace_data`` while TRACE_SELECT.ENABLE is set. Software
  that leaves SPARE at 0 sees the frozen behaviour exactly.
- ``trace_data`` stays registered on ``clk`` with the same output budget, so
  the chip's constraints on it are unchanged.
- One register is added, ``u_registers.trace_spare``. It sits in the scan
  chain right after ``u_registers.trace_group[0]``, so that chain is one flop
  longer. The ``.scan`` file of the ECO level gives the new order, and test
  programs must take it from there.

Of the hand-off files, the GDS, the netlist, the SPEF files, the scan chain
file and the Liberty views differ between the levels. The LEF, the pin order
and the bump map are the same. Each level's SDC files take the port budgets
from the register at that level's mean clock arrival, so they differ in that
register's name and in nothing else. The timing views differ only in their
arc values, since the ports are unchanged.

Integration picks a level by its folder: ``build/handoff/frozen/`` or
``build/handoff/eco/``. Both are built by ``make handoff`` from the same
commit. The chip takes the ECO's folder once it is signed off, as the README
states for each release.

Speed grade 1.2 GHz
===================

The speed grade ``jeannette_bin_1200mhz`` is the released function (the ECO
level's, with the second trace word) laid out anew for ``clk`` at 0.833 ns. It
keeps the frozen level's die, pin positions, pin order and SRAM placement, so
the chip can place either grade in the same spot with the same routing to its
pins. The hand-off compares the grade's LEF size and pins with the frozen
level's and fails on any difference.

For the chip, only the clocks and the views change:

- ``clk`` runs at 833 ps, and ``s_axi_aclk`` is forwarded at 1,666 ps. The
  AXI4-Lite master follows ``s_axi_aclk`` as before.
- Port budgets keep their values in picoseconds (450, 500 and 550 ps outside,
  1.0 ns each way on the register interface), and the test ports keep half the
  period outside. The grade's functional constraints are
  ``jeannette_bin.func.*.sdc`` in its own hand-off folder, and the shift
  constraints are the released ones.
- The timing views, netlist and SPEF are the grade's own, and must not be
  mixed with a released level's. Each SRAM is taken at 3.6 mW at 1.2 GHz.

Compact derivative
==================

The compact derivative ``jeannette_bin_compact`` is the ECO level's function
at 1.0 GHz on a smaller die. Function, clocks, modes, port budgets and
constraints are those of the ECO level, so the chip's constraints and
software do not change. What changes is the footprint.

.. list-table:: Footprint against the released levels
   :header-rows: 1

   * - Item
     - Released levels
     - Compact derivative
   * - die
     - 228.312 x 152.820 um
     - 204.930 x 136.620 um
   * - core margin
     - 1.08 um
     - 1.08 um
   * - SRAM band
     - north edge, channels of 18.0 um
     - north edge, channels of 17.03 um, 84.2 um tall
   * - west pins (130, M4)
     - 2.0 to 132.1 um
     - 3.3 to 48.2 um, pitch 0.348 um
   * - east pins (82, M4)
     - 25.2 to 150.2 um
     - 3.4 to 48.0 um, pitch 0.552 um
   * - south pins (161, M5)
     - 7.1 to 188.5 um
     - 3.7 to 201.2 um, pitch 1.235 um
   * - VDD bumps
     - 24
     - 15
   * - VSS bumps
     - 24
     - 24

Every pin keeps its edge and its place in the order along that edge, and
``clk`` stays the first pin at the west end of the south edge, so the chip's
routing to the block keeps its topology while the positions scale. The west
and east pins stand below the SRAM band, beside the logic that they serve.
No pin is on the north edge. ``make handoff-compact`` compares the level's pin
edges and order with the frozen level's and fails on any difference. Its LEF
has the smaller size, so the chip cannot swap the derivative into a released
level's spot.

The bump map follows the released rule on the smaller die: VDD and VSS each on
a 40 um grid, VDD offset by 20 um from the die's south-west corner and VSS on
the corner, each bump a 16 um pad over the M9 straps of its net. The chip's
bump plan must match ``jeannette_bin.bumps`` of the level's own folder, since
the power analysis was fed at those points.

The hand-off is written into ``build/handoff/compact/`` with the same file
names as the other levels. Its GDS, LEF, netlist, SPEF files, Liberty views,
pin order, scan chains and bump map are the level's own and must not be mixed
with those of another level. The SDC files are the released ones, written out
with the level's own reference register.

Metal-only ECO level
====================

The level ``jeannette_bin_metal_eco`` is the compact derivative with the
stall-accounting change made in the metal layers alone. It connects four
spare cells of the compact layout and reroutes 15 nets (release 1.5). Every cell, fill and
tap, the clock tree, the pins, the pin order, the outline and the bump map
are those of the compact level with spare cells, so the base masks of that
level serve both.

For the chip the change is in two registers only. INPUT_STALLS counts a stall
only while the core's view of ENABLE is set, and STATUS bit 4 (STALLED) shows
that a stall has been counted since the last COUNTER_CLEAR or core reset.
*Jeannette-BIN interface*, section Metal-only ECO: stall accounting, gives
the exact cycles. No port, address or reset value changes, and the
constraints are the compact level's. The ECO takes no flip-flop, so the scan
chains are the compact level's too.

Hand-off
--------

``make handoff-metal_eco`` writes ``build/handoff/metal_eco/`` with the file
names of the compact level, after the compact level's own folder, against
which it compares its pins. The LEF pins and the pin order must equal the
compact level's in shape and position, and the comparison fails on any
difference. The GDS, netlist, SPEF files and Liberty views are the level's
own and must not be mixed with the compact level's.

Both levels with spares also carry ``jeannette_bin.spares.csv``, one line for
every spare cell:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``cell``
     - instance name
   * - ``island``
     - island number
   * - ``master``
     - library cell
   * - ``x_um``, ``y_um``
     - placed origin of the cell
   * - ``taken_pins``
     - pins that an ECO has connected to the function, empty for a free
       cell

Spare cells
-----------

The compact layout holds 36 islands of 16 cells each, 576 cells and
62.5 um2 in all. Their mix, grid and reach are derived in *Jeannette-BIN
specification*, section Spare cells. A later metal-only change finds them by
name:

- Cells are named ``spare_<island>_<cell>_<n>`` (``spare_07_nor2_1``), and
  the island's tie nets ``spare_<island>_low`` and ``spare_<island>_high``.
  Islands are numbered row by row from the south-west corner of the strip
  below the SRAM band, then channel by channel from west to east and south
  to north.
- Every input of a spare gate or buffer, and the D input of every spare
  flop, is on its island's TIELO or TIEHI, and every spare output is open.
  NOR2 and OAI22 inputs are tied high, all others low.
- The gates, buffers and ties carry a dont-touch, which the change clears on
  the cells that it takes.
- The two spare flip-flops of each island are scan flops in the seven
  ``clk`` chains, on ungated ``clk`` leaves, with ``scan_en`` on their scan
  enable and D tied low. A flop taken keeps its place in the tree and in its
  chain. None is on ``axi_clk``.

A change takes the nearest free spare of each kind, disconnects its tie and
connects it to existing nets. Only the changed nets are routed, in a session
in which every other net is held as special wiring, and every other net's
wiring is compared with the base's. The metal-only ECO stage does exactly
this and serves as the pattern. Before a change, the island table below
shows what is free.

.. list-table:: Spare cells taken by the stall-accounting change
   :header-rows: 1

   * - Cell
     - Island
     - Drives
   * - ``spare_02_inv_2`` (INVx1)
     - 02
     - ``n_enable_stall``, the stall condition inverted, into the NOR2
   * - ``spare_02_nor2_1`` (NOR2xp67)
     - 02
     - the D input of ``u_input.event_stalled``, the stall condition AND
       ``control_enable``
   * - ``spare_03_aoi22_1`` (AOI22xp5)
     - 03
     - the D input of ``u_registers.status[4]`` (STALLED)
   * - ``spare_03_nand2_1`` (NAND2xp5)
     - 03
     - ``clear_or_reset_status``, the counter clear or core reset made again
       beside the AOI22, which the nearest tap of that net would have
       reached with about 22 um of new wire

Islands
-------

The table is written by ``make spare-table`` from the metal-only ECO's final
layout.

.. include:: spare_cells.rst

Low-power level
===============

The low-power level ``jeannette_bin_lowpower`` is the released function (the
ECO level's, with the second trace word) at 1.0 GHz with less power in its
logic: 6.47 mW on the workload against the ECO level's 15.71 mW, and 54.80 mW
in all (run release-1.5). Most of its data registers sit behind clock
gates. It keeps the frozen level's die, pin positions, pin order, SRAM placement
and bump map, so the chip can take it in place of the released block, and the
hand-off compares its LEF size and pins with the frozen level's.

For the chip, nothing at the ports changes. Every output has the ECO level's
value in every cycle, ``s_axi_rdata`` and ``s_axi_rresp`` while
``s_axi_rvalid`` is high, and both trace words read as released. The clocks,
port budgets and constraints are the released ones. The timing views, netlist
and SPEF in ``build/handoff/lowpower/`` are the level's own. Its ``clk``
insertion is 329.5 ps (346.0 ps late-derated), within 0.5 ps of the ECO
level's. Its SRAMs are clocked at 271 to 291 ps and its registers at 283 to
329 ps (median 306 ps), without derates at SS. The
supply current falls with the power, and the SRAMs are still taken at 3 mW each
for the IR check.

Make targets
============

``make signoff`` rebuilds all six levels to GDS, runs the project's own
checks on each and the whole sign-off of each. ``SIGNOFF_FLAGS=--record``
renews ``runs/signoff.csv``, and ``SIGNOFF_FLAGS=--release`` makes a release
run, which compares its figures with that file. The other targets are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make synth``, ``place``, ``cts``, ``grt``, ``route``, ``final``,
       ``gds``
     - one stage of the frozen level each, rerun when an input's content
       changes
   * - ``make eco``, ``eco-pictures``
     - the patched copy, its synthesis, the ECO layout stage and GDS, and the
       ECO's pictures
   * - ``make eco-bench``, ``eco-trace-monitor``
     - the ECO level's bench in sign-off, and the bench with the monitor that
       compares every trace word with its registers
   * - ``make trace-bits``
     - the choice of the second trace word's bits (writes
       ``eco/trace_bits.txt``)
   * - ``make check-floorplan check-clock check-scan check-xreset
       check-latency check-vt``
     - the project's own checks on the frozen level (``make eco-checks`` for
       the ECO level)
   * - ``make model``
     - the Murphi protocol models, outside CI
   * - ``make grade``, ``grade-bench``
     - the speed grade from synthesis to GDS in ``build/1200mhz``, and its
       bench in sign-off (``make grade-checks`` runs its own checks)
   * - ``make compact``, ``compact-checks``
     - the compact derivative with its spare cells from synthesis to GDS in
       ``build/compact``, and its own checks (``make compact-bumps`` rewrites
       its committed bump map)
   * - ``make metal-eco``, ``metal-eco-checks``
     - the metal-only ECO's patched copy, its synthesis, the ECO stage on the
       compact final database and GDS in ``build/metal_eco``, and its own
       checks
   * - ``make signoff-metal-eco``, ``metal-eco-ci``
     - the metal-only ECO's own checks and whole sign-off, and its lock,
       design and bench checks as in CI
   * - ``make spare-table``
     - the island table of these notes (``doc/spare_cells.rst``), from the
       metal-only ECO's final layout
   * - ``make lowpower``, ``lowpower-checks``, ``signoff-lowpower``
     - the low-power level's patched copy, its synthesis and layout to GDS in
       ``build/lowpower``, its own checks and its whole sign-off
   * - ``make lowpower-compare``, ``lowpower-compare-negative``,
       ``lowpower-compare-mutants``
     - the port comparison of the low-power and ECO RTL copies, its run on a
       copy with a held ``list_data``, and its runs on nine mutated copies,
       each of which must fail
   * - ``make lowpower-gates``, ``power-breakdown-eco``,
       ``power-breakdown-lowpower``
     - each clock gate's enable slack at SS on the low-power level's routed
       database, and a level's logic power by part and unit from its sign-off
       run
   * - ``make power-estimate ESTIMATE_DB=... ESTIMATE_ACTIVITY=...``
     - the power of any stage's database with the workload's activity and
       placement parasitics at the typical corner
   * - ``make handoff``, ``handoff-view-check``
     - the hand-off views of all six levels in ``build/handoff/frozen``,
       ``eco``, ``1200mhz``, ``compact``, ``metal_eco`` and ``lowpower``, and
       the comparison of each level's timing views with its block
   * - ``make clock-rules``
     - the routing rule of each level's clock nets, the width at which their
       M4 to M7 segments are drawn and the layers of the ``clk`` port's net,
       read from the final DEFs
   * - ``make doc-picture``, ``compact-picture``, ``metal-eco-picture``,
       ``lowpower-picture``
     - the layout picture in ``doc/``, the compact level's islands
       (``runs/compact_layout.png``), the metal-only ECO's changed nets
       (``runs/metal_eco_nets.png``) and the low-power level's layout
       (``runs/lowpower_layout.png``)

``build/`` may be a link to a folder outside the checkout. CI makes a plain
folder.

Continuous integration
======================

CI runs ``.ci/run``, which calls ``make ci``. It checks the bench cases
against their generator and then runs three groups of steps side by side:

- ``signoff run --only lock,design,bench,coverage,mutants`` on the frozen
  level.
- The ECO patch, applied once, with ``signoff run --only lock,design,bench``
  on the ECO level and on the 1.2 GHz grade and ``--only lock,design`` on the
  compact derivative, the metal-only ECO's own patched copy with ``--only
  lock,design,bench``, the low-power level's own patched copy with ``--only
  lock,design,bench`` and its port comparison (with the run that must fail),
  and ``signoff run --early`` on the synthesized netlists of the ECO level,
  the grade, the metal-only ECO and the low-power level.
- The flow of the frozen level (synthesis, placement with the floorplan,
  placement, legality, supply and constraint checks, the floorplan and
  threshold-voltage checks, the final stage, the equivalence of the placed
  netlist with the RTL and ``signoff run --early`` on the placed DEF), and
  the compact level's placement with its floorplan check and ``signoff run
  --early`` on its placed DEF. The frozen flow runs to its final stage
  because the compact level takes its pin order from the frozen final
  layout.

The bench runs once for each distinct design description. The frozen level's
bench stands for itself, and the ECO level's stands for the ECO level and the
compact derivative, which share one design description (``build/eco/src``).
The grade's bench runs at 0.833 ns, and the metal-only ECO's runs the patched
bench with its ``stalls`` run.

.. list-table:: CI time
   :header-rows: 1

   * - Run
     - Cores
     - Steps passed
     - Time
   * - ci-1.3, fresh clone of commit 6794f9e
     - 7 of the machine's 15, while a sign-off used the other 8
     - 20 of 20
     - 10.0 minutes (602 s)
   * - fresh clone of commit 97d1596, with an empty HOME
     - the same 7, with the rest of the machine idle
     - 20 of 20
     - 8.5 minutes (508 s)
   * - ci-1.4, fresh clone of commit f1cf2c0, with an empty HOME
     - 7 of the machine's 15, while the release run used 8
     - 24 of 24
     - 13.0 minutes (779 s)
   * - fresh clone of commit 047db8a, with an empty HOME
     - the same 7, with the rest of the machine idle
     - 24 of 24
     - 13.7 minutes (822 s)
   * - fresh clone of commit 33f728f, with an empty HOME
     - 7 of the machine's 15, while four layouts at 8 threads and a
       sign-off of the release 1.5 build ran beside it
     - 24 of 24
     - 30.1 minutes (1,808 s)
   * - ci-1.5, fresh clone of commit 1b271b5, with an empty HOME
     - 7 of the machine's 15, while a sign-off of the release 1.5 build ran
       beside it
     - 24 of 24
     - 23.6 minutes (1,413 s)
   * - fresh clone of commit 83c5863, with an empty HOME
     - the same 7, with the rest of the machine idle
     - 24 of 24
     - 20.1 minutes (1,205 s)
