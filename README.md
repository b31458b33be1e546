# Jeannette-BIN

Jeannette-BIN is the streaming tile binner of a phone GPU. It takes one transformed triangle per
cycle, appends a 64-bit record to the list of every 32 by 32 pixel tile that the triangle's
bounding box touches, splits a list into quadrant sub-bins at its seventeenth entry while binning
goes on, and drains the lists to the rasterizer. The block is flat in ASAP7 at 1.0 GHz, with four
parity-banked groups of tiles and 16 SRAM macros.

![Layout: the SRAM band along the north edge, four group clusters, each group's registers below its cluster](doc/layout.png)

Six levels are released and signed off: the frozen level `jeannette_bin`, the ECO level
`jeannette_bin_eco` with a second trace word, the grade `jeannette_bin_1200mhz`, the compact
derivative `jeannette_bin_compact` with spare cells, the metal-only ECO
`jeannette_bin_metal_eco` on it, and the low-power level `jeannette_bin_lowpower`, which takes
61% less logic power than the ECO level in the frozen footprint. The release run `release-1.4` (runs/release-1.4.rst, commit 399a821) gave `SIGNOFF PASS` at
all six.

## Targets

Figures come from the runs `release-1.0` (frozen, ECO), `grade-signoff`, `compact-spares-signoff`
with the own checks of `compact-spares`, `metal-eco-signoff` and `lowpower-signoff`, and the logic
power of the five released levels from `release-1.4`, whose figures equal all of these. The last column names the check
in those runs, or another run. Slacks are worst over both modes. Slacks, insertion and skew are
in ps.

| target | specification | frozen | ECO | 1.2 GHz | compact | metal ECO | low power | run |
|---|---|---|---|---|---|---|---|---|
| clock | `clk` 1.0 GHz, `axi_clk` 2.0 ns (1.2 GHz: 0.833 ns, 1.666 ns) | met | met | met | met | met | met | sign-off |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +86.9 | +86.6 | +34.4 | +52.2 | +40.4 | +27.8 | sign-off |
| hold, SS and FF, 8 ps uncertainty (worst at FF) | >= 0 | +7.0 | +7.0 | +4.9 | +7.1 | +7.2 | +8.7 | sign-off |
| port budgets | 450 / 500 / 550 ps, AXI4-Lite 1.0 ns | in the SDC, sdc check passed | same | same, at 0.833 ns | same | same | same | sign-off |
| sustained rate, workload with splits | >= 0.75 primitives per cycle | 0.768 | 0.768 | 0.768 | 0.768 (ECO bench) | 0.768 (own bench) | 0.768 (ECO bench) | sign-off (bench) |
| append latency without contention | <= 7 cycles | 7 | 7 | 7 | 7 | 7 | 7 | make check-latency |
| die | 228.312 x 152.820 um, at most 34,891 um2 (compact: 204.930 x 136.620 um, at most 28,000 um2) | 34,891 um2 | 34,891 um2 | 34,891 um2, pins and order as frozen | 27,998 um2, pin order as frozen | as compact, pins equal | 34,891 um2, pins and order as frozen | sign-off (goals, frozen) |
| utilization | 54% at freeze (compact: 67.6% at its floorplan) | 54.05% | same floorplan | 53.98% at floorplan, 58.2% final | 67.48% at floorplan, 72.2% final | 72.2% final | 53.04% at floorplan, 56.6% final | make check-floorplan, level checks, sign-off |
| region density at global placement | compact: strip <= 56%, channels 30% to 55% | n/a | n/a | n/a | 49.7%, 51.5% to 52.7% | compact's placement | n/a | make compact-checks |
| macro placement | as frozen (ECO, 1.2 GHz), R0 or MY with 17 um channels (compact) | 16 SRAMs | unchanged | unchanged | 16 SRAMs, channels 17.03 um | unchanged | unchanged | make check-floorplan, frozen check |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off (routing) |
| SLVT share | <= 28% of cells | 5.3% | 5.2% | 17.5% | 5.5% | 5.5% | 3.3% | make check-vt |
| `clk` insertion, SS, late-derated (plain) | <= 350 | 345.3 (328.9) | 345.5 (329.1) | 343.7 (327.3) | 342.2 (325.9) | 342.2 (325.9) | 346.0 (329.5) | make check-clock |
| `axi_clk` insertion, SS, late-derated (plain) | <= 420 | 335.8 (319.8) | 338.0 (321.9) | 341.4 (325.2) | 321.6 (306.3) | 321.7 (306.4) | 321.8 (306.5) | make check-clock |
| skew, SS, `clk` / `axi_clk` | <= 80 | 29.6 / 15.7 | 28.4 / 15.9 | 31.7 / 7.3 | 48.0 / 12.6 | 48.0 / 12.6 | 58.0 / 16.2 | make check-clock |
| bumps, VDD / VSS | 40 um grid per rail, 16 um pads | 24 / 24 | 24 / 24 | 24 / 24 | 15 / 24 | 15 / 24 | 24 / 24 | committed bump maps |
| static IR drop per rail, SRAMs at 3 mW (1.2 GHz: 3.6 mW), estimate | <= 3% | 1.21% | 1.21% | 1.43% | 1.28% | 1.28% | 1.16% | sign-off (ir) |
| power on the workload, estimate | none | 64.2 mW | 64.1 mW | 76.3 mW | 64.1 mW | 64.1 mW | 54.5 mW | sign-off (power) |
| logic power (power_mw - macro_power_mw) | at most 14.2 mW at the low-power level | 15.82 mW | 15.78 mW | 18.79 mW | 15.78 mW | 15.78 mW | 6.14 mW | sign-off (power) |
| full scan, flops in the 8 chains / all | every register | 13,765 / 13,772 | 13,766 / 13,773 | 13,766 / 13,773 | 13,838 / 13,845 | 13,838 / 13,845 | 13,790 / 13,797 | make check-scan |
| cells, synthesized / placed | about 50,000, 16 SRAMs | 38,205 / 49,627 | 38,009 / 49,858 | 37,944 / 53,605 | 38,009 / 51,725 | 37,882 / 51,725 | 35,322 / 50,421 | sign-off (size, placement) |
| spare cells, counted apart | none | n/a | n/a | n/a | 36 islands, 576 cells, 62.5 um2, every cell within 19.3 um of an island | 3 taken, 573 free | n/a | make compact-checks, make metal-eco-checks |
| ECO cells added / removed / resized, nets rerouted | <= 300 / <= 9 / 0, <= 500 | n/a | 240 / 9 / 0, 412 | n/a | n/a | n/a | n/a | release-1.0 (frozen, goals) |
| metal ECO cells added / removed / moved / resized, nets rerouted | 0 / 0 / 0 / 0, <= 20 | n/a | n/a | n/a | n/a | 0 / 0 / 0 / 0, 13 | n/a | metal-eco-signoff (frozen, goals) |
| mutants caught | >= 85% of 30, >= 70% of 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 29 / 30, 19 / 20 | sign-off (mutants) |
| RTL coverage, lines / branches | >= 90% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | sign-off (coverage) |

The SLVT share, insertion and skew of the last three levels come from their own checks. Power
and IR drop rest on the SRAM's typical-only Liberty view plus 0.2 mW per macro, so they are
estimates. The cell count stays below the planned 50,000 even at the maximum HOLD_DEPTH of 12
(specification, section Size and rate). The ECO level's synthesis of the patched RTL has 196
cells fewer than the frozen one, while its layout is the frozen one plus the ECO's cells. Counts
at the compact level and the metal-only ECO include the 576 spare cells, whose 72 flops are in
the `clk` chains. The seven flops outside the chains are the reset synchronizers' flops with
asynchronous reset (`u_core_reset` sync[1:0] and enable[1:0], `u_axi_reset` sync[1:0] and
enable), because ASAP7 has no scan flop with a reset pin. Test mode sets and clears them through
the reset ports.

## Build and test

The project needs the `signoff` command, the synthesis, layout, simulation and equivalence tools
of [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout, GNU patch and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Rumur (Debian package `rumur`) runs the
protocol models. The test command, which CI runs through `.ci/run`, is:

    make ci

Its 24 steps took 13.0 minutes on 7 cores of this team's 15-core machine, beside a sign-off on
the other 8 (run ci-1.4, doc/integration.rst).

`make signoff` rebuilds all six levels to GDS and signs each off. The CI steps and the other
make targets are in doc/integration.rst, and the history of each release in
doc/release_notes.rst. doc/ also holds the specification, the interface, the verification notes,
the protocol models and the design review, and runs/ the run table with a record of each run.

## Open items

- Hold at FF has 7.0 ps of margin at the frozen and ECO levels, 4.9 ps at the grade, 7.1 ps at
  the compact level and 7.2 ps at the metal-only ECO (runs of the table above).
- The metal-only ECO's worst setup path is its new enable term (`prim_valid` into
  `u_input.event_stalled`).
- `clk` insertion has 4.5 ps in hand at the ECO level (run release-1.0), 7.8 ps at the compact
  level and the metal-only ECO (runs compact-spares, metal-eco-signoff) and 4.0 ps at the
  low-power level (run lowpower-signoff).
- The simulator's four-state workload, split and overflow runs fail at the ECO, metal-only ECO
  and low-power levels on bits 30:28 of the second trace word, which read an unreset
  `tile_slot` through `stage_slot` (run four-state-trace-word). The interface leaves them
  undefined, so the RTL and the locked bench stay as they are. Sign-off's two-state bench passes.
- The low-power level's setup margin is +27.8 ps, against +86.6 ps at the ECO level, on the event
  counters' carry chain. Sign-off's mutant 15 (a moved clear of one sub-bin count, which no port
  can show) survives there (run lowpower-signoff, verification notes).
- The compact level's channel target at global placement was raised from 50% to 55% (run
  compact-closure).
- The grade's 17.5% SLVT share (run grade-signoff) is not broken down. Its flow times `scan_en`
  at 0.833 ns, which sign-off never asks.
- The second trace word restores 4.2% of the untraced candidate state (run trace-selection).
- The GDS holds the SRAMs as empty cells, which the chip's merge must fill.
- One early tools/ commit message (e1c5d7d) names the synthesis tool. History was not rewritten.
