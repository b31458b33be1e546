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

``make handoff`` builds the views from the routed database into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``jeannette_bin.gds`` (standard cells and SRAMs merged)
   * - abstract
     - ``jeannette_bin.lef``
   * - timing
     - ``jeannette_bin_slow.lib``, ``jeannette_bin_fast.lib``, one
       corner per file
   * - netlist
     - ``jeannette_bin.v``, with the scan chains
   * - parasitics
     - ``jeannette_bin.spef``
   * - constraints
     - ``jeannette_bin.func.sdc``, ``jeannette_bin.shift.sdc``
   * - pin order
     - ``jeannette_bin.pins``
   * - scan chains
     - ``jeannette_bin.scan``
   * - bump model
     - ``jeannette_bin.bumps``

The timing views are written from constraints without the driving cells, so
that the clock pin's driver is not counted into every arc. The SRAMs have
only a typical timing view, so figures that rest on it are estimates.

Constraints
===========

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
