Four-state runs of the second trace word
========================================

This run took the bench's ten runs in the simulator's four-state mode on the ECO level's and the
metal-only ECO level's patched sources (commit 6165088), through ``tools/bench_sim.sh`` with
``BENCH_DESIGN`` pointing at each level's design description, and traced the unknown bits back
with probe modules that read the design's registers. The probes stayed outside the project.

Result
------

Workload, split and overflow fail at both levels, with the same errors. Every unknown word has
the mask 0x70000000, so only bits 30:28 of the second trace word are unknown. They are
``u_pool1.address[3:1]`` of the traced group::

    ERROR workload cycle 14905: workload: second trace word of group 2 at rest is X1fee008, bits 7e011af1 must be zero and bits 01fe6000 one
    ERROR workload cycle 16052: second trace word X000e00e has unknown bits

.. list-table::
   :header-rows: 1

   * - run
     - per-cycle unknown bits
     - other errors
     - total
   * - workload
     - 127
     - 2 rest checks, 1 before the resets, 1 after a core reset
     - 131
   * - split
     - 263
     - 4 rest checks
     - 267
   * - overflow
     - 549
     - 3 rest checks
     - 552

The counts come from a scratch copy of the bench with its limit of 25 printed errors raised. The
other seven runs pass, and stalls passes at the metal-only ECO level. The frozen level's
thirteen runs, the resets run from the three random start states among them, pass in four
states with the unchanged script.

Cause
-----

The pool bank 1 address register loads the stage's write address while the bank is idle. Its
sub-bin count is selected by ``stage_slot``, which the stage copies from ``tile_slot`` of its
tile, for a pass-end token too. ``tile_slot`` has no reset and is written only at its tile's
split start, so for a tile that has not split it is unknown, and the simulator returns an
unknown value for an array read at an unknown index. In the workload run group 2 loads the last
pass's token for tile 0 at edge 13356, the register is unknown again from edge 14608 after the
drain, and edge 14885 registers the first word with the group's second word selected.

Three random start states of the design and a start with every register at zero pass all three
runs. From the random starts ``tile_slot[0]`` of group 2 came up as 010, 101 and 111, and the
word at edge 14885 read 0x01FEE008 each time, with bits 30:28 zero. In silicon the bits
therefore read as the interface's rest rule says. A scratch copy with a reset on ``tile_slot``
passed all ten runs in four states.

Outcome
-------

No register lacks a reset that the interface specification gives it. The interface's text on
the register without a reset and on the rest rule now says that a four-state simulation shows
bits 28 to 30 unknown at rest. The RTL and the locked bench stay as they are, so the three
four-state runs keep failing. Not run: a gate-level four-state run and the own four-state reset
check, which watches control outputs only.

Low-power level
---------------

The same script on the low-power level's patched copy (commit f1cf2c0,
``BENCH_DESIGN=build/lowpower/src/design.json``) gave the same result: workload, split and
overflow fail with 131, 267 and 552 errors, with the first rest-check error at cycle 14905 as
above, and the other ten runs pass.
