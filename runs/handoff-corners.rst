Hand-off constraints per corner
===============================

This run built the hand-off of the compact level and of the metal-only ECO level on their
signed-off layouts (runs compact-spares-signoff and metal-eco-signoff) with
``make handoff-compact handoff-metal_eco``, at four threads. It failed first, with the scripts of
commit 7910e86, and passed after commit cb22cac, which writes the hand-off constraints per
corner.

Failure
-------

Each mode had one hand-off SDC, written from a timing session of the slow corner. Its port
budgets named the register that the project's constraints pick at the slow corner. At that corner
port slack was equal, but at the fast corner the comparison with the project's constraints
missed its 10 ps tolerance::

    hand-off compact: port slack of func at fast, project against hand-off constraints
    setup_ps: largest difference 10.476 ps at list_data[29]
    hold_ps: largest difference 11.900 ps at list_data[24]

The hand-off constraints were pessimistic on those ports. A second attempt let them be
pessimistic at the fast corner and at most 10 ps optimistic. It passed the compact level and
failed the metal-only ECO, where they read up to 14.9 ps optimistic on hold::

    hand-off metal_eco: port slack of func at fast, project against hand-off constraints
    MISS flush_req hold_ps: 85.678 against 100.551 ps
    MISS scan_out[3] hold_ps: 51.244 against 66.116 ps
    FAIL: 4 differences beyond 10.0 ps

Cause
-----

At the fast corner the project's constraints pick another register near the mean clock arrival
(``u_drain.output_queue[25]`` at the compact level, against
``u_group1.u_hold_queue.entry_record[11][3]`` at the slow corner). The two registers' arrivals at
the fast corner differ by only 0.5 ps late and 1.0 ps early, so the difference is not the
reference time. It is the common-path credit: each reference register shares a different part of
the tree with the registers behind each port, and the 5% derates make that shared part count.
The compact tree has more levels and 48 ps of skew since the spare cells (run compact-spares),
against 32 ps at release 1.2, so the effect grew past the tolerance that release 1.0 had set after
seeing 5.5 ps.

Fix
---

The hand-off now writes one SDC per mode and corner (``jeannette_bin.func.slow.sdc``,
``.func.typical.sdc``, ``.func.fast.sdc`` and the same for shift), each from a session that loads
that corner alone, as sign-off does. Each corner's timing view is written from its own functional
SDC. The tolerance is 0.5 ps at both corners, and the one-sided rule of the second attempt was not
kept.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - one SDC per mode (setup, hold)
     - one SDC per corner (setup, hold)
   * - compact, func, fast
     - 10.476 ps, 11.900 ps
     - 0.000 ps, 0.000 ps
   * - compact, shift, fast
     - 10.476 ps, 11.900 ps
     - 0.000 ps, 0.000 ps
   * - metal-only ECO, func, fast
     - 11.122 ps, 14.873 ps
     - 0.000 ps, 0.000 ps
   * - every level, slow
     - 0.000 ps, 0.000 ps
     - 0.000 ps, 0.000 ps

The view check passed at both levels with the per-corner constraints: ports on ``clk`` within
0.6 ps at the slow corner and 0.3 ps at the fast one, and the register interface only worse in
the view, as before. The frozen, ECO and 1.2 GHz levels were built with the new rules only in the
release run of release 1.3 (run release-1.3), where all five passed.
