==========================
Jeannette-BIN verification
==========================

We verify the block with a reference model in Python and one self-checking
top-level testbench. Both are written from *Jeannette-BIN specification* and
*Jeannette-BIN interface*, not from the RTL. The model bins a primitive
stream and gives, for every pass, each tile's entries in order and, where no
flush cuts the pass, the drained beats. A generator runs the model on the
stimulus of every bench run and writes both into hex files that the bench
reads. The bench drives the ports of ``jeannette_bin``, compares what comes
out with the model, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

Reference model
===============

``model/binner_model.py`` follows the specification's Setup, Group and Drain
sections:

- whole pixels by arithmetic shift, the bounding box, the cull test and the
  clamped tile range
- one record per tile with the box clipped to the tile, and the quadrants
  that the clipped box overlaps
- per tile, primary mode up to 16 entries and a split at the 17th append,
  with eight pool slots per group and 16 entries per sub-bin
- the drain order: tiles 0 to 127, a primary tile's list as sub-bin 0, a
  split tile's quadrants 0 to 3 as sub-bins 4 to 7, last-in-list on every
  list, last-in-pass on the drain's last beat, and the marker beat of an
  empty drain

The model does not say when a flush is granted. A pass whose appends would
fill a sub-bin or the pool is marked as needing a flush, and for such a pass
the model gives only the per-tile sequences.

Cases
=====

``tests/cases/generate.py`` builds the stimulus of every run from fixed
seeds, runs the model and writes five files per case set. ``--check``
regenerates them in memory and fails when a committed file differs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``NAME.stim.hex``
     - one primitive a line: ``prim_data``, its pass, whether it is culled,
       its append count and the idle cycles the bench leaves before it
   * - ``NAME.records.hex``
     - every tile's entries, pass by pass, each with its quadrant mask
   * - ``NAME.index.hex``
     - start and length of each tile's entries in each pass
   * - ``NAME.beats.hex``
     - the expected beats of every pass that needs no flush
   * - ``NAME.summary.hex``
     - counts, and per pass: whether it is exact, its flush policy, the
       traced group, the model's split count and its appends

Testbench
=========

``tb/jeannette_bin_tb.sv`` (with ``tb/bench_tests.svh``) instantiates the
design once as ``dut`` with its default parameters. The run is chosen by
``+test=NAME`` and, for the random runs, ``+seed=N``. The clock period comes
from ``+period_ns``. The bench uses no DPI, writes no file and reads only
``tests/cases``.

Every input is driven, and every output sampled, at the falling edge of its
clock: ``clk`` for the primitive and list ports, ``s_axi_aclk`` for the
AXI4-Lite master. A handshake seen at a falling edge completes at the next
rising edge. This keeps the bench free of races with the design in any
simulator.

Checks
------

The checks below run in every run.

- **Beats.** In a pass that needs no flush, every beat must equal the
  model's, in order, and the pass must have exactly the model's beats and
  split tiles.
- **Entries across drains.** In every pass, flush or not, each tile's
  beats across the pass's drains must be its appended entries, each exactly
  once and in order. A primary list is the next run of entries. A split
  tile's quadrant lists are the next run filtered by quadrant, with every
  entry in exactly the quadrants that its box overlaps, and the run holds at
  least 16 entries. At the end of the pass's normal drain every tile must be
  used up. This checks the clipped boxes, the tags and the credit rule end to
  end, since a lost append leaves a tile short.
- **Framing.** Tiles ascend within a drain, a tile is drained whole or by
  quadrant but not both, sub-bins ascend, no list exceeds 16 beats,
  last-in-list closes every list, last-in-pass closes the drain, a marker
  beat is all zero and alone, reserved bits are zero, and the flush bit is
  the same on every beat of a drain. A flush drain needs an earlier FLUSH
  write, and a normal drain needs an accepted end-of-pass primitive.
- **Handshakes.** ``list_data`` holds and ``list_valid`` stays high while
  ``list_ready`` is low. No primitive is accepted after an end-of-pass
  primitive until the last beat of that pass's normal drain is offered, nor
  during any drain until its last beat is offered, nor while ENABLE is 0.
  ``prim_ready``, ``list_valid`` and ``flush_req`` are never unknown out of
  reset.
- **Resets.** From the moment a reset is asserted its domain's handshake
  outputs are low, checked just after the assertion and after every
  ``clk`` edge while it is held. In a core reset ``trace_data`` and
  ``flush_req`` are zero from the second ``clk`` edge, and ``s_axi_aclk``
  has no rising edge after the second. After ``rst_n`` rises, the first
  rising edge of ``s_axi_aclk`` must come at the fifth or sixth ``clk`` edge
  (at the first to fourth in ``test_mode``), and ``prim_ready`` stays low
  until three ``s_axi_aclk`` edges have passed.
- **Drain pace.** In every drain in which ``list_ready`` is high at each
  beat offered, the bench replays the lookups and reads of the interface's
  drain pace from the tiles and beat counts that the drain sent, fixes cycle
  0 from the first beat and requires every later beat in exactly its cycle.
  Every drain must start at least 8 cycles after the previous drain's last
  beat was taken.
- **Command timing.** The bench notes the ``clk`` edge at which
  ``s_axi_bvalid`` rises (the response edge B) and the first
  ``s_axi_aclk`` edge after each core reset (E1). A FLUSH answered at E4 or
  later that meets ``flush_req`` high in the cycle after B must lower it at
  edge B + 2. After a core reset with ENABLE kept, ``prim_ready`` must rise
  exactly at E5, and after both resets exactly at edge B + 2 of the ENABLE
  write. In the resets run a FLUSH answered at E3 must leave
  IGNORED_FLUSHES at 0 and one answered at E4 must be counted. A
  COUNTER_CLEAR answered at E3 must leave INPUT_STALLS above the stalls
  sampled from its edge B + 2 on, and one answered at E4 must leave exactly
  those.
- **Flush requests.** ``flush_req`` must stay low in a pass that the model
  bins without overflow.
- **Counters and STATUS.** At the end of each run the bench reads every
  counter and compares it with its own tally: accepted and culled
  primitives and appends from the stimulus, splits from the split tiles
  drained, flush requests from the rising edges of ``flush_req``, drained
  entries and input stalls at the ports, and ignored flushes as FLUSH writes
  less flush drains. STATUS must read zero at rest. A tally that a reset
  makes uncertain (input stalls after a core reset) is skipped until the
  next counter clear.
- **Trace.** Bits 31:23 are zero, bits 19:18 name the selected group, the
  mode is never 3, a count is at most 16, bit 21 follows ``flush_req``
  within two cycles, and the word is zero while the trace is disabled. The
  checks pause while TRACE_SELECT is being written, since the switch cycle
  is free.
- **AXI4-Lite.** Every response is OKAY, no response comes without a
  request outstanding, and ``s_axi_rdata`` holds while ``s_axi_rvalid`` is
  high and ``s_axi_rready`` low.
- **Watchdogs.** A run fails after 6,000 cycles without progress while it
  waits for a primitive or a drain, and after 400,000 cycles in all.

Flush responder
---------------

When ``flush_req`` rises, the bench answers with a CONTROL write of ENABLE
and FLUSH according to the policy that the generator gives the pass. A
request still standing 300 cycles after the answer is a failure, and the
bench writes FLUSH again to finish the run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Policy
     - Answer
   * - sweep
     - after 0, 1, ... 15 ``clk`` cycles, one offset per request in turn
   * - mid-split
     - as soon as the traced group's split engine shows busy
   * - double
     - FLUSH written twice back to back, so the second is ignored
   * - late
     - after 48 cycles, so the stepper has run out of credit
   * - random
     - after 0 to 40 cycles, and one time in four written twice

Runs
====

The sign-off bench runs these ten entries, each with ``+period_ns=1``
appended.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=workload``
     - the sustained workload below. Prints ``FIGURE sustained_rate R``.
   * - ``+test=footprint``
     - every footprint class: inside a tile, on tile edges and corners,
       across a vertical edge, a horizontal edge and a corner, larger
       boxes up to the full screen, boxes clamped at each screen edge and at
       the coordinate limits, boxes off each edge (culled), degenerate
       triangles, and each vertex taking the minimum and maximum. Five
       passes, the last ending on a culled primitive. Each pass traces one
       group, and every trace append must carry the next count of its tile.
   * - ``+test=split``
     - a burst of 30 appends into one tile through its split, all eight pool
       slots of group 0 in one pass, two split tiles of group 0 fed by wide
       primitives on consecutive cycles, full-screen primitives over split
       tiles, four groups splitting at once from corner-crossing
       primitives, one tile of group 1 split from pool slot 0 in one pass and
       from slot 1 in the next, and two tiles of group 2 fed in turn so that
       their splits start a cycle apart
   * - ``+test=overflow``
     - one append of a split tile held alone at hold-queue entry 8 over a
       flush drain, with the tile's next append sent after the drain,
       sub-bin overflow repeated 16 times with the sweep policy, pool
       overflow in each group, credit run out behind a blocked head with a
       large primitive waiting, an end-of-pass primitive blocked by a full
       sub-bin with the next pass right behind, a flush granted mid-split,
       FLUSH written twice, FLUSH at rest and FLUSH during a normal drain.
       At the first request of the six passes with a single cause, STATUS
       must show FLUSH_REQ and exactly that cause.
   * - ``+test=passes``
     - passes back to back with no idle cycle, an empty pass, a pass ending
       on a culled primitive, two passes over the same tiles and list
       addresses with different records, single-primitive passes, a
       full-screen end-of-pass primitive and three empty passes in a row
   * - ``+test=backpressure``
     - three workload-like passes with idle gaps on the input, drained at 50%
       ``list_ready``, then held for 150 cycles and alternating, then held
       while STATUS must show DRAINING and PASS_END_PENDING
   * - ``+test=axi``
     - reset values, byte strobes, address before data and data before
       address, writes to read-only and unmapped addresses, FLUSH with
       ``flush_req`` low, the trace word at rest for each group, a read and
       a write of one register in one cycle, counters after traffic,
       COUNTER_CLEAR and a counter read in one cycle, and two sweeps of a
       single stall cycle against a counter read and against COUNTER_CLEAR
   * - ``+test=resets``
     - power-up with both resets released together and ``prim_valid`` high,
       then each reset alone and both together in mid-traffic with a read
       response pending, at the minimum lengths, in each ``clk`` cycle of an
       ``axi_clk`` cycle, with a primitive and a register access in the
       first cycle after each release, a core reset in the middle of a
       drain, an AXI reset just before the edge that takes a FLUSH write,
       an AXI reset after the address and data of a FLUSH write were taken
       and before its response (``flush_req`` must stay high, with no flush
       drain and no ignored FLUSH counted), an AXI reset wholly inside a
       core reset, begun after ``axi_clk`` has stopped and with a read
       response held, FLUSH and COUNTER_CLEAR
       answered at E3 and at E4 after a core reset, and both resets in
       ``test_mode`` followed by a pass
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - nine passes of random footprints around a wandering hot spot, with
       idle gaps, random ``list_ready``, random flush answers, FLUSH writes at
       any time, counter reads during traffic and trace group changes

For the two sweeps in the axi run, ENABLE is cleared and the bench raises
``prim_valid`` for exactly one cycle at a chosen offset from the AXI
handshake, so that one stall is counted. Ordered by offset, the outcomes
must change once: stalls before the read's sample are counted in it and
later ones are not, and a stall after the clear survives it while earlier
ones do not. For the clear the crossing is fixed by the interface's command
timing, so a stall sampled up to edge B + 1 of the COUNTER_CLEAR must be
cleared and one sampled from edge B + 2 on must be counted, and the trials
must reach both of these offsets. For the read the crossing cycle is not
fixed and is not checked.

Review findings and cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding or case
     - Run
   * - end of pass leaves the input open
     - passes, and the end-of-pass check in every run
   * - a flush drain starts with work in flight
     - overflow (sweep, mid-split, double), random
   * - the hold queue stalls too late
     - split at HOLD_DEPTH 4, 8 and 12, and the entry check in every run
   * - held appends never leave after a flush
     - overflow (sub-bin and pool overflow with further appends)
   * - direct pool appends collide
     - split (wide primitives over two split tiles of group 0), with the
       SRAM model's one-access check
   * - the platform's SRAM model ORs writes
     - passes (two passes over the same addresses)
   * - handshake outputs outlive a reset
     - resets
   * - case 1, a granted flush deadlocks without credit
     - overflow, fourth pass (late policy)
   * - case 2, a flush drain reopens the input
     - overflow, fifth and sixth passes
   * - case 3, asynchronous assertion during a FLUSH write
     - resets, the two scenarios of an AXI reset during a FLUSH write
       (functional outcome only, see below)
   * - case 4, controls never reset at power-up
     - resets, power-up scenario

Sustained workload
==================

The sustained workload is fixed by ``workload()`` in
``tests/cases/generate.py``, seeded with 7 and drawn with Python's
``random.Random``. It has eight passes. Each pass is one scene, drawn in this
order:

1. Two or three background triangles, 70 to 300 pixels wide and 50 to 150
   high, anywhere on screen and up to 40 pixels beyond it.
2. A sparse mesh in the tile rows that the dense object leaves free, up to
   two tile rows high and 150 to 300 pixels wide, with cells 24 to 32
   pixels wide and about 28 high.
3. A dense mesh over an 8 by 4 tile region (256 by 128 pixels) whose first
   tile is at x 0 to 8 and y 0 to 4. Its cells are 14 to 16 pixels wide,
   and their height grows from 0.85 to 1.1 times the width from top to
   bottom, as on a surface seen in perspective. Interior vertices are moved
   by up to 20% of a cell. The mesh is drawn row by row, left to right, two
   triangles per cell, so consecutive primitives are neighbours.
4. Four to nine small triangles wholly off screen, which are culled.

A scene that the model finds to need a flush is discarded and drawn again
from the same random sequence, so no flush occurs in the run. The last
primitive of each scene carries the end-of-pass flag, and primitive indices
count from 1.

.. list-table:: Workload as generated
   :header-rows: 1

   * - Item
     - Value
   * - primitives
     - 2,717 in 8 passes (299 to 357 a pass)
   * - footprints
     - 675 one tile, 1,283 two tiles, 677 a 2x2 window, 29 larger, 53 culled
   * - appends
     - 6,502
   * - splits
     - 222 (18 to 32 a pass, at most 8 a group)
   * - largest tile
     - 24 to 30 appends a pass
   * - fullest sub-bin
     - 13 to 16 entries

The dense mesh reaches 17 appends in nearly every tile of its region while
it is still being drawn. Later triangles land in those tiles during their
splits and go through the hold queue.

The bench presents the next primitive in every cycle, including right after
an end-of-pass primitive, and holds ``list_ready`` high. For pass p, let
N_p be the primitives accepted and C_p the ``clk`` cycles from its first to
its last acceptance, both included. The run prints

::

   R = sum(N_p) / sum(C_p)

as ``FIGURE sustained_rate R`` with three decimals, so drains and the
pass-end stall are excluded. The specification requires R >= 0.75 at the
chosen HOLD_DEPTH. The run also reports how many binning cycles the split
engine of group 0 was busy, from the trace. This run's activity is the one
used for power.

Hold depth
==========

The sign-off bench cannot override parameters. ``tests/run_depths.sh``
builds the same bench with ``-DBENCH_HOLD_DEPTH=4`` and ``12``, which the
bench passes to ``dut`` as HOLD_DEPTH, and runs ``+test=split`` and
``+test=workload`` at each depth. It needs no make, runs from any folder, and
exits non-zero when a run fails. ``DEPTHS="4 8 12"`` adds depth 8.

Simulators
==========

Sign-off builds the bench with Verilator (``--binary --timing``) and runs
each entry of ``design.json``. The team's simulator runs the same entries,
in four-state, through ``tools/bench_sim.sh``, which also runs the resets
run from three random start states of the design. The random start is given
to the design only. Verilator starts every register at zero, and sign-off's
gate-level runs add three random starts and an all-ones start of their own.

For our own runs the clock gate comes from the ASAP7 kit's cell models
(``asap7sc7p5t_SEQ_RVT_TT_220101.v`` in the platform), which we do not copy
into the repository, and the SRAMs from ``models/fakeram_256x64.sv``.

Results
=======

.. list-table:: Bench runs in Verilator, default HOLD_DEPTH (12)
   :header-rows: 1

   * - Run
     - Primitives
     - Entries drained
     - Passes
     - Flush drains
     - Cycles
     - Result
   * - workload
     - 2,717
     - 10,408
     - 8
     - 0
     - 14,737
     - pass
   * - footprint
     - 178
     - 1,539
     - 5
     - 0
     - 2,691
     - pass
   * - split
     - 523
     - 1,212
     - 5
     - 0
     - 2,367
     - pass
   * - overflow
     - 1,674
     - 1,721
     - 11
     - 28
     - 10,143
     - pass
   * - passes
     - 128
     - 392
     - 17
     - 0
     - 3,003
     - pass
   * - backpressure
     - 750
     - 2,602
     - 3
     - 0
     - 8,315
     - pass
   * - axi
     - 84
     - 84
     - 2
     - 0
     - 2,233
     - pass
   * - resets
     - 652
     - 1,019
     - 10
     - 1
     - 5,266
     - pass
   * - random, seed 1
     - 1,297
     - 4,567
     - 9
     - 6
     - 11,671
     - pass
   * - random, seed 2
     - 1,698
     - 6,956
     - 9
     - 7
     - 17,617
     - pass

The ten runs take about 2 s together after the build. Every run also passes
in the team's simulator. Sign-off's coverage over the ten runs is 99.8% of
lines (957 of 959) and 99.8% of branches (420 of 421). The one branch left
is the default arm of a case in the drain. Its mutant check catches 30 of
30 mutants over all modules and 20 of 20 in control logic.

.. list-table:: Sustained rate
   :header-rows: 1

   * - Stream
     - HOLD_DEPTH 4
     - HOLD_DEPTH 8
     - HOLD_DEPTH 12
   * - sustained workload
     - 0.440
     - 0.633
     - 0.768
   * - the same meshes with cells too large to split
     -
     -
     - 0.997

The sustained workload meets the 0.75 goal only at HOLD_DEPTH 12, which is
now the default. Without splits the input takes nearly one primitive a
cycle, so the loss comes from the split engine and the hold queue. At depth
12 the split engine of group 0 is busy in 1,207 of the 3,529 binning cycles.

Mutants
-------

The sign-off draw left six survivors on the bench as it stood at RTL freeze
(26 of 30 and 18 of 20 caught). We answered four of them with a stimulus
that a port check already judges, and each of the four now fails its run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - What the ports show
     - Run that fails
   * - group 1 writes the slot of local tile 23 (tile 79) into local tile 22
     - the tile's sub-bins are drained from a stale slot
     - split, fourth pass
   * - group 2 marks local tile 2 (tile 20) primary instead of split
       pending at its split start
     - a seventeenth append that reaches the queue head during the split
       starts a second split, and the beats differ from the model
     - split, fourth pass
   * - the queue match of group 0's entry 8 reads the tile of entry 10
     - the next append of a tile held at entry 8 over a flush drain
       overtakes it, and the tile's entries come out of order
     - overflow, first pass
   * - the AXI port enables forced on in functional mode
     - after an AXI reset that lies wholly inside a core reset, the held
       read response shows for one ``axi_clk`` cycle before the register
       file's reset acts
     - resets

Note that the queue case relies on the run starting from reset. Eight
appends of the blocked tile fill entries 0 to 7, and the stepper stops on
credit before entry 10 is written.

The last two survivors of that draw are now caught as well, after the
interface fixed the drain pace and the command timing and the bench checked
both exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - What the ports show
     - Runs that fail
   * - the clock divider's first-cycle flag inverted
     - FLUSH lowers ``flush_req`` one ``clk`` cycle late, COUNTER_CLEAR
       clears a stall sampled at edge B + 2, and after a core reset the
       mask lifts three cycles early, so ``prim_ready`` rises at E1 + 5 and
       a command answered at E3 is taken
     - axi, overflow, resets, random (both seeds)
   * - the drain's load term at the last read of a tile stuck low
     - a one-cycle gap before the first beat of every tile after the first
     - workload, footprint, split, overflow, passes, axi, resets

With these the sign-off draw catches 30 of 30 mutants over all modules and
20 of 20 in control logic. No survivor remains.

Open items
----------

- The resets run from one of the three random start states (the third)
  failed in the team's simulator at release 1.0, because assertions in the
  group fired at the first ``clk`` edge, before the synchronous reset had
  acted. In the run *Four-state runs of the second trace word* all thirteen
  runs of the frozen level passed, that one among them. We did not find what
  changed, so the item stays.

ECO level
=========

The late change is verified on the patched copy of the sources (``make
eco-src``). Its bench is the frozen bench with the file
``tb/trace_second_word.svh`` added by the patch, and all ten runs pass in
sign-off at the ECO level (``make eco-bench``, also in CI). The second word's
checks are given in the run record *Second trace word: patch and bench*:

- at rest in every group, the bits that rest fixes and the split slot against
  the model's count of split tiles;
- while the split runs repeat with one group's second word traced, every
  cycle: no unknown bit, the free count and entry 1 consistent, the slot flags
  taken from slot 0 up and never more than the pass's splits;
- at each flush drain caused only by a full pool, that group's split engine
  idle in slot 7 with no slot free;
- the switching cycle of up to 16 TRACE_SELECT writes, and the outcome of an
  AXI reset and of a core reset with the second word selected.

The monitor ``make eco-trace-monitor`` runs the same ten runs and compares
every trace word with the group registers named in the bit list. It reaches
inside the design, so it runs outside sign-off and CI. Six mutated patches
were each caught by the bench in the split, overflow or workload run, as the
run record lists.

Four-state runs
---------------

In the simulator's four-state runs (``BENCH_DESIGN=build/eco/src/design.json
tools/bench_sim.sh``), workload, split and overflow fail with 131, 267 and 552
errors, and the other runs pass. Every error is on bits 30:28 of the second
trace word, which are ``u_pool1.address[3:1]`` of the traced group. The same
three runs pass from three random start states of the design and with every
register started at zero (run record *Four-state runs of the second trace
word*).

While neither the drain nor the split engine uses pool bank 1, its address
register loads the stage's write address, whose sub-bin count is selected by
``stage_slot``. The stage copies that slot from ``tile_slot`` of its entry's
tile, for a pass-end token too. ``tile_slot`` has no reset and is written only
when its tile splits, so for a tile that has not split since power-up the copy
is unknown. The simulator then reads the sub-bin count as unknown, although at
rest every count is zero and the bits are zero in silicon.

In the workload run, group 2 loads the last pass's token for tile 0, which
never split, at edge 13356. Its pool bank 1 address register is unknown from
edge 14608, after the drain, and the word registered at edge 14885 is the first
with the group's second word selected. The rest check fails at cycle 14905, and
the per-cycle check fails whenever the traced group holds such a token outside
a drain. From the three random start states group 2 shows 0x01FEE008 at rest,
whatever slot its stage holds.

No register lacks a reset that the interface specification gives it, so we
keep the RTL. The interface gives the register as undefined until first
loaded, but its rest rule for bits 28 to 30 holds in silicon only, and traffic
does not always load the bits from known values. The bench is part of the
locked patch, so these three four-state runs stay failing. A reset on
``tile_slot`` makes all ten runs pass in four states, but it would change the
frozen RTL of every level.

Speed grade 1.2 GHz
===================

The testbench, its cases and the late change's patch are locked for the speed
grade, so the grade runs the ECO level's bench unchanged, from the same patched
copy. Its design description gives ``clk`` at 0.833 ns, so sign-off runs the
bench at the grade's period (``make grade-bench``, and in CI ``signoff run
--only lock,design,bench`` on the grade). The bench is cycle-based, so the
period changes no check. The own checks run on the grade's netlists as on the
released levels: scan shift through the eight chains, four-state reset on the
synthesized and final netlists, append latency, threshold-voltage share,
floorplan with the SRAMs held to the frozen placement, and clock insertion and
skew.

Compact derivative
==================

The compact derivative's design description is the ECO level's, from the same patched copy, so
its bench is the ECO level's run and is not run again for it. Its sign-off run (run
compact-signoff) runs the bench with the rest, and CI runs only the lock and design checks on
it. Its scan chains are stitched anew by location, so the own checks run on its netlists: scan
shift through the eight chains, four-state reset on the synthesized and final netlists, append
latency and threshold-voltage share. The floorplan check also holds its core and die, the pin
spans below the SRAM band and the region densities at global placement, and the clock check
measures insertion and skew on its routed database.

Metal-only ECO level
====================

The stall-accounting change is verified on a patched copy of its own (``make metal-eco-src``,
``build/metal_eco/src``), in which the stall-accounting patch follows the trace group's. The
patch changes the bench with the RTL, and the level's design description adds an eleventh run,
``+test=stalls``. The model and the case generator predict no counter or STATUS value, so they
are unchanged, and the new run reuses the ``passes`` cases.

Every run
---------

The bench's stall tally now counts a stall only while its own copy of the core's ENABLE is 1.
That copy takes a CONTROL write from edge B + 1, is cleared by an AXI reset from edge A1 + 2 and
is held at 0 until edge E4 + 1 after a core reset, as *Jeannette-BIN interface*, section
Metal-only ECO: stall accounting, gives them. Because no stall can count through a core reset,
INPUT_STALLS is now compared after a core reset too, where the frozen bench skipped it until the
next COUNTER_CLEAR. STATUS at rest must show STALLED exactly when the tally has counted a stall
since the last clear or core reset.

New and changed runs
--------------------

Where a stall must be counted but never accepted, the bench holds the list port during a pass,
so that the drain stops at its first beat and the pass-end stall keeps ``prim_ready`` low with
ENABLE set. A single stall is one cycle of ``prim_valid`` at a chosen offset from an AXI
handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - ``stalls`` (new)
     - - A primitive waiting with ENABLE at 0 counts nothing, and setting ENABLE adds exactly
         one stall and sets STALLED.
       - A primitive held behind a held drain across ENABLE cleared, a COUNTER_CLEAR with ENABLE
         at 0 and ENABLE set again, and ENABLE cleared and set in traffic. INPUT_STALLS and
         STALLED are read at each step.
       - Twelve single stalls against a write that sets ENABLE and twelve against one that
         clears it. A stall must count exactly when it is sampled at B + 2 or later for the
         set, and at B + 1 or earlier for the clear. The trials must reach offsets 1 to 3.
       - After one stall, STALLED must hold over six reads 20 cycles apart, with INPUT_STALLS at
         1.
       - A STATUS read and an INPUT_STALLS read against one stall each, at twelve offsets. Each
         read must be ordered against the stall, and the last offset at which it still returns
         the stall must be the same for both, since STALLED is set at the edge that counts it.
       - Twelve single stalls against a COUNTER_CLEAR. A stall sampled at B + 1 or earlier must
         leave INPUT_STALLS and STALLED at 0, and one sampled at B + 2 must set both. The
         trials must reach offsets 0 to 2.
       - A counted stall, set in each of the two ``clk`` phases of the ``axi_clk`` cycle, then a
         core reset alone, an AXI reset alone at its minimum length and both together, with a
         drain held. The first STATUS read after the reset must show STALLED only after the AXI
         reset alone, which must also leave INPUT_STALLS at 1. After the core reset alone, the
         next pass's primitive waiting through the control mask must count exactly one stall.
   * - ``axi`` (changed)
     - STATUS bit 4 is part of the reset value checked. The two sweeps of a single stall
       against a counter read and against COUNTER_CLEAR now hold the input with a held drain,
       with ENABLE set, since a stall with ENABLE at 0 no longer counts.
   * - ``resets`` (changed)
     - STATUS bit 4 is part of the value checked after power-up. The COUNTER_CLEAR answered at
       E3 and at E4 after a core reset is now made with ENABLE at 0 and a primitive held, so
       INPUT_STALLS and STALLED must both read 0 whichever edge takes the clear.

On the patched copy the lock, design and bench checks passed, with 14 of 14 bench items
(``make metal-eco-ci``, also a step of CI).

Mutants of the change
---------------------

Six mutations of the change were made by hand in a scratch copy of the patched sources, and each
was caught. No script for them is committed.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Mutant
     - Runs that fail
   * - enable term removed from the stall event
     - stalls, resets
   * - enable ANDed at the counter, one cycle late
     - stalls, resets
   * - STALLED not cleared by COUNTER_CLEAR
     - stalls, axi, resets
   * - STALLED cleared by the AXI reset
     - stalls
   * - the clear loses to a stall in the same cycle
     - stalls
   * - STALLED not held
     - all eleven runs

Sign-off and own checks
-----------------------

The level's sign-off (run metal-eco-signoff) ran the bench, coverage and mutants on the patched
design:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 14 of 14 items, all eleven runs with ``BENCH PASS``, sustained rate 0.768
   * - gate-level runs
     - 22 of 22, the eleven runs on the synthesized and the final netlist, each from three
       random starts and an all-ones start
   * - coverage
     - 99.8% of lines (960 of 962) and 99.8% of branches (422 of 423). The points left are the
       drain's case default, as at the other levels.
   * - mutants
     - 30 of 30 over all modules, 20 of 20 in control logic
   * - equivalence
     - the final netlist equal to the patched synthesis and to the patched RTL, 157 outputs and
       13,823 register next states

The own checks ran on the level's final database in the same run and passed: scan shift
through the eight chains (13,838 scan flops, the 72 spares among them), the four-state reset
check on the synthesized and final netlists, append latency (7 edges), the SLVT share (5.5%),
the floorplan check with the spare count (36 islands of 16 cells, every cell within 19.4 um of
an island, 0 misses) and the clock check (``clk`` 342.2 ps late-derated, skew 48.0 ps).

Open items
----------

- The four-state runs of workload, split and overflow fail on bits 30:28 of
  the second trace word with the same errors as at the ECO level (section ECO
  level, Four-state runs). The stall-accounting change does not touch them.

Low-power level
===============

The low-power level runs the ECO level's bench, cases and model unchanged on its own patched
copy (``make lowpower-src``, ``build/lowpower/src``), and ``make lowpower-src`` fails if they
differ from the ECO level's. All ten bench runs pass in sign-off at the level (``make
lowpower-bench``, also in CI), with the same sustained rate of 0.768.

Port comparison
---------------

The patch lets data registers hold their value in cycles that carry nothing, so the bench's
checks alone could miss a held value that leaks to a port. ``make lowpower-compare`` builds both
RTL copies into one simulation, each with its modules renamed, behind a wrapper named
``jeannette_bin`` that drives the ports from the ECO copy. It compares every output 1 ps after
every ``clk`` edge and after any change of either copy's outputs, ``trace_data`` and
``scan_out`` in every cycle, and ``s_axi_rdata`` and ``s_axi_rresp`` only while
``s_axi_rvalid`` is high, as the interface leaves them free otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - driven by
     - ``clk`` cycles compared
   * - the bench's ten runs
     - the locked bench through the wrapper
     - 2,233 to 19,758 each, 94,258 in all
   * - four random runs
     - own traffic: primitives around a moving hot spot, ``list_ready`` phases from 0% to 100%,
       FLUSH answers, register writes (ENABLE, FLUSH, TRACE_SELECT with SPARE, COUNTER_CLEAR,
       unmapped addresses), reads with ``rready`` delays, core, AXI and joint resets off the
       clock edge, a fifth of them in ``test_mode``, and sweeps of small primitives over blocks
       of tiles
     - 100,655 to 103,025 each

The random runs start from all zeros (seeds 1 and 2) and all ones (seeds 3 and 4). Each fails
unless it saw primitives, beats, a flush, a split, a sweep, trace activity, reads and each kind
of reset.
All fourteen runs pass. ``make lowpower-compare-negative`` runs workload and backpressure on a
copy whose drain output register holds ``list_data`` while ``list_valid`` is low, and passes only
if the comparison fails while the bench passes. It does, at ``clk`` cycles 625 and 535.

Mutants
-------

Ten mutated copies of the patch were run through the comparison by hand. These seven were
caught:

- the stepper's slot load without the token term, the broadcast bank without the pass-end term,
  and the list banks' read output loading after reads only (each changes only ``trace_data``, and
  the bench passes on it);
- the counters' load without the clear, the sub-bin counts without the stage write, the drain's
  answer registers one stage early, and the split engine's entry state without its record valid.

Three survive, because they only put back an every-cycle load and are equivalent at the ports:
the split engine's pool write data, the group's list request bank, address and record, and the
SRAM read output register. These mutated copies are not committed.

Sign-off's own mutants run only the locked bench. At this level they caught 29 of 30 and 19 of
20 (run lowpower-signoff), and the two survivors were not load enables. Mutant 96 lets a core
reset leave FLUSH_REQUESTS at its count unless a flush request comes with it. The comparison
catches it, because the random runs read the counters after core resets. Mutant 15 moves the
clear of quadrant 0 of pool slot 4 in group 0 onto slot 0. No port can show it, since a slot's
counts are read only for a tile in split mode and the end of that split loads all four quadrants
first, so it stays a survivor. A probe in a scratch run saw the slot differ in 74,563 to 89,771
cycles of each random run with no reader in any of them, which is evidence from simulation, not
a proof.

The random runs also send sweeps, which place small primitives in a block of six to ten tiles
per group in turn, so every group takes pool slots 4 to 7 and runs out of slots.
``make lowpower-compare-mutants`` builds mutant 96 and eight copies that each move every
sub-bin count write of one slot of group 0 to the slot that differs in bit 2, and passes only if
the comparison finds a mismatch on each. Without the sweeps, slots 4 to 7 passed all four random
runs. With them, the first random run catches all nine.

Limits of the comparison
------------------------

- Both copies start from the same state, all zeros or all ones. The simulator seeds a random
  start by instance path, so the two copies cannot share one.
- ``scan_en`` stays low, so no shift is compared. Scan shift through every chain runs on the
  level's final netlist (``make lowpower-checks``).
- The negative rule finds the drain's line by its text and fails if that line changes.
- The four-state workload, split and overflow runs fail at this level with the ECO level's 131,
  267 and 552 errors, on bits 30:28 of the second trace word (section ECO level, Four-state
  runs). The other ten four-state runs pass.

What is not checked
===================

- Where a flush cuts a pass, the bench checks the entries, their order and
  their sub-bins, not the exact beat on which each flush drain cuts a tile.
- The cycle in which a counter read meets a counter event is checked only
  for order, as above.
- STATUS BUSY is checked only at rest.
- The drain's pace is not checked in a drain with ``list_ready`` low at some
  beat, which leaves most drains of the backpressure and random runs
  unchecked. Cycle 0 of a drain is taken from its first beat, so the cycle
  in which a drain starts is checked only against the previous drain's end.
- After a granted FLUSH only ``flush_req`` is timed. The cycle in which
  ``prim_ready`` falls and the cycle in which ``trace_data`` leaves zero
  after a core reset are not checked.
- Review case 3 is a timing hazard, and the simulation has no delays. With
  the AXI reset just before the edge that takes the write, it shows only that
  the block completes its pass, whether or not the write was taken. With the
  reset after the write's address and data were taken, it shows that the
  FLUSH has no effect and is not counted.
- INPUT_STALLS is not compared across a core reset with ``prim_valid``
  high, other than from a COUNTER_CLEAR on, although *Jeannette-BIN
  interface*, section Register map, fixes the first stall that it counts
  after the reset.
- At the ECO level, most bits of the second word are checked at rest and by
  rules, not cycle by cycle against a model, and its reset cases run once at
  rest with one phase of the AXI reset.
- The frozen bench does not check the trace enable's control mask: with
  ``trace_enable`` loaded without it, test=resets still passes, and only the
  ECO bench's workload run fails.
- The four-state reset check writes TRACE_SELECT with SPARE set but does not
  watch ``trace_data``, so it cannot fail on the second word.
- The gaps of the ECO level's bench listed above hold for the speed grade too,
  since it runs the same bench.
