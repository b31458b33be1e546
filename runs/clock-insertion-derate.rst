Clock insertion with the late derate
====================================

The clock check timed the tree at the slow corner after removing the constraints' OCV derates,
so its insertion figure was lower than the clock arrival that sign-off launches setup paths
from. ``clk`` stood at 328.9 ps against 350 ps, and the 5% late derate alone takes 16 ps of the
21 ps left.

The check now reads every register and SRAM clock arrival twice on the routed database, first
with the derates of the flow constraints and then without them. Insertion is judged on the
late-derated arrival and skew on the plain one, as the specification's section on the clock tree
now states. A sink whose arrival does not read as a number fails the check, and so does a
derated figure that is no later than the plain one, since then no late derate was applied.

We ran scripts/check_clock.tcl directly on build/layout/route.odb of the final layout, with the
environment that ``make check-clock`` gives it. The make target was not used, because it would
have rerun routing first.

.. code-block:: text

   PASS clk insertion 345.3 ps late-derated (limit 350), 328.9 ps without derates, earliest 299.3 ps, skew 29.6 ps (limit 80), 13711 sinks
   PASS axi_clk insertion 335.8 ps late-derated (limit 420), 319.8 ps without derates, earliest 304.1 ps, skew 15.7 ps (limit 80), 77 sinks

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``clk`` insertion, judged
     - 328.9 ps, no derate
     - 345.3 ps, late-derated
   * - ``axi_clk`` insertion, judged
     - 319.8 ps, no derate
     - 335.8 ps, late-derated
   * - skew, ``clk`` and ``axi_clk``
     - 29.6 ps and 15.7 ps
     - 29.6 ps and 15.7 ps

As a cross-check, a timer session on the sign-off's database with its SS SPEF and the functional
constraints gives a latest late-derated arrival of 346.4 ps for ``clk`` and 338.5 ps for
``axi_clk``, at the same sinks. The difference of 1.1 ps and 2.7 ps was not traced further. The
sign-off extraction sets its own via resistances and runs on the final database rather than the
routed one. ``clk`` has 3.6 ps to 4.7 ps in hand against 350 ps.

The check was run on three bad inputs and failed on each with exit status 1. With a database
path that does not exist, the session stopped with an error before any timing. The other two
printed:

.. code-block:: text

   late derate raised to 1.10 in a copy of the flow constraints:
   FAIL clk insertion 361.7 ps late-derated (limit 350), 328.9 ps without derates, earliest 299.3 ps, skew 29.6 ps (limit 80), 13711 sinks
   every set_timing_derate removed from a copy of the flow constraints:
   FAIL clk late-derated insertion 328.9 ps is not above 328.9 ps without derates

The check still times the routed database, not the final one, and uses its own extraction. The
fast corner and the shift mode are not checked for insertion. The failure on an arrival that
does not read as a number was not exercised.
