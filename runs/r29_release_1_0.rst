Release 1.0
===========

Release 1.0 is commit dce7bcc. It differs from 62bf73c, which r28 built and signed off, only in the paths of the strict antenna measurement (12481b4) and in text. This run builds and signs it off as a new user would.

Run
---

``make signoff THREADS=8 SIGNOFF_CORES=6`` ran on a clean checkout of dce7bcc, with an empty build folder and an empty HOME, from 16:47 to 19:17 UTC on 2026-12-25 (2 h 30 min). It exited with status 0. Lines from its log:

.. code-block:: text

   SIGNOFF PASS ldec_group: 29 passed
   SIGNOFF PASS ldec_top: 30 passed
   FOURSTATE PASS
   SCAN PASS 5 chains
   SCAN PASS 25 chains
   BUSY_LATENCY PASS: 5 and 5 cycles

Each level passed one check fewer than in r28. ``lock`` was not applicable, since no locked limits stand beside a fresh clone (as in CI). The strict antenna reading (``make measure-antenna``) passed at both levels with a worst ratio of 210.2. ``make handoff-check`` loaded the top's hand-off views and timed clock to ``host_valid`` at 5.373, 3.421 and 2.316 ns at the slow, typical and fast corners.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (62bf73c)
     - Release 1.0, r29 (dce7bcc)
   * - Sign-off, checks passed, partition and top
     - 30, 31
     - 29, 30 (``lock`` not applicable)
   * - Partition sign-off, setup and hold (ns)
     - +0.567, +0.060
     - +0.567, +0.060
   * - Top sign-off, setup and hold (ns)
     - +0.115, +0.050
     - +0.115, +0.050
   * - Top DRC run time (s)
     - 2591
     - 2401
   * - Flat setup, slow and fast (ns)
     - +0.115, +2.719
     - +0.115, +2.719
   * - Flat hold, slow and fast (ns)
     - +0.118, +0.050
     - +0.118, +0.050
   * - Flat skew with the SRAMs, slow and fast (ns)
     - 0.682, 0.310
     - 0.682, 0.310
   * - Flat insertion, slow (ns)
     - 4.713
     - 4.713
   * - Partition insertion P, slow (ns)
     - 1.828
     - 1.828
   * - Hold buffers, share of cell area
     - 1.97%
     - 1.97%
   * - IR drop, top, VDD and VSS
     - 0.967%, 0.967%
     - 0.967%, 0.967%
   * - IR drop, partition, VDD and VSS
     - 0.518%, 0.344%
     - 0.518%, 0.344%
   * - Strict antenna reading, worst ratio
     - 210.2
     - 210.2
   * - Busy latency, on and off (cycles)
     - 5, 5
     - 5, 5
   * - Clock to ``host_valid``, slow, typical, fast (ns)
     - 5.373, 3.421, 2.316
     - 5.373, 3.421, 2.316

Every figure in the table equals r28's to the last digit, except the top's DRC run time.

The RTL and testbench of 1.0 are those of 62bf73c, so r28's figures for them stand for the release: 27 of 30 mutants caught at the top (19 of 20 in control) and 28 of 30 in the partition (19 of 20), coverage of 99.2% of lines and 98.2% of branches at the top and 99.0% and 97.8% in the partition, RTL simulation in 39.7 s at the top and 34.1 s in the partition, and 24,872 cells in the partition and 16,008 at the top at synthesis. This record does not take them from this run.

The open items of r28 stand for 1.0:

- The earliest block-buffer SRAM clock pin leads the top's flops' mean by 0.168 ns, against the plan's 0.15 ns.
- The partition's sinks spread 0.427 ns at the slow corner, against the plan's 0.35 ns. The flat skew, which counts the spread, is met.
- The partition's two gates at 210.2 and 200.2 in the strict antenna reading are within the 220 that may stand.
- The bench's time is close to its 40 s budget.

``make model`` and ``make measure-selftest`` are not part of ``make signoff``, so this run did not include them.
