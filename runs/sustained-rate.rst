Sustained rate
==============

The first runs of the testbench's sustained workload (``test=workload``) reached 0.605 to 0.624
primitives per cycle at HOLD_DEPTH 8, against 0.75. At that depth credit stalls took 1,638 of
about 4,500 binning cycles and extra windows 145. The front end added no other bubbles.

Cause
-----

The workload draws a dense mesh of small triangles over eight by four tiles. As a strip of the
mesh passes, neighbouring tiles of one group reach their seventeenth append within a few
windows of each other. Their splits run one at a time, about 22 cycles each, because each split
is limited by the two pool banks. The appends that arrive for those tiles meanwhile wait in the
hold queue, which at depth 8 has five usable entries, and the stepper then stops for every
group, even when the window has no tile in the full group.

Fix
---

* The stepper asks credit only of the groups that a beat can add a queue entry to: those of its
  valid slots, and all four for a pass-end token. A beat that skips a group adds nothing to that
  group's queue, so the allowance of three beats in flight still bounds it.
* HOLD_DEPTH is set to 12, the top of the accepted range, which also brings the cell count
  nearest to the planned size.

.. list-table::
   :header-rows: 1

   * - HOLD_DEPTH
     - credit from
     - sustained rate
   * - 8
     - all groups
     - 0.624
   * - 12
     - all groups
     - 0.746
   * - 12
     - targeted groups
     - 0.768

The first two rows come from the group's and the top's RTL before commit 9f2c7bd, the last
from that commit, each with the testbench's ``test=workload`` run in the simulator that the
sign-off command uses. The other nine runs of the testbench pass at that commit. A lower
allowance of two beats gave 0.780 at depth 12 but is not used, because the pipeline protocol
model shows an allowance of three to be the least that never drops an append with the credit
returned registered.
