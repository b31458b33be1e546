===========================
Jeannette-BIN design review
===========================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each
finding below was shown with a failing case, and the plan was fixed before
any RTL was written. Findings 1 to 12 come from the first review and 13 to 17
from a second reading of the plan against the requirements. Finding 18 comes
from the review of the credit rule, which was changed after the sustained
workload first ran on the RTL.

Bench runs are named by their ``test`` plusarg. The Murphi models run with
``make model`` and are described in the protocol models notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``prim_ready`` stays high after an end-of-pass primitive, so the next
       pass's primitives land in the same lists and the drain never starts.
       A culled last primitive never ends its pass.
     - serious
     - ``prim_ready`` falls after an end-of-pass primitive until the drain
       ends. The flag travels as a pass-end token to every group, culled or
       not.
     - test=passes (back-to-back passes, a pass ending on a culled
       primitive, an empty pass)
   * - 2
     - A flush drain reads a tile's count while an append to it is still in
       setup, or drains a half-written split. A second FLUSH restarts the
       drain.
     - serious
     - FLUSH is taken only while ``flush_req`` is high and no drain runs.
       The drain waits until issued beats have landed, every split engine is
       idle and every queue is empty or blocked at its head.
     - test=overflow (a flush at every cycle offset after ``flush_req``,
       one mid-split, FLUSH twice), make model
   * - 3
     - With a split-pending tile taking one append a cycle, the windows
       already in flight arrive at a full hold queue and are lost.
     - serious
     - Credit flow control. The stepper issues only while every group has
       more than three free entries, so the usable depth is HOLD_DEPTH - 3.
     - test=split with a no-drop assertion, tests/run_depths.sh at
       HOLD_DEPTH 4 and 12, make model
   * - 4
     - A head held for a full pool waits for its tile to become split. The
       flush returns the tile to primary, so the head never leaves and the
       block deadlocks.
     - serious
     - The head leaves when its tile is not split pending. A primary tile's
       head goes through the count update like a new append.
     - test=overflow (held appends, a flush and further appends to the same
       tile), make model
   * - 5
     - Full-screen appends to two split tiles of one group on consecutive
       cycles put two writes on one pool bank in one cycle.
     - serious
     - Every pool-bound append goes through the hold queue and bypasses it
       only when the queue is empty and its banks are free. A four-quadrant
       write takes two cycles.
     - test=split (the back-to-back case), with the SRAM model asserting
       one access per cycle, test=random (seeds 1 and 2)
   * - 6
     - The platform's SRAM model ORs a write into the old word, so a second
       pass reads a mix of both records and four-state simulation never
       leaves X.
     - serious for simulation
     - Our own overwriting model of ``fakeram_256x64`` is named as the
       macro's model in every simulation.
     - test=passes (two passes over the same addresses with different
       records), make check-xreset
   * - 7
     - A read response is pending when both resets assert. The core reset
       stops ``axi_clk``, so ``s_axi_rvalid`` stays high and the master
       takes a stale beat. ``prim_ready`` and ``list_valid`` outlive the
       reset by a cycle.
     - serious
     - Every handshake output is gated by its domain's asynchronously
       asserted synchronizer output.
     - test=resets (each reset alone and both together in mid-traffic, an
       access right after each), make check-xreset
   * - 8
     - With ``scan_en`` held at 1 the timer passes no edge through the clock
       gate, so the divided-clock registers are untimed in shift and their
       chain hops get no hold repair.
     - moderate
     - The ``axi_clk`` registers form a chain of their own, and the flow's
       constraints leave ``scan_en`` and ``test_mode`` free.
     - sign-off timing in the ``shift`` mode, make check-scan
   * - 9
     - The SRAM band draws about 2.5 W/mm2. With one source point per bump
       the drop in a cluster scales to about 5%, the M6 and M8 straps never
       cross, and the SRAM power would be counted twice.
     - serious
     - Bumps are modelled as 16 um pads over the M9 straps on a 40 um grid
       for each rail, strap layers alternate direction, and each SRAM adds
       0.2 mW to its Liberty figure.
     - sign-off power grid and IR checks
   * - 10
     - A hand-built trunk leaves the gated branches unbalanced, and the
       design has over 200 clock gates.
     - serious
     - The tree builder builds the whole tree, steered by wire layers, LVT
       clock cells and the SRAM clock-pin handling. The double width and
       spacing rule that the tree stage assigns is not drawn by the router,
       so the routed trees have the default rule at every level (release
       1.5).
     - make check-clock (350 ps, 420 ps, 80 ps), sign-off clock checks,
       make clock-rules
   * - 11
     - A 14 um channel leaves row segments too short for taps, and about
       8,000 channel cells would sit untapped.
     - moderate
     - Channels are at least 18 um wide, taps are scripted into every row
       segment, and narrower gaps get hard blockages.
     - early sign-off tap rule in CI, make check-floorplan, sign-off
       placement check
   * - 12
     - The outline figures in the plan give 55.5%, not 54%.
     - minor
     - The outline is derived from the measured synthesis area and snapped
       to the site and row grid.
     - make check-floorplan (utilization at RTL freeze)
   * - 13
     - A flush is granted while group 0's head is blocked and its credit is
       used up. The drain waits for the stepper to empty, and the stepper
       waits for credit, so the block hangs.
     - serious
     - A granted flush freezes input, setup and stepper with their contents.
       The drain starts once issued beats have landed and the groups are
       settled, and the frozen windows resume after it.
     - test=overflow (a blocked head with four appends
       behind it and a large primitive mid-walk), make model
   * - 14
     - A flush drain lifts the pass-end stall while the token still waits
       behind a blocked head, so the next pass's primitives are drained as
       part of the old pass.
     - serious
     - Only the drain started by the pass's own token lifts the stall. A
       flush drain leaves it in place.
     - test=overflow (a flush with the token held), test=passes, make model
   * - 15
     - ``s_axi_aresetn`` alone falls inside the setup window of a register
       that captures a FLUSH write, and the core samples the late value in
       the next ``clk`` cycle. The input stops while the drain misses the
       command.
     - serious
     - Registers are reset from a copy stage that is synchronous on
       assertion as well as release. The asynchronous assertion only gates
       ports, and the minimum reset lengths allow for the extra stage. While
       the copy stage holds the register file in reset, the core takes no
       command and keeps its view of the controls, so a write whose
       response was not given has no effect.
     - test=resets (the AXI reset in each ``clk`` cycle of an ``axi_clk``
       cycle during a FLUSH write, and after the write's address and data
       were taken), sign-off crossing check, make check-xreset
   * - 16
     - After power-up the core runs for two ``clk`` edges on control
       registers that have never been reset, so a random ENABLE can take
       primitives and a random FLUSH is counted.
     - serious
     - After each core reset the core masks the controls and holds
       ``prim_ready`` low until three ``axi_clk`` edges have passed and the
       register file is out of reset.
     - test=resets from a random start state, make check-xreset
   * - 17
     - With the 350 ps insertion counted against the output budgets, the
       trace and flush outputs would keep 70 ps and the list outputs 120 ps,
       too little at the slow corner.
     - none, the case does not hold
     - No change. Sign-off counts the port budgets from the mean clock
       arrival at the block's registers, so insertion does not reduce them.
       The port registers stay on the main tree beside their pins, with only
       the port-enable gate after them.
     - sign-off output slack and port-register skew, make check-clock
   * - 18
     - The sustained workload reaches 0.624 primitives per cycle at
       HOLD_DEPTH 8, below the required 0.75. Every beat asks all four
       groups for credit, so a queue held behind a split also stops windows
       that never reach it. Credit stalls take 1,638 of about 4,350 binning
       cycles.
     - serious
     - A beat asks credit only of the groups that it can add a queue entry
       to (its valid slots, all four for a token), with the allowance kept
       at 3, and HOLD_DEPTH is set to 12. The rate rises to 0.768. The
       bound per group is unchanged, as worked below.
     - test=workload (``FIGURE sustained_rate``), test=split at HOLD_DEPTH
       4, 8 and 12 with the queue's overflow assertion, the pipeline
       model's credit run in make model

Findings on the signed-off design
=================================

Findings 19 to 26 were worked on the signed-off design before the late change was cut. None
of them needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - The requirements ask for one entry per cycle, but the interface
       fixed only the drain's order and framing. A drain that loads the next
       tile one cycle late, leaving a gap before every tile after the first,
       passed every check.
     - moderate
     - The interface's section Drain pace states lookups, reads and offers
       cycle by cycle with ``list_ready`` high, and a gap of at least 8
       cycles between drains. The bench replays every such drain and
       requires each beat in exactly its cycle.
     - every run with ``list_ready`` high (workload, footprint, split,
       overflow, passes, axi, resets), run drain-pace-and-command-timing
   * - 20
     - The interface fixed neither the ``clk`` cycle in which FLUSH and
       COUNTER_CLEAR act after the write response nor the cycle in which
       the control mask lifts after a core reset. With the divider's
       first-cycle flag inverted, commands acted a cycle late and the mask
       lifted three cycles early, and nothing failed.
     - moderate
     - The interface's section Command timing: commands act in the cycle
       from B+1 to B+2, ``flush_req`` falls at B+2, counters clear at B+2,
       the mask lifts at E4 and ``prim_ready`` rises at E5.
     - test=overflow and test=random (FLUSH), test=axi (clear crossing),
       test=resets (commands at E3 and E4, ``prim_ready`` at E5), run
       drain-pace-and-command-timing
   * - 21
     - The clock check timed the tree without the OCV derates, so ``clk``
       passed at 328.9 ps while sign-off launches from 345.3 ps. A tree 17
       ps slower would have passed the check with its derated arrival over
       350 ps.
     - moderate
     - Insertion is judged on the late-derated arrival, the plain one is
       reported beside it, and a missing derate or an unreadable arrival
       fails the check. The specification states which figure the limits
       are judged on.
     - make check-clock, run clock-insertion-derate
   * - 22
     - The README said every register is scanned, while 13,765 of 13,772
       flip-flops are in chains.
     - low
     - The README names the seven reset synchronizer flops, which have an
       asynchronous reset and no ASAP7 scan twin. Test mode sets and clears
       them through the reset ports.
     - make check-scan, make check-floorplan (flops outside the chains)
   * - 23
     - The run records gave no path, so the thinnest margins (``clk`` hold
       of 7.0 ps into SRAM write data, primitive input hold of 12.5 ps)
       could not be traced to an interface.
     - low
     - The final sign-off's record lists the worst setup and hold path of
       each clock and port interface group.
     - run signoff-final
   * - 24
     - A chip timed on the Liberty view times the register interface at one
       ``clk`` period, 1,020 ps more pessimistic than the block.
     - moderate
     - The integration notes ask for a setup multicycle of 2 and a hold
       multicycle of 1 on those paths.
     - make handoff-view-check, run handoff-views
   * - 25
     - The view's clock-to-output arcs carry no OCV derate, so a chip that
       applies none reads outputs up to 28.7 ps too good for setup at SS.
     - serious
     - The integration notes require the chip's 5% derate on the block's
       instance.
     - make handoff-view-check, run handoff-views
   * - 26
     - The view's reset arcs are about 300 ps more optimistic than the
       block's own bound, which counts no clock latency.
     - low
     - None in the view. Resets are judged on the block's own constraints,
       as the integration notes say.
     - run handoff-views

Review of the late change
=========================

The late change adds a second trace word, so it was reviewed like the plan.
The review had only the requirements and the specification with the change,
and worked the trace paths, the select changing mid-trace, the resets and
scan through it. Findings 27 to 38 are its own, in its order.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 27
     - An empty hold queue and one with 8 entries gave the same traced bits,
       and one sub-bin count bit was all that showed pool use.
     - serious
     - The selection traces ``u_hold_queue.free_count`` and ``slot_free``
       in full and the search fills the other 20 bits from them. Occupancy
       is HOLD_DEPTH minus the free count.
     - run trace-selection, bench split, overflow and workload (free count
       and slot flag rules)
   * - 28
     - Bits 31:23 of the first word looked constant, so synthesis might have
       removed their registers and the ECO would drive the port from logic.
     - none
     - Not a fault. The frozen netlist keeps the nine registers with a tie
       cell on each D pin, and the ECO replaces the tie cells with OR2 gates.
       The sign-off slack and structure checks cover the port.
     - ECO sign-off (slack, structure, frozen), run eco-layout
   * - 29
     - The documents said most of a group's state could be worked out, while
       5.5% of the untraced values were restored.
     - moderate
     - The documents quote the measured figures (5.5% before, 4.2% after)
       and the registers that are mostly restored. The script stops on any
       wrong restoration, so none is counted.
     - run trace-selection
   * - 30
     - The rest-state rules of the second word failed in a pass without a
       split, for a group that did not raise the flush, and for the top bit
       of the pool write address.
     - moderate
     - Each rule was checked against the RTL and the bench, and corrected
       or dropped.
     - bench split, overflow and workload, mutated patches in run
       eco-trace-word
   * - 31
     - Registers without reset are shown in the word, with no reset value
       given.
     - moderate
     - The bit table gives each bit's reset value, or undefined until first
       loaded.
     - four-state view in run eco-trace-word, make check-xreset on the ECO
       netlist
   * - 32
     - The enable that gates the second word was not named. Gated by the
       register field, the port would show the second word before the
       control mask lifts.
     - moderate
     - The documents name ``trace_enable``, the masked core copy of
       TRACE_SELECT.ENABLE, which gates both words. The ECO's decode takes
       that register's output.
     - bench workload (reset cases), enable-mask mutant in run
       eco-trace-word
   * - 33
     - Reset outcomes were not exact, and a cross-reference named the wrong
       section.
     - low
     - After a core reset the first non-zero word is registered at E5, and
       after an AXI reset alone the port is zero from A1 + 3 until
       TRACE_SELECT is written again.
     - bench workload (reset cases)
   * - 34
     - The ECO re-routes the outputs of 128 traced registers and a clock leaf
       while every start cell is held, so a worse route on a critical path
       could not be repaired.
     - moderate
     - Each traced register drives one tap buffer beside it, so its own
       paths keep their wire and see one small load. The run record compares
       the slack before and after, and the clock check runs on the ECO.
     - run eco-layout, make check-clock on the ECO level
   * - 35
     - With inverted register outputs, one uniform gate structure could
       invert some bits.
     - low
     - Not a fault. Synthesis keeps every register's polarity and every
       scan flop has QN alone, so the products take QN with inverted
       selects for every bit. The equivalence check proves the ECO netlist
       against the patched RTL.
     - ECO sign-off (equiv, rtl, gatesim)
   * - 36
     - The trace path's budget was not derived, and long tap nets might need
       more repeaters than the size goal allows.
     - low
     - The specification derives the path from the layout: 367 ps from clock
       to D on the worst trace path, and six repair buffers in all.
     - run eco-layout, ECO sign-off (goals, slack)
   * - 37
     - The second word carries no marker, so a capture cannot tell the two
       words apart.
     - low
     - None, since all 32 bits are asked for. The capture side knows the
       word from the TRACE_SELECT value it wrote and the switching cycle.
     - bench switching checks
   * - 38
     - The specification's test table did not give the ECO level's chain
       lengths.
     - low
     - Chain 2 holds 1,956 flops at the frozen level and 1,957 at the ECO
       level, with ``trace_spare`` after ``trace_group[0]``.
     - make check-scan and make check-floorplan on the ECO level

Review of the speed grade
=========================

The 1.2 GHz speed grade was reviewed twice. Rows 39 to 43 carry findings 13
to 17 of the plan's review of the grade. Rows 44 to 54 come from a single review
of the specification's section Speed grade 1.2 GHz, done before the grade's
first layout with only the requirements, the plan, the grade's limits and the
section, which hunted faults against the budgets and limits.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 39
     - Plan finding 13. ``prim_valid`` into ``u_input.ready`` misses by about
       58 ps at 0.833 ns, and delaying that register's clock would take it
       outside sign-off's band around the mean arrival and take the time from
       ``prim_ready``.
     - moderate
     - Port registers get no useful skew. Port misses are closed with cells and
       placement, and the tree settings are the released ones.
     - grade sign-off (clocks, slack), run grade-closure
   * - 40
     - Plan finding 14. The limits give only the die area, so a turned die,
       another outline of the same area or moved pins would pass.
     - moderate
     - The grade's [frozen] table keeps pins, pin order and outline of the
       frozen final DEF. Its floorplan stage puts every pin where the frozen
       layout has it, the floorplan check holds the SRAMs to the frozen
       placement, and the hand-off compares the grade's LEF size and pins with
       the frozen level's.
     - grade sign-off (frozen), make grade-checks (floorplan), make
       handoff-1200mhz
   * - 41
     - Plan finding 15. The register interface's projection took 167 ps off its
       slack, but the divided period loses 334 ps.
     - low
     - The specification gives the 636 ps share and about +272 ps of slack.
     - grade sign-off (slack, per interface in the record)
   * - 42
     - Plan finding 16. With 0.2 mW added, each SRAM was taken at 3.56 mW
       rather than the 3 mW scaled to 1.2 GHz.
     - low
     - The grade's limits add 0.24 mW to the view's 3.36 mW, so each SRAM is
       taken at 3.6 mW.
     - grade sign-off (power, ir)
   * - 43
     - Plan finding 17. An SRAM read path that misses at 0.833 ns was to be
       called a limit of the macro, although it needs about 370 ps of 833.
     - low
     - Such a miss is closed like any other, and the specification's budget
       table gives the 370 ps.
     - grade sign-off (slack, with the worst SRAM read path in the record)
   * - 44
     - Useful skew has little room under the insertion limit. The latest sink
       must stay within 333.3 ps without derates, release 1.0 left 4.7 ps, and
       the grade's tree is built on a new placement.
     - moderate
     - The core group is planned from cells and sizing, useful skew only at the
       earliest sinks, and the clock check runs on the grade's database after
       the tree. SLVT clock buffers and then a hand-placed trunk are the
       fallbacks.
     - make grade-checks (clock), grade sign-off (clocks), run grade-closure
   * - 45
     - The enables of the clock gates behind ``prim_valid`` are port endpoints,
       clocked early and with a long setup, and the port plan named only port
       registers.
     - moderate
     - The gates are listed with the port endpoints, placed with the input unit
       and fed by the sped-up ``prim_valid`` fan-out. Leaving those registers
       ungated in synthesis is the fallback.
     - run grade-closure (port paths at placement and after the tree)
   * - 46
     - Faster cells on input paths shorten the thinnest port holds at FF
       (``prim_data[92]`` +12.5 ps, ``list_ready`` +20.2 ps at release 1.0).
     - moderate
     - Fast cells only after a setup-critical cone leaves the shared input net,
       and hold repaired at both corners after every repair. The record gives
       the worst input hold at FF.
     - grade sign-off (slack at FF), run grade-closure
   * - 47
     - The hand-off guard of the footprint did not exist for the grade, and the
       hand-off would have written the 1.0 GHz constraints for it.
     - moderate
     - ``make handoff`` has a level ``1200mhz`` that takes the grade's layout
       and functional constraints and compares its LEF size and pins with the
       frozen level's.
     - make handoff-1200mhz
   * - 48
     - Trace and flush is the tightest port group (253 ps inside), and
       ``u_drain.flush_req`` belongs to the drain at the east edge while its
       pin is on the south edge.
     - low
     - The plan names the 33 registers, to sit beside their pins with the
       fastest flop and output buffer.
     - grade sign-off (slack per interface), run grade-closure
   * - 49
     - The SLVT room was counted on the synthesized cells, while the check
       counts the final netlist.
     - low
     - The specification counts the 28% on the final netlist without taps and
       fill.
     - make grade-checks (threshold voltage)
   * - 50
     - The budget table left out the sustained rate, append latency, routing
       layers, SRAM inputs, the one-stage paths and the test ports' share
       inside the block, and the 167 ps loss does not hold for the test ports
       and the register interface.
     - low
     - The rows are added, and the sentence is narrowed to the ports on ``clk``
       with budgets in picoseconds.
     - specification, section Speed grade 1.2 GHz
   * - 51
     - The flow times ``scan_en`` at 0.833 ns with 416.5 ps outside, which
       sign-off never asks, and its buffers take room in the frozen die.
     - low
     - No exception is added, since the grade keeps the released constraints'
       exceptions. The tree's cost is counted in the grade's utilization.
     - run grade-closure (utilization)
   * - 52
     - The hold-repair sentence said that placement repairs hold and that
       repair runs at FF only.
     - minor
     - The specification says where each margin applies and that both corners
       are repaired.
     - specification, section Speed grade 1.2 GHz
   * - 53
     - The port-register band was given without its figure at 0.833 ns.
     - minor
     - 5% of the period is 41.7 ps, or 30 ps, and the record gives the measured
       spread.
     - grade sign-off (clocks)
   * - 54
     - The grade's synthesis had no run record, and its worst register paths
       are the free-slot search, not the hold-queue read.
     - minor
     - The synthesis figures and paths are in the grade's closure record, and
       the sizing plan names the free-slot search.
     - run grade-closure

Review of the compact derivative
================================

The compact derivative was also reviewed twice. Rows 55 to 58 carry findings
18 to 21 of the plan's review of the derivative. Rows 59 to 65 come from a
single review of the specification's section Compact derivative, done before
the level's first layout with only the requirements, the plan, the level's
limits, its flow settings and floorplan stage, and the floorplan's log.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 55
     - Plan finding 18. With only a die-area goal and ``pin_order`` kept, a
       2:1 die or the planned die turned upright would pass.
     - serious
     - The locked limits carry goals on the die's width and height beside the
       area, and the floorplan check holds the core and die to the level's
       settings.
     - compact sign-off (goals), make compact-checks (floorplan)
   * - 56
     - Plan finding 19. The level redraws its bump map, and a configuration
       without sources would be fed over every M9 strap whatever the chip's
       bumps are.
     - moderate
     - The map is made by the released generator on the compact outline and
       committed (15 VDD and 24 VSS bumps). The specification gives the count
       per rail and derives the drop; the level's configuration reads the
       committed map.
     - compact sign-off (power, ir)
   * - 57
     - Plan finding 20. The area cut falls on the strip below the band, which
       would reach about 66% local density with the count update in it.
     - moderate
     - The placer's density and the pull of the SRAM pins move the SRAM-side
       logic into the channels. The specification states region targets (strip
       at most 56%, channels 30% to 55%, for the reason in row 61) and
       the floorplan check measures them on the global placement, with each
       group's share of SRAM-side registers in its channel.
     - make compact-checks (floorplan), run compact-closure
   * - 58
     - Plan finding 21. Pin positions are neither defined nor held, and scaled
       released positions put primitive inputs beside the back of group 0's
       west column.
     - low
     - The floorplan stage spreads each edge's pins in the frozen order, west
       and east pins below the band, south pins over the core width with
       ``clk`` first. The floorplan check holds the spans, sign-off keeps
       ``pin_order``, and the hand-off compares edges and order with the
       frozen level's.
     - make compact-checks (floorplan), compact sign-off (frozen), make
       handoff-compact
   * - 59
     - The IR estimate scales the released drop by the bump count, but the
       drop grows where the die has no bump: the north-east pools are 36 um
       from the last VDD pad row and 17 um beyond the last VDD strap under a
       pad. VSS has no estimate.
     - serious
     - The specification calls the scaled 1.9% coarse, names the north-east
       pools as the weak spot and leaves the verdict to sign-off's IR check
       on the routed layout with the committed map. A drop over 3% would
       reopen the plan's bump rule.
     - compact sign-off (power, ir)
   * - 60
     - The placer's target density is a spreading goal, not a cap, and 0.60
       moves only about 170 um2 of cells out of the strip against 0.62.
     - moderate
     - Figures corrected. The specification says that the SRAM pins' pull,
       not the density alone, moves the SRAM-side logic, reports each group's
       share in its channel, and names a region over the channel by query as
       the next attempt.
     - make compact-checks (floorplan), run compact-closure
   * - 61
     - Region targets judged only at global placement ignore the 1,150 um2 of
       repair, tree and hold buffers that come after, most hold buffers in the
       channels. A channel at 60% would end near 70%.
     - moderate
     - The channel maximum at global placement is 55%. It was 50% before the
       first layout, but three placements (placer density 0.60, 0.57, and
       partial blockages over the channels) gave 52%, 51% and 48%, the last
       at 27% more wire and 281 overflowed global-route tracks. The first
       placement's hold buffers then fitted with no overflow. The final
       densities are given in the measured results.
     - make compact-checks (floorplan), run compact-closure
   * - 62
     - Insertion "should fall" by a trunk 40 um shorter, which saves only a
       few ps. Overflow and channel pin access had no pass criterion.
     - moderate
     - The specification names the clock check on the routed database and the
       fallbacks (SLVT clock buffers, then a hand-placed trunk). Detailed
       routing starts only with no global-route overflow.
     - make compact-checks (clock), run compact-closure
   * - 63
     - The strip figures mixed bases: 6,800 um2 over 9,980 um2 is 68%, not
       66%, a 58% strip target is looser than the plan's 55% of 10,230 um2,
       and the channels' free rows are 5,100 um2.
     - low
     - Figures put on the measured free rows (9,970 and 1,275 um2), 68%
       stated, strip target 56%.
     - specification, section Compact derivative
   * - 64
     - The derivation at 0.676 is back-computed from the fixed core and shows
       nothing, and the departure from the released 54% was not stated.
     - low
     - The specification derives the die from the area goal, gives 67.48% as
       the result, and states the departure and the free-row densities.
     - specification, section Compact derivative; make compact-checks
       (floorplan)
   * - 65
     - The section lacked a test part, the route stage's port-buffer step and
       the checks that measure insertion, skew and SLVT at this level.
     - low
     - Added. Measured results follow the level's sign-off.
     - specification, section Compact derivative

Review of the spare cells and the metal-only ECO
================================================

Rows 66 to 69 carry findings 22 to 25 of the plan's review of the spare
cells and the metal-only ECO. Rows 70 to 76 come from a single review of the
specification's section Spare cells and a metal-only ECO and the interface's
section Metal-only ECO: stall accounting, with only the requirements, the
plan, the level's limits and the two sections. It was done after the level's
sign-off run, not before its layout, so its fixes are to the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 66
     - Plan finding 22. The stall event and ``control_enable`` are both
       registers. ANDed at the counter, a primitive waiting across a write
       that sets ENABLE is counted twice where the request gives once, and
       at a write that clears ENABLE the last stall with ENABLE at 1 is lost,
       so STALLED can stay 0.
     - serious
     - The enable term joins the D side of ``u_input.event_stalled``, and the
       interface gives the edge of every rule around each ENABLE change.
     - test=stalls (a primitive waiting across each ENABLE edge),
       metal-ECO sign-off (equiv), run metal-eco-signoff
   * - 67
     - Plan finding 23. With a dont-touch on the spare flops, the database
       refuses to connect them, so the stitcher cannot chain them, the tree
       builder cannot move their clock pins and an ECO cannot free their
       ties.
     - serious
     - The dont-touch covers the spare gates, buffers and ties only. The
       level's checks count the spares again on the final database, and the
       ECO stage clears the dont-touch of the cells that it takes.
     - run compact-spares (layout with the islands), the spare count on the
       final database, run metal-eco-layout (the ECO stage)
   * - 68
     - Plan finding 24. A detailed route of the whole database also moves
       neighbouring wires and the clock trunks. A moved trunk changes
       insertion (32 ps in hand) and hold at FF (6.0 ps) without failing the
       ``clock_tree`` keep, which compares cells, places and sinks only.
     - moderate
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and spliced into the patched
       DEF. The goals allow 20 nets rerouted against 11 or 12 derived.
     - run metal-eco-layout (route and splice, the other nets' wiring
       compared unchanged), metal-ECO sign-off (frozen, goals, slack) and
       the level's clock check, run metal-eco-signoff
   * - 69
     - Plan finding 25. STALLED is core state read across on ``axi_clk``. A
       sticky bit cleared by either reset passes a test list with only a
       core reset, yet loses STALLED on an AXI reset alone.
     - moderate
     - The interface states that an AXI reset alone leaves STALLED, and the
       bench's reset cases include the AXI reset.
     - test=stalls (a counted stall before core reset alone, AXI reset alone
       at its minimum length and both together, a STATUS read in the first
       cycle after each, a stall set in each ``clk`` phase of the
       ``axi_clk`` cycle)
   * - 70
     - A primitive waits with the binner idle and software sets ENABLE.
       ``control_enable`` rises at B + 1 and ``prim_ready`` at B + 2, so the
       stall sampled at B + 2 counts and sets STALLED with no back-pressure
       from the binner. At a write clearing ENABLE, a real stall sampled at
       B + 2 is not counted.
     - serious
     - No change. The request counts a cycle when ``control_enable`` is 1 in
       that same cycle, and plan finding 22 gives one count for a primitive
       waiting across a write that sets ENABLE. The interface states that
       stall. A term delayed by one cycle would need a spare flop and depart
       from the request, so it is left to the request's owner.
     - test=stalls (exactly one stall sampled at B + 2 at a rising ENABLE,
       none from B + 2 at a falling one)
   * - 71
     - A stall set at the ``clk`` edge before the ``axi_clk`` edge at which
       a STATUS read is registered lies in the same ``axi_clk`` cycle, yet
       the read returns 1, against "a read in the same cycle as a set
       returns the value from before it".
     - moderate
     - The interface names the edge R at which ``s_axi_rvalid`` rises. A set
       or clear at R is not seen, one at R - 1 or earlier is.
     - test=stalls (reads racing one stall at each offset, a stall set in
       each ``clk`` phase of the ``axi_clk`` cycle)
   * - 72
     - The whole-database route named as a fallback moves other wires, so it
       fails the stage's wiring compare and the goal on nets rerouted, and
       [frozen] keeps no wires.
     - moderate
     - The specification drops the fallback for this level and says that
       the stage's compare holds every other net's wiring, the vias and the
       supply wiring.
     - run metal-eco-layout (52,560 nets identical, 0 differences)
   * - 73
     - The timing budget quotes release 1.2's base (135.6 ps on the primitive
       input, hold +6.0 ps, 32 ps of insertion in hand), while the ECO's base
       is the layout with spares (7.8 ps of insertion in hand).
     - moderate
     - The budget is restated on the base with spares: setup +52.2 ps, hold
       +7.1 ps at FF, ``clk`` insertion 342.2 ps.
     - runs compact-spares-signoff and metal-eco-signoff (setup +40.4 ps on
       ``prim_valid`` into ``u_input.event_stalled``)
   * - 74
     - The hold risk is given as the sticky bit's loop, which launches and
       captures at one clock pin. The paths that cross ``clk`` leaves carry
       up to 48 ps of skew.
     - minor
     - The specification names ``event_stalled`` into ``status[4]`` and
       ``control_enable`` into ``event_stalled`` as the hold candidates.
     - run metal-eco-layout (hold at FF +60.7 ps and +50.0 ps at the two
       registers), run metal-eco-signoff (+7.2 ps, elsewhere)
   * - 75
     - The net derivation gives 12 nets for two islands, while the routed ECO
       took island 04's TIEHI for the AOI22's second clear input and
       rerouted 13. The plan still puts the sticky bit in a spare flop.
     - minor
     - The derivation adds the TIEHI net. The specification says that the
       change rests on synthesis keeping ``status[4]``, which the stage
       checks, and that a spare flop takes the bit otherwise.
     - run metal-eco-signoff (goals, 13 nets against 20)
   * - 76
     - "A COUNTER_CLEAR that the control mask drops leaves STALLED" can't be
       tested, since a dropped clear acts by E4 and STALLED can first be set
       at E5 + 1.
     - minor
     - The sentence is replaced by the testable rule that STALLED stays 0
       until E5 + 1 after a core reset.
     - test=stalls (core reset case, the first STATUS read after it)

Review of the power recovery
============================

Rows 77 to 81 carry findings 26 to 30 of the plan's review of the power
recovery. The review had only the requirements, the plan, the released
specification, RTL, synthesis and tree scripts, and the released limits.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 77
     - Plan finding 26. The SRAM wrapper's write enable register also drives
       its write-pending output, which the group ORs into the busy term that
       holds back the pass end. Held after a write at edge 7, it keeps the
       term high, the pass never ends, the drain never starts and
       ``prim_ready`` stays low.
     - serious
     - Only the SRAM address (list banks) and write data hold while the
       chip enable is low. Chip enable and write enable load on every cycle.
     - level bench (workload, split, overflow), make lowpower-compare
       (14 runs)
   * - 78
     - Plan finding 27. With TRACE_SELECT.SPARE set, ``trace_data[31:28]``
       shows the pool bank's address register. Held, it keeps the drain's
       last read address, bit 28 reads 1 at rest and the bench's rest check
       fails.
     - serious
     - No register that either trace word shows gets an enable or a held
       value, nor do the registers that feed the pool address in idle
       cycles. The specification's section Power recovery, Load enables,
       names them. The pool banks' wrapper keeps its address loading on
       every cycle.
     - level bench, make lowpower-compare (``trace_data`` in every cycle);
       three mutated patches that change only ``trace_data`` were caught by
       the comparison alone
   * - 79
     - Plan finding 28. Every run gives 48.3 mW in the SRAMs, not 48.0 mW, so
       the logic takes about 15.8 mW and 14.5 mW asks for only 8.3%.
     - serious
     - The target is 10% below the measured figure: 15.78 mW at the ECO
       level gives 14.20 mW, the locked 14.2 mW.
     - run power-breakdown, run lowpower-signoff (goals, 6.14 mW)
   * - 80
     - Plan finding 29. The drain's record register drives ``list_data``.
       Held, it keeps the last beat instead of reloading while ``list_valid``
       is low, so a comparison in every cycle fails after every drain, and a
       mask wide enough to hide it could hide the trace word too.
     - moderate
     - The drain's output register stays as released. The comparison is per
       port: every output in every cycle, ``s_axi_rdata`` and
       ``s_axi_rresp`` while ``s_axi_rvalid`` is high. Mutants that only put
       back an every-cycle load are equivalent at the ports: the split
       engine's pool write data, the list request registers and the SRAM
       read output register survive, and are listed in the verification
       notes.
     - make lowpower-compare-negative (a held ``list_data`` fails workload
       and backpressure)
   * - 81
     - Plan finding 30. A gate beside its registers gates only the leaf net.
       Moved up the tree, it is clocked earlier than its registers and its
       enable must meet that edge, and two enables cross the die.
     - moderate
     - Each gate drives one bank of up to 64 bits with its own subtree
       behind it, so the gate stands at the bank's branch point and every
       buffer below it stops with it. Every enable is timed against the
       gate's own clock pin, 22 to 88 ps ahead of its first register.
     - make lowpower-gates: 596 gates, worst enable slack +236.6 ps at SS
       (run lowpower-signoff); make lowpower-checks (clock check)

Credit rule of finding 18
=========================

A group's ``credit_free`` is its FIFO's own count register. A beat issued at
edge k enters the FIFO at edge k + 2, so a check at edge e misses the beats
issued at e - 2 and e - 1. With the beat issued at e, at most three entries
land on a count seen as at least 4. A beat that skips a group adds nothing to
that group's queue, so asking only the groups that a beat reaches leaves the
bound of every group as it was.

We recompute the bound for a window that targets one group after three beats
that targeted another, with HOLD_DEPTH 12. Group 0's head is blocked in its
stage register. The beats of edges e - 3, e - 2 and e - 1 go to group 0
alone, and the window of edge e goes to group 1 alone.

- At its check for edge e - 1, group 0 shows 8 entries (4 free), the least
  that lets a beat through. The beats of e - 3, e - 2 and e - 1 land at
  e - 1, e and e + 1, and the FIFO reaches 11 of 12, so one entry stays
  free. With the blocked head in the stage, the group holds 12 entries.
- At edge e, group 0 shows 9 entries (3 free) and is not asked. Group 1
  shows at least 4 free and has no beat in flight. The window lands at
  e + 2 and leaves group 1 at least 3 free.
- Under the old rule group 0's 3 free entries would have stopped the window
  at e, although it adds nothing to group 0. Those stalls are what the
  workload lost.

A pass-end token still asks all four groups, because it enters every queue
that holds an entry.

The pipeline model in *Protocol models* has one group, so it checks the
allowance and not the choice of groups. It counts the head in its queue and
returns the count one cycle later than the RTL. With an allowance of 3 its
queue fills to exactly HOLD_DEPTH, and with 2 it overflows, so 3 is the
smallest allowance that it allows.
