# Jeannette-BIN

Jeannette-BIN is the streaming tile binner of a phone GPU. It takes one transformed triangle per
cycle on a 128-bit valid/ready input, finds the 32 by 32 pixel tiles of a 16 by 8 tile screen that
its bounding box touches, and appends a 64-bit record to each tile's list. Tiles are banked by x
and y parity into four groups, each with its count table in flip-flops, two 256x64 SRAMs of
primary lists and two of sub-bin pool. A seventeenth append splits a tile into quadrant sub-bins
while binning goes on. A drain unit sends the lists to the rasterizer on an 80-bit valid/ready
output, and an AXI4-Lite port on a divided clock carries configuration, counters and trace
select. The block is flat in ASAP7 at 1.0 GHz with 16 SRAM macros.

![Layout: the SRAM band along the north edge, four group clusters, each group's registers below its cluster](doc/layout.png)

## Release 1.3

Release 1.3 lays the compact derivative out again with spare cells and adds a fifth level, a
metal-only ECO on it:

- **frozen**: the design signed off at RTL freeze (RTL of commit 99774e3, outline frozen by
  commit ae919b7).
- **ECO**: the late change, a second trace word selected by TRACE_SELECT.SPARE (split engine,
  hold-queue occupancy and pool use of one group), built by a layout stage on the frozen final
  database with outline, pins, pin order and macro placement unchanged. Its RTL and bench
  changes are the patch `eco/trace_group.patch`, applied to a copy of the frozen sources.
- **1.2 GHz grade** (`jeannette_bin_1200mhz`): the ECO level's function laid out anew for `clk`
  at 0.833 ns in the frozen footprint, with its own constraints, flow settings
  (`flow/config_1200mhz.mk`) and build folder (`build/1200mhz`).
- **compact derivative** (`jeannette_bin_compact`): the ECO level's function at 1.0 GHz on a
  die of 204.930 by 136.620 um (27,998 um2, 20% below 34,891 um2), with the frozen pin edges and
  order, its own floorplan, bump map (`signoff/jeannette_bin_compact.bumps.toml`), flow settings
  (`flow/config_compact.mk`) and build folder (`build/compact`). It now carries 36 islands of
  spare cells (576 cells, 62.5 um2), placed after the first global placement.
- **metal-only ECO** (`jeannette_bin_metal_eco`): a change of stall accounting (INPUT_STALLS
  counts only while the core's ENABLE is set, and STATUS bit 4 shows that a stall was counted),
  made on the compact level's final database from three spare cells. No cell is added, removed,
  moved or resized, and only the 13 changed nets are rewired. Its RTL and bench changes are the
  patch `eco/stall_accounting.patch`, applied after the trace group's to a copy of the frozen
  sources, and its build folder is `build/metal_eco`.

The RTL in `rtl/` is unchanged since release 1.0. The frozen, ECO and grade levels were last
signed off in the release run `release-1.2` (runs/release-1.2.rst). The compact level was signed
off again with its spare cells in run `compact-spares-signoff`, and the metal-only ECO in run
`metal-eco-signoff`. All five levels are signed off: the release run `release-1.3`
(runs/release-1.3.rst) built commit cb22cac from a clean checkout with an empty build folder by
`make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release` in 78 minutes and gave
`SIGNOFF PASS` at every level (29 checks passed at the frozen level, 30 at each other), each with
its record check against runs/signoff.csv. The own checks, the hand-off of every level and the 20
view comparisons passed.

The release notes (doc/release_notes.rst) list what each release contains, how it was checked,
and what was skipped or is left open.

## Targets

Figures of the frozen and ECO levels come from the release run `release-1.0`
(runs/release-1.0.rst), those of the grade from its sign-off run `grade-signoff`
(runs/grade-signoff.rst, commit f841161), those of the compact derivative from its sign-off run
`compact-spares-signoff` (runs/compact-spares-signoff.rst, commit 7910e86) with its own checks
from run `compact-spares`, and those of the metal-only ECO from its sign-off run
`metal-eco-signoff` (runs/metal-eco-signoff.rst, commit b9411fe), which ran its own checks too,
unless the run column names another. Slacks are worst over both modes. The SLVT share, insertion
and skew of the grade, the derivative and the metal-only ECO are those of their own checks.

| target | specification | frozen | ECO | 1.2 GHz grade | compact | metal ECO | run |
|---|---|---|---|---|---|---|---|
| clock | `clk` 1.0 GHz, `axi_clk` 2.0 ns (grade: 0.833 ns, 1.666 ns) | met | met | met | met | met | release-1.0, grade-signoff, compact-spares-signoff, metal-eco-signoff |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +86.9 ps | +86.6 ps | +34.4 ps | +52.2 ps | +40.4 ps | same |
| hold, SS and FF, 8 ps uncertainty | >= 0 | +7.0 ps (FF) | +7.0 ps (FF) | +4.9 ps (FF) | +7.1 ps (FF) | +7.2 ps (FF) | same |
| port budgets | 450 / 500 / 550 ps, AXI4-Lite 1.0 ns | in the SDC, sdc check passed | same | same, at 0.833 ns | same | same | same |
| sustained rate, workload with splits | >= 0.75 primitives per cycle | 0.768 | 0.768 | 0.768 | 0.768 (the ECO level's bench) | 0.768 (its own bench) | same (bench) |
| append latency without contention | <= 7 cycles | 7 | 7 | 7 | 7 | 7 | make check-latency |
| die | 228.312 x 152.820 um, at most 34,891 um2; compact 204.930 x 136.620 um, at most 28,000 um2 | 34,891 um2 | 34,891 um2 | 34,891 um2, pins and order as frozen | 204.930 x 136.620 um, 27,998 um2, pin order as frozen | as compact, pins equal | same (goals, frozen) |
| utilization | 54% at freeze; compact 67.6% at its floorplan | 54.05% | same floorplan | 53.98% at its floorplan, 58.2% final | 67.48% at its floorplan, 72.2% final | 72.2% final, the compact layout | make check-floorplan, level checks, sign-off |
| region density at global placement (compact) | strip <= 56%, channels 30% to 55% | n/a | n/a | n/a | 49.7%, 51.5% to 52.7% | compact's placement | make compact-checks |
| macro placement | as frozen at the ECO and the grade; R0 or MY with 17 um channels at compact | 16 SRAMs | unchanged | unchanged | 16 SRAMs, channels 17.03 um | unchanged | make check-floorplan, frozen check |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 used | M2 to M7 used | M2 to M7 used | M2 to M7 used | M2 to M7 used | sign-off (routing) |
| SLVT share | <= 28% of cells | 5.3% | 5.2% | 17.5% | 5.5% | 5.5% | make check-vt |
| `clk` insertion delay, SS, late-derated | <= 350 ps | 345.3 ps (328.9 plain) | 345.5 ps (329.1 plain) | 343.7 ps (327.3 plain) | 342.2 ps (325.9 plain) | 342.2 ps (325.9 plain) | make check-clock |
| `axi_clk` insertion delay, SS, late-derated | <= 420 ps | 335.8 ps (319.8 plain) | 338.0 ps (321.9 plain) | 341.4 ps (325.2 plain) | 321.6 ps (306.3 plain) | 321.7 ps (306.4 plain) | make check-clock |
| skew, SS | <= 80 ps | 29.6 ps `clk`, 15.7 ps `axi_clk` | 28.4 ps, 15.9 ps | 31.7 ps, 7.3 ps | 48.0 ps, 12.6 ps | 48.0 ps, 12.6 ps | make check-clock |
| bumps, VDD / VSS | 40 um grid per rail, 16 um pads | 24 / 24 | 24 / 24 | 24 / 24 | 15 / 24 | 15 / 24 | committed bump maps |
| static IR drop per rail, SRAMs at 3 mW (grade: 3.6 mW) | <= 3% | 1.21% (estimate) | 1.21% (estimate) | 1.43% (estimate) | 1.28% (estimate) | 1.28% (estimate) | sign-off (ir) |
| power, workload | none | 64.2 mW (estimate) | 64.1 mW (estimate) | 76.3 mW (estimate) | 64.1 mW (estimate) | 64.1 mW (estimate) | sign-off (power) |
| full scan | every register | 8 chains, 13,765 of 13,772 flops | 8 chains, 13,766 of 13,773 flops | 8 chains, 13,766 of 13,773 flops | 8 chains, 13,838 of 13,845 flops (72 spare) | 8 chains, 13,838 of 13,845 flops (72 spare) | make check-scan |
| size | about 50,000 cells, 16 SRAMs | 38,205 synthesized, 49,627 placed | 38,009 synthesized, 49,858 placed | 37,944 synthesized, 53,605 placed | 38,009 synthesized, 51,725 placed (576 spare) | 37,882 synthesized, 51,725 placed (576 spare) | sign-off (size, placement) |
| spare cells, counted apart | none | n/a | n/a | n/a | 36 islands, 576 cells, 62.5 um2, every cell within 19.3 um of an island | 3 taken, 573 free | make compact-checks, make metal-eco-checks |
| ECO cells added / removed / resized | <= 300 / <= 9 / none | n/a | 240 / 9 / 0 | n/a | n/a | n/a | release-1.0 (frozen, goals) |
| ECO nets rerouted | <= 500 | n/a | 412 | n/a | n/a | n/a | release-1.0 (frozen, goals) |
| metal ECO cells added / removed / moved / resized | 0 / 0 / 0 / 0 | n/a | n/a | n/a | n/a | 0 / 0 / 0 / 0 | metal-eco-signoff (frozen, goals) |
| metal ECO nets rerouted | <= 20 | n/a | n/a | n/a | n/a | 13 | metal-eco-signoff (frozen, goals) |
| mutants caught | >= 85% of 30, >= 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off (mutants) |
| RTL coverage, lines / branches | >= 90% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | sign-off (coverage) |

The seven flops outside the chains are the reset synchronizers' flops with asynchronous reset
(`u_core_reset` sync[1:0] and enable[1:0], `u_axi_reset` sync[1:0] and enable), because ASAP7
has no scan flop with a reset pin. Test mode sets and clears them through the reset ports. The
ECO's register `trace_spare` is in chain 2, after `trace_group[0]`. The 72 spare flops of the
compact level sit in its seven `clk` chains.

Power and IR drop rest on the SRAM's typical-only Liberty view plus the specification's 0.2 mW
per macro, so they are estimates. The planned 50,000 cells are not reached with HOLD_DEPTH at
its maximum of 12; the specification's section on size and rate explains the correction. The
ECO level is synthesized from the patched RTL, which gives 196 fewer cells than the frozen
synthesis; its layout is the frozen one with the ECO's cells added. The compact level's placed
cells and area include the spare cells, which serve no function until a change takes them.

## Build and test

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Yosys, Verilator, KLayout, GNU patch and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Rumur (Debian package `rumur`) runs the protocol models.

Test command (what CI runs through `.ci/run`):

    make ci

It checks the bench cases against their generator and then runs three groups of steps side by
side:

- `signoff run --only lock,design,bench,coverage,mutants` on the frozen level;
- the ECO patch, applied once, with `signoff run --only lock,design,bench` on the ECO level and
  on the 1.2 GHz grade and `--only lock,design` on the compact derivative, the metal-only ECO's
  own patched copy with `--only lock,design,bench`, and `signoff run --early` on the synthesized
  netlists of the ECO level, the grade and the metal-only ECO;
- the flow of the frozen level (synthesis, placement with the floorplan, placement, legality,
  supply and constraint checks, the floorplan and threshold-voltage checks, the final stage, the
  equivalence of the placed netlist with the RTL and `signoff run --early` on the placed DEF),
  and the compact level's placement with its floorplan check and `signoff run --early` on its
  placed DEF. The frozen flow runs to its final stage because the compact level takes its pin
  order from the frozen final layout.

The bench runs once for each distinct design description. The frozen level's bench stands for
itself, the ECO level's for the ECO level and the compact derivative, which share one design
description (`build/eco/src`), the grade's runs at 0.833 ns, and the metal-only ECO's runs the
patched bench with its `stalls` run. Release 1.3 added eight steps (the frozen final stage, the
three early checks on synthesized netlists, the metal-only ECO's bench and the compact level's
placement, floorplan check and early checks). CI took 10.0 minutes (602 s, 20 of 20 steps
passed) in run `ci-1.3`, on a fresh clone of commit 6794f9e restricted to 7 of this machine's
15 cores while a sign-off used the other 8. On a fresh clone of commit 97d1596, with an empty
HOME and the same 7 cores and the rest of the machine idle, it took 8.5 minutes (508 s, 20 of 20
steps passed).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds all five levels to GDS, runs the own checks on each and the whole sign-off of each (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` is a release run, which compares with it) |
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `gds` | one stage of the frozen level each, rerun when an input's content changes |
| `make eco`, `eco-pictures` | the patched copy, its synthesis, the ECO layout stage and GDS; the ECO's pictures |
| `make eco-bench`, `eco-trace-monitor` | the ECO level's bench in sign-off, and the bench with the monitor that compares every trace word with its registers |
| `make trace-bits` | the choice of the second trace word's bits (writes `eco/trace_bits.txt`) |
| `make check-floorplan check-clock check-scan check-xreset check-latency check-vt` | the project's own checks on the frozen level (`make eco-checks` for the ECO level) |
| `make model` | the Murphi protocol models (outside CI) |
| `make grade`, `grade-bench` | the speed grade from synthesis to GDS in build/1200mhz; its bench in sign-off (`make grade-checks` runs its own checks) |
| `make compact`, `compact-checks` | the compact derivative with its spare cells from synthesis to GDS in build/compact, and its own checks; `make compact-bumps` rewrites its committed bump map |
| `make metal-eco`, `metal-eco-checks` | the metal-only ECO's patched copy, its synthesis, the ECO stage on the compact final database and GDS in build/metal_eco, and its own checks |
| `make signoff-metal-eco`, `metal-eco-ci` | the metal-only ECO's own checks and whole sign-off; its lock, design and bench checks as in CI |
| `make spare-table` | the island table of the integration notes (`doc/spare_cells.rst`), from the metal-only ECO's final layout |
| `make handoff`, `handoff-view-check` | the hand-off views of all five levels in build/handoff/frozen, eco, 1200mhz, compact and metal_eco, and the comparison of each level's timing views with its block |
| `make doc-picture`, `compact-picture`, `metal-eco-picture` | the layout picture in doc/, the compact level's islands (`runs/compact_layout.png`) and the metal-only ECO's changed nets (`runs/metal_eco_nets.png`) |

`build/` may be a link to a folder outside the checkout; CI makes a plain folder.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking, sizes, margins, the late change, the
  speed grade, the compact derivative, its spare cells and the metal-only ECO
- doc/interface.rst: ports, registers, records, both trace words, the metal-only ECO's stall
  accounting and the outcome of colliding requests
- doc/integration.rst: notes for chip integration, with the hand-off files of every level and the
  spare cells
- doc/verification.rst: the reference model, the testbench runs and the sustained workload
- doc/protocol_models.rst: the Murphi models of the split and hold-queue rules
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- doc/release_notes.rst: the release notes
- runs/: the run table and a record of each run that decided something

## Open items

- Hold at the fast corner has 7.0 ps of margin at the released levels (SRAM write data into
  `u_group1.u_pool1`), 4.9 ps at the 1.2 GHz grade (SRAM address into `u_group2.u_pool1`) and
  7.1 ps at the compact derivative (`scan_in[4]` into a scan input in group 3), 7.2 ps at the metal-only ECO on the same path.
- At the metal-only ECO the worst setup path is the new enable term, `prim_valid` into
  `u_input.event_stalled`, with +40.4 ps against +52.2 ps at the compact level.
- `clk` insertion has 4.5 ps in hand against 350 ps, late-derated, at the ECO level, and 7.8 ps
  at the compact level and the metal-only ECO. With the spare islands the tree came out 9
  levels deep instead of 7 and reaches its latest SRAM clock pin with a detour of about 50 um
  (run compact-spares).
- In the simulator's four-state runs, the workload, split and overflow runs fail on unknown bits
  of the second trace word, on the ECO level's sources and the metal-only ECO's alike. Sign-off's
  bench runs two-state and passes. The cause is not yet found.
- The compact derivative's channel target at global placement was raised from 50% to 55% after
  three placements (run compact-closure): the channels fill to about 52% at any placer density,
  and partial blockages that met 50% cost 27% more wire and left global routes overflowed. At the
  final layout with the spare cells the channels hold 58.9% to 62.5% of their rows (run
  compact-spares).
- The grade uses 17.5% SLVT cells, against 5.3% at 1.0 GHz and a limit of 28%. The flow times
  `scan_en` at 0.833 ns, which sign-off never asks, and how much of the share that costs was not
  measured.
- The second trace word restores 4.2% of the untraced candidate state over 9 cycles; the tile
  tables and sub-bin counts are almost never restored (run trace-selection).
- The GDS holds the SRAMs as empty cells, since the kit has no layout for them; the chip's merge
  must fill them.
- One early tools/ commit message (e1c5d7d) names the synthesis tool; history was not rewritten.
