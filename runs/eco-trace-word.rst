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
*Jeannette-BIN interface*, section Late change: second trace word:

* at rest, in every group, the bits that rest fixes, and the split slot against the model's
  count of split tiles after passes without a flush,
* while the split passes run again with one group's second word traced per pass, every cycle:
  a valid hold-queue entry only with the stage full, and split slots and pool bank 1 slots
  below the pass's slot count,
* at the flush drain of each overflow pass whose first cause is a full pool: the split engine
  idle in slot 7 and the stage full,
* the switching cycle: up to 16 TRACE_SELECT switches at rest, each word two edges after the
  one that raises ``s_axi_bvalid`` showing the new selection and the word before it the old
  one. A switch whose two words are equal is skipped and not counted.

The wrapper ``eco/trace_state_monitor.sv`` (``make eco-trace-monitor``) runs the patched bench
and compares every trace word with the group registers named in ``eco/trace_bits.txt``, and
``trace_spare`` with the register file's field one edge earlier. It reaches inside the design,
so it stands outside sign-off.

Results
-------

``signoff run`` with a scratch configuration that takes the frozen limits and the patched
``design.json``, ``--only design,bench``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        13 of 13 items passed, 326 s
   figures: bench_sustained_rate=0.768 bench_cycles=14606

The frozen bench on the frozen design, ``signoff run signoff/jeannette_bin.toml --only
design,bench``, still passes: design 14 of 14, bench 13 of 13 items, with the same figures.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off bench, patched
     - monitor words compared
     - of them second words
   * - ``test=split``
     - pass
     - 5,732
     - 2,836
   * - ``test=overflow``
     - pass
     - 14,934
     - 4,374
   * - ``test=workload``
     - pass
     - 19,458
     - 4,304
   * - ``test=axi``
     - pass
     - 2,214
     - 38
   * - other six runs
     - pass
     - 2,672 to 17,598
     - 0

In the split, overflow and workload runs the switch was timed 16, 14 and 15 times, and the
per-cycle rules held over 2,144, 3,877 and 3,805 cycles of traffic.

Mutated patches
---------------

Each mutant is the patched RTL with one change, built with the patched bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - split
     - overflow
     - workload
   * - ``stage_valid`` and the queue write pointer swapped in ``trace_state``
     - fail (rest bits)
     - fail (rest bits)
     - fail (rest bits)
   * - SPARE delayed by one more register in ``binner_trace``
     - fail (switch cycle)
     - fail (switch cycle)
     - fail (switch cycle)
   * - split slot bits reversed
     - fail (slot at rest)
     - pass
     - fail (slot at rest)
   * - ``state[0]`` in place of ``state[group]``
     - fail (slot at rest)
     - fail (flush drain)
     - fail (slot at rest)

The overflow run misses the reversed slot, since its only slot check is slot 7, which reads
the same reversed. The monitor fails on that mutant in the overflow run with 761 mismatches in
14,934 words.

Weaknesses
----------

* The sign-off bench cannot check most bits of the second word one by one. Pool addresses, the
  stage's tile and slot bits and the read counts are checked only at rest or not at all. The
  monitor covers them, outside sign-off.
* The per-cycle consistency of the second word with the first is checked by the monitor only,
  since the port shows one word at a time.
* The switching cycle is checked at rest. During traffic only the monitor checks it.
* Coverage and mutants of sign-off were not run on the patched design.
