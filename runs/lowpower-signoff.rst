Low-power level sign-off
========================

The low-power level was laid out from its synthesis to GDS at eight threads (``make lowpower``,
build folder ``build/lowpower``) and signed off with ``--record``. The layout was built from the
sources of commit b30cde1; the floorplan check's utilization setting was committed after the
layout, and a rebuild gave the same final DEF (sha256 46ab663d). A first whole run on the same
DEF failed only the record check, which has no row until a run records one.

::

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS jeannette_bin_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=54.469 ... setup_slack_ns=0.027842 hold_slack_ns=0.008738 ... logic_power_mw=6.135

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - ECO level (release-1.3)
     - low-power level
   * - logic power (``power_mw - macro_power_mw``), limit 14.2 mW
     - 15.78 mW
     - 6.14 mW
   * - power on the workload, SRAMs
     - 64.11 mW, 48.33 mW
     - 54.47 mW, 48.33 mW
   * - clock, sequential, combinational
     - 7.14, 8.09, 0.54 mW
     - 3.25, 2.44, 0.45 mW
   * - leakage
     - 2.11 mW
     - 2.10 mW
   * - registers on the free-running clock
     - 6,308 (7.55 mW)
     - 1,098 (1.36 mW)
   * - clock gates
     - 1,359
     - 596
   * - setup slack, SS
     - +86.6 ps
     - +27.8 ps, event counter carry into ``u_counters.counters[159]``
   * - hold slack, FF
     - +7.0 ps
     - +8.7 ps, ``prim_data[123]`` into ``u_input.skid_data``
   * - gate enables, worst setup slack at SS
     - not listed
     - +236.6 ps, 596 gates (``make lowpower-gates``)
   * - ``clk`` insertion late-derated (plain), skew
     - 345.5 (329.1), 28.4 ps
     - 346.0 (329.5), 58.0 ps
   * - ``axi_clk`` insertion late-derated, skew
     - 338.0, 15.9 ps
     - 321.8, 16.2 ps
   * - static IR drop, VDD / VSS (estimate)
     - 1.21%
     - 1.08% / 1.16%
   * - SLVT share
     - 5.2%
     - 3.3%
   * - cells, synthesized / placed
     - 38,009 / 49,858
     - 35,322 / 50,421
   * - sustained rate, append latency
     - 0.768, 7
     - 0.768, 7
   * - mutants caught, all / control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - lines / branches covered
     - 99.8% / 99.8%
     - 99.8% / 99.8%

The own checks passed on the final database: scan shift through the eight chains (13,790 scan
flops), the four-state reset check on the synthesized and final netlists, append latency (7
edges), the SLVT share, the floorplan check (SRAMs as frozen, 53.04% against the level's 53.0%)
and the clock check. The logic power by unit is in ``make power-breakdown-lowpower``; its
largest parts are the group cores' tree share and registers (1.66 mW), the split engines
(0.70 mW) and the drain (0.68 mW).

Notes
-----

- Setup slack fell from +86.6 ps to +27.8 ps. The worst path is the event counters' carry,
  which synthesis built as a ripple of OR gates behind the counter's new clear-or-event enable.
  It is met and was not changed.
- Two sign-off mutants survived. Mutant 15 moves one of group 0's sub-bin count writes to the
  slot four higher. Mutant 96 inverts the reset in the event counters' load enable, so a core
  reset no longer clears a counter that sees no event. The locked bench cannot change, so the
  better tests for them belong to the port comparison.
- ``clk`` insertion keeps 4.0 ps in hand, about as at the ECO level. The SRAMs are now the
  earliest sinks, which makes the skew 58.0 ps.
- The SRAMs' part did not move: holding the address and write data saved nothing measurable in
  the macro figure.
