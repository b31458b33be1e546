Speed grade 1.2 GHz: synthesis and first layout
===============================================

The grade was synthesized against 833 ps (``make grade-synth``) and laid out with the released
flow scripts and settings, its own constraints and the floorplan stage that puts the pins where
the frozen final layout has them (``make grade``). No setting of the released flow was changed.
Figures are the flow's own, at the slow corner for setup and with both corners loaded for hold,
on commit 4b4e856 and the tools commit after it.

Synthesis
---------

.. code-block:: text

   [FLOW-040] 37960 cells, 13773 of them registers, area 17159.8; the clock of 833 ps is missed
   by 11 ps, at clk, by an estimate of the layout
   cells (standard, no tap or fill)  37944
   threshold voltage                 LVT 5.1%  RVT 90.1%  SLVT 4.8%

The synthesis report's own timing, with ideal clocks and no buffers on high fan-out nets, has
the free-slot search of groups 2 and 3 worst (-218 ps, one inverter driving 47 pins) and 15 of
its 20 worst endpoints on the enables of clock gates fed from ``prim_valid``. Neither survived
buffering and placement.

Layout
------

.. list-table:: Worst setup slack per group (ps), flow estimates
   :header-rows: 1

   * - group
     - placement
     - after the tree
   * - core, register to register
     - +5.7 (``list_ready`` cone into ``u_drain.beats_outstanding[3]``)
     - above 0
   * - primitive input
     - +60.3 (``prim_valid`` to ``u_input.ready``)
     - +27.4 (``prim_valid`` to a clock gate enable)
   * - primitive output
     - +42.9
     - +17.2
   * - list input
     - +44.5
     - +17.0
   * - list output
     - +40.4
     - +24.9
   * - trace and flush
     - +11.6 (``trace_data[22]``)
     - +9.8 (``flush_req``)
   * - SRAM read
     - +517
     - +488
   * - ``scan_en`` (flow only)
     - -33.2
     - -6.6

At placement every failing endpoint was a scan enable pin or a clock gate's test enable, which
the flow times at 0.833 ns and sign-off never does (row 51 of the design review). Hold at FF
into SRAM write data was -7.1 ps at placement, and +15.7 ps after the tree's hold repair.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - utilization
   * - placement
     - -33.2 (``scan_en``)
     - n/a
     - 56%
   * - clock tree
     - -6.6 (``scan_en``)
     - +15.0
     - 58%
   * - global route
     - +19.6
     - +15.0
     - 58%
   * - final, extracted
     - +29.9
     - +7.1
     - 58%

Global routing had no overflow and detailed routing ended with no violations, so the first
layout was taken to sign-off as it stood.

First sign-off
--------------

``make signoff-grade`` ran the own checks (all passed) and the whole sign-off:

.. code-block:: text

   PASS clk insertion 343.7 ps late-derated (limit 350), 327.3 ps without derates, earliest
        295.7 ps, skew 31.7 ps (limit 80), 13712 sinks
   PASS axi_clk insertion 341.4 ps late-derated (limit 420), 325.2 ps without derates
   threshold voltage                 LVT 13.0%  RVT 69.5%  SLVT 17.5%
   FAIL  electrical   12 of 13 items passed, 260 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   SIGNOFF FAIL jeannette_bin_1200mhz (not signed off): 28 passed; failed: electrical

Setup was +34.4 ps and hold +4.9 ps at FF. Setup repair had rebuffered ``rst_n``, whose net
reaches the reset synchronizers and one gate of the reset copy, and taken its port buffer off.
The grade's route stage (``flow/route_ports.tcl``) now routes as released and then, on the
routed database, gives every input port that reaches anything but one buffer a buffer beside
its pin, with every other cell locked, and routes the touched nets again. It buffered ``rst_n``
alone, with five loads behind it, and the router ended with no violations. Setup, hold and
every other figure of the final stage stayed as they were (+29.9 ps, +7.1 ps).

Not done
--------

- The SLVT share of 17.5% is under the 28% limit but higher than the synthesis mix. Part of it
  serves the ``scan_en`` tree, which the flow times at 0.833 ns; how much was not measured.
- No attempt was made to raise hold at FF beyond what the released margins give.
