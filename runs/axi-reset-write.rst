AXI reset between a write's data and its response
=================================================

The testbench's resets run gained a scenario in which ``s_axi_aresetn`` falls 0.7 ns after the
``s_axi_aclk`` edge that takes both the address and the data of a FLUSH write, before the edge
that would raise ``s_axi_bvalid``. The transfer is dropped, so the FLUSH must have no effect.

Cause
-----

The register file's synchronous reset asserts at A1, the first ``s_axi_aclk`` edge after the
reset falls. A write whose address and data are held is applied at that same edge, so its
fields load before they are reset one ``axi_clk`` cycle later. The core registers of
``binner_registers`` copied the fields at ``clk`` edge A1 + 1, while ``controls_valid`` was
still 1. The FLUSH was taken and a flush drain ran. A write of ENABLE, COUNTER_CLEAR or
TRACE_SELECT acted the same way.

Fix
---

While ``axi_reset`` is high the core registers take no FLUSH or COUNTER_CLEAR, keep the trace
group and spare select, and hold ENABLE and the trace enable until ``controls_valid`` falls.
ENABLE is still cleared at A1 + 2 and the trace port is zero from A1 + 3, as the interface gives
them. ``axi_reset`` is the output of the reset synchronizer's copy stage, which ``controls_valid``
already reads, so no asynchronous signal reaches a D input. The trace group patch changes in
context only. The ECO stage builds the spare select register's next state from the same three
gates that synthesis now gives the group select (an inverter, a NAND2 and an AOI221) in place
of the NOR2 clear.

Bench, run resets, seed 1, simulator on the frozen sources:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - e9673c4 (before)
     - ``BENCH FAIL (3 errors)``
   * - 8e0fb40 (after)
     - ``BENCH PASS``, 677 primitives, 11 passes, 2 flush drains

.. code-block:: text

   ERROR resets cycle 4387: FLUSH write taken although an AXI reset came before its response
   ERROR resets cycle 4392: flush drain without a FLUSH command
   ERROR resets cycle 4791: after an AXI reset between a FLUSH write and its response: IGNORED_FLUSHES: register 02c reads 00000001, expected 00000000 under mask ffffffff

Sign-off's bench (``--only design,bench``) then passed at the frozen, ECO, metal-only ECO and
low-power levels, and failed only on the pending row of this run, which was then removed. The
grade and the compact level run the ECO level's bench in the whole sign-off of release 1.5.
