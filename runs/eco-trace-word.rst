Second trace word: patch and bench
==================================

The late change is ``eco/trace_group.patch``, applied by ``make eco-src`` to a copy of the
frozen sources in ``build/eco/src``. It adds the ``trace_spare`` register, the groups'
``trace_state`` words, the trace multiplexer input and the bench file
``tb/trace_second_word.svh``. The bench hunks in the frozen files are one line each. The model
is unchanged, because the per-tile append counts that it already gives the bench fix each
group's pool use.

Bench checks
------------

The sign-off bench sees only the ports, so it checks the second word by the rules of
*Jeannette-BIN interface*, section Late change: second trace word. The checks follow the
second bit list, in which the hold-queue free count and the pool slot flags are traced in full.

* At rest, in every group: the bits that rest fixes (zero bits ``7E01_1AF1``, one bits
  ``01FE_6000`` at HOLD_DEPTH 12), and the split slot against the model's count of split tiles
  after passes without a flush.
* While the split passes run again with one group's second word traced per pass, every cycle:
  no unknown bit, the free count at most HOLD_DEPTH, entry 1 valid only with the free count
  below HOLD_DEPTH, the slot flags taken from slot 0 up and never more than the pass's split
  count, and the active split's slot flagged taken.
* At the flush drain of each overflow pass whose only first cause is a full pool in one group,
  in that group: the split engine idle in slot 7 and no slot free.
* The switching cycle: up to 16 TRACE_SELECT switches at rest, each word two edges after the
  one that raises ``s_axi_bvalid`` showing the new selection and the word before it the old
  one. A switch whose two words are equal is skipped and not counted.
* The resets, in the workload run at rest with the second word of group 2 selected. An AXI
  reset alone: the words at ``clk`` edges A1 + 1 and A1 + 2 unchanged and zero at A1 + 3,
  zero for 40 cycles after the reset with a CONTROL write among them, and the word back two
  edges after TRACE_SELECT is written. Then a core reset alone: every word zero from the
  release up to the one before E5, and the word at E5 non-zero with the rest bits.

The previous bit list had the stage valid flag and slot bits of the pool bank 1 address, which
the traffic rules used. Those rules were replaced by the free count and slot flag rules.

The wrapper ``eco/trace_state_monitor.sv`` (``make eco-trace-monitor``) runs the patched bench
and compares every trace word with the group registers named in ``eco/trace_bits.txt``, and
``trace_spare`` with the register file's field one edge earlier. It reaches inside the design,
so it stands outside sign-off.

Results
-------

``make eco-bench`` (``signoff run signoff/jeannette_bin_eco.toml --only design,bench`` into
``build/signoff/eco-bench``) on the patch of the second bit list:

.. code-block:: text

   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        13 of 13 items passed, 344 s
   figures: bench_sustained_rate=0.768 bench_cycles=14606

The first bit list gave the same verdict and figures with a scratch configuration (design 14
of 14 in 9 s, bench 13 of 13 in 326 s). The frozen bench on the frozen design was not rerun
for this revision, because the patch touches neither.

.. list-table:: ``make eco-trace-monitor``
   :header-rows: 1

   * - run
     - bench and monitor
     - words compared, first list
     - words compared, second list
     - of them second words, second list
   * - ``test=split``
     - pass
     - 5,732
     - 5,732
     - 2,836
   * - ``test=overflow``
     - pass
     - 14,934
     - 14,934
     - 4,374
   * - ``test=workload``
     - pass
     - 19,458
     - 19,720
     - 4,351
   * - ``test=axi``
     - pass
     - 2,214
     - 2,214
     - 38
   * - other six runs
     - pass
     - 2,672 to 17,598
     - 2,672 to 17,598
     - 0

The workload run compares 262 more words, from the reset checks. In the split, overflow and
workload runs the switch was timed 16, 14 and 15 times with either list, and the per-cycle
rules held over 2,144, 3,877 and 3,805 cycles of traffic.

Four-state view after power-up
------------------------------

We ran the four-state reset check's testbench (``tests/xreset/xreset_tb.sv``, in a local copy
that prints ``trace_data`` at its end) on the patched RTL with the four-state simulator. Its
sequence writes TRACE_SELECT = 0x111, so the second word of group 1 is on the port, with no
traffic since power-up:

.. code-block:: text

   XVIEW trace_data xxxx000111111110x110000xxx00xxx0
   findings 0

Bits 31:28 (pool bank 1 address), 15 (``stage_token``), 8:6 (split engine pool write address)
and 3:1 (split slot) are unknown, as the interface's bit table gives for registers without a
reset. Every bit with a reset shows its reset value: free count 12 and all slot flags set. The
check watches only control outputs and found nothing. The check itself was not run on the ECO
netlist here, since the ECO layout is built elsewhere.

Mutated patches
---------------

Each mutant is the patched RTL of the second bit list with one change, built with the patched
bench and run with the simulator in a scratch folder.

.. list-table::
   :header-rows: 1

   * - mutant
     - split
     - overflow
     - workload
   * - ``slot_free[0]`` and ``tile_mode[11][0]`` swapped in ``trace_state``
     - fail (rest bits)
     - fail (rest bits)
     - fail (rest bits)
   * - slot flags reversed in ``trace_state``
     - fail (flags not from slot 0 up)
     - fail (flags not from slot 0 up)
     - fail (flags not from slot 0 up)
   * - SPARE delayed by one more register in ``binner_trace``
     - fail (switch cycle)
     - fail (switch cycle)
     - fail (switch cycle)
   * - split slot bits reversed
     - fail (slot at rest)
     - fail (split slot flagged free)
     - fail (slot at rest)
   * - ``state[0]`` in place of ``state[group]``
     - fail (slot at rest)
     - fail (flush drain)
     - fail (slot at rest)
   * - ``trace_enable`` loaded without the control mask
     - pass
     - pass
     - fail (reset cycles)

The reversed split slot, which the overflow run missed with the first list, now fails there,
because the active split's slot must be flagged taken. The unmasked enable passes the split
and overflow runs, which have no reset, and it also passes the frozen bench's ``test=resets``
run, whose trace checks start 24 cycles after each release. Only the workload run's reset
checks catch it, with the word non-zero at clk edge 3 after an AXI reset and from E1 on after
a core reset.

Weaknesses
----------

* The sign-off bench cannot check most bits of the second word one by one. The pool address
  bits, the stage token, the tile mode bit and the read counts are checked only at rest or not
  at all. The monitor covers them, outside sign-off.
* The per-cycle consistency of the second word with the first is checked by the monitor only,
  since the port shows one word at a time.
* The switching cycle is checked at rest. During traffic only the monitor checks it.
* The reset checks run once, at rest, with the AXI reset asserted in one phase of
  ``s_axi_aclk``. A reset in mid-traffic with the second word selected is not checked beyond
  the frozen bench's rules for the port.
* The frozen bench does not check the trace enable's control mask, as the last mutant shows.
  The frozen bench stays as it is, and the patched workload run covers it.
* Coverage and mutants of sign-off were not run on the patched design.
