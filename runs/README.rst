Runs
====

One row per layout or sign-off run that decided something. Slacks are at the slow corner (SS)
for setup and the worst corner for hold, in ps. Area is the standard-cell area in um2, without
taps and fill. Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - first-layout
     - 5b95820 (flow scripts; RTL of that time)
     - GDS, layout checks
     - +35.0
     - 0
     - +11.2
     - 0
     - 0
     - 7185
   * - signoff-probe
     - 5b95820 (flow scripts; RTL of that time)
     - sign-off of timing, layout and decks
     - +51.8
     - 0
     - +10.3
     - 0
     - 0
     - 7185
   * - sustained-rate
     - 9f2c7bd
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-first-whole
     - 9f2c7bd (RTL)
     - whole sign-off, SIGNOFF FAIL
     - +69.6
     - 0
     - +10.9
     - 0
     - 0
     - 8113
   * - signoff-fixed
     - b53aeea
     - whole sign-off, SIGNOFF PASS
     - +86.9
     - 0
     - +7.0
     - 0
     - 0
     - 8174
   * - signoff-final
     - 99774e3 (RTL), ae919b7 and 82bc79f
     - whole sign-off, SIGNOFF PASS
     - +86.9
     - 0
     - +7.0
     - 0
     - 0
     - 8174
   * - trace-selection
     - fc8c079 (frozen RTL and bench)
     - choice of the second trace word's bits
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-trace-word
     - 46bdebf (patched RTL and bench)
     - RTL testbench of the late change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - trace-selection, required bits
     - dbd3298 (frozen RTL and bench)
     - second choice, free count and slot flags required
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-trace-word, second bit list
     - 30d010f (patched RTL and bench)
     - RTL testbench and monitor of the revised late change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - drain-pace-and-command-timing
     - e972f07 (bench of the frozen RTL)
     - RTL testbench and mutants, 30 of 30 and 20 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - clock-insertion-derate
     - 46ff6c7 (check), layout of signoff-final
     - clock insertion and skew check, SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - handoff-views
     - 29b0cd7
     - hand-off views of the frozen level
     - +70.9 (estimate)
     - not run
     - +13.1 (FF, estimate)
     - n/a
     - n/a
     - n/a
   * - eco-layout
     - 298a19a (bits dbd3298, patch 30d010f)
     - ECO stage and whole ECO sign-off, SIGNOFF PASS
     - +86.6
     - 0
     - +7.0
     - 0
     - 0
     - 8196
   * - release-1.0
     - ba2aaa1
     - both levels from a clean checkout, whole sign-off with ``--release``, SIGNOFF PASS at both
     - +86.9 / +86.6
     - 0
     - +7.0 / +7.0
     - 0
     - 0
     - 8174 / 8196
   * - grade-closure
     - 4b4e856 to f841161
     - 1.2 GHz grade: synthesis, first layout to GDS, first whole sign-off (SIGNOFF FAIL,
       electrical: the ``rst_n`` port buffer)
     - +34.4
     - 0
     - +4.9
     - 0
     - 0
     - 8458
   * - grade-signoff
     - f841161
     - 1.2 GHz grade with the port buffer step, whole sign-off with ``--record``, SIGNOFF PASS;
       hand-off
     - +34.4
     - 0
     - +4.9
     - 0
     - 0
     - 8458
   * - release-1.1
     - c9cfaed
     - all three levels from a clean checkout, whole sign-off with ``--release``, SIGNOFF PASS at
       all three
     - +86.9 / +86.6 / +34.4
     - 0
     - +7.0 / +7.0 / +4.9
     - 0
     - 0
     - 8174 / 8196 / 8458
   * - compact-closure attempt 1
     - b732c0c
     - compact derivative, placer density 0.60, to global route; kept
     - +16.8
     - 0
     - +14.7
     - 0
     - n/a
     - n/a
   * - compact-closure attempt 2
     - b732c0c with density 0.57 (not committed)
     - compact derivative, to global route
     - +15.6
     - 0
     - +15.0
     - 0
     - n/a
     - n/a
   * - compact-closure attempt 3
     - b732c0c with partial channel blockages (not committed)
     - compact derivative, to global route; 27% more wire
     - +78.0
     - 0
     - +14.3
     - 281
     - n/a
     - n/a
   * - compact-signoff
     - 2abe900
     - compact derivative, whole sign-off with ``--record``, SIGNOFF PASS; hand-off
     - +46.0
     - 0
     - +6.0
     - 0
     - 0
     - 8157
   * - release-1.2
     - 3a1bb7f
     - all four levels from a clean checkout, whole sign-off with ``--release``, SIGNOFF PASS at
       all four; hand-off and view check of every level
     - +86.9 / +86.6 / +34.4 / +46.0
     - 0
     - +7.0 / +7.0 / +4.9 / +6.0
     - 0
     - 0
     - 8174 / 8196 / 8458 / 8157
   * - compact-spares
     - 14bc430 with the spare islands (not committed)
     - compact derivative with 36 spare islands, to the final layout and the level's checks;
       flow figures, no sign-off
     - +34.7
     - 0
     - +6.3
     - 0
     - 0
     - 8345
   * - compact-spares-signoff
     - 7910e86 (layout of compact-spares)
     - compact derivative with spare islands, whole sign-off with ``--record``, SIGNOFF PASS;
       own checks in compact-spares
     - +52.2
     - 0
     - +7.1
     - 0
     - 0
     - 8345
   * - metal-eco-layout
     - scripts of f38e9bf, run before they were committed
     - metal-only ECO stage on the compact final layout to GDS, with the frozen check and the
       ECO goals of sign-off only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 8345 (cells unchanged)
   * - metal-eco-signoff
     - b9411fe (layout of metal-eco-layout)
     - metal-only ECO, own checks and whole sign-off with ``--record``, SIGNOFF PASS; 0 cells
       added, removed, moved or resized, 13 nets rerouted
     - +40.4
     - 0
     - +7.2
     - 0
     - 0
     - 8345
   * - handoff-corners
     - 7910e86, then cb22cac (layouts of compact-spares-signoff and metal-eco-signoff)
     - hand-off of the compact and metal-only ECO levels: fast-corner port slack of the one SDC per
       mode missed by up to 14.9 ps, equal at both corners with one SDC per corner
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8345
   * - release-1.3
     - cb22cac
     - all five levels from a clean checkout, whole sign-off with ``--release``, SIGNOFF PASS at
       all five; hand-off and view check of every level
     - +86.9 / +86.6 / +34.4 / +52.2 / +40.4
     - 0
     - +7.0 / +7.0 / +4.9 / +7.1 / +7.2
     - 0
     - 0
     - 8174 / 8196 / 8458 / 8345 / 8345
   * - four-state-trace-word
     - 6165088
     - four-state bench runs at the ECO and metal-only ECO levels: bits 30:28 of the second trace
       word unknown, from the unreset ``tile_slot`` read through ``stage_slot``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-breakdown
     - cb22cac (release-1.3's ECO sign-off)
     - the ECO level's logic power by part and unit: 15.78 mW, 7.55 mW in registers on the
       free-running clock
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - lowpower-closure
     - scripts of 5ce1b4e to b30cde1
     - low-power level: each measure judged at the tree stage with a power estimate, then to GDS
     - +21.3 (flow, routed)
     - 0
     - +13.4 (flow)
     - 0
     - 0 (router)
     - 8032
   * - lowpower-signoff
     - b30cde1 (layout of lowpower-closure)
     - low-power level, own checks and whole sign-off with ``--record``, SIGNOFF PASS; logic power
       6.14 mW against 14.2 mW
     - +27.8
     - 0
     - +8.7
     - 0
     - 0
     - 8032
   * - release-1.4
     - 399a821
     - all six levels from a clean checkout, whole sign-off with ``--release``, SIGNOFF PASS at
       all six; hand-off and view check of every level at three corners
     - +86.9 / +86.6 / +34.4 / +52.2 / +40.4 / +27.8
     - 0
     - +7.0 / +7.0 / +4.9 / +7.1 / +7.2 / +8.7
     - 0
     - 0
     - 8174 / 8196 / 8458 / 8345 / 8345 / 8032
   * - axi-reset-write
     - 8e0fb40
     - RTL testbench, run resets on the frozen sources before and after the register file's mend:
       3 errors, then a pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.5
     - cef5d1e, 1b271b5, e3a9cc0
     - all six levels from a clean clone, whole sign-off with ``--record``, SIGNOFF PASS at all
       six after the ECO level's frozen exception and the low-power level's SLVT clock buffers;
       hand-off and view check of every level at three corners
     - +44.4 / +44.1 / +35.7 / +77.5 / +1.0 / +61.3
     - 0
     - +7.3 / +7.8 / +4.3 / +8.3 / +8.3 / +10.9
     - 0
     - 0
     - 8215 / 8238 / 8452 / 8283 / 8283 / 7881
