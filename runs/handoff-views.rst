Hand-off views
==============

This run built the hand-off of the frozen level with ``make handoff-frozen`` and then
``make handoff-view-check``, with the scripts of commit 29b0cd7, on the signed-off layout in
``build/layout``. The ECO level was not built, since its layout does not exist yet.
``make handoff-eco`` stops at once with::

    No rule to make target 'build/eco/layout/final.gds', needed by 'handoff-level'.  Stop.

Cause
-----

The earlier hand-off copied the project's constraints unchanged. Their port budgets call a
helper of the sign-off installation by an absolute path to find the register at the mean clock
arrival, so chip integration could not read them. The integration notes also listed files that
the hand-off did not write (a single SPEF, the pin order, the scan chains and the bumps under
other names), and left out the typical corner that it did write.

Fix
---

Each mode's SDC is now written from a timing session of the slow corner on the extracted
layout, once the helper has run. Its budgets name the chosen register by ``-reference_pin``
and it propagates every clock itself::

    set_input_delay -clock clk -reference_pin [get_pins {u_group3.u_hold_queue.entry_record[5][13]$_DFFE_PP_/CLK}] -max 450 [get_ports {prim_valid prim_data[*]}]

The register interface's budgets count from the forwarded clock's own port and stay
``-clock s_axi_aclk``. Both files are then read in fresh sessions, each loading one corner as
sign-off does, and compared port by port with the project's constraints. Every session's log is
searched for constraints that match nothing. The scan chains are traced through the final
database and the bump points are checked against the M9 straps of their nets.

Slack at the ports
------------------

Worst setup and hold slack of each of the 375 ports, project constraints against the hand-off
files, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - largest setup difference
     - largest hold difference
     - tolerance
   * - func, slow
     - 0.000 ps
     - 0.000 ps
     - 0.5 ps
   * - func, fast
     - 5.454 ps (``list_data[12]``)
     - 4.982 ps (``list_data[73]``)
     - 10 ps
   * - shift, slow
     - 0.000 ps
     - 0.000 ps
     - 0.5 ps
   * - shift, fast
     - 5.454 ps (``list_data[12]``)
     - 4.982 ps (``list_data[73]``)
     - 10 ps

At the fast corner the helper picks ``u_drain.output_queue[487]$_DFFE_PP_/CLK``, and its clock
path shares less of the tree with some port registers. We tried three choices of the written
register before settling on the slow corner's:

.. list-table::
   :header-rows: 1

   * - register resolved with
     - slow, largest difference
     - fast, largest difference
   * - slow and fast corners loaded together
     - 10.35 ps
     - 6.04 ps
   * - slow corner alone (kept)
     - 0.000 ps
     - 5.45 ps
   * - fast corner alone
     - 7.66 ps
     - 0.000 ps

Timing views
------------

Each view was timed under a top of its own and compared with the block's layout at the same
corner, with the same constraints and every budget counted from the ``clk`` edge at the port.
The derates were left off for the view side at first. Outputs then read up to 28.7 ps better
for setup and 27.7 ps better for hold than the block at the slow corner, because the views'
clock-to-output arcs carry no OCV derate, while the inputs' setup and hold arcs do. The
register interface read up to 1,020 ps worse, since the view relates its arcs to ``clk`` and
not to the divided clock. The check therefore keeps the global derates and gives the register
interface a setup multicycle of two ``clk`` periods, as chip integration must:

.. list-table::
   :header-rows: 1

   * - corner, ports
     - largest setup difference
     - largest hold difference
     - rule
   * - slow, on ``clk``
     - 0.928 ps (``scan_out[3]``)
     - 5.374 ps (``list_ready``)
     - within 10 ps
   * - slow, register interface
     - 40.490 ps (``s_axi_rvalid``)
     - 40.184 ps (``s_axi_bvalid``)
     - view not better
   * - fast, on ``clk``
     - 0.527 ps (``list_data[70]``)
     - 0.206 ps (``prim_ready``)
     - within 10 ps
   * - fast, register interface
     - 23.256 ps (``s_axi_rvalid``)
     - 22.937 ps (``s_axi_bvalid``)
     - view not better

On the register interface the view is worse at every port, because the forwarded clock and the
registers share the tree inside the block and the view can't credit that. On the reset ports it
is better than the block by 277 ps (``rst_n``) and 297 ps (``s_axi_aresetn``) at the slow corner,
because the block bounds them without clock latency. These two ports are left out of the check.

The corner sessions printed these worst slacks for the whole block. They include the SRAM
paths, which rest on its typical-only view, so they are estimates:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - +70.87 ps
     - +37.02 ps
   * - typical
     - +206.93 ps
     - +24.34 ps
   * - fast
     - +266.86 ps
     - +13.10 ps

Scan chains and bumps
---------------------

The trace found the eight chains that the placement stage stitched, in the same order, with no
lockup latch::

    SCAN chain 0: 1955 flops, 0 lockup latches, scan_out inverted
    SCAN chain 7: 74 flops, 0 lockup latches, scan_out
    SCAN 8 chains hold all 13765 scan flops
    BUMPS VDD: 240 points on its M9 straps
    BUMPS VSS: 187 points on its M9 straps

Checks seen to fail
-------------------

- Port slack: a hand-off SDC without ``set_propagated_clock`` differed by 279.7 ps at ``clk``,
  and one with the ``prim_data`` setup budget raised from 450 to 455 ps by 5.000 ps at the
  timed ``prim_data`` bits. Both gave ``FAIL`` at 0.5 ps.
- A misspelt reference register stopped the session::

      [WARNING STA-0363] pin 'u_group3.u_hold_queue.entry_recrd[5][13]$_DFFE_PP_/CLK' not found.
      [ERROR STA-0130] set_input_delay: -reference_pin names nothing.

- Pins: an abstract and pin order with ``prim_data[0]`` moved by one track gave::

      MISS pin order differs in 1 rows, first: prim_data[0] west 1 M4 0.042 2.028 -> west 1 M4 0.042 2.244
      MISS LEF pin prim_data[0] differs in direction, use or shapes
      FAIL: 2 differences from the frozen pins

- Views: the fast view compared with the slow block gave 441 differences over 10 ps.

Not checked
-----------

- The ECO level, whose layout does not exist yet.
- The SRAMs' layout. The kit has none, so the GDS holds them as empty cells.
- The reset ports of the timing views, as said above, and the register interface of the views
  beyond the rule that they must not read better than the block.
- The views at the typical corner, which is written for power only.
