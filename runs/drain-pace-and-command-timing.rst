Drain pace and command timing
=============================

The sign-off mutant check on the frozen RTL left two survivors, and the
testbench could not catch either of them because the interface did not fix
what they change.

::

   14,all,survived,,rtl/binner_clock_divider.sv:25: u_clock_divider.axi_first_cycle inverted
   105,control,survived,,"rtl/binner_drain.sv:380: u_drain.issue_read stuck at 0 in 'issue_read & last_of_tile', in the logic of u_drain.load"

Cause
-----

Mutant 105 loads the next tile one cycle after the last read of a tile
instead of in the same cycle, so every tile after the first starts a cycle
late. The requirements ask for one entry per cycle, but the interface gave
the drain's order and framing only, so a gap between tiles passed every
check.

Mutant 14 moves the core's command cycle to the second ``clk`` cycle of the
``axi_clk`` cycle and counts the control mask's edges from the reset release,
so commands act one cycle late and the mask lifts three cycles early. The
interface fixed neither the cycle in which FLUSH and COUNTER_CLEAR act after
the write response nor the cycle in which the mask lifts, and the bench
checked only that ``prim_ready`` stays low for three ``s_axi_aclk`` edges.

Fix
---

The RTL is frozen and stays as it is. We read the built behaviour from
``binner_drain``, ``binner_registers`` and ``binner_clock_divider`` and wrote
it into *Jeannette-BIN interface*, sections Drain pace and Command timing:

- With ``list_ready`` high, the drain looks up one tile per cycle with at
  most eight lookups open, reads one beat per cycle, holds a tile's last
  beat until the next non-empty tile (or tile 127) is known, and offers each
  beat six cycles after its read. Beats within a list, across sub-bins and
  from one tile to the next are back to back. A drain starts at least 8
  cycles after the previous drain's last beat was taken.
- FLUSH and COUNTER_CLEAR act in the ``clk`` cycle from edge B + 1 to B + 2,
  where B is the edge at which ``s_axi_bvalid`` rises. The control mask
  lifts at the fourth ``s_axi_aclk`` edge after a core reset (E4, six ``clk``
  edges after the first), and ``prim_ready`` can rise from E5.

The bench replays every drain with ``list_ready`` high against the drain
pace and compares the offer cycle of every beat. It times every FLUSH that
meets ``flush_req``, checks the COUNTER_CLEAR stall sweep at exactly B + 2,
checks the ``prim_ready`` rise after each core reset, and adds commands
answered at E3 and E4 after a core reset to the resets run.

Each new check was first run against the two mutants, applied by hand to a
copy of the RTL in a scratch build folder, with the bench built in Verilator
as sign-off builds it. Lines from those runs:

::

   ERROR axi cycle 1011: drain pace: beat 2 (tile 13) offered in drain cycle 26, expected 25
   ERROR overflow cycle 209: FLUSH answered at clk edge 207 met flush_req high at the next edge but did not lower it at edge 209
   ERROR axi cycle 2027: stall seen 2 clk edges after the COUNTER_CLEAR response edge gives INPUT_STALLS 0, expected 1
   ERROR resets cycle 640: prim_ready rises 5 clk edges after the first s_axi_aclk edge, expected 8 (ENABLE kept through a core reset)
   ERROR resets cycle 4559: FLUSH answered before the control mask lifts: register 02c reads 00000001, expected 00000000 under mask ffffffff
   ERROR resets cycle 4696: INPUT_STALLS 6 after a COUNTER_CLEAR as the control mask lifts, expected 7

With the load term stuck low, seven runs fail (all but backpressure and the
two random runs, whose drains mostly see ``list_ready`` low). With the
first-cycle flag inverted, five runs fail: axi, overflow, resets and both
random runs. The mutated copies never entered the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - drains checked for pace, ten runs
     - 0
     - 91
   * - command timings checked, ten runs
     - 0
     - 99
   * - resets run, ``clk`` cycles
     - 4,930
     - 5,266

The bench figures come from ``signoff run --only design,bench`` and the
mutant figures from ``signoff run --only mutants``, both at commit e972f07,
which adds the checks. All ten runs pass there, and the sustained rate stays at
0.768. The workload and the other runs keep their stimulus and cycle counts.

Not checked
-----------

- Drains with ``list_ready`` low at some beat are not paced, which leaves
  the backpressure run and most drains of the random runs out.
- The first beat of a drain fixes its cycle 0, so the drain's start is
  checked only against the previous drain's end.
- After a granted FLUSH, only the fall of ``flush_req`` is timed, not the
  fall of ``prim_ready``. The cycle in which ``trace_data`` leaves zero
  after a core reset is not checked.
- These runs were made in Verilator only. The team's simulator and the
  gate-level runs were not repeated for this change.
