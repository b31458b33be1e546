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

## Release 1.1

Release 1.1 adds a third level to release 1.0's two:

- **frozen**: the design signed off at RTL freeze (RTL of commit 99774e3, outline frozen by
  commit ae919b7).
- **ECO**: the late change, a second trace word selected by TRACE_SELECT.SPARE (split engine,
  hold-queue occupancy and pool use of one group), built by a layout stage on the frozen final
  database with outline, pins, pin order and macro placement unchanged. Its RTL and bench
  changes are the patch `eco/trace_group.patch`, applied to a copy of the frozen sources.
- **1.2 GHz grade** (`jeannette_bin_1200mhz`): the ECO level's function laid out anew for `clk`
  at 0.833 ns in the frozen footprint (die, pin positions, pin order and SRAM placement), with
  its own constraints (`constraints/jeannette_bin_1200mhz.*.sdc`), flow settings
  (`flow/config_1200mhz.mk`) and build folder (`build/1200mhz`). The RTL is unchanged.

All three levels are signed off. The release run `release-1.1` (runs/release-1.1.rst) built
commit c9cfaed from a clean checkout with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release` in 71 minutes, and gave `SIGNOFF PASS` for `jeannette_bin` (29 checks
passed), `jeannette_bin_eco` (30) and `jeannette_bin_1200mhz` (30), each with its record check
against runs/signoff.csv; the own checks passed at all three levels. The grade's figures were
recorded in its own sign-off run `grade-signoff` (runs/grade-signoff.rst), since sign-off records
only outside a release run. Release 1.0's run `release-1.0` (runs/release-1.0.rst) signed off
the frozen and ECO levels, and its hand-off.

The release notes (doc/release_notes.rst) list what each release contains, how it was checked,
and what was skipped or is left open.

## Targets

Figures of the frozen and ECO levels come from the release run `release-1.0`
(runs/release-1.0.rst), those of the grade from its sign-off run `grade-signoff`
(runs/grade-signoff.rst, commit f841161), unless the run column names another. Slacks are worst
over both modes. The grade's SLVT share, insertion and skew are those of its own checks in the
same run.

| target | specification | frozen | ECO | 1.2 GHz grade | run |
|---|---|---|---|---|---|
| clock | `clk` 1.0 GHz, `axi_clk` 2.0 ns (grade: 0.833 ns, 1.666 ns) | met | met | met | release-1.0, grade-signoff |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +86.9 ps | +86.6 ps | +34.4 ps | release-1.0, grade-signoff |
| hold, SS and FF, 8 ps uncertainty | >= 0 | +7.0 ps (FF) | +7.0 ps (FF) | +4.9 ps (FF) | release-1.0, grade-signoff |
| port budgets | 450 / 500 / 550 ps, AXI4-Lite 1.0 ns | in the SDC, sdc check passed | same | same, at 0.833 ns | release-1.0, grade-signoff |
| sustained rate, workload with splits | >= 0.75 primitives per cycle | 0.768 | 0.768 | 0.768 | release-1.0, grade-signoff (bench) |
| append latency without contention | <= 7 cycles | 7 | 7 | 7 | make check-latency |
| outline (die) | 228.312 x 152.820 um, at most 34,891 um2 | 34,891 um2 | 34,891 um2 | 34,891 um2, pins and order as frozen | release-1.0, grade-signoff (goals, frozen) |
| utilization at freeze | 54% | 54.05% | same floorplan | 53.98% at its floorplan, 58.2% final | make check-floorplan, grade-signoff |
| macro placement | as frozen at the ECO and the grade | 16 SRAMs | unchanged | unchanged | make check-floorplan, frozen check |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 used | M2 to M7 used | M2 to M7 used | release-1.0, grade-signoff (routing) |
| SLVT share | <= 28% of cells | 5.3% | 5.2% | 17.5% | make check-vt |
| `clk` insertion delay, SS, late-derated | <= 350 ps | 345.3 ps (328.9 plain) | 345.5 ps (329.1 plain) | 343.7 ps (327.3 plain) | make check-clock |
| `axi_clk` insertion delay, SS, late-derated | <= 420 ps | 335.8 ps (319.8 plain) | 338.0 ps (321.9 plain) | 341.4 ps (325.2 plain) | make check-clock |
| skew, SS | <= 80 ps | 29.6 ps `clk`, 15.7 ps `axi_clk` | 28.4 ps, 15.9 ps | 31.7 ps, 7.3 ps | make check-clock |
| static IR drop per rail, SRAMs at 3 mW (grade: 3.6 mW) | <= 3% | 1.21% (estimate) | 1.21% (estimate) | 1.43% (estimate) | release-1.0, grade-signoff (ir) |
| power, workload | none | 64.2 mW (estimate) | 64.1 mW (estimate) | 76.3 mW (estimate) | release-1.0, grade-signoff (power) |
| full scan | every register | 8 chains, 13,765 of 13,772 flops | 8 chains, 13,766 of 13,773 flops | 8 chains, 13,766 of 13,773 flops | make check-scan |
| size | about 50,000 cells, 16 SRAMs | 38,205 synthesized, 49,627 placed | 38,009 synthesized, 49,858 placed | 37,944 synthesized, 53,605 placed | release-1.0, grade-signoff (size, placement) |
| ECO cells added / removed / resized | <= 300 / <= 9 / none | n/a | 240 / 9 / 0 | n/a | release-1.0 (frozen, goals) |
| ECO nets rerouted | <= 500 | n/a | 412 | n/a | release-1.0 (frozen, goals) |
| mutants caught | >= 85% of 30, >= 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | release-1.0, grade-signoff (mutants) |
| RTL coverage, lines / branches | >= 90% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | release-1.0, grade-signoff (coverage) |

The seven flops outside the chains are the reset synchronizers' flops with asynchronous reset
(`u_core_reset` sync[1:0] and enable[1:0], `u_axi_reset` sync[1:0] and enable), because ASAP7
has no scan flop with a reset pin. Test mode sets and clears them through the reset ports. The
ECO's register `trace_spare` is in chain 2, after `trace_group[0]`.

Power and IR drop rest on the SRAM's typical-only Liberty view plus the specification's 0.2 mW
per macro, so they are estimates. The planned 50,000 cells are not reached with HOLD_DEPTH at
its maximum of 12; the specification's section on size and rate explains the correction. The
ECO level is synthesized from the patched RTL, which gives 196 fewer cells than the frozen
synthesis; its layout is the frozen one with the ECO's cells added.

## Build and test

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Yosys, Verilator, KLayout, GNU patch and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Rumur (Debian package `rumur`) runs the protocol models.

Test command (what CI runs through `.ci/run`):

    make ci

It checks the bench cases against their generator, runs `signoff run --only
lock,design,bench,coverage,mutants` on the frozen level, applies the ECO patch and runs `signoff
run --only lock,design,bench` on the ECO level and on the 1.2 GHz grade, synthesizes, places with the floorplan,
placement, legality, supply and constraint checks, runs the floorplan and threshold-voltage
checks, proves the placed netlist equal to the RTL and runs `signoff run --early` on the placed
DEF. It took 23.4 minutes on this machine from a fresh clone of commit 08b3af8.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds all three levels to GDS, runs the own checks on each and the whole sign-off of each (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` is a release run, which compares with it) |
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `gds` | one stage of the frozen level each, rerun when an input's content changes |
| `make eco`, `eco-pictures` | the patched copy, its synthesis, the ECO layout stage and GDS; the ECO's pictures |
| `make eco-bench`, `eco-trace-monitor` | the ECO level's bench in sign-off, and the bench with the monitor that compares every trace word with its registers |
| `make trace-bits` | the choice of the second trace word's bits (writes `eco/trace_bits.txt`) |
| `make check-floorplan check-clock check-scan check-xreset check-latency check-vt` | the project's own checks on the frozen level (`make eco-checks` for the ECO level) |
| `make model` | the Murphi protocol models (outside CI) |
| `make grade`, `grade-bench` | the speed grade from synthesis to GDS in build/1200mhz; its bench in sign-off (`make grade-checks` runs its own checks) |
| `make handoff` | the hand-off views of all three levels in build/handoff/frozen, eco and 1200mhz |
| `make doc-picture` | the layout picture in doc/ |

`build/` may be a link to a folder outside the checkout; CI makes a plain folder.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking, sizes, margins and the late change
- doc/interface.rst: ports, registers, records, both trace words and the outcome of colliding requests
- doc/integration.rst: notes for chip integration, with the hand-off files of both levels
- doc/verification.rst: the reference model, the testbench runs and the sustained workload
- doc/protocol_models.rst: the Murphi models of the split and hold-queue rules
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- doc/release_notes.rst: the release notes
- runs/: the run table and a record of each run that decided something

## Open items

- Hold at the fast corner has 7.0 ps of margin at the released levels (SRAM write data into
  `u_group1.u_pool1`) and 4.9 ps at the 1.2 GHz grade (SRAM address into `u_group2.u_pool1`), and
  `clk` insertion has 4.5 ps in hand against 350 ps, late-derated, at the ECO level.
- The grade uses 17.5% SLVT cells, against 5.3% at 1.0 GHz and a limit of 28%. The flow times
  `scan_en` at 0.833 ns, which sign-off never asks, and how much of the share that costs was not
  measured.
- The second trace word restores 4.2% of the untraced candidate state over 9 cycles; the tile
  tables and sub-bin counts are almost never restored (run trace-selection).
- The GDS holds the SRAMs as empty cells, since the kit has no layout for them; the chip's merge
  must fill them.
- One early tools/ commit message (e1c5d7d) names the synthesis tool; history was not rewritten.
