grudziadz-ldec verification
===========================

The testbench ``tb/ldec_top_tb.sv`` is written from the interface specification. It drives all 24 links with encoded 8b/10b line bits at random offsets, takes blocks from the host port, parses every block backwards and matches each delivered chunk against the chunks sent, and reaches the registers through the ring. Its runs are listed in ``designs/ldec_top.json`` and selected with ``+test=NAME``. ``make bench`` builds the testbench in Verilator and runs all of them.

Every run starts with both resets held low for exactly their minimum length of 100 ns. The order follows from the run's name and seed: the two resets fall together, overlap, or lie apart with either one first, and the run prints the arrangement. Outputs are judged from the first assertion of ``rst_n`` on.

Resets
------

Each reset case of the interface specification is covered by the runs below. Every reset in these runs is held low for exactly 100 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Case
     - Run
     - What is checked
   * - ``rst_n`` alone in mid-traffic
     - ``resets``
     - Traffic on all 24 links, ``link_busy`` high on every link and the host stalling. ``host_valid`` and ``link_busy`` are low 1 ns after ``rst_n`` falls and while it is held. Afterwards the configuration reads its reset values, ``BLOCKS`` and ``HOST_STALLS`` hold only what followed the reset, block sequence numbers start again at 0, and every chunk delivered after it is whole and in order.
   * - ``ring_rst_n`` alone in mid-traffic
     - ``resets``, ``reset_ring_access``
     - A ring reset during a write frame, with traffic on. The frame is lost, the configuration keeps its values and no chunk is lost or changed, because the scoreboard is not resynchronised at a ring reset.
   * - An access in the first cycle after ``rst_n`` rises
     - ``resets``, ``reset_core_access``
     - A frame sent in the first ``ring_clk`` cycle after the release returns status 2, or status 1 with the reset value (read) or with the write landed (write). Link symbols and ``host_ready`` keep arriving across the release. At the register handshake, the core reset sweep below releases the reset in each ``clk`` cycle before and during the node's request.
   * - An access in the first cycle after ``ring_rst_n`` rises
     - ``resets``, ``reset_ring_access``
     - A frame that starts in the first ``ring_clk`` cycle after the release is ignored. It does not return, and the register that it addresses keeps its value.
   * - Both resets together
     - ``resets``, every start-up
     - In mid-traffic, both resets fall in one step, and again with the ring reset up to 40 ns behind. Afterwards the configuration reads its reset values, and ``BLOCKS``, ``HOST_STALLS`` and ``CHUNKS`` of links 0, 11 and 22 hold only what followed.
   * - From a random start state
     - ``resets`` with ``+verilator+rand+reset+2``
     - Every flip-flop, SRAM word and latch of the design starts at a random value. The start-up resets (``ring_rst_n`` 49 ns after ``rst_n``) must bring the design into a state from which all checks of the run pass.
   * - ``rst_n`` in each cycle of a register transfer
     - ``reset_core_access``
     - At group 0 (node 1), the reset is asserted once in each ``clk`` cycle from 200 ns before the node raises its request until 200 ns after (48 points), alternately during a read of ``ID`` and a write of ``CHUNK_TIMEOUT``. A read returns status 2 or the right data, and it always follows a read of another value, so stale data would show. A write returns status 1 or 2 and leaves either the written value or 512, never the written value after status 2.
   * - ``ring_rst_n`` in each cycle of a register transfer
     - ``reset_ring_access``
     - At the top (node 0), the reset is asserted once in each ``clk`` cycle from one ``ring_clk`` cycle before the request until the node sends the frame on (27 points), during a write of ``BLOCK_TIMEOUT``. The register then holds the written or the previous value, and the written one whenever status 1 came back. The same holds for a reset in every fourth ``ring_clk`` cycle of a whole write to group 3, and a read of group 2's ``ID`` cut every eighth cycle returns the right data or nothing.
   * - Both resets in each cycle of a register transfer
     - ``reset_core_access``
     - At group 1 (node 2), as for the ring reset (27 points). The register must read its reset value afterwards, so a request left over from before the resets never lands, and the next access completes.

The sweeps are placed by the time at which the addressed node raises its request, 275 ns after the access starts for node 0 and 275 ns later for each following node. The core and ring sweeps print their outcomes and fail unless they saw the access both taken and refused, so a change of the ring's latency cannot move them off the handshake unnoticed. With the request placed 2 us late, both fail.

Outside the testbench, ``make fourstate`` starts the design in Icarus with every flip-flop unknown, holds both resets together for 100 ns and checks that no control output is unknown afterwards. Sign-off's gate-level simulation runs every run on both netlists from three random starts and from all ones.

Results
-------

All twelve runs passed at commit 6e1d61f with ``make bench``. On the same commit, ``signoff run signoff/ldec_top.toml --only lock,design,bench,coverage,mutants`` passed with 99.2% of lines and 98.2% of branches covered and 27 of 30 mutants caught (19 of 20 in control), the same survivors as before the change. The partition's mutants, drawn through the same runs, gave 28 of 30 and 19 of 20, also unchanged. Two faults put into a scratch copy of the RTL were caught: a ``BLOCKS`` counter that keeps its value through the core reset fails ``resets``, and read data cleared by the core reset fails the core reset sweep of ``reset_core_access`` with status 1 and data 0.

.. list-table:: Bench time, ``--only lock,design,bench``
   :header-rows: 1

   * - Commit
     - Simulated time of the twelve runs
     - Run time of the twelve runs
   * - e6d6d5f (before)
     - 2,119 us
     - 53 s
   * - 6e1d61f
     - 1,961 us
     - 48 s

Both were measured one after the other on the 15-core machine with a load of about 12, so the run times are higher than on a quiet machine (46 s before the change). The bench remains over its 40 s target. The ``ring`` run alone takes 640 us, and the reset runs now take 553 us against 709 us before.

The gate-level runs were not repeated on this commit. Sign-off gives them start states of its own, and which of those and this run's ``+verilator+rand+reset+2`` Verilator takes was not checked.

Release 1.1
-----------

The testbench of release 1.1 is release 1.0's with eco/tb.patch applied, in build/eco1/tree/tb, and ``make eco-bench`` runs it on the patched RTL. Its cases for ``PEAK_BLOCKS`` are folded into the twelve runs. Every read of ``PEAK_BLOCKS`` is checked to be at least every blocks-in-use value that ``STATUS`` returned since the last write and core reset, and at most 16.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``ring``
     - ``ID`` reads 0x4C440001 at reset and after a write to it, and the groups' ``ID`` are unchanged. ``PEAK_BLOCKS`` reads 0 at start-up and between 1 and 16 after the error traffic. A write frame that already carries a status leaves it as it was, and a write of 0xFFFFFFFF at idle reads back 0. The check of an address with no register on node 0 moves to 0x07.
   * - ``stalls_busy``
     - With the host stalled, the peak equals the 15 blocks in use and holds 15 while the buffer drains. In a fill of group 0 alone each read lies between the ``STATUS`` reads around it, and a write during the fill reads back within them. A block leaves in each of four ``clk`` cycles around a ``STATUS`` read and then around a write of ``PEAK_BLOCKS``, started at the same phase of the clocks: the write must give what the paired read gave, and both outcomes of the rule must occur. A reset of ``ring_clk`` alone in mid-traffic keeps the peak at 12 against lower ``STATUS`` reads, a write sent in the first ``ring_clk`` cycle after the release is ignored, and a read started in the fourth cycle is taken. A reset of ``clk`` alone with the host stalled gives status 1 and 0 for a read in the first cycle after the release.

A rise of blocks in use in a write's own cycle is only bounded, since the ports cannot tell the two sides of the rule apart. No write of 0x06 is cut by a ring reset on its way back (finding R15 of the design review). The sweep of the falling block is placed by a constant calibrated to this RTL's latencies, and the run fails if the block no longer crosses the access. A block stops counting as in use when its last row enters the host output's queue, which the specification does not state, so the run sets ``BLOCK_TIMEOUT`` to 0 where that would matter. The write-clear of ``HOST_STALLS`` is covered in neither release.

On the release 1.1 RTL, ``signoff run signoff/ldec_top.toml --only lock,design,bench,coverage,mutants`` on a copy with both patches passed with 99.243% of lines and 98.164% of branches covered (1.0: 99.240% and 98.154%, the same eleven items uncovered) and 27 of 30 mutants caught, 19 of 20 in control, with r15's four survivors. The tool drew no mutant in the new logic, so eight were made by hand in scratch copies of the RTL: seven were caught (a write ignored, no tracking, a write that sets 0, no reset, a write taken a cycle late, a read of the present count, and a ring reset that clears the peak), and the eighth (``>`` changed to ``>=``) is equivalent. The runs took 36.1 s in all in the sign-off tool's count on a quiet machine and up to 44 s on a loaded one, against the bench's 40 s, mostly from the ring accesses that ``stalls_busy`` adds (about 1.8 s). Release 1.0's bench still passes on release 1.0's RTL, and fails in ``ring`` alone on release 1.1's, on the ``ID`` value and the status at 0x06.
