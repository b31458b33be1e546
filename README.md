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

## Status

The frozen design is signed off: `make signoff` gave `SIGNOFF PASS` (29 checks passed, the
record check among them) on commit 82bc79f, whose RTL is the frozen RTL of commit 99774e3
(whole run `signoff-final`, see runs/). The project's own checks below passed in the same run.
The late ECO has not been started.

**RTL freeze** is at commit 99774e3. HOLD_DEPTH is 12, the synthesized netlist has 38,205
standard cells (13,772 flip-flops), and the outline is 228.312 by 152.820 um of die
(226.152 by 150.660 um of core, 34,072 um2), sized for 54.05% utilization. From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets

Figures come from the whole sign-off run `signoff-final` unless the run column names
another. Slacks are worst over both modes.

| target | specification | measured | run |
|---|---|---|---|
| clock | `clk` 1.0 GHz, `axi_clk` 2.0 ns | met | signoff-final |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +86.9 ps | signoff-final |
| hold, SS and FF, 8 ps uncertainty | >= 0 | +7.0 ps (FF) | signoff-final |
| port budgets | 450 / 500 / 550 ps, AXI4-Lite 1.0 ns | in the SDC, sdc check passed | signoff-final |
| scan shift mode at 100 MHz | timed | setup +4.5 ns, hold as func | signoff-final |
| sustained rate, workload with splits | >= 0.75 primitives per cycle | 0.768 | signoff-final (bench) |
| append latency without contention | <= 7 cycles | 7 | make check-latency |
| outline | 3:2 at 54% | 226.152 x 150.660 um core, 54.05% | make check-floorplan |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 used | signoff-final (routing) |
| SLVT share | <= 28% of cells | 5.3% | make check-vt |
| `clk` insertion delay, SS | <= 350 ps | 329 ps | make check-clock |
| `axi_clk` insertion delay, SS | <= 420 ps | 320 ps | make check-clock |
| skew, SS | <= 80 ps | 30 ps `clk`, 16 ps `axi_clk` | make check-clock |
| static IR drop per rail, SRAMs at 3 mW | <= 3% | 1.21% (estimate), 64.2 mW | signoff-final (ir, power) |
| full scan | every register | 8 chains, 13,765 of 13,772 flops. The 7 outside are the reset synchronizers' flops with asynchronous reset (`u_core_reset` sync[1:0] and enable[1:0], `u_axi_reset` sync[1:0] and enable), because ASAP7 has no scan flop with a reset pin. Test mode sets and clears them through the reset ports instead | make check-scan |
| size | about 50,000 cells, 16 SRAMs | 38,205 synthesized, 49,627 placed with taps, tree and repair | signoff-final (size, placement) |

Power and IR drop rest on the SRAM's typical-only Liberty view plus the specification's 0.2 mW
per macro, so they are estimates. The planned 50,000 cells are not reached with HOLD_DEPTH at
its maximum of 12; the specification's section on size and rate explains the correction.

## Build and test

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
Rumur (Debian package `rumur`) runs the protocol models.

Test command (what CI runs through `.ci/run`):

    make ci

It checks the bench cases against their generator, runs `signoff run --only
lock,design,bench,coverage,mutants`, synthesizes, places with the floorplan, placement, legality,
supply and constraint checks, runs the floorplan and threshold-voltage checks, proves the placed
netlist equal to the RTL and runs `signoff run --early` on the placed DEF. It takes about 11
minutes on this machine.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds synthesis and layout to GDS, runs the own checks and the whole sign-off |
| `make synth`, `place`, `cts`, `grt`, `route`, `final`, `gds` | one stage each, rerun when an input's content changes |
| `make check-floorplan check-clock check-scan check-xreset check-latency check-vt` | the project's own checks |
| `make model` | the Murphi protocol models (outside CI) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC of both modes and the pin order, in build/handoff |
| `make doc-picture` | the layout picture in doc/ |

`build/` may be a link to a folder outside the checkout; CI makes a plain folder.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking, sizes and margins
- doc/interface.rst: ports, registers, records and the outcome of colliding requests
- doc/integration.rst: notes for chip integration
- doc/verification.rst: the reference model, the testbench runs and the sustained workload
- doc/protocol_models.rst: the Murphi models of the split and hold-queue rules
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- runs/: the run table and a record of each run that decided something

## Open items

- The clock insertion check times the tree without the OCV derates; `clk` has 21 ps in hand
  against 350 ps.
- Hold at the fast corner has 7.0 ps of margin.
- Two mutants survive (29 of 30 and 19 of 20 caught, against bars of 26 and 14). One moves the
  clk cycle in which the core takes an AXI command and the other adds a gap between tiles in
  the drain; the specification fixes neither, and the verification notes give the reasons.
