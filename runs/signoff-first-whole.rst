First whole sign-off
====================

The first whole run of ``make signoff`` took the RTL of commit 9f2c7bd (HOLD_DEPTH 12, credit
asked of the targeted groups) through synthesis, layout and every check of the sign-off command.
The layout met timing, and the layout, deck, power and IR checks passed, but four checks failed.

.. code-block:: text

   FAIL  gatesim      0 of 20 items passed, 889 s
           fail synth/test=workload: fails from ones: BENCH FAIL (2 errors), after:
           ERROR workload cycle 0: bvalid with no write outstanding
   FAIL  rtl          5 of 6 items passed, 1407 s
           fail registers: 4048 of 13173 registers' next states differ from the RTL
           note: 600 registers of the RTL have no partner: u_group0.subbin_count[7][18], ...
   FAIL  crossings    3 of 4 items passed, 346 s
           fail reset/rst_n: rst_n to u_clock_divider.toggle: stage 1 of 2
           (u_clock_divider.toggle) must feed one flip-flop of its own clock and nothing else
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL jeannette_bin (not signed off): 25 passed; failed: gatesim, rtl, crossings, record

Diagnosis and fixes
-------------------

* gatesim: every run passed from the three random starts and failed only from all ones. The
  testbench's response monitor judged ``s_axi_bvalid`` and ``s_axi_rvalid`` at the first
  falling edge of ``s_axi_aclk``, before the AXI reset had been asserted, when the start state
  holds any response. The monitor now judges responses only after the first AXI reset.
* rtl: the sub-bin counts were an unpacked array of slots by quadrants, which the RTL reader
  named per 20-bit word (``subbin_count[7][18]``) and synthesis per element
  (``subbin_count[1][0][0]``), so 600 registers had no partner and everything they feed
  differed. The counts are now one 20-bit word per slot, named alike by both.
* crossings: synthesis built the test-mode select of the reset synchronizer,
  ``test_mode ? ~rst_n : copy``, as an OA222 with its consensus term
  ``(rst_n | copy_n)``. With ``test_mode`` held low by case analysis, the raw ``rst_n`` still
  reached the D logic of 2,500 registers, which the check reads as synchronizer first stages
  with a fan-out. The bypass is now ``copy | (test_mode & ~rst_n)``, which has no consensus
  term. In test mode the reset port still asserts the resets at once, and the copy releases
  them on the third edge. The bench's test-mode check of the divided clock's restart followed.
* record: the first run has no recorded figures to compare with. Later runs record them.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - after the fixes
   * - setup slack, SS
     - +69.6 ps
     - +86.9 ps
   * - hold slack, FF
     - +10.9 ps
     - +7.0 ps
   * - synthesized cells
     - 38,829
     - 38,205
   * - power, workload
     - 63.9 mW
     - 64.2 mW
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The second column is the run of commit b53aeea, whose figures were recorded in ``signoff.csv`` by commit 8d993fc.
