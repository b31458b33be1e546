RTL timing fixes before the first layout
========================================

Synthesis of the first complete RTL, timed at the slow corner with the flow constraints, missed
1.0 ns on four groups of paths. They were fixed in the RTL before the first layout, while it was
cheap. The slack before each fix was read from the synthesis timing estimate and was not kept, so
only the paths and the result are recorded here.

.. list-table::
   :header-rows: 1

   * - late path
     - fix
     - commit
   * - ``list_ready`` through the drain's next-entry logic to the output registers
     - current-tile registers, registered answers of the tile information, and ``list_ready``
       as the last select between two prepared next values
     - cb871d3
   * - the stepper's end-of-primitive decision, which stalls the whole front end
     - last-column and last-row flags prepared one window ahead, from registers
     - 5ebec0c
   * - the test-mode bypass in front of the handshake ports
     - the bypass moved onto the D input of the port-enable flops, so a port sees one gate
     - 390bf6f
   * - the group's stage lookup and split-engine write paths
     - registered split writes, copies of the stage tile's mode, slot and one-hot, and the next
       free pool slot kept ready in a register
     - 4360cec

After these fixes the synthesis estimate met 1.0 ns with 5 ps to spare for the core units and
3 ps for a group alone. The first layout then placed with +57.4 ps on register-to-register paths
before setup repair (record first-layout), and every later layout met setup at the slow corner.
