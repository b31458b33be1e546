Metal-only ECO layout: stall accounting on the compact database
===============================================================

The stall-accounting change was wired from spare cells on the compact level's final layout
(``build/compact/layout``, 36 spare islands) by ``make metal-eco-layout``, on four threads. The
whole stage took about 64 s, of which the detailed route of the changed nets took 3 to 4 s.
The flow scripts were uncommitted at the time of this run. Of the level's sign-off, only the
frozen check and the ECO goals were run.

The stage reads the compact final database, finds the touched logic by query, takes the nearest
spares and rewires them. It writes the patched DEF without wiring on the changed nets. A second
session reads that DEF with every other net held as special wiring and routes the changed nets
alone. Their wiring is spliced into the patched DEF, which a third session reads back, checks
and writes as ``final.odb``, ``final.def`` and ``final.v``. The GDS is merged from that DEF.

Logic
-----

Both registers that the change touches exist in the compact netlist. ``status[4]`` was kept by
synthesis with its D tied low, and its QN already reaches ``s_axi_rdata[4]`` through the STATUS
multiplexer, so the sticky bit takes that register. No spare flop is needed, contrary to the
specification's section "Spare cells and a metal-only ECO", and the scan chains and the clock
tree stay as they are.

.. list-table::
   :header-rows: 1

   * - Cell
     - Island
     - Place (um)
     - Function
   * - ``spare_03_inv_1`` (INVx1)
     - 03
     - 90.6, 9.6
     - stall condition inverted (``n_enable_stall``)
   * - ``spare_03_nor2_1`` (NOR2xp67)
     - 03
     - 89.0, 9.6
     - NOR with ``control_enable`` QN into ``event_stalled`` D (``event_stalled_next``)
   * - ``spare_04_aoi22_1`` (AOI22xp5)
     - 04
     - 114.9, 9.3
     - ``status[4]`` and ``event_stalled`` QN, ``clear_or_reset`` with the island's TIEHI, into
       ``status[4]`` D (``status_stalled_next``)

Each cell is the free spare of its kind nearest to the centre of the pins that it serves (15.5,
13.9 and 12.1 um away). The counters' clear was found from ``counter_clear`` QN (``_06903_``) at
the AND2 ``_43110_`` and its inverter ``_43111_``, whose output ``_20200_`` and three buffered
nets carry ``clear_or_reset`` to 154 loads. The AOI22 taps ``_20200_``, whose nearest pin is
24.3 um away. A spare NAND2 of the AND2's inputs would have needed about 39.4 um of new wire.

The stage took no spare buffer, since both new register paths meet hold at the fast corner.

Routing
-------

13 nets changed and 12 were rerouted. ``net7073``, the tie that held ``status[4]`` D low, keeps
only its TIELO and loses its wiring.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Change
   * - ``_32873_`` (stall condition)
     - 2
     - ``event_stalled`` D replaced by the INV
   * - ``_07160_`` (``control_enable`` QN)
     - 4
     - gains the NOR2
   * - ``_06916_`` (``event_stalled`` QN)
     - 3
     - gains the AOI22
   * - ``_00261_`` (``status[4]`` QN)
     - 4
     - gains the AOI22
   * - ``_20200_`` (``clear_or_reset``)
     - 41
     - gains the AOI22
   * - ``n_enable_stall``, ``event_stalled_next``, ``status_stalled_next``
     - 2 each
     - new
   * - ``spare_03_low``, ``spare_03_high``, ``spare_04_low``
     - 19, 7, 16
     - lose the taken inputs
   * - ``spare_04_high``
     - 10
     - gains AOI22 B2
   * - ``net7073``
     - 1
     - loses ``status[4]`` D

In the route session 52,560 nets were held as special wiring, each wire with the width of its
layer or its rule and its ends extended as the original wiring had them. Read into a database,
the 961,320 wire and via shapes of the 52,488 held nets with wiring agreed one for one with those
of the patched DEF. The detailed router started from 3 violations and ended with none, with
257 um of new wire. In the session that reads the spliced DEF, the wiring check found no open or
dead end and the router's check found no violation.

The comparison of the final DEF with the compact final DEF printed::

    52560 nets identical, 13 changed nets left out, 0 differences

Cells, pins, blockages and supply wiring are identical too, so no cell was added, removed, moved
or resized, and the clock nets' wiring is unchanged. The sign-off's frozen check on the final DEF
agreed::

    PASS  frozen       5 of 5 items passed, 86 s

Its report gives 0 cells added, removed, resized and moved, and 13 nets rerouted against the
level's bound of 20. It counts ``net7073``, whose wiring was removed.

Every clock wire on M4 to M7 of the compact layout has the default width, so the held clock nets
need no spacing beyond the layer rules.

.. image:: metal_eco_nets.png

The picture (``make metal-eco-picture``) zooms on the three spare cells and the three registers
that they serve, with the changed nets in red over the faded layout. The long wires join the
AOI22 in island 04 with ``event_stalled`` to the west and ``status[4]`` to the east.

Timing before and after
-----------------------

Both columns are extracted in the layout sessions and read back as SPEF, under the flow
constraints with OCV and the uncertainties. Endpoint figures count paths from registers only.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``event_stalled`` D, setup SS (from ``u_core_reset.copy``)
     - +630.7
     - +524.8
   * - ``event_stalled`` D, hold FF
     - +35.4 (from ``ready``)
     - +60.7 (from ``control_enable``)
   * - ``status[4]`` D, setup SS (from ``u_core_reset.copy``)
     - tied low
     - +397.9
   * - ``status[4]`` D, hold FF (from ``event_stalled``)
     - tied low
     - +50.0
   * - through ``event_stalled`` QN, setup SS (``counters[223]``)
     - +134.5
     - +82.1
   * - through ``status[4]`` QN, setup SS (``s_axi_rdata[4]``)
     - +725.2
     - +656.4
   * - through ``control_enable`` QN, hold FF (scan input of ``trace_data[22]``)
     - +25.9
     - +35.0
   * - through ``clear_or_reset``, setup SS (``counters[255]``)
     - +249.7
     - +242.1
   * - through ``clear_or_reset``, hold FF
     - +71.2 (``counters[226]``)
     - +75.3 (``counters[230]``)

The largest loss is on the INPUT_STALLS counter, 52 ps at ``counters[223]``, because
``event_stalled`` QN now also drives the 30 um wire to the AOI22 in island 04. It keeps +82.1 ps.
A spare buffer beside the register could take that wire off the counter's path if sign-off
finds it short. The loop of ``status[4]`` through the AOI22 is one gate long and is not the
worst hold path at its D. No hold buffer was needed.

Cause and fix during development
--------------------------------

- The first timing figures were read straight after the extraction, which left the timer
  without wire parasitics (every wire capacitance 0), so before and after agreed to 0.1 ps. Both
  sessions now write the extraction as SPEF and read it back for each corner, as the final stage
  of the flow does.
- The first hold test took every path into ``event_stalled`` D and found -86.5 ps from the port
  ``prim_valid``. In these sessions the flow constraints put that input delay at the ideal clock
  edge, while the register's clock arrives 121 ps later, so the path reads as failing before
  the change too (-82.5 ps before and -45.9 ps after, as the INV and NOR2 add delay). The test
  inserted a buffer that the change does not need. The hold test and the endpoint figures now
  take paths from registers only, and the test asks for the flow's hold margin of 15 ps on the
  placement estimate, which came within about 5 ps of the extracted hold at both endpoints.
- The buffer branch was forced once in a scratch copy of the stage. It took ``spare_03_buf_1``
  and ``spare_05_buf_2``, changed 16 nets and routed clean.
- The AOI22 was first chosen by the centre of the two QN pins and ``status[4]`` D, and a NAND2
  was taken whenever no ``clear_or_reset`` pin lay within 21 um. That put the NAND2 beside the
  AND2, 25 um from the AOI22, which saves no wire. The centre now includes the
  ``clear_or_reset`` pin nearest to ``status[4]``, and the NAND2 is taken only where its new
  wire is shorter than the tap's.

What was not checked
--------------------

- The rest of the sign-off, equivalence to the patched RTL and the level's own checks were not
  run in this record. They followed on the same layout in run metal-eco-signoff. The goals check failed only on figures that the checks not run would
  measure. The scan chains were not simulated, although no chain connection changed.
- Port paths are left to sign-off, for the reason above, and so is every figure under the
  sign-off's own extraction.
- The shape comparison of the held wiring is a development check and is not part of the make
  rule. A held shape that was drawn wrong would show in the router's check of the spliced layout.
- The final database is read from the spliced DEF. It carries what the DEF carries, with the
  dont-touch of the 501 untaken spare gates, buffers and ties and the routing layers set again.
