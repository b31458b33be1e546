===============
Protocol models
===============

Split and hold-queue ordering is the part of the binner where requests meet on
one tile, one queue and one SRAM bank, so we check it in two small Murphi
models before and beside the group RTL. The message model
(``murphi/binner_messages.m``) follows appends, tokens and drains between the
units. The pipeline model (``murphi/binner_group_pipeline.m``) follows one
group cycle by cycle, from the broadcast register to the SRAM write. Both are
run by ``make model`` with Rumur and take about a minute together.

Message model
=============

The model has the stepper, two groups and the drain controller. Group 0 holds
two tiles and group 1 one tile, in one row, so a primitive can reach both
tiles of group 0 through two windows. Each group has the count table, one pool
slot, a hold queue of three entries, the split engine and its pass-end flag.
Beats travel from the stepper to a group through a one-beat channel, which
also sets the credit allowance.

The messages are the append, the split start and split done, the release of
the queue head, the flush request and grant, the drain with its clear, and the
pass-end token. A message that arrives in a state that does not expect it
stops the check with an error. Examples are a second token while the first is
still reached, a split done for a tile that is not split pending, a beat still
in flight when a drain starts, or a drain that meets a split-pending tile.

The command processor may write FLUSH whenever ``flush_req`` is high. A
granted flush freezes input, setup and stepper with their contents, the drain
waits for the beats in flight and for every group to settle, and the freeze
lifts after it. After an end-of-pass primitive the input stays closed until
the drain started by its token has ended.

Pipeline model
==============

The model has one group with two tiles and the stages of the append path:
stepper output register, broadcast register, count update, address register,
SRAM input register and SRAM. The two list banks and two pool banks are
separate, each with one access per cycle. The split engine reads through the
same path and gets its data back three cycles later. The hold queue has
HOLD_DEPTH 4 with ``HOLD_ALLOWANCE`` 3, and ``credit_free`` is registered from
the registered queue count. Each cycle the stepper may offer one append, the
token or nothing, within its credit. The flush grant and both drains act
between cycles.

Quadrant shapes are limited to q0, q0 and q1, q2 and q3, and all four. These
cover a one-bank write, both two-bank writes and the two-cycle write.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - Tiles
     - 32 per group, 4 groups
     - 2 + 1, 2 groups
     - 2, 1 group
   * - Primary budget
     - 16
     - 1
     - 2
   * - Sub-bin budget
     - 16
     - 2
     - 2
   * - Quadrants
     - 4
     - 2
     - 4
   * - Pool slots
     - 8
     - 1
     - 2 (order run), 1 (credit run)
   * - HOLD_DEPTH
     - 4 to 12
     - 3
     - 4
   * - Primitives or appends
     - unbounded
     - 3 primitives, up to 2 passes
     - 4 appends (order run), 6 (credit run)

The message model uses a primary budget of 1 because a split, a full sub-bin,
a full pool and a token behind a blocked head then fit into three primitives.
The pipeline model keeps a budget of 2, so the split engine reads both list
banks. Its credit run offers six appends with two shapes, which is the fewest
that fill the queue behind a split.

What they check
===============

- No entry is lost or duplicated. Every append reaches exactly the drain of
  its pass or an earlier flush drain, once per quadrant that it overlaps in a
  split tile.
- Order holds in every primary list and sub-bin, and a later primitive of a
  tile is never drained before an earlier one across flush drains.
- A record reaches the drain unchanged.
- A pool slot has at most one owner, and every split tile owns its slot.
- No pass takes an entry of the next pass.
- No append is dropped at a full hold queue.
- Every SRAM bank has at most one access per cycle (pipeline model).
- From every reachable state all primitives can be binned and drained. This
  is a Rumur liveness property, so it finds livelock as well as deadlock.

Cover points must be reached in every run, or the run fails. They include a
completed split, a full sub-bin and a full pool at the queue head, the token
behind a blocked head, a flush granted with windows frozen in the stepper, a
credit stall, a full hold queue and a four-quadrant head between its halves.

What they leave out
===================

- The drain's walk is one atomic step that reads the tables directly. Its
  beat format, last-in-list and last-in-pass flags and the list port
  handshake are not modelled.
- ``flush_req`` is taken as the OR of the current flush causes. The registered
  copy, and whether it can stay high for a cycle after ``drain_clear``, is
  left to the testbench.
- The register interface, the FLUSH crossing from ``axi_clk`` and
  IGNORED_FLUSHES are left out. An ignored FLUSH changes no state here.
- Tiles lie in one row, so a window covers at most one tile of each group.
  Two-dimensional windows add no new meeting of requests inside a group.
- Sizes stop where the tables above say. Larger budgets, more slots and
  deeper queues repeat the same meetings with more states.
- The pipeline model has one pass. Passes following each other are covered by
  the message model.

Decisions the models needed
===========================

The plan leaves these open, so the models fix them. The specification should
state each.

- The pass-end flag of a group survives a flush drain. Only the clear at the
  end of the pass drain resets it. The drain keeps its own copy of the flags
  to the same effect.
- A held four-quadrant append checks all four sub-bins before it writes its
  first half. If any of them is full it stays whole in the queue as a blocked
  head.
- A four-quadrant append that bypasses the queue writes q0 and q1 in the
  bypass cycle and then waits at the queue head for q2 and q3, so it holds a
  queue entry for one cycle.
- The model's split engine reads one entry, writes its copies and then reads
  the next. A faster engine keeps the same order, because its reads and
  writes share the one path. The tile becomes split in the cycle that its last copy enters the
  address register, and a queue head for that tile waits while the split
  engine holds the pool banks in that cycle.
- A token that meets an empty queue is reached once the write pipeline holds
  no write. A token that leaves the queue is reached the same way.
- When a granted flush and the pass-end condition hold together, either drain
  may run first. The pass drain then also ends the grant. Both orders pass.

Findings
========

Pass-end flag cleared by a flush drain
--------------------------------------

The group interface lets ``drain_clear`` clear ``pass_end_reached`` after any
drain. The message model finds a hang with three primitives (broken rule 1):

#. P0 covers tile 0, P1 covers tiles 0 to 2, P2 covers tiles 0 and 1 and ends
   the pass.
#. Tile 0 splits on P1. P2 finds both sub-bins of tile 0 full and blocks
   group 0's queue, and the token queues behind it.
#. Group 1 finishes the split of tile 1, and its token leaves the queue and
   sets ``pass_end_reached``.
#. FLUSH is granted and the flush drain ends with ``drain_clear``, which also
   clears group 1's flag.
#. Group 0's head and token then leave, but group 1 never receives another
   token, so the pass drain never starts and ``prim_ready`` stays low.

Directed test: with HOLD_DEPTH 8, fill tile (0, 0) to 16 entries and split it
with a four-quadrant primitive. Send end-of-pass primitives so that a held
append in group 0 blocks on a full sub-bin with the token behind it while
group 1 has no work. Grant FLUSH. The pass drain must follow the flush drain
and hold every remaining entry of the pass, and ``prim_ready`` must rise after
it.

A granted flush that waits for the stepper to empty
---------------------------------------------------

With the earlier rule, in which a granted flush lets setup and the stepper
empty into the groups before the drain, the message model hangs (broken
rule 3). Group 0's head is blocked, its queue takes one more held append, and
the stepper stops on credit with a window left. The flush waits for the
stepper, and the stepper waits for credit that only the drain returns. The
freeze removes the hang.

Directed test: at HOLD_DEPTH 4, block group 0's head on a full sub-bin and
queue one more append to the split tile. Send a primitive of four windows so
that the stepper stops on credit with windows left, then grant FLUSH. The
flush drain must run, and the frozen windows must follow it in order.

A flush drain that reopens the input
------------------------------------

If a flush drain also ends the end-of-pass stall (broken rule 2), the model
accepts the first primitive of the next pass while the old token is still
held in group 0, and the pass drain then starts with that primitive in
setup. The stall must be lifted only by the drain that the token started.

Directed test: end a pass with its token behind a blocked head in group 0,
grant FLUSH and offer the next pass's first primitive during and after the
flush drain. It must not be accepted until the pass drain has ended, and it
must not appear in that drain.

Half-written four-quadrant head
-------------------------------

If the sub-bin check is made per half (broken rule 3 of the pipeline model),
a held four-quadrant append writes q0 and q1 and then finds q2 full. After the
flush the tile is primary, so the drain sends the entry in q0 and q1 only and
the rest of the entry goes to the new primary list. The model reports a split
tile that lost a quadrant copy.

Directed test: in one tile, append 16 primitives that cover only its lower
half, then one that covers all four quadrants, which starts the split and
waits in the queue. Grant FLUSH. The
flush drain must not contain the four-quadrant primitive at all, and the next
drain must contain it once, in the primary list.

Split done and queue head in one cycle
--------------------------------------

In the cycle that the split engine writes the last copy of a tile, the tile
becomes split and its held head may want the same pool banks. Without the
split engine's priority (broken rule 4) both requests reach one pool bank in
that cycle. The directed test splits a tile whose held appends cover all
four quadrants and checks, with the SRAM model's one-access assertion, that
the head writes only after the last copy.

Credit allowance
----------------

With ``HOLD_ALLOWANCE`` 3 the queue reaches HOLD_DEPTH exactly and no append
is dropped, so the allowance is as small as it can be. With 2 (broken rule 1
of the pipeline model) six appends to one tile back to back overflow a
HOLD_DEPTH 4 queue. Directed test: at HOLD_DEPTH 4, split a tile and send
appends to it every cycle. The queue must fill to 4 and never drop an append.

Broken rules
============

Each model has a constant ``MUTANT`` that breaks one rule. ``make
model-mutants`` builds each broken model and passes only when the check fails
with an error trace.

.. list-table::
   :header-rows: 1

   * - Model
     - MUTANT
     - Broken rule
     - Caught by
   * - Message
     - 1
     - a flush drain clears the pass-end flags
     - liveness (hang)
   * - Message
     - 2
     - a flush drain ends the end-of-pass stall
     - next pass's primitive in setup at the pass drain
   * - Message
     - 3
     - a granted flush waits for setup and stepper to empty
     - liveness (hang)
   * - Message
     - 4
     - no tile match for primary appends
     - sub-bin out of order
   * - Message
     - 5
     - the head leaves only for a split tile
     - liveness (hang)
   * - Pipeline, credit run
     - 1
     - credit allowance of 2
     - hold queue overflow
   * - Pipeline, order run
     - 2
     - split reads ahead of append writes
     - two accesses to one list bank
   * - Pipeline, order run
     - 3
     - sub-bin room checked per half
     - split tile lost a quadrant copy
   * - Pipeline, order run
     - 4
     - queue head ignores split-engine writes
     - two accesses to one pool bank

Runs
====

Rumur comes from the Debian package ``rumur``. Its checker is compiled with
``-O2 -mcx16`` and runs on two threads with a limit of 300 s. Deadlock
detection is off because the liveness property covers it. The figures are
from one run of ``make model``.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Check time
     - Result
   * - messages
     - 73,061
     - 2 s
     - pass
   * - pipeline_order
     - 231,431
     - 4 s
     - pass
   * - pipeline_credit
     - 378,295
     - 5 s
     - pass

Each checker takes about 20 s to compile, so ``make model`` takes about one
minute and ``make model-mutants`` about three. Neither runs in CI.
