============================
Jeannette-BIN release notes
============================

Release 1.5
===========

Release 1.5 mends the register file at every level. A write whose address and data were
taken just before an AXI reset still acted in the core: a FLUSH was taken, a counter clear
acted, and ENABLE or the trace selection changed although the transfer had been dropped. All
six levels were laid out again from the mended sources and signed off with the same limits.

Levels
------

- Every level keeps its function, die, pins, pin order, SRAM placement, bump map and grid. The
  ECO level's stage and the metal-only ECO's stage ran again on the new frozen and compact
  final databases.
- The low-power level now builds its clock tree from SLVT buffers, since with LVT buffers its
  insertion came out at 369.2 ps late-derated, over the 350 ps limit.

Contents
--------

- ``rtl/binner_registers.sv``: while the register file's reset is asserted, the core takes no
  FLUSH or COUNTER_CLEAR, keeps its trace selection, and holds ENABLE and the trace enable
  until the control mask falls, so the documented edges stay. The trace group patch changes in
  context only.
- The testbench's resets run has the scenario of an AXI reset after a FLUSH write's address
  and data were taken (run axi-reset-write: three errors before the mend, none after).
- The ECO stage builds the spare select register's hold logic as synthesis now gives the group
  select's. The ECO level's frozen check names the renamed tie cell of trace bit 24.
- The metal-only ECO took four spare cells and rerouted 15 nets (goal 20). Its picture rule
  reads the taken cells from the stage's log.
- ``make clock-rules`` reads from the final DEFs what the clock nets carry. The specification's
  section Clock tree and review row 10 now state that the tree stage's double width and
  spacing rule is not drawn by the router and that the ``clk`` pin's net has no rule.
- The interface and specification state when PASS_END_PENDING clears, which appends the trace
  word shows, the flush drain's first edge, an AXI reset ending inside a core reset, where
  INPUT_STALLS starts counting and what DRAINED_ENTRIES counts.

Checks
------

- Release 1.5 (runs/release-1.5.rst) built every level from a clean clone with an empty build
  folder and signed each off with ``--record``: SIGNOFF PASS at all six levels, the own checks
  of every level, the hand-off of all six and their view check at three corners. The figures
  are in the README.
- CI (run ci-1.5) passed 24 of 24 steps in 23.6 minutes on 7 cores, on a fresh clone of commit
  1b271b5 with an empty HOME, beside a sign-off.

Skipped or left open
--------------------

- No sign-off run with ``--release`` was made on these layouts, since it cannot record, and
  the record had to be written again. Nothing was open in the recorded runs.
- The metal-only ECO's setup margin is +1.0 ps, on the ``event_stalled`` register's path into
  the event counters, which the new AOI22 load slows by 76 ps. The compact level has +77.5 ps
  on that path.
- Setup at the frozen and ECO levels came out at +44.4 and +44.1 ps (release 1.4: +86.9 and
  +86.6), on the event counters' carry, from the new placement.

Release 1.4
===========

Release 1.4 recovers power at the released function for phone parts where the block's power
matters more than its area. A sixth level, ``jeannette_bin_lowpower``, is the ECO level's
function at 1.0 GHz with load enables on its data registers, laid out anew in the frozen
footprint. Its logic takes 6.14 mW on the workload, against 15.78 mW at the ECO level and the
limit of 14.2 mW. The five released levels are unchanged.

Levels
------

- Frozen, ECO, 1.2 GHz grade, compact derivative and metal-only ECO: as in release 1.3.
- Low power (``jeannette_bin_lowpower``): a copy of the frozen sources with the trace group's
  patch and then ``power_recovery/load_enables.patch``, which changes RTL only, synthesized
  with gate banks of 2 to 64 bits and laid out with the flow settings of
  ``flow/config_lowpower.mk`` in ``build/lowpower``. Die, pins, pin order, SRAM placement, bump
  map and grid are the frozen level's.

Contents
--------

- The power breakdown of the ECO level (``scripts/power_breakdown.py``, ``make
  power-breakdown-eco``) and a power estimate of any stage (``make power-estimate``).
- The recovery's RTL patch: load enables from valid bits on pipeline, broadcast, SRAM wrapper
  and drain registers, clears inside the enables of the count tables and counters, and SRAM
  address (list banks) and write data held while the chip enable is low. No register that a
  trace word shows changes, nor does the drain's output register.
- Flow settings with the released values as defaults: the tree's cluster size and diameter, the
  SRAM clock buffer's tree level (one level up at the low-power level) and the gate bank widths
  of synthesis. The released levels' databases are unchanged, which the record checks of the
  release run show.
- The port comparison of the low-power and ECO RTL copies (``make lowpower-compare``), with the
  run on a held ``list_data`` and nine mutated copies that must fail it, and the gate enable
  report (``make lowpower-gates``).
- The hand-off of the sixth level in ``build/handoff/lowpower``, and the view check now at the
  typical corner too.
- CI gains the low-power level's lock, design and bench checks, the early checks on its
  synthesized netlist and the port comparison with its failing runs, and installs GNU patch
  when missing.
- The cause of the four-state failures of the second trace word (run four-state-trace-word),
  with the interface and verification notes corrected.
- The README is short again. Make targets and CI detail moved to the integration notes.
- The specification's section Power recovery, rows 77 to 81 of the design review, and the run
  records power-breakdown, lowpower-closure, lowpower-signoff and four-state-trace-word.

Checks
------

- The release run release-1.4 (runs/release-1.4.rst) built commit 399a821 from a clean clone
  with an empty build folder and ran ``make signoff handoff handoff-view-check
  SIGNOFF_FLAGS=--release`` in 147 minutes, with exit status 0: SIGNOFF PASS at all six levels,
  each with its record check, the own checks of every level, the hand-off of all six, 24 of 24
  port-slack comparisons at 0.000 ps and 36 of 36 view comparisons at the slow, typical and fast
  corners.
- The low-power level's first sign-off (run lowpower-signoff) gave SIGNOFF PASS with 29 checks
  passed and recorded its figures: logic power 6.14 mW against 14.2 mW, setup +27.8 ps at SS,
  hold +8.7 ps at FF, ``clk`` insertion 346.0 ps late-derated, IR drop 1.16%, SLVT 3.3%.
- The port comparison passed all 14 runs and failed, as it must, on the held ``list_data`` copy
  and on all nine mutated copies.
- CI (run ci-1.4) passed 24 of 24 steps in 13.0 minutes on 7 cores, on a fresh clone of commit
  f1cf2c0 with an empty HOME.

Skipped or left open
--------------------

- The low-power level's setup margin is +27.8 ps, on the event counters' carry chain, against
  +86.6 ps at the ECO level. Its ``clk`` insertion keeps 4.0 ps in hand.
- Sign-off's mutant 15 survives at the low-power level. It moves one clear of a sub-bin count
  that no reader can see, and no port comparison can catch it.
- The SRAM clocks are not gated, as the plan gives, since the SRAM's view charges every edge.
  The macros' part stayed at 48.33 mW.
- A designed clock trunk was not built. The trunk takes 0.31 mW at the low-power level.
- The four-state workload, split and overflow runs fail at the low-power level as at the ECO
  level, with the same errors on bits 30:28 of the second trace word, which the interface leaves
  undefined there.

Release 1.3
===========

Release 1.3 prepares the compact derivative for changes after its tape-out, when only the metal
masks can change, and proves it with one change made in metal alone. The compact level is laid
out again with 36 islands of spare cells, and a fifth level, ``jeannette_bin_metal_eco``, adds
a change of stall accounting on that layout by rewiring three spare cells. The frozen, ECO and
1.2 GHz levels are unchanged.

Levels
------

- Frozen (``jeannette_bin``): the design signed off at RTL freeze, with the RTL of commit
  99774e3 and the outline frozen by commit ae919b7.
- ECO (``jeannette_bin_eco``): the late change, a second trace word selected by
  TRACE_SELECT.SPARE (split engine, hold-queue occupancy and pool use of one group). A layout
  stage builds it on the frozen final database with outline, pins, pin order and macro placement
  unchanged. Its RTL and bench changes are the patch ``eco/trace_group.patch``, applied to a copy
  of the frozen sources.
- 1.2 GHz grade (``jeannette_bin_1200mhz``): the ECO level's function laid out anew for ``clk``
  at 0.833 ns in the frozen footprint, with its own constraints, flow settings
  (``flow/config_1200mhz.mk``) and build folder (``build/1200mhz``).
- Compact derivative (``jeannette_bin_compact``): the ECO level's function at 1.0 GHz on a die
  of 204.930 by 136.620 um (27,998 um2, 20% below 34,891 um2), with the frozen pin edges and
  order and its own floorplan, bump map (``signoff/jeannette_bin_compact.bumps.toml``), flow
  settings (``flow/config_compact.mk``) and build folder (``build/compact``). It now carries 36
  islands of spare cells (576 cells, 62.5 um2), placed after the first global placement.
- Metal-only ECO (``jeannette_bin_metal_eco``): a change of stall accounting made on the compact
  level's final database from three spare cells. INPUT_STALLS counts only while the core's
  ENABLE is set, and STATUS bit 4 shows that a stall was counted. No cell is added, removed,
  moved or resized, and only the 13 changed nets are rewired. Its RTL and bench changes are the
  patch ``eco/stall_accounting.patch``, applied after the trace group's to a copy of the frozen
  sources, and its build folder is ``build/metal_eco``.

The RTL in ``rtl/`` is unchanged since release 1.0. Before the release run, the frozen, ECO and
grade levels had last been signed off in the release run release-1.2 (runs/release-1.2.rst), the
compact level with its spare cells in compact-spares-signoff and the metal-only ECO in
metal-eco-signoff.

Contents
--------

- Everything of release 1.2, with the same RTL, trace-group patch, bench, cases and constraints.
- Spare cells in the compact level: ``flow/spares.tcl``, run by the placement stage after the
  first global placement when the level's settings ask for it, places 36 islands of 16 cells
  (576 cells, 62.5 um2) and fixes them. The gates, buffers and ties carry a dont-touch, and the
  72 spare flops sit in the ``clk`` chains. The floorplan check holds the island count, the
  mix and the distance from every cell to an island.
- The stall-accounting change as ``eco/stall_accounting.patch``, applied after the trace
  group's patch to a copy in ``build/metal_eco/src``. INPUT_STALLS counts a stall only while the
  core's ENABLE is set, and STATUS bit 4 (STALLED) shows that a stall was counted since the last
  COUNTER_CLEAR or core reset. The bench gains the ``stalls`` run and changes to ``axi`` and
  ``resets``.
- The metal-only ECO stage (``flow/metal_eco*.tcl``, ``scripts/def_splice.py``), which takes the
  nearest spare cells on the compact final database, routes only the changed nets with every
  other net held, and splices their wiring back. Its sign-off configuration
  ``signoff/jeannette_bin_metal_eco.toml`` includes the compact limits, keeps base layers,
  clock tree, pins, pin order and outline against the compact final layout, and sets goals of
  0 cells added, removed, moved or resized and at most 20 nets rerouted.
- The level's hand-off in ``build/handoff/metal_eco``, with a full pin comparison against the
  compact level, and the spare-cell list ``jeannette_bin.spares.csv`` at both levels with
  spares. ``make spare-table`` writes the island table of the integration notes.
- CI gains eight steps: the frozen level's final stage, which the compact level needs for its
  pin order, the early sign-off checks on the synthesized netlists of the ECO level, the grade
  and the metal-only ECO, the metal-only ECO's bench, and the compact level's placement with its
  floorplan check and the early sign-off check on its placed DEF.
- The specification's section Spare cells and a metal-only ECO, the interface's section
  Metal-only ECO: stall accounting, rows 66 to 69 of the design review, and the run records
  compact-spares, compact-spares-signoff, metal-eco-layout and metal-eco-signoff.

Checks
------

- The compact level with spares (compact-spares-signoff, commit 7910e86) gave SIGNOFF PASS with
  29 checks passed and recorded its figures in runs/signoff.csv. Its own checks passed on the
  same layout in run compact-spares. Figures: setup +52.2 ps at SS, hold +7.1 ps at FF,
  ``clk`` insertion 342.2 ps late-derated, skew 48.0 ps, SLVT 5.5%, power 64.1 mW and IR drop
  1.28% (both estimates), 51,725 placed cells with the spares, 72.2% utilization.
- The metal-only ECO (metal-eco-signoff, commit b9411fe) gave SIGNOFF PASS with 29 checks
  passed, the frozen check with 0 changes and the goals among them (0 cells added, removed,
  moved or resized, 13 nets rerouted against 20), and recorded its figures. Its own checks
  passed in the same run. Figures: setup +40.4 ps at SS on the new enable term, hold +7.2 ps at
  FF, ``clk`` insertion 342.2 ps and skew 48.0 ps as at the base.
- The patched bench passed all eleven runs in sign-off, with coverage of 99.8% of lines and
  branches and 30 of 30 and 20 of 20 mutants. Six hand-made mutants of the change were each
  caught (*Jeannette-BIN verification*, section Metal-only ECO level).
- CI passed 20 of 20 steps in 10.0 minutes (run ci-1.3), from a fresh clone of commit 6794f9e
  on 7 of the 15 cores while a sign-off used the other 8, and in 8.5 minutes from a fresh
  clone of commit 97d1596 on the same 7 cores with the rest of the machine idle.
- Release run release-1.3 (runs/release-1.3.rst): commit cb22cac from a clean checkout with an
  empty build folder, ``make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release``, 78
  minutes, exit 0. SIGNOFF PASS at all five levels (29, 30, 30, 30 and 30 checks passed), each
  with its record check against runs/signoff.csv. The own checks passed at every level, the
  hand-off of every level was written with port slack equal to the project's at both corners,
  and all 20 view comparisons passed. Later commits change documents only.

Skipped or left open
--------------------

- ``clk`` insertion at the compact level and the metal-only ECO is 342.2 ps late-derated
  against 350 ps, where release 1.2 had 318.0 ps. With the fixed islands the timing-driven
  placement set the registers differently, and the tree came out 9 levels deep instead of 7,
  with a detour of about 50 um to its latest SRAM clock pin. The spare flops are not the cause
  (run compact-spares). Any later change to the tree's wires has 7.8 ps to work with.
- The sticky bit uses the register ``u_registers.status[4]``, which synthesis kept with its D
  tied low, instead of a spare flop as the plan had it. Its output already reaches
  ``s_axi_rdata[4]`` through the STATUS read multiplexer, so no new read path is needed, and
  its name matches the patched RTL's register, which lets the equivalence checks pair them. The
  72 spare flops stay free for a later change.
- In the simulator's four-state runs, workload, split and overflow fail on unknown bits of the
  second trace word, on the sources patched with the trace group with or without this change.
  Sign-off's bench runs two-state and passes. The cause is not found.
- The worst setup path of the metal-only ECO is its enable term, ``prim_valid`` into
  ``u_input.event_stalled``, at +40.4 ps.
- Hold at FF has 7.1 ps of margin at the compact level, from ``scan_in[4]`` into a scan input in
  group 3, and 7.2 ps on the same path at the metal-only ECO. The frozen and ECO levels keep
  7.0 ps (SRAM write data into ``u_group1.u_pool1``) and the grade 4.9 ps (SRAM address into
  ``u_group2.u_pool1``).
- The compact level's channel target at global placement stays at 55%, raised from 50% after
  three placements (run compact-closure). The channels fill to about 52% at any placer density,
  and partial blockages that met 50% cost 27% more wire and left global routes overflowed. At the
  final layout with the spare cells the channels hold 58.9% to 62.5% of their rows (run
  compact-spares).
- From earlier releases: ``clk`` insertion has 4.5 ps of margin at the ECO level, the grade's
  SLVT share of 17.5% is not broken down, the typical corner's timing view is not compared at any
  level, the SRAMs have typical-only views and no layout, and antenna rules are not checked.

Release 1.2
===========

Release 1.2 adds the compact derivative, ``jeannette_bin_compact``, to the three levels of
release 1.1, which are unchanged. The derivative is the ECO level's function at 1.0 GHz, with
the ECO level's design description and constraints, laid out anew on a die of 204.930 by
136.620 um, 20% below the released die.

Contents
--------

- Everything of release 1.1, with the same RTL, patch, bench, cases, constraints and flow
  scripts of the frozen level, the ECO level and the grade. The grade and the derivative now
  share one set of make rules, with the grade's settings and stamps unchanged.
- The derivative's flow settings ``flow/config_compact.mk`` (fixed core, 17 um SRAM channels,
  placer density 0.60, region density targets) and its floorplan stage
  ``flow/floorplan_compact.tcl``, which runs the released floorplan steps on the smaller outline
  and spreads every signal pin over its edge's span below the SRAM band in the frozen order.
  The route stage puts back port buffers as at the grade.
- Its sign-off configuration ``signoff/jeannette_bin_compact.toml``, which includes the locked
  limits of its name (with goals on the die's width, height and area), its own bump map
  ``signoff/jeannette_bin_compact.bumps.toml`` (15 VDD and 24 VSS bumps) and a [frozen] table
  that keeps the frozen level's pin order.
- Its hand-off views in ``build/handoff/compact`` (``make handoff-compact``), with the same files
  as the other levels; the hand-off compares pin edges and order with the frozen level's, and
  ``make handoff-view-check`` now compares the views of every level with its block.
- The floorplan check holds the derivative's core, die, pin spans and region densities at global
  placement. CI runs its groups of steps side by side.
- The specification's section Compact derivative, integration notes, its review (rows 55 to 65 of
  the design review), and the run records compact-closure and compact-signoff.

Checks
------

- The derivative's sign-off run (compact-signoff, commit 2abe900) gave SIGNOFF PASS with 29
  checks passed, the goals and the frozen check among them, and recorded its figures in
  runs/signoff.csv. Its own checks passed: floorplan (outline, band, pin spans, region
  densities), clock insertion and skew, scan shift through the eight chains, four-state reset,
  threshold-voltage share and append latency.
- Figures: setup +46.0 ps at SS, hold +6.0 ps at FF, ``clk`` insertion 318.0 ps late-derated,
  skew 32.3 ps, SLVT 4.0%, power 63.8 mW and IR drop 1.28% (both estimates), 49,371 placed
  cells, 71.5% utilization.
- The release run release-1.2 built commit 3a1bb7f from a clean checkout with an empty build
  folder by ``make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release`` in 110 minutes
  and gave SIGNOFF PASS for ``jeannette_bin``, ``jeannette_bin_eco``, ``jeannette_bin_1200mhz``
  and ``jeannette_bin_compact``, each with its record check. The own checks passed at all four
  levels, and the hand-off and view check of every level passed (runs/release-1.2.rst).
- CI took 6.1 minutes from a fresh clone of commit fd030c5 (11.4 minutes for 3a1bb7f on 7 of
  the 15 cores beside the release run).

Skipped or left open
--------------------

- The channel density target at global placement was raised from 50% to 55% after three
  placements (run compact-closure); at the final layout the channels hold 58% to 60% of their
  rows.
- Hold at FF has 6.0 ps of margin at the derivative, into an SRAM chip enable.
- The derivative's bench is the ECO level's, so the gaps listed for it hold here too.
- The IR estimate in the specification (1.9%, by the bump count) was coarse; sign-off read 1.28%.
  Both rest on the SRAM's typical-only view.
- The typical corner's timing view is written but not compared, at any level.

Release 1.1
===========

Release 1.1 adds the 1.2 GHz speed grade, ``jeannette_bin_1200mhz``, to the frozen and ECO
levels of release 1.0, which are unchanged. The grade is the ECO level's function, from the same
patched sources with HOLD_DEPTH 12, laid out anew for ``clk`` at 0.833 ns in the frozen
footprint.

Contents
--------

- Everything of release 1.0, with the same RTL, patch, bench, cases, constraints and flow
  scripts of the released levels.
- The grade's constraints ``constraints/jeannette_bin_1200mhz.func.sdc`` and ``.flow.sdc``
  (``clk`` at 833 ps, the divided clock at 1,666 ps, the port budgets in picoseconds as
  released); scan shift uses the released constraints.
- The grade's flow settings ``flow/config_1200mhz.mk``, with two stage scripts of its own:
  ``flow/floorplan_footprint.tcl`` puts every signal pin where the frozen final layout has it,
  and ``flow/route_ports.tcl`` puts back, on the routed database, the buffer of any input port
  that repair has taken off.
- The grade's sign-off configuration ``signoff/jeannette_bin_1200mhz.toml``, which includes the
  locked limits of its name and keeps the frozen level's pins, pin order and outline.
- The grade's hand-off views in ``build/handoff/1200mhz`` (``make handoff-1200mhz``), with the
  same files as the released levels and the grade's own functional constraints.
- The specification's section Speed grade 1.2 GHz, its review (rows 39 to 54 of the design
  review), and the run records grade-closure and grade-signoff.

Checks
------

- The grade's sign-off run (grade-signoff, commit f841161) gave SIGNOFF PASS with 29 checks
  passed, the frozen check among them, and recorded its figures in runs/signoff.csv. The own
  checks passed on the grade: floorplan with the SRAMs held to the frozen placement, clock
  insertion and skew, scan shift through the eight chains, four-state reset, threshold-voltage
  share and append latency.
- Figures: setup +34.4 ps at SS, hold +4.9 ps at FF, ``clk`` insertion 343.7 ps late-derated,
  skew 31.7 ps, SLVT 17.5%, power 76.3 mW and IR drop 1.43% (both estimates), 53,605 placed
  cells.
- The hand-off of the grade found its LEF size and pins equal to the frozen level's, and its
  views agreed with the block's own port timing within 0.5 ps on ``clk`` ports.
- The release run release-1.1 built commit c9cfaed from a clean checkout with an empty build
  folder by ``make signoff SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS for
  ``jeannette_bin``, ``jeannette_bin_eco`` and ``jeannette_bin_1200mhz``, each with its record
  check, and the own checks passed at all three levels (runs/release-1.1.rst). The hand-off was
  not part of that run.
- CI runs the grade's lock, design and bench checks, and took 23.4 minutes from a fresh clone.

Skipped or left open
--------------------

- Hold at FF has 4.9 ps of margin at the grade, into an SRAM address pin.
- The grade uses 17.5% SLVT cells. The flow times ``scan_en`` at the grade's period, which
  sign-off never asks, and how much of the share that costs was not measured.
- The grade's bench is the ECO level's, so the gaps listed for it hold at the grade too.
- The grade's equivalence is proved by sign-off's equiv and rtl checks; the project's own
  equivalence proof runs on the frozen level only.
- The typical corner's timing view is written but not compared, as at the released levels.
- CI takes 23.4 minutes, over the 20 minutes aimed at, after the grade's bench was added.

Release 1.0
===========

Release 1.0 is the first hand-off of the binner to chip integration. It holds the block at two
levels from one commit: the frozen level, signed off at RTL freeze, and the ECO level, which
adds the second trace word as an ECO on the frozen layout.

Contents
--------

- The RTL in ``rtl/`` and the SRAM model in ``models/``, frozen at commit 99774e3.
- The late change as ``eco/trace_group.patch`` with its bit list ``eco/trace_bits.txt`` and the
  script that chose the bits. ``make eco-src`` applies the patch to a copy in
  ``build/eco/src``, so the frozen sources rebuild as signed off.
- The testbench, the Python reference model, the bench cases and the Murphi protocol models.
- Constraints for the functional and scan shift modes, the synthesis script, and the layout
  scripts from floorplan to GDS, with the ECO stage ``flow/eco.tcl``.
- The sign-off configurations of both levels in ``signoff/``, with the locked limits.
- The hand-off views of both levels, built by ``make handoff`` into ``build/handoff/frozen``
  and ``build/handoff/eco``: GDS, abstract LEF, Liberty and SPEF for the slow, typical and fast
  corners, the final netlist with scan, a stand-alone SDC file for each mode, the pin order,
  the scan chains and the bump map. *Jeannette-BIN integration notes* describe them.

Checks
------

The release run ``release-1.0`` (runs/) built both levels from a clean checkout with an empty
build folder, by ``make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release``. Sign-off
refuses to record figures in a release run, so runs/signoff.csv was recorded in the runs before
it (signoff-final and eco-layout), and the release run's record check compared its figures with
that file. It ran, at each level:

- the whole sign-off with ``--release``, which gave SIGNOFF PASS at both levels;
- the project's own checks: floorplan (at the ECO level with the macros held to the frozen
  placement), clock insertion and skew, scan shift through all eight chains, four-state reset
  on the synthesized and final netlists, threshold-voltage share and append latency;
- the hand-off, with the ECO's pin order and LEF pins compared with the frozen level's, and the
  frozen level's timing view compared with the block's own port timing.

CI (``make ci``) runs the bench, coverage and mutants of the frozen level, applies the ECO patch
and runs the ECO level's bench, and takes the frozen level through placement with the early
sign-off and the equivalence proof.

Skipped or left open
--------------------

- Antenna rules are not checked: the kit has none, and sign-off reports the check as not
  applicable at both levels.
- The SRAMs have a typical-only timing view and no layout. Power, IR drop and the SRAM paths'
  slack are estimates, and the GDS holds the SRAMs as empty cells for the chip's merge.
- LVS traces the GDS's metal and vias to the cells' pins; the kit has no LVS deck, so no device
  is extracted.
- Equivalence of the ECO netlist is proved by sign-off's equiv and rtl checks against the
  patched synthesis and RTL; the project's own equivalence proof (``make equiv``) runs on the
  frozen level only.
- Coverage and mutants of the ECO level are those of sign-off's draw on the patched RTL. Six
  mutations of the patch itself were each built with the patched bench and run with the
  simulator on the split, overflow and workload runs, in a scratch folder and with no committed
  script (run eco-trace-word, section Mutated patches). Five failed every run; the trace enable
  loaded without the control mask failed only the workload run.
- The bench checks most bits of the second word at rest and by rules, not cycle by cycle
  against a model. The monitor ``make eco-trace-monitor``, which compares every trace word with
  the group's registers, runs outside sign-off and CI.
- The reset checks of the second word run once, at rest, with one phase of the AXI reset.
- The typical corner's timing view is written but not compared with the block's own timing.
- Hold at the fast corner has 7.0 ps of margin at both levels, and ``clk`` insertion 4.7 ps
  (frozen) and 4.5 ps (ECO) against its 350 ps limit, late-derated.
- The ECO's own checks use the clock check's own extraction, which read 0.7 ps less insertion
  in the release run than in the eco-layout run, with equal sign-off figures.
