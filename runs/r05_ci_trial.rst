CI on a clean clone
===================

``.ci/run`` was run on a fresh clone of commit fae1740, with an empty build folder and no HOME, as CI runs it. It passed in 13 minutes 42 seconds on the 15-core machine, with the partition's clock-tree and routing work running beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Reference model tests
     - 117 passed
   * - Four-state reset simulation
     - FOURSTATE PASS
   * - ``ldec_top`` lock, design, bench, mutants
     - PASS; bench 16 of 16 items, 2,820 MB/s; mutants 27 of 30 over all modules, 19 of 20 in control logic (724 s)
   * - ``ldec_group`` lock, design, bench, mutants
     - PASS; mutants 26 of 30 over all modules, 19 of 20 in control logic (376 s)
   * - Partition flow through placement, flow and floorplan checks
     - 0 failures; utilization 54.3%; chains of 1,623 and 1,624 flip-flops on ``clk`` and 119 on ``ring_clk``
   * - ``signoff run --early``, both levels
     - PARTIAL with lock, constrained, exceptions and sdc passed

Surviving mutants
-----------------

Each survivor below is listed with the reason that no test catches it yet. None was removed by changing the design.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why it survives
   * - both
     - ``ldec_reg_bridge``: the load condition of the held address inverted
     - The address only reloads its own value, which the ring side holds stable through the whole handshake. No port shows the change.
   * - ``ldec_top``
     - one free-list entry's clock gate clocked on the falling edge
     - The entry captures the same value half a cycle early. A released page can be allocated only from the next cycle, so the early value is never read.
   * - ``ldec_top``
     - ``decoded_byte`` of one decoder without reset
     - The byte is used only together with a flag that is reset.
   * - ``ldec_top``
     - gatherer sequence-number gate enabled on ``block_open && expired`` stuck at 1
     - It appears to matter only when a trailer is due with no block open, which the bench does not reach. This is reasoned, not proved.
   * - ``ldec_group``
     - ``pages_low`` and the ring node's ``in_frame_previous`` without reset
     - Both are clocked during reset with a cleared input, and a reset lasts at least eleven ``clk`` cycles.
   * - ``ldec_group``
     - the clear of link 3's ``LOST_CHUNKS`` never acts
     - Counter clears are tested on two links only. A clear of every counter costs about 336 ring accesses, some 6 s of bench time.
   * - ``ldec_group``
     - the error history not restarted at a new lock
     - The specification now says that the history starts empty at each lock. No test checks it yet.
