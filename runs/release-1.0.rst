Release 1.0: both levels from a clean checkout
==============================================

The release run built commit ba2aaa1 from a fresh clone with no build folder::

    make signoff handoff handoff-view-check SIGNOFF_FLAGS=--release

It took 51 minutes on this machine, at eight layout threads, and ended with exit 0. Both levels
were rebuilt to GDS: the frozen level by synthesis and the whole layout flow, the ECO level by
applying the patch, synthesizing the patched copy and running the ECO stage on the frozen final
database just built. The run's own lines::

    SIGNOFF PASS jeannette_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jeannette_bin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    hand-off eco: pins and pin order against the frozen level
    PASS: 430 pin positions and 375 LEF pins equal the frozen level's

Sign-off refuses to record figures in a release run ("CI and releases compare figures with the
record; write it in a run of your own"). The figures in runs/signoff.csv were therefore
recorded before, in the whole runs signoff-final (frozen) and eco-layout (ECO), and the release
run's record check compared with them and passed at both levels. The release run gave the same
sign-off figures as those runs to the last digit printed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup slack, SS
     - +86.9 ps
     - +86.6 ps
   * - hold slack, FF
     - +7.0 ps
     - +7.0 ps
   * - ``clk`` insertion late-derated / plain, skew (make check-clock)
     - 345.3 / 328.9 ps, 29.6 ps
     - 345.5 / 329.1 ps, 28.4 ps
   * - ``axi_clk`` insertion late-derated / plain, skew
     - 335.8 / 319.8 ps, 15.7 ps
     - 338.0 / 321.9 ps, 15.9 ps
   * - IR drop (estimate)
     - 1.21%
     - 1.21%
   * - power, workload (estimate)
     - 64.15 mW
     - 64.11 mW
   * - synthesized / placed cells
     - 38,205 / 49,627
     - 38,009 / 49,858
   * - utilization, final
     - 57.4%
     - 57.4%
   * - SLVT share of the final netlist
     - 5.3%
     - 5.2%
   * - sustained rate, append latency
     - 0.768, 7 edges
     - 0.768, 7 edges
   * - mutants, RTL lines and branches covered
     - 30/30, 20/20, 99.8%, 99.8%
     - 30/30, 20/20, 99.8%, 99.8%
   * - ECO cells added, removed, resized, moved; nets rerouted
     - n/a
     - 240, 9, 0, 0; 412

The own checks passed at both levels in the same run: floorplan (0 misses, the ECO's macros as
frozen), clock, scan shift through eight chains, four-state reset on two netlists each,
threshold voltage and append latency. The hand-off wrote both levels' views. Its port-slack
comparison of the stand-alone SDC files with the project's constraints passed at both levels:
equal at SS, and at FF within 5.5 ps in func mode and 7.6 ps in shift mode, against a tolerance
of 10 ps. The frozen level's timing view check passed: ports on ``clk`` within 5.4 ps at SS and
0.5 ps at FF (tolerance 10 ps), and the register interface up to 40.5 ps worse than the block,
which is the safe side.

The ECO's clock check read 0.7 ps less insertion than in the eco-layout run, while every
sign-off figure was equal. The check extracts the routed database itself, and its figure
followed the ECO stage's routing of this run; it was not traced further.

What was not run
----------------

- ``make model`` (the protocol models), which runs outside CI and sign-off.
- The monitor ``make eco-trace-monitor`` and the trace bit selection ``make trace-bits``.
- The timing view check at the ECO level; it ran at the frozen level only.
