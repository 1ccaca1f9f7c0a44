Release run
===========

``make signoff THREADS=8 SIGNOFF_CORES=6`` ran on a clean clone of 6aa9597, with an empty build folder, the partition's sign-off beside the top's flow. It took two passes. The first, on 67ffa55, built the partition through its repair stage, GDS and views and the top through placement, then stopped in the top's clock stage after 48 minutes:

.. code-block:: text

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'clone_1_clock_region_10_2/A' is not connected to net 'clock_feed_10_2_6_net'.

The tree builder had hung a clone of a region root on a net of its own, and the delay cells ahead of the root were inserted for both on the root's net. 6aa9597 gives each input net its own delay cells and changes nothing else. The second pass, ``make signoff`` again in the same clone, kept the partition's stages by their stamps, ran the partition's sign-off again and took the top from its clock stage to the end in 107 minutes (``exit 2 after 6393 s``). The commands of both passes are those of the Makefile, so the databases are what a single run of 6aa9597 builds. ``runs/signoff.csv`` and ``signoff/pending`` were written in that clone after the sign-off, so the hand-off manifest names the commit with a ``-dirty`` mark.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ldec_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=6.8453e+05 ... power_mw=22.571 period_ns=8.51 setup_slack_ns=0.51984 hold_slack_ns=0.071899

   FAIL  electrical   11 of 20 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_block_buffer.g_bank[2].u_sram.u_macro/B_ADDR[7] 1.144 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_block_buffer.g_bank[1].u_sram.u_macro/B_DOUT[3] 64.37 fF (at most 64)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.48907 ns (at least 0), g_lane[0].g_hop[2].u_slice.out_data[75]_reg/Q to
                g_lane[0].u_gatherer.u_row_gate.u_cell_clone_1/GATE; 12 of 13805 endpoints miss, by 2.062 ns in all
   SIGNOFF FAIL ldec_top (not signed off): 27 passed; failed: slack, clocks, electrical, record

The top's ``clocks`` and two ``electrical`` items failed only because pending rows had nothing left under them (the ``ring_clk`` slew and the link port buffers), and ``record`` because the recorded figures were r18's. With those rows removed and the figures recorded (``signoff run --only ... --record``), ``--only lock,parasitics,corners,slack,clocks,electrical`` gives clocks PASS, and slack and electrical OPEN on the three rows that remain in signoff/pending. DRC (2,532 s), LVS, antennas, gate-level simulation, equivalence, crossings, IR drop and mutants passed at both levels.

Repair stage
------------

The repair stage (r19) took the partition's fast hold from -0.009 to +0.072 ns with one hold buffer, which the partition's new clock structure (r20) had left. On the top, the first round started from setup -1.254 ns, hold -0.080 ns, 10 slew and 6 capacitance pins, added 86 hold buffers and touched 442 nets in 8 minutes. The second round added 21 and touched 116 nets in 4.5 minutes:

.. code-block:: text

   round2_end func slow setup_ns -0.489 hold_ns 0.065
   round2_end func fast setup_ns 2.633 hold_ns 0.050
   round2_end slew_pins 1 capacitance_pins 0

The setup misses that remain end at the enables of the gatherers' cloned clock gates. The timing repair does not take clock-gate enables as endpoints (its worst endpoint in a round was ``u_host_output.capture_data[142]_reg/D`` at -0.186 ns while the enables read -0.672 ns), and the electrical repair buffers the enables' long nets with ``sg13g2_buf_1``, sized without wires because the buffers have no parasitics in that session. A third round on the second round's database of the r22 layout, with each drive-1 or drive-2 driver on a failing path over a 150 um net taken to drive 4 or 8, resized 2 drivers after the electrical repair had buffered the others again, and ended at -0.963 ns against -0.672 ns. Taking every driver over 0.6 ns of routed slew to a larger size resized 1,027 cells and kept the global router on 2,202 nets for over 17 minutes, and was stopped. Neither edit is committed. The next attempt is the one that the enables' structure asks for: a copy of each enable register beside its clone.

Own measurements
----------------

``make measure`` on the same databases, flat through both levels with the partitions' netlists and sign-off's SPEF:

.. code-block:: text

   flat func slow setup wns_ns -0.657 tns_ns -3.79 violating_endpoints 29 endpoints 103751
   flat func slow hold wns_ns 0.038 tns_ns 0.00 violating_endpoints 0 endpoints 103751
   flat func fast hold wns_ns 0.002 tns_ns 0.00 violating_endpoints 0 endpoints 103751
   flat shift slow setup wns_ns 6.934, hold 0.038; flat shift fast setup 7.892, hold 0.002
   flat slow clk skew, srams included, 0.890 ns, at most 0.80: MISSED
   flat slow largest insertion 4.746 ns, at most 5.10: met
   flat fast clk skew, srams included, 0.399 ns, at most 0.80: met
   partition slow insertion P 2.152 ns, at most 2.00: MISSED
   partition slow insertion P against the stated 2.066 ns, off by 0.086 ns, at most 0.10: met
   hold design (partition four times) hold_area_um2 79868 cell_area_um2 3460500 share_pct 2.31, under 10: met
   ir ldec_top VDD worst_pct 1.233, VSS 1.358; ir ldec_group VDD 0.643, VSS 0.365; at most 1.5: met
   FOURSTATE PASS; SCAN PASS 5 chains; SCAN PASS 25 chains; BUSY_LATENCY PASS: 5 and 5 cycles

Worst path through each port group of the partitions (flat, functional mode, slow corner, slack in ns):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup
     - Hold
   * - Link inputs
     - 2.426
     - 0.447 (0.110 at fast)
   * - ``link_busy``
     - 1.945
     - 1.822
   * - Egress to the lane slice
     - 4.085
     - 0.143
   * - North inputs
     - 4.213
     - 0.441
   * - Ring hops in, out
     - 20.780, 18.968
     - 1.460, 1.460
   * - Scan inputs, outputs
     - 0.836, 0.687
     - 0.581, 1.265

Clock report excerpt (build/measure/clock_report.txt, insertion from the ``clk`` pin in ns, min/mean/max over the registers):

.. code-block:: text

   clk                                          slow                           fast
   u_group0/clk pin                             2.152                          0.952
   u_group0 flops (6494)                        4.084/4.261/4.535              1.796/1.870/1.977
   u_group0 insertion P, flops' mean less pin   2.109                          0.917
   top flops (6298)                             3.856/4.251/4.746              1.664/1.851/2.062
   u_group0 sram clock pins (4)                 4.280/4.280/4.281              1.914/1.914/1.915
   u_block_buffer sram clock pins (16)          4.069/4.210/4.339              1.790/1.829/1.865
   earliest/latest of 32306 sinks               3.856/4.746                    1.664/2.062
   every ring flop (620)                        2.252/2.406/2.876 skew 0.623   0.992/1.074/1.262 skew 0.270

The other partitions lie within 0.05 ns of ``u_group0``. Flat hold now passes at both corners (-0.095 and -0.057 ns in r18), and no path from a partition into the top misses setup (-0.237 ns in r18): both came from the partition views that were timed without wires (r22). The flat skew is now set by the top's own sinks, from 3.856 to 4.746 ns, since the partitions' flops span 4.072 to 4.577 ns. The partition's own spread is 0.451 ns at the slow corner (0.687 ns in r18).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (d6b70fe)
     - Release (6aa9597)
   * - Partition sign-off, setup and hold (ns)
     - PASS, +0.337, +0.034
     - PASS, +0.520, +0.072
   * - Top setup, slow (ns)
     - -0.776 (7 endpoints)
     - -0.489 (12 endpoints)
   * - Top hold, worst corner (ns)
     - -0.067
     - +0.050
   * - Top slew, capacitance pins over (slow)
     - 15, 8
     - 1, 1 (SRAM pins)
   * - Link ports without a buffer of the top's own
     - 288
     - 0
   * - Clock slew at typical
     - 208.5 ps at 17 pins
     - met
   * - Flat setup, slow (ns)
     - -0.918
     - -0.657
   * - Flat hold, slow and fast (ns)
     - -0.095, -0.057
     - +0.038, +0.002
   * - Flat skew, slow (ns)
     - 1.030
     - 0.890
   * - Flat insertion, slow (ns)
     - 4.517
     - 4.746
   * - Partition P, slow (ns)
     - 2.179
     - 2.152
   * - Top cell area (um2)
     - 711,698
     - 722,389

The hand-off views of both levels were built and ``make handoff-check`` loaded the top's views in a fresh session (clock to ``host_valid`` 5.309, 3.353 and 2.253 ns at the slow, typical and fast corners). Not run on these databases: the stricter antenna deck of the closing notes.
