Trace bit selection
===================

The second trace word shows 32 register bits of one group. We chose them with
``scripts/select_trace_bits.py`` (``make trace-bits``), which restores untraced state by
implication as in *Automated Silicon Debug Data Analysis Techniques for a Hardware Data
Acquisition Environment*, Sections II-B and IV. The result is ``eco/trace_bits.txt``.

Inputs
------

* Gate model: open synthesis of the frozen ``binner_group`` with its submodules at HOLD_DEPTH
  12, flattened, every register kept, mapped to simple gates and plain D flip-flops. It has
  8,668 gates and 2,786 flip-flops. The SRAM macros are cut out, and their read data is unknown.
* Traces: the frozen bench's ``test=split`` (2,367 cycles) and ``test=workload`` (14,737
  cycles) runs, built with the simulator's VCD dump through ``scripts/trace_dump_top.sv``. The
  bench and the RTL are unchanged. All four groups give windows.

Candidates
----------

The 64-bit records in the hold queue (``u_hold_queue.entry_record``, 768 bits), in the stage
(``stage_record``), in the split engine's read buffers (``g_read[b].buffer``, 384 bits) and
``u_split_engine.pool_write_data`` are data, not state, and are not candidates.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
   * - split engine
     - ``job_tile``, ``job_slot``, job pointers and ``job_count``, ``active``, ``tile``,
       ``slot``, ``read_index``, ``reserved``, ``returning``, buffer pointers and counts,
       ``entry``, ``phase``, ``subbin_count``, ``pool_write_valid``, ``pool_write_address``
     - 156
   * - hold queue
     - ``entry_valid``, ``entry_token``, ``entry_tile``, pointers, ``free_count``, and the
       stage: ``stage_valid``, ``stage_token``, ``stage_written_before``,
       ``stage_blocked_pool``, ``stage_tile``, ``stage_onehot``, ``stage_mode``, ``stage_slot``
     - 145
   * - pool use
     - ``slot_free``, ``free_slot``, ``slot_available``, ``tile_slot``, ``tile_mode``,
       ``subbin_count``, and the pool SRAM input registers ``u_pool0``/``u_pool1``
       (``chip_enable``, ``write_enable``, ``address``)
     - 352

Method
------

* A window is 9 cycles (w = 4 on each side). A traced bit is known in all 9. Every other
  register and every input of the group is unknown (X), except ``reset``, which is held at 0
  because windows are drawn outside reset.
* Forward implication and backward justification run through every gate, and through every
  flip-flop between cycles, until nothing changes. Each net carries one bit mask for "known 1"
  and one for "known 0", with one lane per window and candidate, so a whole greedy step is one
  propagation.
* An untraced candidate bit is restored when it is known in the middle cycle and equals the
  simulated value. The script fails on any restored value that differs from the simulation and
  on any net implied both ways.
* The search is greedy: 32 times, it adds the candidate bit that makes the most candidate values
  known over 48 windows of the split run. The seed is fixed, so the result repeats.
* Before the search, every candidate is traced at once in 8 windows, which must give no
  conflict with the gate model.

Required registers
------------------

The first choice was made by the search alone. It restored 5.5% of the untraced values, but
its word did not show the hold-queue occupancy or the pool use that the request names. An
empty queue and one with 8 entries gave the same traced bits, and only one sub-bin count bit
of the pool was traced. Section IV of the paper starts from the signals that the debugger
must see, so we made them part of the word: ``--require u_hold_queue.free_count slot_free``
traces those 12 bits first, and the search fills the remaining 20 from that set
(``TRACE_REQUIRED`` in ``eco/eco.mk``). Occupancy is HOLD_DEPTH minus the free count, and the
slot flags show which pool slots are in use.

Result
------

Chosen on the split run, measured on 2,000 windows of the workload run. The first choice is
commit fc8c079, the second the current ``eco/trace_bits.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - first choice, search only
     - second choice, 12 bits required
   * - ``test=workload`` (measure)
     - 2,000
     - 68,005 of 1,242,000 (5.5%)
     - 52,143 of 1,242,000 (4.2%)
   * - ``test=split`` (choice)
     - 48
     - 1,760 of 29,808 (5.9%)
     - 1,291 of 29,808 (4.3%)

No restored value differed from the simulation in either run, since the script stops on the
first one that does. The second search took 316 s on one thread with 20 greedy steps. The
first took 923 s with 32 steps, and 898 s and 902 s when ``make trace-bits`` repeated it with
the same bits and figures.

After the required bits, the greedy order was ``u_split_engine.active``,
``u_split_engine.slot[2:0]``, the two pool chip enables, ``u_split_engine.read_index[1][0]``,
``stage_mode[1]``, ``stage_token``, ``u_split_engine.read_index[0][0]``,
``tile_mode[11][0]``, ``u_hold_queue.entry_valid[1]``, ``u_hold_queue.write_pointer[0]``, four
bits of ``u_pool1.address`` and three of ``u_split_engine.pool_write_address[0]``. The word
order groups them by unit (*Jeannette-BIN interface*, section Late change: second trace
word).

Restoration per register on the workload run, counted over the register's untraced bits in
every window:

.. list-table::
   :header-rows: 1

   * - register
     - first choice
     - second choice
   * - ``u_split_engine.returning`` (both banks)
     - 11,961 of 12,000
     - 11,941 of 12,000
   * - ``u_split_engine.pool_write_valid``
     - 3,983 of 4,000
     - 3,959 of 4,000
   * - ``u_pool0.write_enable``, ``u_pool1.write_enable``
     - 3,968 of 4,000
     - 3,805 of 4,000
   * - ``u_split_engine.job_count``
     - 7,268 of 8,000
     - 7,276 of 8,000
   * - ``u_split_engine.pool_write_address[0]``
     - 6,000 of 6,000
     - 6,285 of 10,000
   * - ``u_split_engine.subbin_count[0]``, ``[3]``
     - 9,601 of 20,000
     - 5,310 of 20,000
   * - ``u_pool0.address``
     - 5,225 of 10,000
     - 1,321 of 16,000
   * - ``u_hold_queue.free_count``
     - 7,212 of 8,000
     - traced
   * - ``slot_free``
     - 15 of 16,000
     - traced

The fraction falls by 15,862 values. The free count, now traced, accounted for 7,212 of them,
and most of the rest come from the pool bank 0 address and the split engine's sub-bin counts,
whose bits the first choice traced or restored from traced neighbours. The tile tables
(``tile_slot``, ``tile_mode``) and the pool's sub-bin counts are almost never restored in
either choice. They change only at a split start or a drain, so a 9-cycle window rarely holds
the event that implies them, and they make most of the 653 candidates.

Netlist names
-------------

Every chosen bit is a flip-flop of the signed-off netlist, checked by name for ``u_group0``.
Synthesis flattens the port array ``u_split_engine.pool_write_address[2]`` with element 0 in
the upper byte, so ``pool_write_address[0][k]`` is ``pool_write_address[8+k]`` there. The
synthesized netlist confirms it, where ``u_pool0.address[0]`` is driven from
``pool_write_address[8]``. The file gives that name in a third column.

Checks seen to fail
-------------------

* During development the pool write address was first mapped with element 0 in the lower byte.
  The consistency step stopped with ``net #2788 implied both 0 and 1 in frame 6 by a $_NAND_
  gate: the gate model and the trace disagree``. The order was corrected.
* A damaged VCD line: ``split_damaged.vcd:2844: cannot parse q?? this line is damaged``, exit 1.
* An unknown cell type in the gate model: ``cell ... of type $_AOI3_ is not in the gate
  library``, exit 1.
* A VCD without ``u_hold_queue.free_count``: ``no signal u_hold_queue.free_count under
  trace_dump_top.bench.dut.u_group0 (1 missing)``, exit 1.
* A missing gate model file: ``cannot read the gate model``, exit 1.
* A required register that is not a candidate, ``--require u_hold_queue.free_count slot_fre``:
  ``required register slot_fre is not a candidate``, exit 1.

Limits
------

* The search works with implication only. Section IV of the paper asks a SAT solver for
  alternatives of each target register, which can also find restorations that need a case
  split. Ours misses those, so its fraction is a lower bound for the chosen bits.
* The greedy steps from about step 27 on add fewer than one value per window over 48 windows.
  Those last bits rest on little data and could have been others.
* The gate model is the open synthesis of the RTL, not the signed-off netlist. No equivalence
  proof ties the two. The consistency step and the check of every restored value against the
  simulation are the evidence that the model matches the RTL.
* Windows are drawn uniformly outside reset, idle cycles included. Only the frozen bench's split
  and workload runs were used, and the overflow run was not.
* Only the middle cycle of each window is counted.
* Implication sees no invariant. ``free_slot`` is always the lowest set flag of ``slot_free``
  and ``slot_available`` their OR, because all three are reset and loaded together, so a
  debugger knows both from the traced flags. The script counts them as restored only where a
  window holds the load.
