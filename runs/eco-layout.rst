ECO layout: second trace word on the frozen database
====================================================

The late change was built by ``make eco`` on the frozen level's ``final.odb`` and signed off
with ``make signoff-eco SIGNOFF_FLAGS=--record`` on commit 298a19a, with the second bit list of
commit dbd3298 and the patch of commit 30d010f. The stage took about one minute on eight
threads. The sign-off gave::

    SIGNOFF PASS jeannette_bin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pass cells_added: 240 (at most 300)
    pass cells_removed: 9 (at most 9)
    pass nets_rerouted: 412 (at most 500)
    pass pins, pin_order, outline, placement, clock_tree: 0 changes
    note: placement: frozen.except allows 9 changes
    note: clock_tree: frozen.except allows 1 changes

The record check was not applicable because the run wrote the ECO's rows into
runs/signoff.csv. Every own check passed on the ECO's files in the same make run: floorplan
(with the macros against the frozen placement), clock insertion and skew, scan shift through
all eight chains, four-state reset on the patched synthesis and the ECO netlist, threshold
voltage and append latency.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Placed
   * - tap buffers (BUFx2), one per traced register and group
     - 128
     - beside the register
   * - OAI22 products, two per bit
     - 64
     - beside the trace register
   * - AO211 joins (bits 22:0) and OR2 joins (bits 31:23)
     - 32
     - beside the trace register
   * - select decode: NOR3, two inverters for the group, one for the active flag, four NAND3
     - 8
     - middle of the trace registers
   * - ``u_registers.trace_spare`` and its NOR2 clear
     - 2
     - beside ``trace_group[0]``
   * - repair buffers on the decode and tap nets
     - 6
     - by the placer
   * - tie cells of bits 31:23, removed
     - 9
     -

No start cell moved or changed size. Repair resized seven of the patch's own cells. Fill was
removed at the start and placed again at the end, so its cells are not counted.

Routing
-------

The incremental global route left no overflow. 392 nets were touched by the patch (234 new
and 158 start nets that gained or lost a pin), and 412 were rerouted in all. The detailed
router started from 26 violations on the new wires and ended with none::

    [INFO DRT-0199]   Number of violations = 26.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Wire length grew from 342,636 um to 353,682 um (3.2%), about as much as 128 tap nets of 90 um
each.

Timing before and after
-----------------------

From the sign-off's own timing of both levels (func mode, per endpoint):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - worst setup, SS (``u_group0.u_hold_queue.read_pointer[3]`` to ``stage_slot[0]``)
     - +86.9 ps
     - +86.6 ps
   * - worst hold, FF (SRAM write data ``u_group1.u_pool1`` wd_in[41])
     - +7.0 ps
     - +7.0 ps
   * - worst trace register setup, SS, both from ``u_core_reset.copy``
     - +202.5 ps (bit 11)
     - +95.2 ps (bit 1), through the decode
   * - worst trace register hold, FF, at D
     - +22.2 ps (bit 0)
     - +38.7 ps (bit 0)
   * - worst trace register hold, FF, at the scan input of bit 4
     - +16.0 ps
     - +16.0 ps
   * - ``clk`` insertion late-derated / plain, skew
     - 345.3 / 328.9 ps, 29.6 ps
     - 346.2 / 329.7 ps, 29.0 ps
   * - power (estimate)
     - 64.15 mW
     - 64.11 mW

Of the 443 endpoints that had less than 150 ps of setup slack at the frozen level, none lost
more than 2.7 ps. Larger losses, up to 43 ps, are on endpoints with more than 240 ps, mostly
behind the core reset, whose buffer beside the register file now also drives the decode. The
trace registers lost up to 432 ps at single endpoints, which they had in hand, and their
worst setup fell from +202.5 to +95.2 ps. In the ECO stage's own extraction
the worst trace path from a group register (group 3's ``stage_token`` to bit 15) takes 367 ps
from clock to D.

.. image:: eco_area.png
   :alt: the ECO's cells in red at the trace registers along the south edge, with tap buffers in the groups

The picture (``make eco-pictures``) shows the trace logic at the south edge, with some of the
tap buffers in the groups above it.

What was not checked
--------------------

- The ECO's own equivalence proof (``make equiv``) was not run on the ECO level; sign-off's
  equiv and rtl checks proved the ECO netlist against the patched synthesis and RTL.
- The antenna check is not applicable on this kit, as at the frozen level.
