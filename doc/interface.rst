=======================
Jeannette-BIN interface
=======================

The block (module ``jeannette_bin``) has four interfaces: the primitive input
from the geometry front end, the list output to the rasterizer, the
AXI4-Lite register interface with the trace and flush signals, and the test
ports. Its behaviour is given in *Jeannette-BIN specification*.

Ports
=====

The budget is the delay left outside the block. It counts from the mean
clock arrival at the block's registers, and for the ``s_axi_*`` ports from
the ``s_axi_aclk`` pin. Every handshake output goes low the moment
its domain's reset is asserted, even while the clock is stopped. The core
reset is ``rst_n`` and the AXI reset is ``s_axi_aresetn``.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 11 41 18

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Budget
   * - ``clk``
     - in
     - 1
     - 
     - must run in both resets
     - 1.0 ns period
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
     - 
   * - ``prim_valid``
     - in
     - 1
     - ``clk``
     - ignored while ``prim_ready`` is low
     - 450 ps
   * - ``prim_data``
     - in
     - 128
     - ``clk``
     - ignored while ``prim_ready`` is low
     - 450 ps
   * - ``prim_ready``
     - out
     - 1
     - ``clk``
     - low at once in core reset, and after it until the control mask lifts
     - 450 ps
   * - ``list_valid``
     - out
     - 1
     - ``clk``
     - low at once in core reset
     - 500 ps
   * - ``list_data``
     - out
     - 80
     - ``clk``
     - not defined while ``list_valid`` is low
     - 500 ps
   * - ``list_ready``
     - in
     - 1
     - ``clk``
     - ignored
     - 500 ps
   * - ``s_axi_aclk``
     - out
     - 1
     - 
     - stops low in core reset (last rising edge no later than the second
       ``clk`` edge after ``rst_n`` falls), and rises first at the fifth or
       sixth ``clk`` edge after ``rst_n`` rises
     - forwarded ``axi_clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low, asserted asynchronously
     - 
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_wdata``,
       ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 12, 1, 32, 4, 1, 1, 12, 1, 1
     - ``s_axi_aclk``
     - ignored in AXI reset
     - 1.0 ns
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - out
     - 1 each
     - ``s_axi_aclk``
     - low at once in AXI reset, and low until the register file is out of
       its synchronous reset. Held with the clock in a core reset alone.
     - 1.0 ns
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``s_axi_aclk``
     - low at once in AXI reset. Held with the clock in a core reset alone.
     - 1.0 ns
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - not defined while ``s_axi_rvalid`` is low
     - 1.0 ns
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - 
     - constant OKAY (0)
     - 
   * - ``trace_data``
     - out
     - 32
     - ``clk``
     - zero from the second ``clk`` edge of a core reset until the control
       mask lifts
     - 550 ps
   * - ``flush_req``
     - out
     - 1
     - ``clk``
     - low from the second ``clk`` edge of a core reset
     - 550 ps
   * - ``scan_en``
     - in
     - 1
     - 
     - held low in functional use
     - 50% of period
   * - ``test_mode``
     - in
     - 1
     - 
     - held low in functional use
     - 50% of period
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - chain inputs, read only in shift
     - 50% of period
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - chain outputs, tied low in the RTL until the chains are stitched
     - 50% of period

Every digital input is driven as by a ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF. There are no AWPROT or ARPROT ports, since the block ignores
protection.

``prim_valid``/``prim_ready`` and ``list_valid``/``list_ready`` follow the
usual valid/ready rules. A transfer happens on a ``clk`` edge where both are
high. ``list_data`` stays stable while ``list_valid`` is high and
``list_ready`` is low. ``prim_ready`` is high only when ENABLE is set, the
control mask has lifted, and there is no pass-end stall, flush freeze, drain
or back-pressure from setup.

Primitive word
==============

.. list-table:: ``prim_data[127:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - x0, signed 12.4 fixed point
   * - 31:16
     - y0
   * - 47:32
     - x1
   * - 63:48
     - y1
   * - 79:64
     - x2
   * - 95:80
     - y2
   * - 119:96
     - primitive index
   * - 127:120
     - flags. Bit 127 (flag 7) marks the last primitive of a pass.

The other flags are carried into the record unchanged.

Entry record
============

.. list-table:: Entry record, 64 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - primitive index
   * - 31:24
     - flags as received, flag 7 included
   * - 36:32
     - cx0, tile-local whole pixels
   * - 41:37
     - cx1
   * - 46:42
     - cy0
   * - 51:47
     - cy1
   * - 63:52
     - zero

The clip limits are inclusive and follow the rules in *Jeannette-BIN
specification*, section Setup.

List beat
=========

.. list-table:: ``list_data[79:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - entry record
   * - 70:64
     - tile number, y * 16 + x
   * - 73:71
     - sub-bin. 0 is the whole tile, 4 to 7 are quadrants 0 to 3.
   * - 74
     - last in list
   * - 75
     - last in pass
   * - 76
     - flush. The beat belongs to a flush drain, which sends a partial pass.
   * - 79:77
     - zero

A drain with no entry sends one marker beat with a zero record, tile 0,
sub-bin 0, last-in-list 0, last-in-pass 1 and the flush bit of its drain.

Drain pace
==========

The pace below holds for every drain in which ``list_ready`` is high in each
cycle that offers a beat. Where ``list_ready`` is low at some beat, the drain
stalls without loss, and only the order and framing of its beats are fixed.

We count cycles from the drain's first cycle (cycle 0). Cycle 0 is not seen
at the ports, so it follows from the cycle of the drain's first beat.

- The drain looks up tiles 0 to 127 in order, one per cycle from cycle 0, and
  makes no lookup in a cycle in which eight lookups are open. A lookup is
  open from the cycle after it is made. For an empty tile it is open in the
  four cycles after the lookup and closed from the cycle in which its answer
  is known. For a non-empty tile it stays open up to and including the cycle
  in which the drain moves on to that tile.
- The answer to a lookup is known five cycles after the lookup.
- The drain moves on to the first non-empty tile in the cycle in which its
  answer is known.
- It reads one beat per cycle, starting in the cycle after it moves on to a
  tile. The beats of a tile are read in a row, sub-bin after sub-bin.
- The last beat of a tile is read only once the answer for the next
  non-empty tile is known or, where no later tile holds an entry, the
  answer for tile 127. The drain moves on to the next tile in the cycle in
  which it reads that beat.
- A drain with no entry reads its marker beat once the answer for tile 127
  is known.
- Every beat is offered on ``list_data`` exactly six cycles after it is
  read.

With ``list_ready`` high, the beats of a list, the sub-bins of a split tile,
and the last beat of one tile and the first of the next thus come in
consecutive cycles. A gap can come only before the drain's first beat and
before the last beat of a tile, while the lookups pass the empty tiles that
follow it. For example, a drain whose only entries are three in tile 0 and two
in tile 20 reads them in cycles 6, 7, 25, 26 and 132 and offers them in
cycles 12, 13, 31, 32 and 138. An empty drain offers its marker beat in
cycle 138.

Drains never run back to back. A drain starts no earlier than 8 cycles after
the cycle in which the previous drain's last beat was taken, so its first
beat comes at least 20 cycles after that beat. When it starts beyond that
depends on the binning of the next pass or on the flush grant.

Register map
============

The registers sit on AXI4-Lite with 12-bit byte addresses and 32-bit data,
clocked by ``s_axi_aclk``. The slave accepts one write and one read at a
time. Registers are decoded by word, so address bits 1:0 are ignored. Every
response is OKAY. A byte whose ``s_axi_wstrb`` bit is low keeps
its value, and a command bit in such a byte is not issued. Unlisted addresses
and bits read as zero and ignore writes.

The control registers are reset by the AXI reset. The counters and STATUS
are core state and are reset by the core reset. Every counter is 32 bits
wide and wraps.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 14 8 8 37

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - 0
     - ENABLE
     - RW
     - 0
     - the input may take primitives
   * - 
     - 
     - 1
     - FLUSH
     - W
     - 0
     - writing 1 issues the flush command. Reads 0.
   * - 0x004
     - STATUS
     - 0
     - BUSY
     - RO
     - 0
     - a primitive, beat, queue entry or split is in flight, or a drain
       runs until its last beat has been taken
   * - 
     - 
     - 1
     - DRAINING
     - RO
     - 0
     - a drain runs
   * - 
     - 
     - 2
     - FLUSH_REQ
     - RO
     - 0
     - value of ``flush_req``
   * - 
     - 
     - 3
     - PASS_END_PENDING
     - RO
     - 0
     - an end-of-pass primitive was accepted and its drain has not ended.
       It clears 4 ``clk`` cycles after the cycle in which the last beat of
       that drain is taken, when ``prim_ready`` may rise again.
   * - 
     - 
     - 4
     - STALLED
     - RO
     - 0
     - metal-only ECO level: INPUT_STALLS has counted a stall since the last
       COUNTER_CLEAR or core reset (section Metal-only ECO: stall
       accounting). Reads 0 at every other level.
   * - 
     - 
     - 15:8
     - CAUSE
     - RO
     - 0
     - flush causes of group g: bit 8 + 2g sub-bin full, bit 9 + 2g pool
       full
   * - 0x008
     - TRACE_SELECT
     - 1:0
     - GROUP
     - RW
     - 0
     - group shown on the trace port
   * - 
     - 
     - 4
     - ENABLE
     - RW
     - 0
     - trace on. ``trace_data`` is zero while it is 0.
   * - 
     - 
     - 8
     - SPARE
     - RW
     - 0
     - read back only in the frozen design. The late change uses it to
       select the second trace word (section Late change: second trace
       word).
   * - 0x00C
     - COUNTER_CLEAR
     - 0
     - CLEAR
     - W
     - 0
     - writing 1 clears every counter. Reads 0.
   * - 0x010
     - PRIMS_ACCEPTED
     - 31:0
     - 
     - RO
     - 0
     - primitives accepted on the input
   * - 0x014
     - PRIMS_CULLED
     - 31:0
     - 
     - RO
     - 0
     - primitives culled
   * - 0x018
     - APPENDS
     - 31:0
     - 
     - RO
     - 0
     - tile appends taken by the groups from the broadcast
   * - 0x01C
     - SPLITS
     - 31:0
     - 
     - RO
     - 0
     - splits started
   * - 0x020
     - FLUSH_REQUESTS
     - 31:0
     - 
     - RO
     - 0
     - rising edges of ``flush_req``
   * - 0x024
     - DRAINED_ENTRIES
     - 31:0
     - 
     - RO
     - 0
     - list beats taken on the list port, marker beats excluded
   * - 0x028
     - INPUT_STALLS
     - 31:0
     - 
     - RO
     - 0
     - ``clk`` cycles out of core reset with ``prim_valid`` high and
       ``prim_ready`` low, counted from the stall sampled at the fourth or
       fifth ``clk`` edge after ``rst_n`` rises, the edge before E1 (section
       Command timing). At the metal-only ECO level, only those in which
       the core's view of ENABLE is 1 (section Metal-only ECO: stall
       accounting).
   * - 0x02C
     - IGNORED_FLUSHES
     - 31:0
     - 
     - RO
     - 0
     - FLUSH commands that the core saw and did not take

Command timing
==============

A write reaches the register file at the ``s_axi_aclk`` edge at which
``s_axi_bvalid`` rises, one ``s_axi_aclk`` cycle after both its address and
its data have been accepted. We call the ``clk`` edge that coincides with it
the response edge B. The core takes a FLUSH or COUNTER_CLEAR command once,
in the ``clk`` cycle from edge B + 1 to edge B + 2, and a new ENABLE from
edge B + 1.

- FLUSH is granted when ``flush_req`` is high in that cycle, and
  ``flush_req`` then falls at edge B + 2. Otherwise it is ignored and
  counted.
- COUNTER_CLEAR zeroes every counter at edge B + 2, and an event of the
  cycle before that edge is lost. For INPUT_STALLS, a stall (``prim_valid``
  high and ``prim_ready`` low) sampled at edge B + 1 or earlier is cleared,
  and one sampled at edge B + 2 or later is counted.
- When nothing else holds the input, ``prim_ready`` follows a write of
  ENABLE at edge B + 2.

After each core reset the core masks the controls. Let E1 be the first
rising edge of ``s_axi_aclk`` after the reset (the fifth or sixth ``clk``
edge after ``rst_n`` rises), and E2, E3 and so on the edges after it, two
``clk`` cycles apart. The mask lifts at E4, six ``clk`` edges after E1.

- FLUSH and COUNTER_CLEAR commands with their response edge at E1, E2 or E3
  are dropped without being counted. From E4 on they are taken as above.
- The core takes ENABLE and TRACE_SELECT.ENABLE as 0 before edge E4 + 1,
  so ``prim_ready`` rises at E5 at the earliest. With ENABLE set and the input
  otherwise free, it rises at E5 or at edge B + 2 of the write that set
  ENABLE, whichever is later.

The same holds when the AXI reset ends during or together with the core
reset, because the register file then leaves its own reset at E3. An AXI
reset that ends later delays every write response beyond E4.

Trace word
==========

``trace_data`` is registered on ``clk`` and shows the group selected by
TRACE_SELECT.GROUP while TRACE_SELECT.ENABLE is 1. It is zero otherwise.

.. list-table:: ``trace_data[31:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - append valid (count update active), set for every append that takes
       the count update, a broadcast append or a held primary head
   * - 5:1
     - local tile
   * - 10:6
     - count after the update, unchanged when the append is not written to
       the list
   * - 12:11
     - mode. 0 primary, 1 split pending, 2 split.
   * - 13
     - split engine busy
   * - 14
     - hold queue not empty
   * - 15
     - stall (this group's credit stops the stepper)
   * - 17:16
     - flush cause. Bit 16 sub-bin full, bit 17 pool full.
   * - 19:18
     - selected group number
   * - 20
     - drain running
   * - 21
     - ``flush_req``
   * - 22
     - pass-end pending
   * - 31:23
     - zero

Late change: second trace word
==============================

The late change adds a second trace word for each group. The frozen design
has only the first word, and TRACE_SELECT.SPARE drives nothing there. With
the late change, ``trace_data`` shows the second word of the group selected
by TRACE_SELECT.GROUP while TRACE_SELECT.ENABLE and TRACE_SELECT.SPARE are
both 1. No register address or reset value changes.

The word is gated by the same enable as the first word. That enable is the
core register ``trace_enable`` of ``binner_registers``, which loads
TRACE_SELECT.ENABLE masked by the control mask (``controls_valid &
trace_enable_field``) on every ``clk`` edge at which the register file is
out of reset. While it is 0, ``trace_data``
is zero whatever SPARE and GROUP hold, so SPARE set alone leaves the port at
zero.

Every bit of the second word is one register bit of the group, registered
once more on ``clk`` like the first word. Names are those of the group's RTL.
The hold-queue free count and the pool slot flags are traced in full, so
occupancy (HOLD_DEPTH minus the free count) and pool use are read directly.
The other 20 bits were chosen by state restoration (*Jeannette-BIN
specification*, section Late change: second trace group).

.. list-table:: ``trace_data[31:0]`` with SPARE set
   :header-rows: 1
   :widths: 8 34 16 42

   * - Bits
     - Register bits
     - Reset value
     - Meaning
   * - 0
     - ``u_split_engine.active``
     - 0
     - the split engine copies a tile
   * - 3:1
     - ``u_split_engine.slot[2:0]``
     - undefined until first loaded
     - pool slot of the split in progress, or of the last split started
   * - 4
     - ``u_split_engine.read_index[0][0]``
     - 0
     - bit 0 of the split engine's read count on list bank 0
   * - 5
     - ``u_split_engine.read_index[1][0]``
     - 0
     - bit 0 of the split engine's read count on list bank 1
   * - 8:7, 6
     - ``u_split_engine.pool_write_address[0][4:3]``, ``[1]``
     - undefined until first loaded
     - bits of the split engine's pool bank 0 write address register.
       Bit 8 is the sub-bin half, bits 7 and 6 are entry bits.
   * - 9
     - ``u_hold_queue.entry_valid[1]``
     - 0
     - hold-queue entry 1 holds an append or token
   * - 10
     - ``u_hold_queue.write_pointer[0]``
     - 0
     - bit 0 of the hold-queue write pointer
   * - 14:11
     - ``u_hold_queue.free_count[3:0]``
     - HOLD_DEPTH (12)
     - free hold-queue entries. The queue holds HOLD_DEPTH minus this value.
   * - 15
     - ``stage_token``
     - undefined until first loaded
     - the stage holds, or last held, a pass-end token
   * - 16
     - ``stage_mode[1]``
     - 0
     - the stage's tile is split
   * - 24:17
     - ``slot_free[7:0]``
     - all ones
     - bit 17 + s is set while pool slot s is free
   * - 25
     - ``tile_mode[11][0]``
     - 0
     - local tile 11 is split pending
   * - 26
     - ``u_pool0.chip_enable``
     - 0
     - pool bank 0 is accessed in this cycle
   * - 27
     - ``u_pool1.chip_enable``
     - 0
     - pool bank 1 is accessed in this cycle
   * - 31:28
     - ``u_pool1.address[4:1]``
     - undefined until first loaded
     - bits of the pool bank 1 address register

The four registers without a reset are data registers. The split slot loads
at every split start and ``stage_token`` whenever the stage loads. The pool
bank 0 write address register loads on every ``clk`` edge, in reset too, from
the split slot, the sub-bin counts and the last read data of list bank 0. The
pool bank 1 address register loads on every ``clk`` edge from the pool bank 1
request address, which is the stage's write address while neither the drain
nor the split engine uses the bank. The sub-bin count in that address is
selected by the stage's copy of a tile's pool slot, which is also taken for a
pass-end token and has no reset before the tile first splits. In silicon these
bits hold some value from power-up, which carries no information until they
are first loaded. In a four-state simulation they are unknown (X) until loaded
from known values, for example the split slot until the group's first split
after power-up. Bits 30:28 are unknown again while pool bank 1 is idle and the
stage holds a token or append of a tile that has not split since power-up,
also at rest. Bits 8:6 are unknown while the last read of list bank 0 returned
a word not written since power-up. A debugger must treat them as unknown then.
The four-state reset check watches only control outputs, so these bits cannot
make it fail.

State restoration works out only a small part of the group's untraced state
from the word. Over 2,000 windows of 9 cycles of the bench's workload run,
4.2% of the untraced candidate register values are restored, against 5.5%
for the bits chosen before occupancy and pool use were required. The
selection script stops on any restored value that differs from the
simulation, so no value was restored wrongly. The registers that are mostly
restored are ``u_split_engine.returning`` (99.5%),
``u_split_engine.pool_write_valid`` (99.0%), the pool SRAM write enables
(95%) and ``u_split_engine.job_count`` (91.0%). The figures are given in the
record *Trace bit selection* in runs/.

The word follows these rules, which the testbench checks:

- At rest bits 0, 4 to 7, 9, 16 and 25 to 30 are zero, the free count is
  HOLD_DEPTH and every slot flag is set. Bits 8, 10, 15 and 31 depend on
  the data of the last pass and are not fixed.
- The split slot in bits 3:1 is that of the last split started in the group
  since power-up. After a pass with k > 0 splits in the group and no flush
  drain, it is k - 1. A pass without a split in the group leaves it
  unchanged.
- The free count never exceeds HOLD_DEPTH, and entry 1 is valid only while
  the free count is below HOLD_DEPTH.
- Slots are taken from slot 0 up and freed together by the drain, so the
  slot flags are always ones above a run of zeros from bit 17. A pass never
  has more slots taken in the group than the group's tiles that took more
  than 16 appends in it.
- While bit 0 is set, the flag of the slot in bits 3:1 is clear.
- At a flush drain whose only cause is a full pool in the selected group,
  that group shows the split engine idle in slot 7 and no slot free. The
  rule does not hold for a group that did not raise the flush. A four-state simulation can show bits 28 to 30 unknown at rest, as
  above.

A write to TRACE_SELECT that changes GROUP, ENABLE or SPARE takes effect in
one step. The register file applies the write on the ``s_axi_aclk`` edge
that raises ``s_axi_bvalid`` (edge B). The word registered on edge B + 1
still shows the old selection, and the word registered on edge B + 2 shows
the new one, with all three fields changed together. This holds while the
control mask is lifted.

The resets act on the second word as follows:

- Core reset. ``trace_data`` is zero from the second ``clk`` edge of the
  reset, as for the first word. The register file keeps TRACE_SELECT, and
  the control mask holds the enable at 0 until edge E4 + 1 (section Command
  timing). With ENABLE and SPARE set in TRACE_SELECT, the first word that
  shows the selection, and so the first non-zero word, is the one
  registered at E5, eight ``clk`` edges after E1. It shows the free count
  at HOLD_DEPTH and every slot flag set.
- AXI reset alone. Let A1 be the first ``s_axi_aclk`` rising edge after
  ``s_axi_aresetn`` falls. The words registered at ``clk`` edges A1 + 1 and
  A1 + 2 still show the selection, and ``trace_data`` is zero from edge
  A1 + 3. The reset returns TRACE_SELECT to 0, so the port stays zero after
  the reset ends until TRACE_SELECT is written with ENABLE set, and the
  word then follows the write as above.

The second word carries no marker bit, since all 32 bits hold state. The
capture side knows which word it sees from the TRACE_SELECT value that it
wrote and from the switching cycle above. Bits 31:23 are zero in the first
word only, so they must not be taken as a marker.

Metal-only ECO: stall accounting
================================

The metal-only ECO is made on the compact derivative's layout and signed off
as the level ``jeannette_bin_metal_eco`` (*Jeannette-BIN specification*,
section Spare cells and a metal-only ECO). It narrows INPUT_STALLS to
back-pressure from the binner and adds STATUS.STALLED. At every other level
INPUT_STALLS also counts the cycles in which software holds the input off
with ENABLE at 0, and STATUS bit 4 is reserved. Every other port, register
and timing of this level is as described in the sections above.

The core's view of ENABLE is the core register ``control_enable`` of
``binner_registers``. It takes a new ENABLE from edge B + 1 of the write
(section Command timing), it is 0 before edge E4 + 1 after a core reset, and
an AXI reset alone clears it at edge A1 + 2 (A1 as in section Late change:
second trace word).

A stall is ``prim_valid`` high and ``prim_ready`` low, sampled at a ``clk``
edge E. At this level it counts only when ``control_enable`` is 1 in the
cycle that ends at E. The stall is registered, so a stall sampled at E
increments INPUT_STALLS at edge E + 1, as at every level. Around a change of
the view, with a primitive waiting:

- Write setting ENABLE: stalls sampled at B + 1 or earlier are not counted,
  and the one sampled at B + 2 is. ``prim_ready`` rises at B + 2 at the
  earliest, so when nothing else holds the input the waiting primitive adds
  one stall.
- Write clearing ENABLE: stalls sampled at B + 1 or earlier count under the
  old ENABLE, and none counts from B + 2 on.
- AXI reset alone: stalls sampled at A1 + 2 or earlier count, and none from
  A1 + 3 on.
- Core reset: stalls sampled before E5, or before edge B + 2 of the write
  that set ENABLE, are not counted. These are the edges at which
  ``prim_ready`` can first rise.

STALLED (STATUS bit 4) is set at the edge at which INPUT_STALLS counts a
stall, E + 1 for a stall sampled at E, and holds until one of the following:

- COUNTER_CLEAR clears it at edge B + 2, together with the counters. The
  clear wins over a stall counted at that edge (the one sampled at B + 1),
  so STALLED is 0 after B + 2 just as INPUT_STALLS loses that stall. A stall
  sampled at B + 2 or later sets it again at the next edge.
- A core reset clears it with the rest of the core state. After a core reset
  STALLED stays 0 until edge E5 + 1 at the earliest, since no stall counts
  before E5.

An AXI reset alone leaves STALLED as it was, because it is core state like
the counters. The bit is read like the other STATUS bits. STATUS and the
counters are core registers, registered into ``s_axi_rdata`` at the
``s_axi_aclk`` edge R at which ``s_axi_rvalid`` rises. A set or a clear at the
``clk`` edge R is not seen by that read, and one at edge R − 1 or earlier is,
whichever ``clk`` phase of the ``axi_clk`` cycle it falls in.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
below. Where the table says the order is free, the testbench must accept
either order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write of one register in the same ``axi_clk`` cycle
     - the read returns the value from before the write
   * - write address and write data accepted in different cycles
     - the order is free. The write takes effect once both are accepted.
   * - a second write or read while one is outstanding
     - not accepted (its ready stays low) until the response of the first
       has been taken
   * - counter event and read of that counter in one cycle
     - the read returns the value from before the event
   * - counter event and COUNTER_CLEAR in one ``clk`` cycle
     - the clear wins and the event is not counted
   * - counted stall and COUNTER_CLEAR in one ``clk`` cycle, metal-only ECO
       level
     - the clear wins for STALLED too (section Metal-only ECO: stall
       accounting)
   * - COUNTER_CLEAR and a counter read in one ``axi_clk`` cycle
     - the read returns the value from before the clear
   * - FLUSH while ``flush_req`` is low
     - ignored, and IGNORED_FLUSHES counts it
   * - FLUSH in the ``clk`` cycle in which ``flush_req`` rises
     - taken when ``flush_req`` is high on the port in the ``clk`` cycle in
       which the core takes the command
   * - FLUSH during a drain, normal or flush
     - ignored and counted
   * - FLUSH twice, the second before the first flush drain has ended
     - the second is ignored and counted
   * - FLUSH taken and the pass-end condition in one cycle
     - the order of the two drains is free. They do not meet in this design,
       because ``flush_req`` high means that some group's head is blocked
       ahead of its token.
   * - FLUSH with an end-of-pass primitive in setup or the stepper
     - the token is frozen with the rest. The flush drain does not lift the
       pass-end stall, and the token's own drain follows later.
   * - FLUSH or COUNTER_CLEAR while the controls are masked after a core reset
     - dropped and not counted
   * - ENABLE cleared while primitives are in flight
     - the input stops taking primitives. Work already accepted completes.
   * - two appends to one tile in consecutive cycles
     - no stall. Both are written, in order.
   * - append to a tile that has an entry in the hold queue
     - it enters the queue behind that entry
   * - append and split-engine read on one list bank
     - the append wins and the read waits
   * - hold-queue head and split-engine write on one pool bank
     - the split-engine write wins and the head waits on that bank. It may
       write a quadrant on the other bank in the same cycle.
   * - last copy of a split and a queue head for that tile
     - the tile is split from the edge that registers the last copy. The
       head may write in the next cycle on the bank that the copy does not
       hold.
   * - held head that overlaps a full sub-bin among several
     - the head writes no quadrant, stays whole at the head and raises the
       sub-bin-full cause
   * - pool-bound append when the queue is empty but its banks are busy
     - it enters the queue's stage register and writes there once the split
       engine leaves a bank free
   * - broadcast append and hold-queue head for the count update
     - the broadcast append wins and the head waits
   * - ``list_ready`` low with a drain running
     - the drain stops without loss, and ``list_data`` holds. The drain,
       and the input stall with it, last longer.
   * - ``list_ready`` low with no drain running
     - no effect
   * - ``prim_valid`` high during the pass-end stall, a flush freeze or a
       drain
     - not accepted
   * - TRACE_SELECT written while the trace runs
     - the trace word switches to the new selection within a few cycles.
       The exact cycle is free in the frozen design. With the late change it
       is exact (section Late change: second trace word).
   * - core reset during an AXI transfer
     - ``s_axi_aclk`` stops, so both ends pause, and the transfer completes
       after the release. A command that reaches the core while the
       controls are masked is dropped.
   * - core reset during a drain
     - the drain is abandoned and ``list_valid`` falls at once. The lists
       are lost, and the rasterizer must discard the partial pass.
   * - AXI reset during an AXI transfer
     - the transfer is dropped, and the ready and valid outputs fall at
       once. The master must be reset by the same signal.
   * - AXI reset while the core bins or drains
     - ENABLE returns to 0, so the input stops. Accepted work and a running
       drain complete, and the counters keep their values.
   * - both resets together
     - the core reset acts at once. The AXI reset takes effect from the
       first ``axi_clk`` edge after the core reset ends.
   * - access in the first ``axi_clk`` cycle after the AXI reset ends
     - not accepted until the register file is out of its synchronous
       reset. The master holds its valid signals until then.
