Sign-off probe of the first layout
==================================

The timing, layout and deck checks of the sign-off command were run on the first layout
(``--only timing,layout,decks``) to find faults of the flow before the RTL settled. The
function and logic checks were not run, and the RTL has changed since, so the figures here
describe that layout only.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 232 s
   PASS  routing      6 of 6 items passed, 705 s
   PASS  power        3 of 3 items passed, 714 s
   PASS  clocks       16 of 16 items passed, 840 s
   PASS  drc          3 of 3 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1038 s
   SIGNOFF PARTIAL jeannette_bin (not signed off): 16 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +51.8 ps
   * - hold slack, func, FF
     - +10.3 ps
   * - setup slack, shift, SS
     - +4,593 ps
   * - clock latency, skew
     - 291 ps, 35.7 ps
   * - power, workload
     - 62.5 mW, of which 48.3 mW in the SRAMs
   * - static IR drop
     - 1.29% (9.0 mV)
   * - utilization
     - 57.1%

The power and IR figures rest on the SRAMs' typical-only Liberty view plus 0.2 mW each, so they
are estimates. The DRC deck noted 58,907 markers in 17 rules that stock blocks also break, which
the sign-off command does not judge.
