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
