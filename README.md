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
59% less logic power than the ECO level in the frozen footprint. Release 1.5
(runs/release-1.5.rst) laid all six out again from a clean clone and gave `SIGNOFF PASS` at
each.

## Targets

Figures come from the sign-off runs and own checks of release 1.5. The last column names the
check. Slacks are worst over both modes. Slacks, insertion and skew are in ps.

| target | specification | frozen | ECO | 1.2 GHz | compact | metal ECO | low power | check |
|---|---|---|---|---|---|---|---|---|
| clock | `clk` 1.0 GHz, `axi_clk` 2.0 ns (1.2 GHz: 0.833 ns, 1.666 ns) | met | met | met | met | met | met | sign-off |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +44.4 | +44.1 | +35.7 | +77.5 | +1.0 | +61.3 | sign-off |
| hold, SS and FF, 8 ps uncertainty (worst at FF) | >= 0 | +7.3 | +7.8 | +4.3 | +8.3 | +8.3 | +10.9 | sign-off |
| port budgets | 450 / 500 / 550 ps, AXI4-Lite 1.0 ns | in the SDC, sdc check passed | same | same, at 0.833 ns | same | same | same | sign-off |
| sustained rate, workload with splits | >= 0.75 primitives per cycle | 0.768 | 0.768 | 0.768 | 0.768 (ECO bench) | 0.768 (own bench) | 0.768 (ECO bench) | sign-off (bench) |
| append latency without contention | <= 7 cycles | 7 | 7 | 7 | 7 | 7 | 7 | make check-latency |
| die | 228.312 x 152.820 um, at most 34,891 um2 (compact: 204.930 x 136.620 um, at most 28,000 um2) | 34,891 um2 | 34,891 um2 | 34,891 um2, pins and order as frozen | 27,998 um2, pin order as frozen | as compact, pins equal | 34,891 um2, pins and order as frozen | sign-off (goals, frozen) |
| utilization | 54% at freeze (compact: 67.6% at its floorplan) | 53.97% at floorplan, 57.5% final | same floorplan, 57.6% final | 54.09% at floorplan, 58.2% final | 67.54% at floorplan, 72.0% final | 72.0% final | 53.05% at floorplan, 56.5% final | make check-floorplan, level checks, sign-off |
| region density at global placement | compact: strip <= 56%, channels 30% to 55% | n/a | n/a | n/a | 50.4%, 52.0% to 52.7% | compact's placement | n/a | make compact-checks |
| macro placement | as frozen (ECO, 1.2 GHz), R0 or MY with 17 um channels (compact) | 16 SRAMs | unchanged | unchanged | 16 SRAMs, channels 17.03 um | unchanged | unchanged | make check-floorplan, frozen check |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off (routing) |
| SLVT share | <= 28% of cells | 3.7% | 3.7% | 14.2% | 4.8% | 4.8% | 4.5% | make check-vt |
| `clk` insertion, SS, late-derated (plain) | <= 350 | 328.7 (313.0) | 329.1 (313.4) | 316.9 (301.8) | 322.4 (307.1) | 322.4 (307.1) | 326.0 (310.5) | make check-clock |
| `axi_clk` insertion, SS, late-derated (plain) | <= 420 | 320.8 (305.5) | 321.7 (306.4) | 297.7 (283.5) | 304.9 (290.4) | 304.9 (290.4) | 294.7 (280.7) | make check-clock |
| skew, SS, `clk` / `axi_clk` | <= 80 | 30.3 / 18.3 | 28.2 / 18.3 | 34.2 / 16.1 | 37.9 / 18.1 | 37.9 / 18.1 | 57.7 / 15.4 | make check-clock |
| bumps, VDD / VSS | 40 um grid per rail, 16 um pads | 24 / 24 | 24 / 24 | 24 / 24 | 15 / 24 | 15 / 24 | 24 / 24 | committed bump maps |
| static IR drop per rail, SRAMs at 3 mW (1.2 GHz: 3.6 mW), estimate | <= 3% | 1.20% | 1.20% | 1.43% | 1.28% | 1.28% | 1.16% | sign-off (ir) |
| power on the workload, estimate | none | 64.1 mW | 64.0 mW | 76.6 mW | 64.0 mW | 64.0 mW | 54.8 mW | sign-off (power) |
| logic power (power_mw - macro_power_mw) | at most 14.2 mW at the low-power level | 15.75 mW | 15.71 mW | 19.02 mW | 15.66 mW | 15.66 mW | 6.47 mW | sign-off (power) |
| full scan, flops in the 8 chains / all | every register | 13,765 / 13,772 | 13,766 / 13,773 | 13,766 / 13,773 | 13,838 / 13,845 | 13,838 / 13,845 | 13,790 / 13,797 | make check-scan |
| cells, synthesized / placed | about 50,000, 16 SRAMs | 37,849 / 49,504 | 38,252 / 49,735 | 38,429 / 53,117 | 38,252 / 50,658 | 38,065 / 50,658 | 35,512 / 48,942 | sign-off (size, placement) |
| spare cells, counted apart | none | n/a | n/a | n/a | 36 islands, 576 cells, 62.5 um2, every cell within 19.1 um of an island | 4 taken, 572 free | n/a | make compact-checks, make metal-eco-checks |
| ECO cells added / removed / resized, nets rerouted | <= 300 / <= 9 / 0, <= 500 | n/a | 240 / 9 / 0, 426 | n/a | n/a | n/a | n/a | sign-off (frozen, goals) |
| metal ECO cells added / removed / moved / resized, nets rerouted | 0 / 0 / 0 / 0, <= 20 | n/a | n/a | n/a | n/a | 0 / 0 / 0 / 0, 15 | n/a | sign-off (frozen, goals) |
| mutants caught | >= 85% of 30, >= 70% of 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 30 / 30, 20 / 20 | 29 / 30, 19 / 20 | sign-off (mutants) |
| RTL coverage, lines / branches | >= 90% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | 99.8% / 99.8% | sign-off (coverage) |

Power and IR drop rest on the SRAM's typical-only Liberty view plus 0.2 mW per macro, so they are
estimates. The cell count stays below the planned 50,000 even at the maximum HOLD_DEPTH of 12
(specification, section Size and rate). Counts at the compact level and the metal-only ECO
include the 576 spare cells, whose 72 flops are in the `clk` chains. The seven flops outside
the chains are the reset synchronizers' flops with asynchronous reset (`u_core_reset`
sync[1:0] and enable[1:0], `u_axi_reset` sync[1:0] and enable), because ASAP7 has no scan flop
with a reset pin. Test mode sets and clears them through the reset ports. The clock trees have
the default width and spacing at every level (specification, section Clock tree).

## Build and test

The project needs the `signoff` command, the synthesis, layout, simulation and equivalence tools
of [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout, GNU patch and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Rumur (Debian package `rumur`) runs the
protocol models. The test command, which CI runs through `.ci/run`, is:

    make ci

Its 24 steps took 20.1 minutes on 7 cores of this team's 15-core machine with the rest idle, and
23.6 minutes beside a sign-off (run ci-1.5, doc/integration.rst).

`make signoff` rebuilds all six levels to GDS and signs each off. The CI steps and the other
make targets are in doc/integration.rst, and the history of each release in
doc/release_notes.rst. doc/ also holds the specification, the interface, the verification notes,
the protocol models and the design review, and runs/ the run table with a record of each run.

## Open items

- Release 1.5 was signed off with `--record`, which writes the record anew. No run with
  `--release`, which compares with the record, was made on these layouts.
- The metal-only ECO's setup margin is +1.0 ps, on `u_input.event_stalled` into the event
  counters, which the new AOI22's load slows (the compact level has +77.5 ps there).
- Hold at FF has 4.3 ps of margin at the grade and 7.3 to 8.3 ps at the other 1.0 GHz levels.
- The simulator's four-state workload, split and overflow runs fail at the ECO, metal-only ECO
  and low-power levels on bits 30:28 of the second trace word, which read an unreset
  `tile_slot` through `stage_slot` (run four-state-trace-word). The interface leaves them
  undefined, so the RTL and the locked bench stay as they are. Sign-off's two-state bench passes.
- Sign-off's mutant 15 (a moved clear of one sub-bin count, which no port can show) survives at
  the low-power level, as in release 1.4. Its control survivor 96 is caught by the port comparison
  (verification notes).
- The compact level's channel target at global placement was raised from 50% to 55% (run
  compact-closure).
- The grade's SLVT share (14.2%) is not broken down. Its flow times `scan_en` at 0.833 ns, which
  sign-off never asks.
- The second trace word restores 4.2% of the untraced candidate state (run trace-selection).
- The GDS holds the SRAMs as empty cells, which the chip's merge must fill.
- One early tools/ commit message (e1c5d7d) names the synthesis tool. History was not rewritten.
