===========================
Jeannette-BIN specification
===========================

Design
======

Jeannette-BIN is the streaming tile binner of a phone GPU. It takes one
transformed triangle per cycle from a geometry front end, finds the screen
tiles that the triangle's bounding box touches and appends a 64-bit entry
record to the list of each of those tiles. A list that outgrows its budget is
split into four quadrant sub-bins while binning goes on. At the end of a pass,
or when the command processor grants a flush, the drain sends every list to
the rasterizer, one entry per cycle.

The block is flat in ASAP7 and runs at 1.0 GHz. It holds 16 SRAM macros
(``fakeram_256x64``, 256 words of 64 bits) and the standard cells given in
section Size and rate. The GPU carries two of them, one for each geometry
front end.

The ports, record formats and registers are given in *Jeannette-BIN
interface*.

Screen, tiles and groups
========================

A pass covers 16 by 8 tiles of 32 by 32 pixels, so the screen is 512 by 256
pixels. Tile (x, y) has the tile number n = y * 16 + x.

The tiles are banked by x and y parity into four groups. Group g holds the 32
tiles with ``g = 2 * (y mod 2) + (x mod 2)``, and a tile's local index inside
its group is ``t = (y >> 1) * 8 + (x >> 1)`` (5 bits). Any 2x2 window of tiles
holds one tile of each group, so a window sends at most one append to each
group.

A tile is divided into four 16 by 16 pixel quadrants. Quadrant bit q[0] selects
the x half (0 for pixels 0 to 15) and q[1] the y half.

Setup
=====

Vertex coordinates are signed 12.4 fixed point. Setup works in whole pixels,
p = coordinate >>> 4 (arithmetic shift, so it rounds toward minus infinity),
which gives a signed 12-bit value.

- The box is xmin, xmax, ymin and ymax over the three vertices.
- A primitive is culled when its box lies wholly off the screen (xmax < 0,
  xmin > 511, ymax < 0 or ymin > 255). Nothing else is culled, and there is
  no area or facing test.
- The tile range is tx0 = clamp(xmin >>> 5, 0, 15), tx1 = clamp(xmax >>> 5,
  0, 15), and ty0 and ty1 likewise clamped to 0 to 7.
- For tile (tx, ty) the box is clipped to the tile in tile-local whole
  pixels, inclusive: cx0 = max(xmin, 32 tx) - 32 tx and
  cx1 = min(xmax, 32 tx + 31) - 32 tx, with cy0 and cy1 likewise.

The entry record carries the primitive index, the flags as received and the
four clip limits.

Pipeline
========

The input is a skid register with valid/ready flow control. Setup takes two
stages, and the stepper issues one window per cycle. One broadcast register
per group, placed at the group, carries the window's slot for that group
across the die. Each group then updates the tile's count and writes the entry.

.. list-table:: Append pipeline, counted from the edge that accepts a primitive
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Unit
     - Work
   * - 0
     - ``binner_input``
     - input register takes the primitive
   * - 1, 2
     - ``binner_setup``
     - pixel coordinates, box, cull, tile range, clip limits
   * - 3
     - ``binner_stepper``
     - window issued into the stepper output register
   * - 4
     - ``jeannette_bin``
     - broadcast register at each group
   * - 5
     - ``binner_group``
     - count update and SRAM address
   * - 6
     - ``binner_sram``
     - SRAM input register beside the macro
   * - 7
     - ``fakeram_256x64``
     - the SRAM writes the entry

The append latency is therefore seven cycles from acceptance to the write of
the first entry, when no other request contends for the count update or the
SRAM. Peak throughput is one primitive per cycle for every footprint of at
most 2x2 tiles. A larger footprint takes one cycle per window.

Stepper and credit
==================

The stepper walks windows of 2x2 tiles with their origin (wx, wy) starting at
(tx0, ty0) and stepping by 2 in x first, then by 2 in y. A footprint of at most
2x2 tiles therefore takes exactly one window, wherever it lies. Window tile
(wx + i, wy + j), with i and j in {0, 1}, is valid when it lies inside
[tx0, tx1] x [ty0, ty1], and it goes to the slot of its group. Each slot
carries a valid bit, the local tile, the local tile as a 32-bit one-hot and
the record clipped to that tile.

A primitive with flag bit 7 set ends its pass. After its last window, or
instead of any window when it is culled, the stepper issues one pass-end token
beat to all four groups, with no slot valid.

Every group returns ``credit_free``, the count of free entries in its
hold-queue FIFO, straight from the FIFO's own count register. A beat needs
credit only from the groups that it can add a queue entry to: the groups of
its valid slots for a window, and all four groups for a pass-end token. The
stepper issues the beat only when each of those groups has ``credit_free``
greater than ``HOLD_ALLOWANCE`` (3). A group that the beat skips is not
asked, so a group whose queue is blocked stops only the windows that reach
it.

The allowance follows from the beats that a group's count does not yet show
when the stepper decides at edge e. A beat issued at edge k sits in the
stepper output register, reaches the broadcast register at k + 1 and enters
the FIFO at k + 2, and the count shows it from k + 2 on. At edge e the count
therefore misses the beats issued at e - 2 and e - 1, and the beat issued at
e adds a third. Each of the three was issued only after a check of the same
group's count, so at most three entries land on a count seen as at least 4,
and no append is ever dropped.

A beat that skips a group adds nothing to its queue, so the bound for that
group is the same as before, and it holds for any mix of beats. Take group 0
blocked, with the beats of edges e - 3, e - 2 and e - 1 all aimed at group 0
alone, and a window at edge e aimed at group 1 alone:

- group 1 saw at least 4 free entries, and none of the three earlier beats
  adds to its queue, so it takes one entry and keeps at least 3 free,
- group 0 is not asked at edge e and takes nothing from that beat. Its last
  check, at e - 1, saw at least 4 free entries and missed only the beats of
  e - 3 and e - 2, so with the beat of e - 1 it takes at most three entries
  on top of the count that it showed, and keeps at least 1 free.

The stepper stops for a group once the FIFO shows HOLD_DEPTH - 3 entries,
and the FIFO then holds at most HOLD_DEPTH - 1. In front of the FIFO the
group has a stage register that holds the head (section Hold queue) and is
not counted, so a group holds at most HOLD_DEPTH entries of a capacity of
HOLD_DEPTH + 1. The pipeline model in *Protocol models* counts the head in
its queue and returns the count one cycle later. There an allowance of 3
fills the queue to exactly HOLD_DEPTH, and 2 overflows it. We keep 3, which
leaves one FIFO entry spare in the RTL and room for a register on the credit
return if placement needs one.

.. list-table:: Hold queue depth
   :header-rows: 1

   * - HOLD_DEPTH
     - Entries before the stepper stops
     - Most entries held
     - Note
   * - 4
     - 1
     - 4
     - smallest legal depth
   * - 8
     - 5
     - 8
     -
   * - 12
     - 9
     - 12
     - default, largest legal depth

HOLD_DEPTH is a parameter of ``jeannette_bin``. It moves the block's size
more than anything else, and the sustained rate follows it. The default is
12, the depth at which size and rate are measured (section Size and rate).

Group
=====

Each group (``binner_group``, instances ``u_group0`` to ``u_group3``) serves
its 32 tiles. It holds the count table, the append path, the split engine, the
hold queue, the pool allocator and the arbitration of its four SRAMs.

Count update
------------

For each tile the group keeps, in flip-flops, a 5-bit count (0 to 16), a mode
(primary, split pending or split) and a 3-bit pool slot. The count update
selects the tile's count with the one-hot from the broadcast register (a
32-way AND-OR), increments it, compares it with the budget of 16 and writes it
back in the same cycle. Back-to-back appends to one tile therefore never
stall. This is the block's hardest path, and it is placed beside the group's
SRAMs.

Lists
-----

The two list SRAMs hold 16 entries for each of the 32 tiles. Entry e
(0 to 15) of local tile t is in list bank e[0] at address {t[4:0], e[3:1]}.
An append to a primary tile whose count is below 16 writes entry e = count
and raises the count by one.

Split
-----

The 17th append to a primary tile takes a free pool slot, sets the tile to
split pending, enters the hold queue and queues the tile for the split
engine. The split engine takes pending tiles one at a time, oldest first. It
rereads the tile's 16 entries from both list banks, tests each clip box
against the four quadrants and writes the entry into every quadrant that it
overlaps, in list order. An idle engine starts in the cycle after the split
start, and each bank is read on its own, so a stream of appends to one list
bank does not hold back the reads of the other. An entry overlaps

- quadrant 0 when cx0 <= 15 and cy0 <= 15,
- quadrant 1 when cx1 >= 16 and cy0 <= 15,
- quadrant 2 when cx0 <= 15 and cy1 >= 16,
- quadrant 3 when cx1 >= 16 and cy1 >= 16.

The tile becomes split on the edge that registers its last copy for the
pool write. A queue head for that tile may write in the next cycle, while the
copy is still on its way to the SRAM, because the copy holds its own pool
bank and the head's other bank holds other sub-bins.

Pool
----

The two pool SRAMs hold eight slots, each of four sub-bins of 16 entries.
Entry e of quadrant q in slot s is in pool bank q[0] xor q[1] at address
{s[2:0], q[1], e[3:0]}. With this checkerboard two adjacent quadrants are
always in different banks. With both banks free, an entry that overlaps one
quadrant or two adjacent ones is written in one cycle, and one that overlaps
all four in two cycles.
A box cannot overlap two diagonal quadrants alone. The group keeps a 5-bit
count for each sub-bin of each slot.

Hold queue
----------

The hold queue is a stage register followed by a FIFO (``binner_hold_queue``)
of HOLD_DEPTH entries. An entry is an append (local tile and record) or the
pass-end token. The stage holds the head, the entry being written, and keeps
its own copy of its tile's mode and slot, so that the head's decisions start
from registers. Only the FIFO is counted in ``credit_free``.

These rules keep primitive order in every list and sub-bin:

- An append to a tile that is split pending or split is pool-bound, and so
  is any append to a tile that already has an entry in the stage or the
  FIFO.
- A pool-bound append goes straight into the stage (the bypass) when the
  FIFO is empty and the stage is empty or being freed in that cycle.
  Otherwise it is pushed into the FIFO.
- A 17th append to a primary tile enters the queue behind a split start
  (free slot) or as a pool-full entry (no free slot). Appends to that tile
  queue behind it.
- The head leaves the stage when its tile is not split pending. For a split
  tile it is written into the sub-bins that it overlaps. For a primary tile,
  which a flush can leave behind, it goes through the count update like a
  new append and may start a new split.
- The pass-end token enters the queue when the stage or the FIFO holds an
  entry. Otherwise it is reached at once.

A token is reached once the group's write path holds no write, that is, no
list write in the request register and no list or pool write in an SRAM
input register. A token that leaves the stage is reached the same way.

A head for a split tile first checks that every sub-bin that it overlaps has
room. If any of them holds 16 entries, the head writes nothing and stays
whole in the stage with the sub-bin-full cause. Once the check has passed,
each pool bank takes one of the head's remaining quadrants in every cycle in
which the split engine leaves that bank free. Bank 0 takes quadrant 0 before
quadrant 3, and bank 1 takes quadrant 1 before quadrant 2. A four-quadrant
append, bypassing or not, thus writes at most two quadrants a cycle and waits
at the head for the rest. A flush never finds an entry half written.

The rules of this section and of the drain's pass-end marks were settled with
the models described in *Protocol models*, section Decisions the models
needed.

Where two requests meet, the fixed priorities are:

.. list-table::
   :header-rows: 1

   * - Resource
     - Winner
     - Waits
   * - count update
     - broadcast append
     - hold-queue head
   * - each pool bank
     - split-engine write
     - hold-queue head, which may write on the other bank
   * - list banks
     - append write
     - split-engine read
   * - every SRAM, while ``drain_active`` is high
     - drain
     - everything else in the group

Normal drain
============

The drain (``binner_drain``) starts by itself when every group has reached
the pass-end token and is settled. A group is settled when its split engine is
idle, no split is pending, its write pipeline is empty and its hold queue is
empty or blocked at its head by a flush cause.

Each group raises ``pass_end_reached`` when it reaches the token, and every
``drain_clear`` resets it, a flush drain's included. The drain therefore keeps
its own mark of each group's token. A mark is set from the group's flag, kept
through flush drains and cleared only at the end of the pass drain, so a flush
drain's clear never loses a token that a group has already reached. The pass
drain starts when all four marks are set and every group is settled.

The drain walks the tiles 0 to 127 in tile-number order.

- A primary tile sends entries 0 to count - 1 with sub-bin 0.
- A split tile sends quadrants 0 to 3 in order, each sub-bin's entries in
  order, with sub-bin 4 + q. Each entry goes out once per quadrant that holds
  it.
- An empty list or sub-bin sends nothing.

The last beat of each list (a primary list or one sub-bin) carries
last-in-list, and the last beat of the drain carries last-in-pass. A drain
that finds no entry at all sends one marker beat, with a zero record, tile 0,
sub-bin 0, last-in-list 0 and last-in-pass 1. At the end of the drain every
group gets ``drain_clear``, which returns every count to zero and every tile
to primary, frees every slot and sub-bin count and clears the group's
pass-end flag. The contents of the hold queues are kept.

The drain asks the groups for the counts of one tile per cycle, 128 tiles in
all, so every drain runs for at least 128 cycles, even an empty one. A group
answers a tile request after ``DRAIN_INFO_LATENCY`` (2) cycles and a read
after ``DRAIN_READ_LATENCY`` (3) cycles. Every group output is a register
except ``drain_read_data``, which passes one 4:1 AND-OR level (list bank 0 or
1, pool bank 0 or 1) after the SRAM wrappers' output registers, to keep the
read at three cycles. The drain takes it across the die, selects the group
and writes the beat into its output queue in the same cycle.

The list output follows valid/ready, and ``list_ready`` low stalls the drain
without loss. The input takes no primitive while a drain runs.

Flush
=====

A group raises a flush cause while its queue head is blocked:

- sub-bin full, when the head needs a sub-bin that already holds 16 entries,
- pool full, when the head is a 17th append and no pool slot is free.

``flush_req`` is the OR of all causes, registered. The command processor
grants a flush by writing CONTROL.FLUSH. The block takes the command only
while ``flush_req`` is high, no flush is already granted and no drain runs.
Any other FLUSH is ignored and counted.

A granted flush freezes the input, setup and stepper with their contents.
The beats already issued land in the groups within four cycles and show in
their registered status one or two cycles later, so the flush drain's cycle 0
starts at edge B + 8 of the FLUSH write, 6 cycles after ``flush_req`` falls,
or later if a group is not yet settled then (edge B and cycle 0 as in
*Jeannette-BIN interface*, sections Command timing and Drain pace). Its beats
carry flush = 1, which marks a partial pass. When it ends, the freeze lifts,
the frozen windows resume and each held queue head goes on into the cleared
lists ahead of any later append to its tile.

The groups' status flags are registered, so they still show the old state for
a few cycles after ``drain_clear``. For 4 cycles after ``drain_clear`` no
drain starts and ``flush_req`` stays low. ``flush_req`` is thus held low from
the grant until 4 cycles after the flush drain's clear.

A granted flush and the pass-end condition cannot hold together in this
design, because ``flush_req`` high means that some group's head is blocked
ahead of its token. The order of the two drains is nonetheless free: either
may go first, and a pass drain that goes first also ends the grant. The RTL
takes the flush first.

Special cases
=============

Overflow
--------

A group has eight pool slots for its 32 tiles, so at most eight of its tiles
can split in one pass. A split never overflows a sub-bin, because a list of 16
entries gives each quadrant at most 16. A sub-bin overflows only through later
appends. In both cases the blocked append and everything behind it wait in the
queue until a flush drain has run.

Flush freeze
------------

Setup and the stepper hold their contents during a flush rather than emptying
into the groups. Emptying them could deadlock the block: with the queue of
group 0 blocked and its credit used up, the stepper could not issue, and the
drain would never start.

Pass-end stall
--------------

Once an end-of-pass primitive is accepted, ``prim_ready`` stays low until the
drain started by its own pass-end token has ended. A flush drain does not lift
this stall, because the token may still wait in a queue behind a blocked head.
Pass N + 1 thus never starts before the final drain of pass N. A flush drain
run in between sends part of pass N with flush = 1, and the final drain sends
the rest with flush = 0.

Clocks and resets
=================

Clocks
------

The core clock ``clk`` (1.0 ns) enters at the southwest corner. The register
interface runs on ``axi_clk``, which is ``clk`` passed through an ASAP7 clock
gate (``ICGx1_ASAP7_75t_R``, instance ``u_clock_divider/u_gate/u_cell``, pin
``GCLK``) whose enable is a toggle register. Its rising edges fall on every
second rising edge of ``clk``, so the period is 2.0 ns and the two clocks are
synchronous. The gate's test enable is ``scan_en``. The toggle register is
reset by the core reset, so ``axi_clk`` stops low while the core is in reset.

``axi_clk`` is forwarded to the AXI4-Lite master on ``s_axi_aclk``, and every
``s_axi_*`` port is timed against that pin. The master must run on
``s_axi_aclk``.

Transfers between ``clk`` and ``axi_clk`` are timed by STA. One ``axi_clk``
cycle spans two ``clk`` cycles, so the core takes a command (FLUSH,
COUNTER_CLEAR) once, in the first ``clk`` cycle of the ``axi_clk`` cycle.

Reset structure
---------------

Each domain has a ``binner_reset_sync``: ``u_core_reset`` on ``clk`` for
``rst_n`` and ``u_axi_reset`` on ``axi_clk`` for ``s_axi_aresetn``.

- Two flip-flops with asynchronous assertion synchronize the release.
- A port-enable register, also asserted asynchronously, gives
  ``port_enable``. It gates the handshake outputs of its domain, so they fall
  the moment the reset is asserted, even while the clock is stopped.
- A copy stage clocked in the same domain, with no asynchronous reset, gives
  ``reset``. It is asserted and released on a clock edge, and every other
  register of the domain has it as a synchronous reset. ASAP7 scan
  flip-flops have no reset pin.
- ``port_enable`` and ``reset`` release on the same edge, the third after
  the reset port rises, so no port offers a transfer while the registers
  behind it are still in reset.
- In ``test_mode`` the reset port asserts ``reset`` at once, through an OR
  beside the copy, and the copy releases it on the third edge after the
  port rises. The port enables still clear at once when the port falls, and
  they release on the first edge after it rises. The OR takes the place of
  a select, because synthesis covers a select with its consensus term,
  which leaves the raw reset wired to the D logic of every register even
  with ``test_mode`` held low.

No register outside the synchronizer sees the asynchronous assertion, so no
register can sample a reset edge inside its setup window.

After each core reset the core masks the register-file controls (ENABLE and
TRACE_SELECT.ENABLE taken as 0, FLUSH and COUNTER_CLEAR dropped without being
counted) and holds ``prim_ready`` low until three ``axi_clk`` edges have
passed and the register file is out of its own synchronous reset. Without
this mask the core would run, for up to two ``clk`` edges, on controls that
were never reset.

Minimum reset length
--------------------

Each length covers the synchronizer, the copy stage and the clear of every
register, and then leaves a margin.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Needed on assertion
     - Needed on release
     - Minimum
   * - ``rst_n``
     - 2 ``clk`` edges (copy stage, then the clear)
     - 3 ``clk`` edges (two synchronizer stages and the copy)
     - 16 ``clk`` cycles
   * - ``s_axi_aresetn``
     - 2 ``axi_clk`` edges (4 ``clk`` cycles)
     - 3 ``axi_clk`` edges
     - 8 ``axi_clk`` cycles (16 ``clk`` cycles), with ``rst_n`` released,
       or ending during or together with a core reset of at least 16
       ``clk`` cycles, which then resets the register file until E3
       (*Jeannette-BIN interface*, section Command timing)

Two edges clear the whole core, because every pipeline valid bit, the credit
counts, the hold-queue pointers and the drain state are cleared together and
the port gates act at once. The data registers that carry no reset are
qualified by those valid bits. An SRAM write already in its input register may
complete, which is harmless because the counts are cleared. We set 16 cycles
so that the same figure, in ``clk`` cycles, serves both resets, at eight
times the core's need.

``s_axi_aresetn`` acts only while ``axi_clk`` runs, which needs ``rst_n``
released. Eight ``axi_clk`` cycles also give an AXI4-Lite master that resets
on the same signal, through a synchronizer and copy of its own, four times
the edges that it needs.

Reset of one domain
-------------------

A core reset alone clears all core state, the counters included. It stops
``axi_clk`` and ``s_axi_aclk`` low, which pauses both ends of the register
interface. The register file keeps its contents, and a transfer in flight
completes after the release.

An AXI4-Lite reset alone returns the register file to its reset values and
drops any transfer in flight. The core keeps binning with ENABLE = 0, so the
input stops while the work already accepted, a drain included, completes. The
counters are in the core domain and keep their values.

An AXI4-Lite reset that falls inside a core reset takes effect from the first
``axi_clk`` edge after the core reset ends.

Each port's behaviour in reset is given in *Jeannette-BIN interface*, section
Ports.

Power-up
--------

At power-up both resets are asserted with ``clk`` running. ``rst_n`` is held
for at least 16 ``clk`` cycles and released first. ``s_axi_aresetn`` is
released at least 8 ``axi_clk`` cycles after ``rst_n``. ``scan_en`` and
``test_mode`` are held low throughout.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, wider than tall, sized for 54% utilization
over the standard cells and the SRAMs together and snapped to the ASAP7 site
(0.054 um) and row (0.270 um) grid:

::

   A_sram = 16 x 16.72 um x 42 um          = 11,236 um2
   A_core = (A_cells + A_sram) / 0.54
   H      = sqrt(A_core / 1.5),  W = 1.5 H

The first row below is the estimate made before synthesis, with A_cells
taken as 7,000 um2, which left 22,568 um2 for standard cells (31% filled
before scan and repair). The floorplan script derives the outline from the
measured synthesis area, scan flip-flops included, and the outline is frozen
at RTL freeze. The second row comes from the floorplan of the layout run
at HOLD_DEPTH 12 (RTL of commit 9f2c7bd, flow of commit b8eafd6).

.. list-table:: Outline
   :header-rows: 1

   * - Basis
     - Standard cells (A_cells)
     - Core area
     - Height
     - Width
     - Utilization after snapping
   * - estimate before synthesis
     - 7,000 um2
     - 33,770 um2
     - 150.12 um (556 rows)
     - 225.18 um (4,170 sites)
     - 53.9%
   * - measured, layout at HOLD_DEPTH 12
     - 7,190.2 um2
     - 34,149 um2
     - 150.930 um (559 rows)
     - 226.260 um (4,190 sites)
     - 53.96%

SRAM band
---------

The 16 SRAMs form four group clusters in a band along the north edge, groups
0 to 3 from west to east. A cluster is two rows of two macros, the list banks
and pool banks of one group. The west column is mirrored (MY) and the east
column unrotated (R0). The macro pins all lie on the left edge on M4, so both
columns face their pins into a channel between them. The orientation is R0 or
MY only, which keeps the macros' M4 supply stripes horizontal under the M5
straps. Neighbouring clusters stand back to back.

::

   cluster width = 2 x 16.72 um + 18 um channel = 51.44 um
   band width    = 4 x 51.44 um                  = 205.76 um   (of 225.18 um)
   band height   = 2 x 42 um                     = 84 um       (of 150.12 um)

The channel holds the SRAM input and output registers and the hold buffers on
the SRAM inputs. Each macro has 74 inputs and 64 outputs, and its inputs need
50 ps of hold at every corner, about five buffers each. A channel serving four
macros thus holds about 4 x (138 + 74 x 5) = 2,000 cells, near 8,000 in the
four channels. At about 340 um2 they fill a quarter of an 18 by 84 um channel.

Rows in a channel narrower than 14 um get no taps from the tap placer. We keep
every channel at 18 um or more, script taps into every row segment, and put a
hard placement blockage over any gap too narrow for tapped rows. Macros sit
flush with the core edge, on the placement grid, with a halo.

Placement of the units
----------------------

- Each group's logic, with its count table, sits below its cluster. The
  broadcast bus runs east to west under the band.
- Input, setup and stepper sit against the west edge, facing the primitive
  pins.
- The drain sits against the east edge, facing the list pins.
- Register file, counters and trace mux sit along the south edge, near their
  pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``prim_valid``, ``prim_ready``, ``prim_data[127:0]``
   * - east
     - ``list_valid``, ``list_ready``, ``list_data[79:0]``
   * - south, west end
     - ``clk``
   * - south
     - ``s_axi_*``, ``s_axi_aclk``, ``trace_data[31:0]``, ``flush_req``,
       ``rst_n``, ``s_axi_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``

Buses are placed in bit order along their edge.

Clock tree
==========

The tree builder builds the whole tree from ``clk``, the gated branches and
``axi_clk`` included, so that every branch is balanced. We steer it rather
than replace it:

- clock wires are estimated on M5 and above,
- clock buffers and gates are LVT (at the low-power level the buffers are
  SLVT),
- the SRAM clock pins are taken off before the tree is built and hung on the
  register tree afterwards, so that the macros are not put on a tree of their
  own.

A hand-placed trunk is tried only if insertion misses its limit, and then
every gated net is listed and balanced by hand.

The tree stage also gives every net between tree cells a rule of double
width and double spacing on M4 to M7. The final DEF names that rule on those
nets, but the router draws every one of their segments at the default width
(marked TAPER), and the GDS shows 24 nm wires on M5 and 32 nm on M6. The net
from the ``clk`` pin to the root buffer carries no rule and is routed like a
signal net. So every routed tree has default width and spacing, and
insertion and skew meet their limits with it. The table gives what the
final DEFs of release 1.5 carry (``make clock-rules``).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock nets
     - Nets naming the double rule
     - M4 to M7 segments drawn at double width
     - Layers of the ``clk`` pin's net
   * - frozen, ECO
     - 2,906
     - 956
     - 0 of 2,473
     - M1 to M7
   * - 1.2 GHz
     - 2,924
     - 1,004
     - 0 of 2,263
     - M1 to M7
   * - compact, metal-only ECO
     - 2,905
     - 962
     - 0 of 2,080
     - M1 to M5
   * - low power
     - 2,084
     - 610
     - 0 of 10,516
     - M1 to M7

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit
     - Skew limit
   * - ``clk``
     - 350 ps
     - 80 ps
   * - ``axi_clk``
     - 420 ps
     - 80 ps

Both insertion limits are judged on the latest clock arrival at a register
or SRAM clock pin at the slow corner, with the 5% late derate that the
sign-off constraints put on every cell and net, the clock tree included.
Sign-off times the launch of every setup path on late-derated clock
arrivals, and the chip's timer will derate this tree in the same way when it
times paths into and out of the block, so the derated figure is the one that the chip's clock budget
has to cover. The figure without derates is reported beside it. Skew is
judged without the derates, because a late derate stretches every branch by
the same 5%, and the spread between an early and a late branch is variation
that the data paths already carry.

``make check-clock`` measures all three on the routed database. It fails
when an arrival cannot be read or when the derated insertion is no later
than the plain one, since either means that the derate was not applied.

Sign-off counts every port budget from the mean clock arrival at the block's
registers, not from the ``clk`` pin, and the chip's tree clocks the
neighbouring registers at that arrival. The insertion delay therefore does not
come out of the port budgets. The trace and flush outputs keep their full
420 ps inside the block, and the list outputs their 470 ps. Counted from the
pin, a tree at its 350 ps limit would leave them 70 ps and 120 ps, which is
too little for clock derate, clock-to-output and the output buffer at the slow
corner. The port registers stay on the main tree near the mean arrival, and
they are placed beside their pins with no logic after them but the port-enable
AND gate on the handshake outputs. A separate early branch for them would gain
nothing against a budget counted from the mean arrival.

The forwarded ``s_axi_aclk`` leaves from the same branch as the register
file's registers, so that the AXI4-Lite paths see little skew between the pin
and the registers.

Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry only supply.

- M1 and M2 carry the cell rails.
- M5, M6 and M7 carry straps that alternate direction up the stack. M5 picks
  up the SRAMs' M4 stripes. M6 and M7 are signal layers, so their straps stay
  sparse.
- M8 and M9 form the main mesh.
- The block is fed as by the chip's flip-chip bumps. VDD and VSS each sit on a
  40 um grid, and each bump is a 16 um pad over the M9 straps beneath it.

Static IR drop must stay within 3% on each rail. Each SRAM is taken at 3 mW,
of which its Liberty view gives 2.8 mW at 1 GHz, so the limits add 0.2 mW
to each macro. The SRAM clocks are not gated, so the Liberty share holds.

::

   SRAM band       16 x 3 mW                    = 48 mW
   one cluster     12 mW / (51.44 um x 84 um)   = 2.8 W/mm2
   whole band      48 mW / (225.18 um x 84 um)  = 2.5 W/mm2
   per VDD bump    40 um x 40 um x 2.8 W/mm2    = 4.4 mW

The band is the densest part of the block, so it sets the grid. Modelling
each bump as a pad over the straps, rather than as one point, matters at this
density.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Item
     - Budget
     - Basis
   * - period
     - 1000 ps
     - SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 30 ps, hold 8 ps
   * - logic per stage
     - about 700 ps
     - 1000 - 30 uncertainty - 80 skew - about 100 clock-to-output and
       setup - about 70 derate on the data and clock paths, between distant
       registers
   * - count update
     - one stage
     - 32-way AND-OR, 5-bit increment, compare with 16 and write-back, with
       the one-hot precomputed in the broadcast register
   * - SRAM read
     - about 240 ps
     - 218 ps clock to data in the typical-only view, derated by 10%, then
       a register beside the macro
   * - SRAM inputs
     - 50 ps setup and hold
     - register beside the macro and hold buffers in the channel
   * - drain read return
     - one stage
     - wrapper output register, 4:1 AND-OR in the group, the wire across
       the die and the group select in the drain
   * - primitive ports
     - 520 ps inside
     - 1000 - 450 outside - 30
   * - list ports
     - 470 ps inside
     - 1000 - 500 outside - 30
   * - trace and flush ports
     - 420 ps inside
     - 1000 - 550 outside - 30
   * - AXI4-Lite ports
     - 970 ps inside
     - 2000 - 1000 outside - 30, against ``s_axi_aclk``
   * - test ports
     - 50% of the period
     - each way
   * - clock insertion
     - 350 ps, 420 ps
     - ``clk``, ``axi_clk``, skew 80 ps
   * - cells
     - as synthesized
     - the planned 50,000 is corrected (section Size and rate)
   * - SLVT
     - at most 28% of cells
     -
   * - sustained rate
     - at least 0.75 primitives per cycle
     - *Jeannette-BIN verification*, section Sustained workload, at the
       default HOLD_DEPTH
   * - static IR drop
     - 3% per rail
     - SRAMs at 3 mW each

Every figure that rests on the SRAM's typical-only view is an estimate.

RTL freeze
==========

The RTL is frozen at commit 99774e3, with HOLD_DEPTH 12. Synthesis of that
RTL gives 38,205 standard cells, 13,772 of them flip-flops. The outline was
fixed from that synthesis and is frozen with it:

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - width
     - height
     - area
   * - core
     - 226.152 um
     - 150.660 um
     - 34,072 um2
   * - die
     - 228.312 um
     - 152.820 um
     - 34,891 um2

Utilization at the floorplan is 54.05%. The flow keeps this outline for every
later netlist, including the late change. After the freeze an RTL change needs
a reason from a report, a review or a failing test.

Size and rate
=============

The plan sized the block at about 50,000 standard cells and expected
HOLD_DEPTH, which moves size most, to be set within 4 to 12 to come nearest.
Synthesis at HOLD_DEPTH 8 falls about 15,000 cells short of that, and the
largest depth adds only a small part of the gap, so the design does not reach
50,000 cells even with the parameter at its maximum. We therefore correct the
planned size to the measured one.

- The lists and the pool sit in the SRAMs. A group's logic is its count table
  (32 tiles of 10 bits), its sub-bin counts (8 slots of four 5-bit counts),
  the hold queue, the split engine with its read buffers and the registers
  beside its four SRAMs. The plan assumed far more logic per group.
- A hold-queue entry holds a 64-bit record, a 5-bit tile, a token bit and a
  valid bit. Going from 8 to 12 entries adds about 1,100 flip-flops over the
  four groups, with their write enables and the wider head multiplexer.
- No logic is added to reach the planned size. Every cell serves the
  function, and the outline follows the measured area (section Floorplan).

.. list-table:: Size, synthesis netlist, standard cells without taps or fill
   :header-rows: 1

   * - Run
     - HOLD_DEPTH
     - Standard cells
     - Flip-flops
     - Cell area
   * - synthesis of the RTL before the credit change
     - 8
     - 34,538
     - 12,620
     - 5,612 um2
   * - synthesis of the RTL as built (commit 9f2c7bd)
     - 12
     - 38,829
     - 13,772
     - 6,187 um2

The default of 12 was chosen for the sustained rate. Neither the credit rule
of section Stepper and credit nor the deeper queue brings the rate above 0.75
alone, and together they do. The rate is the ``FIGURE sustained_rate`` of the
bench run ``test=workload``, with the bench built at the depth shown.

.. list-table:: Sustained rate, ``test=workload``
   :header-rows: 1

   * - HOLD_DEPTH
     - Credit asked of
     - Primitives per cycle
   * - 8
     - all four groups
     - 0.624
   * - 12
     - all four groups
     - 0.746
   * - 4
     - the groups that the beat reaches
     - 0.440
   * - 8
     - the groups that the beat reaches
     - 0.633
   * - 12
     - the groups that the beat reaches
     - 0.768

Test
====

Every register is a scan flip-flop (SDFH) except the reset synchronizers'.
The flip-flops are swapped for scan cells after the floorplan and stitched by
location after global placement into eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``).

- The ``axi_clk`` registers form a chain of their own, so no chain passes
  between ``clk`` and ``axi_clk``.
- A lockup latch (``DLLx1``) is placed wherever a chain hop cannot be closed
  by hold repair.
- No chain ends on a synchronizer's first stage.
- Every clock gate has its test enable on ``scan_en``, so in shift every
  register, the ``axi_clk`` ones included, is clocked by ``clk``.

Shift runs at 100 MHz (``clk`` at 10 ns) with ``scan_en`` and ``test_mode``
high. The flow's constraints leave both free, so that the flow times the
shift paths through the clock gates and repairs their hold. The sign-off
modes hold them by case analysis.

Most flip-flops are in the four groups. The chain lengths follow from their
count:

.. list-table:: Scan chains
   :header-rows: 1

   * - Basis
     - Flip-flops
     - ``clk`` chains
     - ``axi_clk`` chain
   * - estimate before synthesis
     - about 9,000
     - seven of about 1,300
     - one, short
   * - measured, layout at HOLD_DEPTH 12
     - 13,765 in chains
     - seven of 1,955 or 1,956
     - one of 74
   * - measured, late change layout
     - 13,766 in chains
     - chain 2 of 1,957, the others as above
     - one of 74

At the late change the new register ``u_registers.trace_spare`` joins chain 2
(``scan_in[2]`` to ``scan_out[2]``) right after
``u_registers.trace_group[0]``, so chain 2 grows from 1,956 flip-flops at the
frozen level to 1,957. Every other chain keeps its length and order.

Late change: second trace group
===============================

After sign-off the debug team asked for a second trace word on the trace
port, showing the split engine, the hold queue and the pool use of one group.
TRACE_SELECT.SPARE selects it, and TRACE_SELECT.GROUP names the group as for
the first word. The change lands as an ECO on the signed-off layout, so it
adds no register to a group and no logic beyond the trace multiplexer.

- ``binner_registers`` gets one core register, ``trace_spare``. It is cleared
  by the core reset and loads ``trace_spare_field`` beside ``trace_group``
  on every ``clk`` edge at which the register file is out of reset.
- Each ``binner_group`` brings out ``trace_state[31:0]``, a concatenation of
  32 of its existing register bits. The split engine, the hold queue and the
  SRAM wrapper get output ports that are wires from those registers.
- ``binner_trace`` registers ``spare ? state[group] : word`` under the same
  clear as before (``reset || !enable``), so the port stays registered on
  ``clk`` with the same output budget. The enable is ``trace_enable`` of
  ``binner_registers``, the masked core copy of TRACE_SELECT.ENABLE
  (``controls_valid & trace_enable_field``), and it gates both words alike.

The word's bits and the switching rule are given in *Jeannette-BIN
interface*, section Late change: second trace word. The RTL change is kept
as a patch to a copy of the frozen sources.

Choice of the traced bits
-------------------------

Thirty-two bits cannot show the 653 state bits of a group's split engine,
hold queue and pool use. The request names occupancy and pool use, so the
word carries them directly: the four bits of ``u_hold_queue.free_count`` and
the eight pool slot flags ``slot_free`` are traced in full. Section IV of
*Automated Silicon Debug Data Analysis Techniques for a Hardware Data
Acquisition Environment* starts from the signals that the debugger must see,
and these two registers are those signals here. We chose the other 20 bits
so that untraced bits can be restored from a few cycles of the trace,
following Section II-B of that paper (state restoration from traced signals)
and Section IV (alternative signal search and its register model).

- The candidates are every register bit of the split engine, of the hold
  queue with its stage, and of the pool use (slot allocation, tile modes and
  slots, sub-bin counts and the pool SRAM input registers). The 64-bit
  entry records in the queue, the stage and the split engine's buffers are
  data, not state, and are left out.
- The next-state logic comes from a flattened gate model of one group at
  HOLD_DEPTH 12, made by open synthesis with every register kept.
- In a window of 9 cycles a traced bit is known in every cycle, and every
  other register and every group input is unknown, except the reset, which
  is 0 because windows are taken outside reset. Three-valued forward
  implication and backward justification through the gates and registers
  run to a fixed point. A bit counts as restored when it is known in the
  middle cycle and equals the simulated value.
- The search starts from the 12 required bits and adds, 20 times, the bit
  that makes the most candidate values known over 48 windows of the bench's
  split run, drawn from all four groups.
- The script stops on any restored value that differs from the simulation.

The restored fraction is measured on a different run, 2,000 windows of the
workload run. The chosen word restores 4.2% of the untraced candidate
values, and none wrongly. The earlier choice without required registers
restored 5.5%, but showed neither the queue occupancy nor the pool use. Most
of the restored values come from a few registers: the split engine's read
return pipeline and pool write valids, the pool write enables and the split
job count are restored in more than 90% of the windows. The tile tables and
the sub-bin counts, which make most of the candidates, are almost never
restored. The record *Trace bit selection* in runs/ gives the figures and
the limits of the method as implemented.

ECO layout
----------

The late change is built on the frozen final layout by a layout stage of its
own (``make eco``), which never reruns a frozen stage. The script finds every
object it needs by name or by connection, and fails when one is missing or
not as expected.

- The traced registers of each group are found by their RTL names from the
  bit list. Where synthesis flattened an array port, the list gives the
  netlist name beside the RTL name.
- The synchronous core reset is taken from the NOR gate that clears
  ``trace_group[0]``, whose other input is the register field.
- ``trace_spare`` copies that gate and sits beside ``trace_group[0]``. It
  joins that register's clock net and scan enable and follows it in its
  scan chain, which grows by one flop.
- Each traced register drives a buffer beside it, so that its own paths see
  one small load and not a long wire to the trace registers at the south
  edge.
- A shared decode forms ``active = spare & enable & ~reset`` and one inverted
  select for each group. Beside each trace register, two OAI22 gates form the
  four products of select and register value, and an AO211 joins them to the
  first word gated by ``~active``. Every scan flop of the library has only a
  QN output, so the products take QN with the inverted select.
- The frozen netlist keeps registers for the reserved bits 31:23 of the first
  word, with a tie cell on each D pin. For those nine bits an OR2 replaces the
  tie cell.

Every start cell and net is held, locked and don't-touch, while the new
cells are legalized, repaired for slew, setup and hold, routed and repaired
again on extracted wires. Only the patch's cells and nets and what repair
adds to them can change. The nets that gained or lost a pin lose their
detailed wires and are routed again, and fill is placed again.

Targets of the ECO
^^^^^^^^^^^^^^^^^^

The patch's size follows from the word. It adds 128 tap buffers, 32 times
three gates, eight decode cells, and the register with its clear gate, 234
cells in all. Repair adds a few buffers on the long tap nets, for which we
allow 66, so the goal is at most 300 cells added. The nine tie cells are the
only cells removed, and no start cell may move or change size. The patch
makes 234 nets and changes the pins of 158 start nets: the 128 traced
registers' outputs, the 23 first-word nets, the select, enable, reset and
spare field nets, and the scan and clock nets of the new register. That is
392 nets, and with repair's nets the goal is at most 500 nets rerouted.

The trace path runs from a group's register, through its tap buffer and up to
about 290 um of wire, to the trace registers at the south edge. In the ECO
stage's own extraction at the slow corner the worst such path (group 3's
``stage_token`` to bit 15) takes 367 ps from clock to D and keeps 532 ps of
slack, and the shortest keeps 55 ps of hold at the fast corner. The worst new
path is not a trace path but the core reset, which reaches the decode through
the reset buffers beside the register file and keeps 82 ps. The sign-off
figures of the ECO are in the run record *ECO layout* in runs/.

Speed grade 1.2 GHz
===================

The block has a second speed grade: the released function at 1.2 GHz, in the
same footprint, so that the chip can place either grade in the same spot. It
is a sign-off level of its own, ``jeannette_bin_1200mhz``, beside the frozen
level and the ECO level, which stay buildable and signed off as they are.

What changes and what does not
------------------------------

- Function: the frozen RTL with the late change's patch, HOLD_DEPTH 12, from
  the same patched copy as the ECO level. The RTL does not change. A path that
  the implementation cannot close is recorded with its cause and the RTL
  change that would close it, which would be a change of its own.
- Clocks: ``clk`` at 833 ps; ``axi_clk`` and the forwarded ``s_axi_aclk`` at
  1,666 ps, divided by two inside the block as before. Scan shift stays at
  10 ns with the released constraints.
- Port budgets on ``clk`` keep their values in picoseconds, so the block's
  own share of each of those port paths shrinks by the full 167 ps. The test
  ports keep half the period outside and lose 83.5 ps, and the register
  interface loses 334 ps of the divided period. Uncertainty (30 ps setup, 8 ps
  hold) and the 5% OCV derates are as released; the SRAM's typical-only view
  keeps its 10% derate. No timing exception is added.
- Footprint: the frozen die of 228.312 by 152.820 um, the frozen pin
  positions and pin order, and the frozen SRAM placement and orientation.
  The grade is laid out anew: its floorplan is the released one, and the
  floorplan stage then puts every signal pin where the frozen final layout
  has it, since the pin placer follows the netlist. Sign-off's frozen check
  compares pins, pin order and outline with the frozen final layout, the
  floorplan check holds the SRAMs to the frozen placement, and the hand-off
  compares the grade's LEF size and pins with the frozen level's.
- Implementation: synthesis against 833 ps, the threshold-voltage mix, sizing,
  placement of the critical registers and the clock tree. The grade's settings
  are in its own flow configuration and build folder (``build/1200mhz``).

Budgets at 0.833 ns
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Item
     - Budget
     - Basis
   * - period
     - 833 ps
     - SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 30 ps, hold 8 ps
   * - logic per stage
     - about 560 ps
     - 833 - 30 uncertainty - 80 skew - about 100 clock-to-output and
       setup - about 60 derate, between distant registers
   * - primitive ports
     - 353 ps inside
     - 833 - 450 outside - 30
   * - list ports
     - 303 ps inside
     - 833 - 500 outside - 30
   * - trace and flush ports
     - 253 ps inside
     - 833 - 550 outside - 30
   * - AXI4-Lite ports
     - 636 ps inside
     - 1,666 - 1,000 outside - 30, against ``s_axi_aclk``
   * - test ports
     - 386.5 ps inside
     - 833 - 416.5 outside - 30, each way
   * - reset ports
     - 833 ps, 1,666 ps
     - one period of the clock that each resets, as released
   * - SRAM read
     - about 370 ps
     - clock to data, setup, uncertainty and skew, of 833 ps
   * - SRAM inputs
     - 50 ps setup and hold
     - register beside the macro and hold buffers in the channel, as released
   * - count update, drain read return
     - one stage, about 560 ps
     - they cross a group or the die and stay one stage, since the RTL does
       not change
   * - clock insertion
     - 350 ps, 420 ps
     - ``clk``, ``axi_clk``, late-derated, skew within 80 ps
   * - SLVT
     - at most 28% of cells
     - counted on the final netlist without taps and fill, about 14,000
       cells if the grade grows from synthesis as release 1.0 did (38,205
       to 49,627)
   * - signal routing
     - M1 to M7
     - M8 and M9 carry supply only
   * - sustained rate, append latency
     - at least 0.75 primitives per cycle, at most 7 cycles
     - unchanged with the RTL; the bench runs at 0.833 ns
   * - static IR drop
     - 3% per rail
     - SRAMs at 3.6 mW each: 3 mW at 1.0 GHz scaled with the clock, the
       view's 3.36 mW at 1.2 GHz and 0.24 mW added by the limits

At 1.0 GHz the worst setup slack of each group at SS was: ``clk`` core
+86.9 ps (hold-queue read pointer into the stage slot), primitive input
+108.7 ps (``prim_valid`` into ``u_input.ready``), list input +110.4 ps,
list output +162.8 ps, trace and flush +133.4 ps, register interface +606 ps
(run signoff-final). Taking 167 ps off the period gives about -80, -58, -57,
-4 and -34 ps, so every ``clk`` group needs work, with every endpoint that
had less than 167 ps. The register interface loses the 334 ps of the divided
period: its share falls from 970 to 636 ps and its slack to about +272 ps. A
path between ``clk`` and ``axi_clk`` loses 167 ps.

Synthesis against 833 ps (``make grade-synth``) gives 37,944 cells, 13,773 of
them flip-flops, with 4.8% SLVT and 5.1% LVT cells. Its layout estimate misses
the clock by 11 ps on the trace output path. Its own timing of the netlist
before buffering has the pool allocator's free-slot search of groups 2 and 3
worst (-218 ps, a fanout of 47), and 15 of its 20 worst endpoints are enables
of clock gates fed from ``prim_valid`` (run grade-closure).

Closure plan
------------

- Port paths. The budgets count from the mean clock arrival at the
  registers, and sign-off holds the port registers near it, within 5% of the
  period (41.7 ps) or 30 ps, against 11 ps measured at release 1.0. Port
  registers therefore get no useful skew. A later capture of
  ``u_input.ready`` would leave that band and take the same time from
  ``prim_ready``'s share, and an output miss cannot be helped by a later
  capture at all. Port misses are closed with cells and placement. The port
  registers sit at their edge, and their paths take the fastest cells first.
- Clock gates on port paths. The enables of the gates behind ``prim_valid``
  are port endpoints too. A gate is clocked ahead of its branch by about
  45 ps and needs a longer setup than a flop, so about 215 ps of the 353 ps
  are left from the pin to its enable. These gates stay with the input unit
  at the west edge, and the ``prim_valid`` fan-out is buffered and sped up
  first. If they cannot close, synthesis can leave those registers ungated,
  which changes the netlist but not the RTL.
- Trace and flush. These 33 outputs keep 253 ps for a flop, an output buffer
  and the wire to the pin, the least of any port group. The trace registers
  and ``u_drain.flush_req`` sit beside their south-edge pins and take the
  fastest flop and output buffer.
- Input hold. The thinnest port holds of release 1.0 at FF were
  ``prim_data[92]`` into the skid register (+12.5 ps) and ``list_ready``
  into the drain (+20.2 ps). Faster cells are used only after a setup-critical
  cone leaves the shared input net, and the ``prim_data`` paths into the skid
  register, which meet setup, are left as they are.
- Threshold voltage. SLVT is the main lever, and only cells on paths that
  miss are swapped, so that leakage stays down and hold at FF does not get
  worse everywhere. Synthesis chooses the first mix, and repair at placement,
  after the tree and on global routes swaps further cells on failing paths
  only. The clock tree stays on LVT buffers and gates, as released.
- Sizing and placement. Repair sizes and buffers the failing paths, the
  free-slot search among them. The hold-queue read and stage logic stay
  beside their group, as placement puts them.
- Clock tree. The released tree settings stay. Insertion is judged
  late-derated, so the latest sink must stay within 350 / 1.05 = 333.3 ps
  without derates, and release 1.0 left 4.7 ps at 345.3 ps. The grade's tree
  is built on a new placement, so the clock check runs on the grade's
  database after the tree, before anything relies on it. Useful skew is
  limited to delaying a capture at the earliest sinks (299.3 ps at release,
  so about 34 ps of room at most), never at a port register, and each delayed
  register loses the same time in hold. The core group's 80 ps are therefore
  planned from cells and sizing. If insertion misses, SLVT clock buffers
  (counted in the SLVT share) come first and a hand-placed trunk second.
- Scan enable. The flow's constraints leave ``scan_en`` free, as released,
  so that shift paths get hold repair, and time it with 416.5 ps outside.
  The enable must then reach every flop in 386.5 ps, which sign-off never
  asks, since functional mode holds it at 0 and shift runs at 10 ns. No
  exception is added for it, and the buffers that it costs are counted in
  the grade's utilization.
- Hold. Hold does not scale with the period, but faster cells shorten every
  path. Every repair loads both corners and repairs hold at SS and FF after
  setup, with the released margins of 15 ps after the tree and on global
  routes and 5 ps on extracted wires, within the utilization of the frozen
  die. The placement stage repairs setup only. Release 1.0 had 7.0 ps of
  hold margin into SRAM write data, and the grade's record gives the worst
  input hold at FF for each interface.
- Routing. Ideas are judged at placement or on global routes. The grade is
  routed only with no overflow and timing nearly met, and the last misses
  are repaired on the routed database as a stage of its own.

Power and IR drop (estimates)
-----------------------------

Dynamic power rises with the clock: 64.2 mW at 1.0 GHz (run signoff-final)
gives about 77 mW at 1.2 GHz, plus the leakage of the added SLVT cells. The
SRAMs take 16 x 3.6 mW = 57.6 mW of it. There is no power limit. Static IR
drop scales with the current, so the 1.21% of release 1.0 becomes about
1.5%, against the 3% limit. Both figures rest on the SRAM's typical-only
view and are estimates.

Measured results
----------------

The grade closed with the released flow scripts and settings, its own
constraints, and two steps of its own: the floorplan stage that puts the pins
where the frozen layout has them, and a step on the routed database that put
back the buffer of ``rst_n``, which setup repair had taken off (run
grade-closure). Its sign-off run (run grade-signoff) gave SIGNOFF PASS.

Release 1.5 laid the level out again with the mended register file. The
figures of that layout are in the README and in run release-1.5, and the table
below keeps those of the run named here.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz (frozen)
     - 1.2 GHz grade
   * - setup slack, SS
     - +86.9 ps
     - +34.4 ps, ``list_ready`` into the drain
   * - hold slack, FF
     - +7.0 ps
     - +4.9 ps, SRAM address of group 2
   * - ``clk`` insertion, late-derated
     - 345.3 ps
     - 343.7 ps
   * - ``clk`` skew
     - 29.6 ps
     - 31.7 ps
   * - port registers around the mean arrival
     - 11 ps
     - 15.7 ps (at most 41.65 ps)
   * - SLVT share
     - 5.3%
     - 17.5%
   * - placed cells, utilization
     - 49,627, 57.4%
     - 53,605, 58.2%
   * - power, workload (estimate)
     - 64.2 mW
     - 76.3 mW, 57.5 mW in the SRAMs, 2.2 mW leakage
   * - static IR drop (estimate)
     - 1.21%
     - 1.43%

The projected misses of every ``clk`` group were closed by sizing, buffering
and threshold-voltage swaps in the repairs of the released flow, with no
useful skew and no RTL change. The SLVT share came out at 17.5%, within the
28% limit, three times the share at 1.0 GHz. Part of it serves the
``scan_en`` tree, which the flow times at the grade's period. Hold at FF is the
thinnest margin, 2.1 ps less than at 1.0 GHz.

Compact derivative
==================

The compact derivative is the released function at 1.0 GHz on a smaller die,
for a chip that wants the binner cheaper. It is a sign-off level of its own,
``jeannette_bin_compact``, beside the frozen level, the ECO level and the
speed grade, which stay buildable and signed off as they are.

What changes and what does not
------------------------------

- Function: the ECO level's, that is the frozen RTL with the late change's
  patch and HOLD_DEPTH 12. The design description, the bench and the
  constraints are the ECO level's, and the RTL does not change. Synthesis runs
  again in the level's own folder (``build/compact``) and gives the ECO
  level's netlist.
- Clocks, modes and port budgets: as release 1.0 (``clk`` 1.0 ns, ``axi_clk``
  and ``s_axi_aclk`` 2.0 ns, ``shift`` 10 ns; 450, 500 and 550 ps outside on
  the primitive, list and trace ports, 1.0 ns each way on the register
  interface, half the period on test ports). Every other limit is release
  1.0's as well.
- Outline: a fixed 3:2 die of 204.930 by 136.620 um (27,997.5 um2), about 20%
  below the released 34,891 um2. The locked limits hold its width, height and
  area.
- Floorplan and all that is laid out on it: SRAM band, channels, placement
  density, pin positions, power grid, bump map and clock tree. The level's
  settings are in its own flow configuration.
- Pins: each pin stays on its frozen edge and in its frozen order along it.
  Positions differ by design. Sign-off's frozen check keeps ``pin_order``
  against the frozen final layout, the floorplan check holds the spans below,
  and the hand-off compares edges and order with the frozen level's.

Outline
-------

The area goal sets the die, not a utilization. A 3:2 die of about 28,000 um2
snapped to the site and row grid is 204.930 by 136.620 um, and the released
core margin of 1.08 um gives the core. Utilization then follows from the
measured synthesis area:

::

   A_cells  = 7,163.6 um2 (synthesis, scan flip-flops counted)
   A_sram   = 11,235.8 um2
   core     202.770 x 134.460 um (3,755 sites by 498 rows) = 27,264.5 um2
   die      204.930 x 136.620 um = 27,997.5 um2
   utilization (A_cells + A_sram) / core = 67.48%

The derivative departs on purpose from the 54% that sized release 1.0, since
its aim is area. Over the free rows alone (the core less the SRAMs, their
halos and the blocked gaps), standard cells fill about 48% at the floorplan
and about 55% at the end, against about 35% and 41% at release 1.0. The floorplan stage still prints the released
derivation at 0.676 beside the fixed core, so that a change of netlist shows. Release 1.0 grew from about 7,190 to 8,200 um2 of
standard cells through scan, the tree and repair, which would bring the
derivative to about 71% at the end.

SRAM band and channels
----------------------

The band keeps the released arrangement: four group clusters from west to
east, each two rows of two macros, the west column mirrored (MY) and the east
column unmirrored (R0), so that both columns face their pins into the
cluster's channel. Pools sit in the upper row, flush with the north core edge,
and lists below them, next to the group logic. Neighbouring clusters stand
back to back.

::

   macro columns   8 x 16.72 um                         = 133.76 um
   core width                                          = 202.77 um
   four channels   at most (202.77 - 133.76 - 0.4) / 4  = 17.15 um each
   chosen          17.0 um, snapped to 17.03 um by the site grid
   row piece       17.03 - 2 x 1.0 um halo               = 15.03 um
   band            1.080 to 203.344 um, 84.2 um tall

The released 18 um channels and 205.76 um band do not fit a 202.77 um core.
With 17 um channels every row piece in a channel is 15 um long after the
halos, long enough for a tap at each end within the 25 um tap distance, and
the tap script adds taps to any piece that is left short (none on this
floorplan). The back-to-back
gaps between clusters (0.128 um) and the 0.506 um sliver between group 3 and
the east core edge are hard placement blockages. The macros are placed on the
site grid with their M4 pins on the M4 tracks.

Each channel carries the SRAM input and output registers and the hold buffers
on the SRAM inputs, about 340 um2 in release 1.0, a quarter of its free area.

Placement regions
-----------------

The strip below the band is 202.77 um wide and 49.2 um tall (the core's
south edge to the band's lower halo), 9,970 um2 of rows against 15,075 um2
at release 1.0. The four channels add 1,275 um2 each, 5,100 um2 in all. With
only the SRAM registers and hold buffers in the channels, about 6,800 um2 of
cells would sit in the strip at 68% local density, with the count update
among them. That is the region to relieve.

We do not fence modules into the channels, because repair and hold buffers
join no placement group and would be pushed out of a fenced channel, away
from the SRAM pins that they serve. Instead the placer's target density
(over cells padded by one site on each side) is 0.60, and the region targets
below are measured on the global placement. Target density is a spreading
goal that the placer may overflow by its stopping margin, not a cap: at 0.60
the strip holds about 5,200 um2 of unpadded cells, only about 170 um2 less
than at the released 0.62. What moves logic into the channels is the pull of
the SRAM pins on the logic next to them once the strip is full, which is each
group's SRAM-side logic: the SRAM wrappers' registers, the split engine's SRAM
requests, the pool allocation and the SRAM arbitration. The check reports the
share of those registers that sits in the group's own channel. The placer
moves them: 65% to 84% of each group's SRAM-side register area sits in its
own channel at global placement (run compact-closure), so no region over the
channels is needed.

.. list-table:: Region density targets at global placement
   :header-rows: 1

   * - Region
     - Free rows
     - Target
   * - strip below the band
     - 9,970 um2
     - at most 56%
   * - channel of each group
     - 1,275 um2
     - 30% to 55%

Density is the area of the standard cells whose centres lie in the region
over the region's free row area, measured by the floorplan check on the
global placement. About 1,150 um2 of cells arrive after global placement
(repair, the clock tree and the SRAM input hold buffers), most of the hold
buffers in the channels. The channel target was 50% before the first layout,
to leave about 10 points for them. At the placer's density of 0.60 and of
0.57 the channels came out at 51% to 52%, and partial placement blockages
that pressed them to 48% spread the SRAM-side logic away from its pins, with
27% more wire and global routes left overflowed (run compact-closure). The
hold buffers of the first placement fitted with no global-route overflow, so
the channel target is 55%. The final densities are given in the measured
results.

Pins
----

Pins keep the frozen level's edges and order: the primitive interface on the
west edge, the list interface on the east edge and all other ports on the
south edge, none on the north edge, which the band fills. A pin beside the
band would reach its register around the back of a macro column, so the west
and east pins stand beside the 49 um of logic below the band. The floorplan
stage spreads the pins of each edge evenly over its span in the frozen order,
each on a track of its layer (M4 on the west and east edges, M5 on the south
edge), with the frozen shape.

.. list-table:: Pin spans
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Pitch
   * - west
     - 130
     - 3.080 to 48.312 um
     - 0.348 um
   * - east
     - 82
     - 3.080 to 48.312 um
     - 0.552 um
   * - south
     - 161
     - 3.080 to 201.850 um
     - 1.235 um

``clk`` is the first south pin, at the west end of the south edge. The spans
keep 2 um from the core's south corners and from the band's lower halo. The
floorplan check holds every west and east pin below the band and the south
pins over at least 90% of the core width.

Power grid and bumps
--------------------

The grid is the released one, made by the same script: M1 and M2 rails,
straps on M5, M6 and M7, and the M8 and M9 mesh, offset from the core's
south-west corner as released. The bump rule is also the released one. VDD
and VSS each stand on a 40 um grid, VDD offset by 20 um from the die's
south-west corner in both directions and VSS on the corner, and each bump is a
16 um pad that feeds the M9 straps of its net beneath it. The map therefore
follows the outline.

.. list-table:: Bumps
   :header-rows: 1

   * - Rail
     - Release 1.0
     - Compact
   * - VDD
     - 24 (6 by 4)
     - 15 (5 by 3)
   * - VSS
     - 24
     - 24, those on the die edge as part pads

The block's power does not change with the outline: about 64 mW (run
signoff-final), 48 mW of it in the SRAMs. The SRAM clusters keep their power
density (12 mW over 50.5 by 84 um, 2.8 W/mm2), so the same current flows
through fewer VDD bumps. If the drop scaled with the current per bump it
would be

::

   drop  = 1.21% x 24 / 15 = 1.9% (limit 3%)

That scaling is coarse. An interior bump on the same grid feeds the same
area as before, and the drop grows where the die has no bump nearby: the
last VDD pads stand at y = 100 um, 36 um below the north edge where the
pools of every group sit, and the last VDD straps under a pad end 17 um from
the east edge at group 3. A sheet model of the M8 and M9 mesh puts the worst
mesh drop at group 3's pools at several times the released one, so the drop
may come closer to the 3% limit than 1.9%. VSS has 24 bumps, 12 of them cut
by the die edge. Sign-off's power and IR check on the routed layout, with the
committed bump map, decides. The bump rule is the plan's, so a drop over 3%
would reopen the rule rather than the grid.

Clock tree
----------

The tree is built as released, from ``clk`` at the west end of the south
edge. The farthest SRAM clock pin is about 203 + 134 = 337 um away
(Manhattan), against about 377 um at release 1.0, so insertion (345.3 ps
late-derated at release 1.0) should fall. A trunk 40 um shorter saves only a few
picoseconds, since the sinks do not change, and release 1.0 left 4.7 ps. The
level's clock check (``make compact-checks``) measures insertion and skew on
the routed database, and sign-off's clock checks judge them. Insertion must
stay within 350 ps (420 ps on ``axi_clk``) late-derated, skew within 80 ps,
and port registers get no useful skew. Should insertion miss, the fallbacks
are SLVT clock buffers, counted in the SLVT share, and then a hand-placed
trunk.

Timing
------

The port budgets do not change. Shorter distances help the broadcast bus and
the paths across the block. Denser placement and narrower channels risk
detours and congestion, so routing overflow and the SRAM channels' pin
access are judged at global route. Detailed routing starts only with no
global-route overflow and setup nearly met. Misses are fixed at their cause,
in this order: placement density and regions, channel access, sizing,
threshold voltage on failing paths only, and the tree, with the last misses
by a scripted stage on the routed database. As at the speed grade, the route
stage puts back the buffer of any input port that setup repair has taken
off, because sign-off wants a buffer at every switching port.

Test
----

The testbench, its cases and the late change's patch are locked, so the
bench that signs off the ECO level also signs off this level, with the same
design description. Scan is inserted by the released steps: every flip-flop
is swapped for a scan flip-flop after the floorplan and the eight chains are
stitched by location after global placement, so the chains' members differ
from the ECO level's. The level's own checks (``make compact-checks``) shift
through every chain, run the four-state reset check, measure the SLVT share
on the final netlist and the append latency, and run the floorplan and clock
checks, since the locked limits carry none of these.

Measured results
----------------

The level closed with the released flow scripts, its own settings and floorplan stage, and the
port buffer step of the grade. The placer's density was kept at 0.60 after three placements
(run compact-closure), and its sign-off run (run compact-signoff, commit 2abe900) gave SIGNOFF
PASS.

Release 1.5 laid the level out again with the mended register file. The
figures of that layout are in the README and in run release-1.5, and the table
below keeps those of the run named here.

.. list-table:: Compact derivative, measured
   :header-rows: 1

   * - Item
     - Target
     - Measured
   * - die
     - 204.930 x 136.620 um, at most 28,000 um2
     - 204.930 x 136.620 um, 27,998 um2
   * - utilization
     - 67.6% at the floorplan, about 71% at the end
     - 67.48% and 71.5%
   * - strip at global placement
     - at most 56%
     - 49.3% (52.7% at the final layout, fill excluded)
   * - channels at global placement
     - 30% to 55%
     - 51.2% to 52.4% (58.1% to 60.3% at the final layout)
   * - SRAM-side registers in their own channel
     - reported
     - 65% to 84% of each group's register area
   * - setup, SS
     - at least 0
     - +46.0 ps (hold-queue read pointer into the stage slot)
   * - hold, FF
     - at least 0
     - +6.0 ps (SRAM chip enable)
   * - ``clk`` insertion, late-derated
     - at most 350 ps
     - 318.0 ps (302.9 ps plain), skew 32.3 ps
   * - ``axi_clk`` insertion, late-derated
     - at most 420 ps
     - 304.6 ps, skew 9.7 ps
   * - SLVT
     - at most 28%
     - 4.0%
   * - static IR drop
     - at most 3%
     - 1.28% VDD, 1.18% VSS at group 2's pools (estimate)
   * - power
     - none
     - 63.8 mW (estimate)
   * - cells
     - as synthesized
     - 38,009 synthesized, 49,371 placed
   * - global route
     - no overflow
     - 0 overflow, tightest spot 80% of capacity in group 2's channel

Insertion fell by 27 ps against the ECO level, more than the shorter trunk alone explains,
because the tree also reaches a denser placement. The IR drop came out below the 1.9% that the
bump count suggested, with its worst point at group 2's pools rather than at the north-east
corner. Setup has 40 ps less than at the ECO level, on the same hold-queue read path, and hold at
FF 1 ps less, into an SRAM input.

These are release 1.2's figures, without spare cells. With the islands of section Spare cells
and a metal-only ECO the level was laid out and signed off again, and its measured results are
given in that section. Setup and hold changed by a few picoseconds and the power by 0.3 mW,
while ``clk`` insertion rose from 318.0 to 342.2 ps late-derated and skew from 32.3 to 48.0 ps
(runs compact-spares and compact-spares-signoff).

Spare cells and a metal-only ECO
================================

The compact derivative goes into the next chip. Once its base layers are on
masks, any change must be made in the metal layers alone, with the cells that
are already placed. Release 1.3 therefore lays the compact level out again
with islands of spare cells, and proves them with one functional change made
in metal only. That change is signed off as a level of its own,
``jeannette_bin_metal_eco``, which includes the compact level's locked
limits.

- Base: ``jeannette_bin_compact`` with spare cells. Its function,
  constraints, limits, outline, pins, pin order, SRAM placement and bump map
  stay as in release 1.2. The measured figures in section Compact derivative
  are those of release 1.2, without the spares.
- Change: the stall-accounting request below, as the patch
  ``eco/stall_accounting.patch``, applied after ``eco/trace_group.patch`` to
  a copy of the frozen sources. The patch changes the RTL, the model and the
  testbench together, as the late change's patch did.
- ECO: a scripted stage on the compact level's routed final database that
  only rewires spare cells and ties, built in ``build/metal_eco``.

The request
-----------

The performance tools read INPUT_STALLS as back-pressure from the binner, but
it also counts the cycles in which software holds the input off with ENABLE
at 0, which swamps the figure. The request is that INPUT_STALLS counts a
cycle only while the core's view of ENABLE (``control_enable``) is 1, and
that a new STATUS bit, STALLED, shows that a stall has been counted since the
last COUNTER_CLEAR or core reset. The exact cycles are given in
*Jeannette-BIN interface*, section Metal-only ECO: stall accounting. Every
other register, port and timing stays as at the compact level.

Spare cells
-----------

Each island holds the same 16 cells. The flip-flops are the scan cell that
the design uses everywhere, and the gates cover the small functions that a
late change most often needs. Two buffers serve hold or drive. One TIELO and
one TIEHI tie every spare input, and every spare output is left open.

.. list-table:: Island mix (``_ASAP7_75t_R`` cells)
   :header-rows: 1

   * - Cell
     - Per island
     - Inputs tied
     - Width
   * - ``SDFHx1``
     - 2
     - D low, in a scan chain
     - 1.350 um
   * - ``NAND2xp5``
     - 2
     - low
     - 0.216 um
   * - ``NOR2xp67``
     - 2
     - high
     - 0.324 um
   * - ``INVx1``
     - 2
     - low
     - 0.162 um
   * - ``AOI22xp5``
     - 1
     - low
     - 0.324 um
   * - ``OAI22xp5``
     - 1
     - high
     - 0.324 um
   * - ``AO21x1``
     - 1
     - low
     - 0.324 um
   * - ``XOR2xp5``
     - 1
     - low
     - 0.486 um
   * - ``BUFx2``
     - 2
     - low
     - 0.270 um
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 
     - 0.162 um each

The NOR2 and OAI22 inputs are tied high and all others low, so that every
series stack of transistors is off and leaks least.

Islands stand on a regular grid over every logic region: 8 columns by 3 rows
in the strip below the SRAM band and three in each SRAM channel, centred in
the channel's row pieces. The grid sets the largest Manhattan distance from a
standard cell to the centre of an island, half the pitch in each direction:

::

   strip     202.77 x 49.2 um, 8 x 3 islands
   pitch     202.77 / 8 = 25.35 um by 49.2 / 3 = 16.40 um
   farthest  12.67 + 8.20 = 20.87 um
   channel   row piece 15.03 um, band 84.2 um, 3 islands
   pitch     84.2 / 3 = 28.07 um
   farthest  15.03 / 2 + 28.07 / 2 = 7.52 + 14.03 = 21.55 um

A cell in a channel is thus at most about 21.6 um from the centre of an
island, and a cell in the strip about 20.9 um. The floorplan check measures
from each cell's centre to the nearest edge of an island, which is about
1.6 um less for an island packed into four rows about 2.1 um wide, and holds
that distance within 21 um. The area follows from the cell widths in the
ASAP7 LEF, on rows of 0.27 um:

::

   island   2 x 1.350 + 2 x 0.216 + 2 x 0.324 + 2 x 0.162 + 3 x 0.324
            + 0.486 + 2 x 0.270 + 2 x 0.162          = 6.426 um of row
            6.426 x 0.27                             = 1.735 um2
   islands  8 x 3 + 4 x 3                            = 36
   cells    36 x 16                                  = 576, 72 of them flip-flops
   area     36 x 1.735                               = 62.5 um2

That is 0.77% of the 8,156.5 um2 of standard cells in the compact level's
final layout of release 1.2 (run compact-signoff), and about 0.2 points of
core utilization. The strip gains 41.6 um2 over its 9,970 um2 of free rows and
each channel 5.2 um2 over 1,275 um2, about 0.4 points of density each, well
inside the region targets of section Compact derivative.

The islands are made in the placement stage:

- They are placed after the first global placement and before scan
  stitching and the tree, then legalized and fixed, so that no later stage
  moves them.
- The gates, buffers and ties carry a dont-touch, so that repair and
  resizing leave them alone. The spare flip-flops stay free of it, because
  the scan stitcher and the tree builder must connect their pins and the
  database refuses to connect a dont-touch instance.
- The spare flip-flops are clocked by ``clk`` without a gate, so they are
  sinks of ungated leaves from the start, and have ``scan_en`` on their scan
  enable. Stitching by location puts them into the seven ``clk`` chains,
  about ten more flops to a chain. A flop taken later keeps its place in the
  tree and in its chain. None sits on ``axi_clk``. A change in the register
  file can keep new state in a ``clk`` flop, as the core copies of the
  controls do, since the two clocks are synchronous.
- Names are ``spare_<island>_<cell>`` (``spare_07_nor2_1``), with the
  islands numbered row by row from the southwest corner of the strip and
  then channel by channel from west to east, south to north. The island's
  tie nets are ``spare_<island>_low`` and ``spare_<island>_high``. Scripts
  find the spares by these names.

Spare cells serve no function until an ECO takes them. The cell and area
figures therefore give them apart from the function's cells, so that the
function's own area stays comparable with release 1.2. The floorplan check
holds the island count, the mix, the fixed placement and the distance above.
The level's checks count the spares again on the final database, since the
spare flops carry no dont-touch and a later stage could resize or drop them.

The ECO's logic
---------------

The stage reads the compact level's final database and takes the spare cells
nearest to the logic that the change touches. It clears their dont-touch,
disconnects their ties and connects them to existing nets. It adds, removes,
moves and resizes no cell, touches no fill, decap or tap, and changes no
supply wire. Every scan flop of the library has only a QN output, so the
gates take the registers' QN nets.

- Enable term. The stall event is a register, so the enable term joins it on
  the D side of ``u_input.event_stalled``, in the input unit. At the counter
  it would meet the next cycle's enable and count one cycle too many or too
  few at each ENABLE edge. A spare INV inverts the net that drives the D pin
  today (D_old, which is ``prim_valid & ~ready``), and a spare NOR2 of that
  and the QN of ``u_registers.control_enable`` drives the D pin with D_old
  AND ``control_enable``.
- Sticky bit. STALLED is ``u_registers.status[4]``. Synthesis kept that bit
  as a register with a constant D, and its output already reaches the STATUS
  read multiplexer. A spare AOI22 drives its D with (``status[4]`` OR
  ``event_stalled``) AND NOT (reset OR ``counter_clear``). Its first pair
  takes the QN of ``status[4]`` and of ``u_input.event_stalled``, and its
  second pair the counters' existing clear net, which carries the core reset
  and ``counter_clear``. STALLED is thus set at the edge at which the counter
  counts, and cleared at the counters' edge by COUNTER_CLEAR and the core
  reset, while the AXI reset does not reach it.

The change takes three gates and no flip-flop, from one island or from two
where ``u_input.event_stalled`` and ``status[4]`` sit apart. It rests on
synthesis keeping ``status[4]`` as a register with its read path, which the
ECO stage checks before it rewires anything. Where a later base loses that
register, the sticky bit takes a spare flop, which is already in a chain and
on a ``clk`` leaf. The spare flops
stay unused for a later change. A hold fix, if one is needed, uses a spare
buffer.

Routing
-------

The detailed router, given the whole database, also moves neighbouring wires
and the clock trunks, and neither a fixed wire type nor a dont-touch stops
it. The changed nets are therefore routed in a scratch session read from the
DEF, in which every other net is held as special wiring, and their wiring is
spliced into the patched DEF. No other wire moves. The stage compares every
other net's wiring, every via and the supply wiring with the base's and fails
on any difference, since sign-off's [frozen] keeps hold cells, the tree's
cells and sinks, pins and outline, but not wires. A whole-database route
would fail that compare and the goal on nets rerouted, so it is no fallback
for this level.

Targets of the metal-only ECO
-----------------------------

The ECO's goals are part of the level's configuration. No cell may be added,
removed, moved or resized, because the base layers must not change. Nets
rerouted follows from the connections above:

::

   new nets       INV, NOR2 and AOI22 outputs                          3
   gain a load    D_old, control_enable QN, status[4] QN,
                  event_stalled QN, the counters' clear net            5
   lose a load    the island's low and high tie nets                   2
                  the former constant net on status[4]'s D             1
   one island     3 + 5 + 2 + 1                                     = 11
   two islands    and the second island's low tie net               = 12
   AOI22's B2     on its island's TIEHI, whose net gains a load       + 1
   hold buffer    its output net                                      + 1

We set the goal at 20 nets rerouted. That leaves room for a second hold
buffer, while a route that disturbs its neighbours would move far more.

Timing budget:

- The enable term adds an INV, a NOR2 and two nets to and from the island to
  the path from ``prim_valid`` into ``u_input.event_stalled``. A net to a
  spare up to about 21 um away adds roughly 10 to 20 ps at SS. The base is
  the compact layout with spares (run compact-spares-signoff), whose worst
  setup path has +52.2 ps, so the new path must be timed at sign-off.
- The short paths at FF are the risk, not setup. The sticky bit's loop
  launches and captures at the same clock pin, so it carries no skew. The
  paths that cross leaves do: ``event_stalled`` QN into ``status[4]`` D (input
  unit to register file) and ``control_enable`` QN into ``event_stalled`` D,
  where a late capture leaf takes up to the base's 48 ps of ``clk`` skew off
  the slack. The base's hold at FF is +7.1 ps. A spare buffer in the island
  of the capturing register is the fix.
- The ECO touches no clock net. ``clk`` insertion has 7.8 ps in hand on the
  base (342.2 ps late-derated against 350 ps, run compact-spares), so no
  wire of the tree may move. The level's clock check measures insertion and
  skew on the ECO's database.

Sign-off
--------

The level's configuration holds a [frozen] table against the compact
level's final database, keeping:

- ``base_layers``: every cell, fill, tap and decap with the same master in
  the same place, which is what lets the base masks be reused,
- ``clock_tree``: the tree's cells, places and sinks,
- ``pins`` and ``pin_order``: the compact level's pin shapes and order, on
  which the chip's integration rests,
- ``outline``: die and core.

The netlist and its logic change by design, so they are not kept. Sign-off
instead proves the ECO's final netlist equivalent to the patched RTL,
resynthesized. The bench, coverage and mutants run on the patched design,
and every limit is the compact level's. The level's own checks run on its
final database: the scan shift through every chain, the four-state reset
check, ``clk`` and ``axi_clk`` insertion and skew, the SLVT share, the append
latency, the floorplan check and the spare count. The hand-off adds the
level's views, with a pin comparison against the compact level that expects
equal shapes and positions.

The patched bench adds the test ``stalls`` for the request: stalls with
ENABLE at 0 and at 1, a primitive waiting across each ENABLE edge, the
sticky set, a clear in the same cycle as a counted stall, and each reset with
a counted stall before it and a STATUS read in the first cycle after it. The
resets are the core reset alone in mid-traffic, the AXI reset alone at its
minimum length and both together, with a stall set in each ``clk`` phase of
the ``axi_clk`` cycle.

Measured results
----------------

Both levels were laid out again from the mended register file and signed off in release 1.5
(run release-1.5). Both gave SIGNOFF PASS. Insertion, skew, the SLVT share and the island
figures come from the level's own checks.

.. list-table:: Spare cells and the metal-only ECO, measured
   :header-rows: 1

   * - Item
     - Target
     - Compact with spares
     - Metal-only ECO
   * - spare cells
     - 36 islands of 16, 576 cells, 62.5 um2
     - 36 islands, 576 cells, 62.5 um2
     - 4 taken, 572 free
   * - largest distance from a cell to an island
     - at most 21 um
     - 19.1 um at placement
     - 19.3 um at the final layout
   * - cells added, removed, moved, resized
     - 0
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 20
     - n/a
     - 15
   * - setup, SS
     - at least 0
     - +77.5 ps (``u_input.event_stalled`` into the event counters)
     - +1.0 ps (the same path)
   * - hold, FF
     - at least 0
     - +8.3 ps
     - +8.3 ps
   * - ``clk`` insertion, late-derated
     - at most 350 ps
     - 322.4 ps, skew 37.9 ps
     - 322.4 ps, skew 37.9 ps
   * - ``axi_clk`` insertion, late-derated
     - at most 420 ps
     - 304.9 ps, skew 18.1 ps
     - 304.9 ps, skew 18.1 ps
   * - SLVT
     - at most 28%
     - 4.8%
     - 4.8%
   * - standard-cell area, utilization
     - about 71.5% and 0.2 points for the spares
     - 8,283 um2, 72.0%
     - the same
   * - strip, channels at global placement
     - at most 56%, 30% to 55%
     - 50.4%, 52.0% to 52.7%
     - the compact placement
   * - static IR drop
     - at most 3%
     - 1.28% (estimate)
     - the same
   * - power
     - none
     - 64.0 mW (estimate)
     - 64.0 mW (estimate)
   * - scan
     - every register, spare flops in the ``clk`` chains
     - 8 chains, 13,838 scan flops
     - unchanged

The ECO took four gates and no flip-flop. Beside the three that section The ECO's logic plans,
it made the counter clear or core reset again with a spare NAND2 next to the AOI22, because the
nearest tap of that net was about 22 um away. It changed 15 nets. No other wire moved, so
insertion and hold at FF are the base's. The ``event_stalled`` register now also drives the
AOI22 in island 03, and that load costs its path into the event counters' carry 76 ps, which
leaves +1.0 ps as the worst setup path of the level.

Power recovery
==============

The block goes into phone parts where its power matters more than its area. The low-power
level, ``jeannette_bin_lowpower``, is the released function at 1.0 GHz with less power in its
standard-cell logic, laid out anew in the frozen footprint. The released levels stay as they
are.

What changes and what does not
------------------------------

- Function: the ECO level's, from a copy of the frozen sources with the trace group's patch and
  then the recovery's own patch, which changes RTL only. The level's testbench, cases and model
  are the ECO level's, byte for byte, and ``make lowpower-src`` fails if they differ. No port
  changes its value in any cycle and no latency changes, though a data register may hold its
  value in a cycle where its stage carries nothing.
- Clocks, port budgets, uncertainty, OCV, insertion and skew limits, IR drop, layers, the
  sustained rate and the append latency are release 1.0's.
- Footprint: as the speed grade, the frozen die, pins, pin order, SRAM placement and
  orientation, bump map and power grid. Sign-off's frozen check keeps pins, pin order and
  outline of the frozen final layout, the floorplan check holds the SRAMs to it, and the
  hand-off compares the pins with the frozen level's.
- Implementation: synthesis with the level's gate bank widths, and the flow settings of
  ``flow/config_lowpower.mk`` in ``build/lowpower``. The released levels' settings keep their
  values.

Breakdown and target
--------------------

The ECO level takes 64.11 mW on the workload, of which the 16 SRAMs take 48.33 mW, so its
logic takes 15.78 mW (run power-breakdown, from the release run release-1.3). The logic power
target is 10% below that, 14.20 mW, which is the 14.2 mW of the level's limits.

.. list-table::
   :header-rows: 1

   * - part of the ECO level's logic
     - mW
   * - registers on the free-running clock (6,308)
     - 7.55
   * - registers behind clock gates (7,465)
     - 0.54
   * - clock tree buffers
     - 6.39
   * - clock gates (1,359)
     - 0.75
   * - combinational logic
     - 0.54

Registers clocked on every cycle and the tree that clocks them are 14 mW of the 15.78. The
breakdown therefore ranks the measures as follows:

1. Gating coverage. Data registers that load on every cycle get a load enable from their valid
   bit, and registers whose enable sits under a synchronous clear get the clear inside the
   enable, so that synthesis gates them. A register that moves behind a gate also takes its
   clock pin off the tree's leaf nets.
2. Gate bank width. A gate costs about 1.0 uW on every cycle, 0.55 uW in the cell and 0.45 uW
   of leaf net, against 1.65 uW for a register clocked on every cycle. Two bits that idle half
   the time pay for a gate, so the minimum bank is 2 bits. The released synthesis lets the
   gate's drive set the bank, at most 6 bits, which gave 1,359 gates. Banks of up to 64 bits,
   one record word, share a gate, and the tree builder buffers behind it.
3. Data toggling. The SRAM address and write data hold while the chip enable is low, and the
   window slots' bus to each group loads only with a slot or a pass end for that group.
4. Clock network. The tree's trunk takes 0.72 mW. A designed trunk from the southwest pin could
   save part of that at most, so it is judged after the gating, on the tree that is left.

Not taken: gating the SRAM clocks. The SRAM's Liberty view charges a full access on every clock
edge whatever the chip enable, so a saving could not be judged on this kit, and the limits'
0.2 mW for each SRAM still takes it at 3 mW for the IR check. No measure lowers the workload's
activity, length or clock.

Load enables
------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - registers
     - bits
     - load enable
     - enable source
   * - list banks' SRAM address
     - 8 x 8
     - the bank's request valid
     - group arbitration, 3 to 4 levels; the drain's read valid comes from the east edge
   * - every bank's SRAM write data
     - 64 x 16
     - request valid and write
     - list banks 2 levels, pool banks the stage's write valid, 8 to 10 levels, local
   * - every bank's read output register
     - 64 x 16
     - read data due, a register beside the macro (list banks after any access, pool banks after
       reads)
     - 0 levels
   * - per-tile counts
     - 5 x 32 x 4
     - clear, or an update of that tile
     - 4 to 5 levels, local; the clear from the drain
   * - sub-bin counts
     - 20 x 8 x 4
     - clear, the end of the slot's split or a stage write into the slot
     - 8 to 10 levels, local
   * - list request bank, address and record
     - 73 x 4
     - update valid
     - about 3 levels, local
   * - group's drain info and answer registers
     - 38 x 4
     - the drain's info valid and its own
     - registers, the drain's from the east edge
   * - split engine's pool write data, sub-bin count, entry and phase
     - 89 x 4
     - record valid (with the clear for the counts)
     - about 3 levels, local
   * - broadcast tile, one-hot and record
     - 101 x 4
     - the group's slot valid or a pass end
     - stepper registers at the west edge, up to 200 um to group 3
   * - stepper's slot tile, one-hot and clip
     - 57 x 4
     - issue, with the token beat or the group's tile valid
     - the window decision, about 8 levels
   * - stepper's beat index and flags
     - 32
     - issue
     - the same
   * - event counters
     - 32 x 8
     - clear or a non-zero increment
     - event registers and 3-bit sums, 3 to 4 levels
   * - drain's info stage, answer and read tag registers
     - 122
     - the stage's own valid
     - 2 to 8 levels, then registers

The clears of the gated counts take the core reset without its test-mode bypass, which is
untimed and would keep synthesis from gating them. In functional mode the two are one signal,
and in test mode those counts clear one edge later, inside the reset.

Left loading on every cycle:

- Every register that either trace word shows: the pool banks' address, the chip and write
  enables of every bank (the write enable also drives the write-pending term that ends a pass),
  the split engine's pool write addresses, read indices and active flag, the stage mode, slot
  flags and tile modes, the hold queue's entry valid, write pointer and free count, the group's
  first-word registers and ``trace_data`` itself.
- The registers that feed the traced pool address in idle cycles: the stage slot, record and
  token, and the drain's read address, pool and bank.
- The drain's output register, which drives ``list_data``.
- The 2-bit tile modes (traced), the returning and read-track flags and other small control.

Clock tree and gates
--------------------

Each gate drives one bank of up to 64 bits, and the tree builder gives the bank its own subtree
behind the gate, so every buffer below the gate stops with it. The tree reaches each gate's
clock pin 22 to 88 ps ahead of its first register (49 ps for the median gate, run
lowpower-signoff), so a gate's enable is timed against that earlier edge. The enables that cross the die (the broadcast banks' slot valid from the stepper, the
drain's info and read valid into the groups) come from registers and have one or two gates of
logic before the gate.

With most registers behind gates, the leaves that clock registers directly are few, and the
nearest one to an SRAM lies 15 to 45 um away. The SRAM's buffer hung on that leaf's net made
the SRAMs the tree's latest sinks, up to 365 ps at the tree stage. Each SRAM buffer now takes the
net one level above that leaf. On the routed level the SRAMs are clocked at 271 to 291 ps and
the registers at 283 to 329 ps (median 306 ps) at SS without derates, and the skew of 58 ps is
within the 80 ps limit. A larger leaf cluster (32 sinks within 60 um, against 24 within 40 um) and
smaller banks (16 and 24 bits) were judged at the tree stage and are not taken (run
lowpower-closure).

The tree is built from SLVT buffers, while the gates stay LVT. Laid out with LVT buffers, the
latest register, behind a gate eight stages from the pin, was clocked at 369.2 ps late-derated,
over the 350 ps limit. SLVT buffers took it to 326.0 ps, with a skew of 57.7 ps, and the SLVT
share to 4.5% (run release-1.5).

Timing budgets
--------------

- A load enable or a gate adds at most two gates of logic to an enable path. The late enables
  (the per-tile count update and the stepper's window decision) were restructured so that the
  enable comes from the one-hot update, not from the append decision.
- The gates' enables are budgeted against the gate's own clock arrival. At sign-off every
  enable has at least 236 ps of setup slack at SS (run lowpower-signoff).
- Insertion stays at 350 ps late-derated, skew at 80 ps.

Test
----

Every new gate has its test enable on ``scan_en``, so scan shift clocks every register. The
level's own checks run scan shift through every chain, the four-state reset check, insertion
and skew, the SLVT share, the append latency and the floorplan check. Because a held data
register differs from the ECO level's in cycles that carry nothing, the two RTL copies are
compared at their ports, cycle by cycle, in one simulation (``make lowpower-compare``,
section Power recovery of the verification notes).

Measured results
----------------

The level was laid out with the flow above (run lowpower-closure, where each measure was judged
at the tree stage with a power estimate) and signed off (run lowpower-signoff), with SIGNOFF
PASS.

Release 1.5 laid the level out again with the mended register file. The
figures of that layout are in the README and in run release-1.5, and the table
below keeps those of the run named here.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - ECO level
     - Low-power level
   * - logic power, workload
     - at most 14.2 mW
     - 15.78 mW
     - 6.14 mW (61% less)
   * - power, of which SRAMs (estimate)
     - none
     - 64.11 mW, 48.33 mW
     - 54.47 mW, 48.33 mW
   * - registers on the free-running clock
     - none
     - 6,308
     - 1,098
   * - clock gates
     - none
     - 1,359
     - 596
   * - setup slack, SS
     - at least 0
     - +86.6 ps
     - +27.8 ps
   * - hold slack, FF
     - at least 0
     - +7.0 ps
     - +8.7 ps
   * - worst gate enable slack, SS
     - at least 0
     - not listed
     - +236.6 ps
   * - ``clk`` insertion, late-derated, and skew
     - 350 ps, 80 ps
     - 345.5 ps, 28.4 ps
     - 346.0 ps, 58.0 ps
   * - static IR drop (estimate)
     - at most 3%
     - 1.21%
     - 1.16%
   * - SLVT share
     - at most 28%
     - 5.2%
     - 3.3%
   * - sustained rate, append latency
     - at least 0.75, at most 7
     - 0.768, 7
     - 0.768, 7

Gating took the registers on the free-running clock from 7.55 mW to 1.36 mW, and with them the
leaf nets of the tree, so the tree's buffers fell from 6.39 mW to 2.94 mW. Wider banks took the
gates from 1,359 to 596 and their power from 0.75 mW to 0.30 mW. The SRAMs' part did not move, so holding their address and write data saves nothing
that this kit's SRAM view can show. The setup margin fell to +27.8 ps, on the event counters'
carry, which synthesis built as a ripple of OR gates. It is met and was left as it is.
