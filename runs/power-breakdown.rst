Power breakdown at the ECO level
================================

This run splits the ECO level's power on the locked workload into its parts and its units. It
reads the sign-off power check of the release run (run release-1.3, level ``jeannette_bin_eco``,
commit cb22cac): the report's power figures, the per-instance table and the final netlist that
the check simulated. ``scripts/power_breakdown.py`` sums the instances by unit
(``make power-breakdown-eco`` after a sign-off of the level). A second sign-off power check of the
same database (``--only power``) gave the same 64.111 mW.

Parts
-----

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - total (``power_mw``)
     - 64.11
   * - SRAM macros (``macro_power_mw``)
     - 48.33
   * - logic, total less macros
     - 15.78
   * - clock (tree buffers 6.39, 1,359 clock gates 0.75)
     - 7.14
   * - sequential
     - 8.09
   * - combinational
     - 0.54
   * - internal, of the total
     - 53.88
   * - switching, of the total
     - 4.91
   * - leakage, of the total
     - 2.11

The macros' 48.33 mW are the Liberty view's 45.13 mW and the limits' 0.2 mW for each of the 16
SRAMs. Combinational logic is small because the workload's data change in few cycles and the
cells are small.

Registers by clock
------------------

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mW
   * - behind a clock gate
     - 7,465
     - 0.54
   * - on the free-running clock
     - 6,308
     - 7.55

A register on the free-running clock takes about 1.2 uW in its clock pin alone, and its share of
the leaf net about 0.45 uW more. A gated register takes 0.07 uW on average. By the cell names that
synthesis gives, about 3,800 of the registers that take over 0.9 uW load on every cycle in the RTL
(no enable), about 2,000 have an enable under a synchronous clear, which synthesis does not gate,
and about 560 have a clear and no enable.

By unit
-------

A tree buffer's power is shared among its direct loads, each counted for the unit that it clocks.
A clock gate counts for the unit of most of its registers. Combinational cells carry no unit in
the flat netlist and are all counted at the top level.

.. list-table::
   :header-rows: 1

   * - unit (four groups summed)
     - clock tree
     - clock gates
     - registers
     - total
     - registers
   * - group core
     - 1.39
     - 0.09
     - 2.58
     - 4.06
     - 2,988
   * - pool banks
     - 0.53
     - 0.00
     - 1.34
     - 1.87
     - 1,104
   * - list banks
     - 0.51
     - 0.00
     - 1.35
     - 1.86
     - 1,104
   * - split engines
     - 0.79
     - 0.16
     - 0.75
     - 1.71
     - 2,416
   * - hold queues
     - 0.92
     - 0.27
     - 0.14
     - 1.33
     - 3,456
   * - top level (with all combinational logic, 0.54)
     - 0.19
     - 0.00
     - 0.50
     - 1.23
     - 412
   * - drain
     - 0.50
     - 0.15
     - 0.47
     - 1.10
     - 1,252
   * - clock trunk
     - 0.72
     - 0.00
     - 0.00
     - 0.72
     - 0
   * - stepper, counters, setup, input, registers, trace, resets, divider
     - 0.54
     - 0.09
     - 0.97
     - 1.60
     - 1,041
   * - SRAM clock pins and unloaded tree cells
     - 0.31
     - 0.00
     - 0.00
     - 0.31
     - 0

The largest register groups on the free-running clock, with the four groups summed, are the
per-tile counts (640 bits, 0.75 mW) and the pool's sub-bin counts (640, 0.74 mW), the SRAM
wrappers' read output and write data registers (512 bits each in list and pool banks, 0.61 mW
each), the split engines' pool write data, the broadcast record, the event counters, the list
request record and the tile modes (256 bits, about 0.31 mW each).

What follows
------------

- Registers on the free-running clock are the largest part (7.55 mW of 15.78). Giving the data
  registers a load enable from their valid bit, and the clear a place inside the enable, moves
  them behind gates, and takes their leaf nets off the tree as well.
- Each gate costs about 1.0 uW on every cycle (0.55 uW in the cell and its share of the leaf
  net), against 1.65 uW for a register clocked every cycle. Two bits that idle half the time pay
  for a gate, so the minimum bank width is 2. Today's gates drive at most 6 bits, so 1,359 of them
  cost about 1.4 mW. A bank of up to 64 bits, one record word, behind one gate cuts their number.
- The clock trunk takes 0.72 mW. A designed trunk could save part of that at most, and is judged
  after the gating, when the tree has fewer sinks.
- The SRAM's input pins count in the macros' part, so holding their address and write data saves
  power outside the logic figure.
