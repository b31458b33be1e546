Placement checks on damaged inputs
==================================

The placement stage now ends with ``flow/legality.tcl``, and the same checks run on any placed
database or DEF with ``make check-placed CHECK_LAYOUT=... CHECK_SDC=...``. CI reaches them
through ``make place``. They fail the stage on:

- an error from ``check_placement``,
- a macro that is unplaced, off the manufacturing grid or the site grid, outside the core,
  turned across the rows, or overlapping another macro,
- a supply pin of any instance that is not on a net of its kind,
- a VDD or VSS shape that ``check_power_grid`` finds cut off from the grid,
- any finding of ``check_setup``, which covers unconstrained endpoints, unclocked registers,
  loops and ports without a delay. Clock ports and the two reset inputs, which are bounded by
  ``set_max_delay`` alone, are excused by name.

Every layout stage also fails when its log shows a constraint whose object list, clock or
exception matched nothing, so the SDC is read strictly everywhere (see ``tools/README.rst``).

Run
---

We took ``place.def`` of the layout on the twelve-entry hold queue, damaged one copy per case,
and ran ``make check-placed`` on each. The undamaged copy passed. Each damaged one failed:

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - what stopped it
   * - misspelled.sdc
     - ``set_false_path -from [get_ports test_mod]``
     - the unmatched port and the empty exception, in the stage log
   * - unconstrained.sdc
     - output delay of ``trace_data[*]`` and ``flush_req`` removed
     - 34 output ports without a delay, also listed as unconstrained endpoints
   * - macro_offgrid.def
     - ``u_group1.u_list1.u_macro`` moved 7 nm east
     - ``MACRO ... at (87.379, 67.776): off the site grid``
   * - macro_overlap.def
     - ``u_group1.u_list0.u_macro`` moved onto ``u_group0.u_list1.u_macro``
     - ``overlaps u_group0.u_list1.u_macro``, and ``check_placement``
   * - macro_outside.def
     - ``u_group3.u_list1.u_macro`` moved 27 um east, past the core
     - ``outside the core``, and ``check_placement`` (overlap with an edge tap)
   * - supply_open.def
     - VDD of ``u_group2.u_pool0.u_macro`` left out of the VDD net
     - ``SUPPLY u_group2.u_pool0.u_macro/VDD is not on a power net``
   * - grid_open.def
     - a stray VSS stripe on M3, joined to nothing
     - ``check_power_grid`` on VSS

Each run took 3 to 5 s. The log lines are quoted in ``tools/README.rst``.

Note that ``check_power_grid`` passed the copy in which the SRAM's VDD pin had no net, since
that pin is then no shape of the grid. The supply pin check was added for that case.

Findings
--------

The first run of the checks on the real layout failed on 24,234 supply pins. The placement
stage had added buffers and swapped flops after the grid connected the supplies, and nothing
connected them again until the final stage. ``place.tcl`` now runs ``global_connect`` before the
checks, after which the layout passes.

Not checked here: a macro left unplaced (the floorplan script places all 16 by name and stops
otherwise) and a macro turned by 90 degrees.

Threshold-voltage share
-----------------------

``make check-vt`` was run on a copy of the final netlist of the frozen design in which every
RVT cell name was changed to its SLVT twin. It failed as it must:

.. code-block:: text

   threshold voltage                 LVT 10.3%  RVT 0.0%  SLVT 89.7%  SRAM 0.0%
   SLVT cells are 89.7% of the standard cells, over 28%
   make: *** [Makefile:56: check-vt] Error 1

The unchanged netlist gives 5.3% and passes.

Compact floorplan checks
------------------------

The floorplan check now also holds the compact derivative to its outline, pin spans and region
densities (*Jeannette-BIN specification*, section Compact derivative), and the hand-off pin
comparison has an order-only mode for a level whose outline differs by design. We ran every case
below by hand on damaged copies in a scratch folder. None of them runs in CI.

The compact level had a floorplan DEF but no placed or global placement DEF at the time. Its
floorplan DEF therefore stood in for the placed DEF, where the eight chain lines fail as expected
because chains are stitched after global placement. The region densities were measured on the
released ``place.def`` with a scratch configuration that sets the compact level's targets (0.58,
0.30 and 0.60). The undamaged inputs passed:

- The released and 1.2 GHz calls gave ``0 misses``, with two new PASS lines each (core against
  ``FROZEN_CORE_WIDTH`` and ``FROZEN_CORE_HEIGHT``, die against the core margin).
- The compact floorplan with ``--utilization-target 0.676`` passed every new line, with 67.48%
  utilization, west pins from 3.276 to 48.156 um, east pins from 3.372 to 48.012 um and south pins
  over 97.4% of the core width.
- The released placement, read as a global placement, gave 32.6% in the strip and 41.7% to 49.1%
  in the channels.
- ``compare_pins.py --order-only`` printed ``PASS: 373 pins on the frozen edges in the frozen
  order`` for the 1.2 GHz and ECO hand-off folders, and for a copy of the frozen folder with the
  compact LEF size and nine VDD rows fewer.

.. list-table::
   :header-rows: 1

   * - damage
     - FAIL line
   * - ``prim_valid`` moved from y 48.156 to 60.156 um, above the band bottom at 50.312 um
     - ``FAIL west: 130 pins from 3.276 to 60.156 um, pitch 0.441 um, between the core's south
       edge at 1.080 um and the band bottom at 50.312 um: prim_valid 60.144 to 60.168``
   * - ``scan_en`` moved from x 4.908 to 2.508 um, west of ``clk``
     - ``FAIL south: the westmost pin is scan_en, not clk``
   * - compact die widened by 0.27 um
     - ``FAIL die 205.200 x 136.620 um, the core plus 1.080 um on each side (west 1.080, south
       1.080, east 1.350, north 1.080)``
   * - compact floorplan checked against the released configuration alone
     - ``FAIL core 202.770 x 134.460 um against the configured 226.152 x 150.660 um``
   * - compact configuration without ``--utilization-target 0.676``
     - ``FAIL utilization target 0.676 (the specification's 0.54)``
   * - ``DENSITY_STRIP_MAX = 0.10`` in the scratch configuration
     - ``FAIL strip below the band x 1.080 to 227.232, y 1.080 to 66.536 um: density 32.6 % =
       4816.3 / 14786.4 um2, at most 10 %``
   * - ``--global-placed`` without density targets in the configuration
     - ``FAIL the check could not run: DENSITY_STRIP_MAX is not set in the flow configuration``
   * - compact floorplan DEF given as the global placement
     - ``FAIL the check could not run: component _38915_ is not placed in the global placement``
   * - component location written ``( 46494 332l0 )``
     - ``FAIL the check could not run: ...: component u_group0.u_split_engine.active$_SDFFE_PP0P_
       is PLACED without a location``
   * - row step written ``STEP 5A 0``
     - ``FAIL the check could not run: ...: unread row: ROW ROW_100 asap7sc7p5t 1080 28080 N DO
       4188 BY 1 STEP 5A 0 ;``
   * - placement blockage with one corner missing
     - ``FAIL the check could not run: ...: unread placement blockage: - PLACEMENT RECT ( 104092
       67500 ) ( 104220 )``
   * - ``DENSITY_CHANNEL_MAX = 0.6O`` (letter O)
     - ``FAIL the check could not run: DENSITY_CHANNEL_MAX = 0.6O in the flow configuration is not
       a number``
   * - ``prim_data[2]`` and ``prim_data[3]`` trade order numbers in the ``.pins`` table
     - ``MISS pin prim_data[2] is west 4 against the frozen west 3`` and ``FAIL: 2 differences from
       the frozen pins``
   * - ``flush_req`` removed from the level's LEF
     - ``MISS LEF pin flush_req is in one abstract only``
   * - layer column removed from one ``.pins`` row
     - ``FAIL: .../jeannette_bin.pins: can't read the pin order``

Each check run took about 8 s, most of it reading the DEFs.

The earlier DEF reader took ``STEP 5A 0`` as a step of 5 database units and passed the released
placement with it. Rows and placement blockages are now read whole, and a line that does not parse
stops the check.

The region densities and the SRAM-side register shares were then measured on the compact level's
global placement (run compact-closure), where the first channel target of 50% failed all four
channels at 51.2% to 52.4%.

The order-only comparison first ran on the real compact hand-off folder with 201 misses such as
``MISS pin list_data[10] is east 13 against the frozen east 32``, although the order was kept: the
``.pins`` table numbers the supply pins on an edge too, and the frozen edges carry more of them.
The comparison now ranks each signal pin among the signal pins of its edge. It then passed on the
compact, grade and ECO folders, and a copy of the compact folder with ``list_data[3]`` and
``list_data[4]`` swapped failed with ``MISS pin list_data[3] is east 7 against the frozen east 6``
and ``FAIL: 2 differences from the frozen pins``.

Metal-only ECO checks
---------------------

The metal-only ECO stage (run metal-eco-layout) stops on a start database whose logic is not as
the change expects, on a DEF line that its splice script can't read, on wiring that is open or
breaks a rule after the splice, and on any difference outside the changed nets. Each check was
run once on a damaged input and failed:

.. list-table::
   :header-rows: 1

   * - damage
     - what stopped it
   * - ``_56367_/A1``, the read multiplexer's input from ``status[4]`` QN, disconnected in a copy
       of the compact final database
     - ``ECO: u_registers.status\[4\]$_DFF_P_/QN has no load but the scan chain, so STATUS bit 4
       has no read path``
   * - the stage run on the frozen final database, whose ``counter_clear`` QN reaches an AND3
     - ``ECO: u_registers.counter_clear$_SDFF_PP0_/QN reaches 0 AND2 gates, not the one that
       forms the counters' clear``
   * - ``MASK 2`` written into one wire of the patched DEF
     - ``def_splice: ...: net _00001_: can't read NEW M3 MASK 2 ( 139869 11259 ) ( * 11385 )``
   * - ``_20200_`` renamed in the routed DEF
     - ``def_splice: ...: no net _20200_``
   * - one VIA34 of ``_20200_`` removed from the spliced DEF
     - ``ECO: the spliced layout has 5 wiring faults``
   * - a patch of ``status_stalled_next`` on M4 stretched 48 nm north
     - ``ECO: the spliced layout has routing violations, see final_drc.rpt`` (min width and
       rectangle-only faults on that net)
   * - one M3 point of the clock net ``clknet_leaf_452_clk`` moved 36 nm in the final DEF
     - ``net clknet_leaf_452_clk differs``
   * - ``spare_05_buf_1`` moved 1 mm east in the final DEF
     - ``COMPONENTS differs: - spare_05_buf_1 ... FIXED ( 140832 9450 ) FS ; | ... FIXED (
       1140832 9450 ) FS ;``

The undamaged files passed.

Spare-cell checks
-----------------

The floorplan check now holds the compact level's spare cells (*Jeannette-BIN specification*,
section Spare cells and a metal-only ECO). With ``--spare-islands`` it reads the placed DEF for
the island count against the specification's and against the grid settings, the mix of every
island against ``SPARE_MIX``, the FIXED status, an island's spread (at most 4 um each way) and
the largest distance from a standard cell's centre to the nearest island against
``SPARE_DISTANCE_MAX``. With ``--spares-final`` it counts the spares again in a final DEF, by
island and master, and holds each to its placed location. CI's compact floorplan check reaches
the first through ``LEVEL_FLOORPLAN_CHECK_compact``, and ``make compact-checks`` adds the second
from ``LEVEL_FINAL_CHECK_compact``.

We damaged copies of the level's ``place.def`` and ``final.def`` (run compact-spares) and of
``flow/config_compact.mk`` in a scratch folder. The undamaged inputs gave ``0 misses`` with 36
islands, 19.278 um as the largest distance and 576 spare cells in the final layout. The frozen
level's call and the ECO level's call on the frozen final DEF, which take neither option, still
gave ``0 misses``. Each damaged input failed:

.. list-table::
   :header-rows: 1

   * - damage
     - FAIL line
   * - ``spare_07_xor2_1`` removed from ``place.def``
     - ``FAIL island 07 in the strip below the band at (191.241, 9.315): 15 cells, 2.322 x 1.350
       um: XOR2xp5_ASAP7_75t_R 0 of 1``
   * - ``spare_12_nand2_1`` moved 30 um north
     - ``FAIL island 12 in the strip below the band at (115.128, 40.380): 16 cells, 3.024 x 30.540
       um: spread over 3.024 x 30.540 um, more than 4 um``
   * - every cell of island 05 removed
     - ``FAIL 35 spare islands (the specification's 36; the settings give 36, ...)`` and ``FAIL
       largest distance from a standard cell to an island 26.568 um (_38943_ to island 06), at most
       21 um``, besides two chain lines, since chain 4 lost the island's flops
   * - island 21 written PLACED instead of FIXED
     - ``FAIL island 21 ...: 16 cells not FIXED (spare_21_ao21_1 PLACED, spare_21_aoi22_1 PLACED,
       spare_21_buf_1 PLACED, ...)``
   * - ``SPARE_DISTANCE_MAX = 15.0``
     - ``FAIL largest distance from a standard cell to an island 19.278 um (_39108_ to island 25),
       at most 15 um``
   * - ``SPARE_STRIP_COLUMNS = 7``
     - ``FAIL 36 spare islands (the specification's 36; the settings give 33, 7 x 3 in the strip
       and 3 in each of 4 channels)``
   * - ``--spare-islands 35``
     - ``FAIL 36 spare islands (the specification's 35; the settings give 36, ...)``
   * - ``NOR2xp67_ASAP7_75t_R:3`` in ``SPARE_MIX``
     - ``FAIL island 00 ...: NOR2xp67_ASAP7_75t_R 2 of 3``, and the same for every island
   * - ``SPARE_MIX`` removed
     - ``FAIL the check could not run: SPARE_MIX is not set in the flow configuration``
   * - ``spare_20_sdfh_2`` resized to ``SDFHx2`` in ``final.def``
     - ``FAIL final island 20: SDFHx1_ASAP7_75t_R 1 of 2, SDFHx2_ASAP7_75t_R 1 not in the mix``
       and ``FAIL 35 final islands hold the whole mix of 16 cells, 576 spare cells in all``
   * - ``spare_31_buf_1`` removed from ``final.def``
     - ``FAIL final island 31: BUFx2_ASAP7_75t_R 1 of 2, spare_31_buf_1 lost``
   * - ``spare_03_inv_1`` moved 1.08 um east in ``final.def``
     - ``FAIL final island 03: spare_03_inv_1 FIXED at (91.584, 9.45) FS, placed FIXED at
       (90.504, 9.45) FS``
   * - ``--spares-final`` naming a file that does not exist
     - ``FAIL the check could not run: [Errno 2] No such file or directory: ...``

Each run took about 6 s.
