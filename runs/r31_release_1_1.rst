Release 1.1
===========

Release 1.1 is commit 5f977e9: release 1.0 and the ECO of doc/eco.rst, which adds ``PEAK_BLOCKS`` on 1.0's routed top. One ``make signoff THREADS=8 SIGNOFF_CORES=6`` from a clean checkout of it, with an empty build folder and an empty HOME, rebuilt 1.0 at both levels, built the ECO on 1.0's routed top, and signed off the partition, 1.0's top and the ECO. It started at 21:54:40 UTC on 2026-12-25. The checkout stood beside the locked limits, so ``lock`` ran and passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ldec_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ldec_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ldec_top-eco1: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldec_group``
     - ``ldec_top`` (1.0)
     - ``ldec_top-eco1`` (1.1)
   * - setup, slow, func
     - +0.567 ns
     - +0.115 ns
     - +0.115 ns
   * - hold, slow, func
     - +0.202 ns
     - +0.118 ns
     - +0.118 ns
   * - setup, fast, func
     - +3.043 ns
     - +2.761 ns
     - +2.761 ns
   * - hold, fast, func and shift
     - +0.060 ns
     - +0.050 ns
     - +0.050 ns
   * - cell area
     - 681,570 um2
     - 723,394 um2
     - 724,581 um2
   * - power, workload
     - 22.23 mW
     - 130.38 mW
     - 130.40 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - lines and branches covered
     - 99.05%, 97.77%
     - 99.24%, 98.15%
     - 99.24%, 98.16%
   * - RTL simulation of the bench
     - 31.5 s
     - 31.6 s
     - 36.5 s
   * - DRC
     - 976 s
     - 2247 s
     - 2314 s

The ECO's ``frozen`` passed its seven items, with ``cells_added`` 136, ``cells_removed`` 33, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 297, within its goals of 150, 33, 0, 0 and 404. Its ``equiv`` against the resynthesised patched RTL, ``rtl``, ``record``, ``levels`` and ``goals`` passed, and its mutants' survivors are the four of r15.

1.0 rebuilt
-----------

The rebuilt 1.0 equals r28's build of 62bf73c, from which release 1.0 was named: both levels' ``synth.v``, ``final.def`` and ``final.odb``, the partition's LEF and Liberty views and the top's repair figures are the same byte for byte. The GDS files differ only in the date fields of their library and structure records, and are otherwise the same record for record.

The ECO repeated its cells, places and connections exactly from the development build of r30, but not every wire: 87 of the 30,305 nets of the final DEF were routed differently by the incremental detailed route, and ``nets_rerouted`` read 297 here against 294 there. Timing, power and cell area are the same to the reported digit.

Own checks on the ECO's database
--------------------------------

.. code-block:: text

   FOURSTATE PASS                                   (1.0 and 1.1)
   scan flush ldec_group: PASS 5 chains
   scan flush ldec_top: PASS 25 chains              (the ECO's database)
   check_floorplan ldec_top: utilization 40.4% placed; chains clk {1576 1576 1576 1575} ring_clk 144; 0 failures
   antenna ldec_group: 4 gate shapes over the deck's 200, 0 over 220, worst ratio 210.2; 0 markers of other rules
   antenna ldec_top: 4 gate shapes over the deck's 200, 0 over 220, worst ratio 210.2; 0 markers of other rules

``make eco-measure`` on the ECO's database, with the partition's, all met:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Release 1.1
   * - flat setup, func, slow and fast
     - +0.115 ns, +2.719 ns
   * - flat hold, func, slow and fast
     - +0.118 ns, +0.050 ns
   * - flat setup and hold, shift, slow and fast
     - +6.807 and +0.118 ns, +7.873 and +0.050 ns
   * - flat core-domain skew, SRAMs included, slow and fast
     - 0.682 ns, 0.310 ns
   * - flat insertion, slow
     - 4.713 ns
   * - partition insertion P, slow
     - 1.828 ns, 0.064 ns from the stated 1.764 ns
   * - hold buffers
     - 1.97% in all (top 6.49%, partition 0.77%)
   * - IR drop, top and partition
     - 0.967% and 0.967%, 0.518% and 0.344%
   * - busy latency
     - 5 and 5 cycles

The flat clock report (build/measure-eco1/clock_report.txt) and the hand-off manifest (build/eco1/tree/build/handoff/ldec_top/manifest.toml) name release 1.1 and commit 5f977e9. ``make eco-handoff`` loaded the views as chip integration does, with clk to ``host_valid`` at 5.373, 3.421 and 2.316 ns at the slow, typical and fast corners, as in 1.0.

The run ended at 00:02:28 UTC on 2026-12-26 with ``make signoff exit 0 in 7668 s`` (2 h 8 min). A ``.ci/run`` on a clean clone of 5f977e9 with an empty HOME passed in 1059 s beside it.

Not run
-------

``make measure`` and the hand-off views on 1.0's top, which release 1.0's own run gave (r29). ``make model``, ``make measure-selftest`` and ``make scan-selftest``, which ``make signoff`` does not run. The bench time was 36.5 s at sign-off here and 44 s once in CI on a loaded machine, against the bench's 40 s.
