==========================
Jeannette-BIN release 1.0
==========================

Release 1.0 is the first hand-off of the binner to chip integration. It holds the block at two
levels from one commit: the frozen level, signed off at RTL freeze, and the ECO level, which
adds the second trace word as an ECO on the frozen layout.

Contents
========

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
======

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
====================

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
