Release run
===========

``make signoff THREADS=8 SIGNOFF_CORES=6`` ran on a clean clone of 6035433 with an empty build folder. It stopped after 25 minutes in the partition's repair stage:

.. code-block:: text

   Error: eco.tcl, 30 eco: no figures of round 2 in build/ldec_group/reports/eco.timing

The partition's first round had left no miss, so its second round was skipped, and the third looked for the second's figures. f94cb98 makes a round read the figures of the last round that ran, and changes nothing else. The second pass, ``make signoff`` again in the same clone after pulling f94cb98, redid the partition's repair stage and took both levels to the end. The commands of both passes are those of the Makefile, so the databases are what a single run of f94cb98 builds. The partition's routed database and LEF equal r23's, its Liberty views differ only in their area line (1414374.000 against 1414374.125 um2), and the top's repair stage gave the figures of r25 to the last digit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ldec_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=6.8453e+05 ... power_mw=22.571 period_ns=8.51 setup_slack_ns=0.51984 hold_slack_ns=0.071899

   PASS  slack        36 of 36 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  drc          3 of 3 items passed, 2465 s
   figures: ... cell_area_um2=7.274e+05 wire_length_um=3.5209e+06 power_mw=131.75 period_ns=8.51 setup_slack_ns=0.033702 hold_slack_ns=0.038973 ...
   SIGNOFF PASS ldec_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off. The top's repair stage ran three rounds (r25), with the first round's trim adding 18 clock buffers on the routed arrivals.

Own measurements
----------------

``make measure`` on the same databases, flat through both levels with the partitions' netlists and sign-off's SPEF, and the cells' Liberty that sign-off reads:

.. code-block:: text

   flat func slow setup wns_ns 0.034 tns_ns 0.00 violating_endpoints 0 endpoints 103769
   flat func slow hold wns_ns 0.082, flat func fast hold wns_ns 0.025
   flat shift slow setup 6.955, hold 0.082; flat shift fast setup 7.917, hold 0.025
   flat slow clk skew, srams included, 0.781 ns, at most 0.80: met
   flat slow largest insertion 4.864 ns, at most 5.10: met
   flat fast clk skew, srams included, 0.351 ns, at most 0.80: met
   partition slow insertion P 2.153 ns, at most 2.00: MISSED
   partition slow insertion P against the stated 2.066 ns, off by 0.087 ns, at most 0.10: met
   hold design (partition four times) hold_area_um2 86155 cell_area_um2 3465509 share_pct 2.49, under 10: met
   hold ldec_top share_pct 7.44, ldec_group 1.17
   ir ldec_top VDD worst_pct 1.225, VSS 1.358; ir ldec_group VDD 0.643, VSS 0.365; at most 1.5: met
   FOURSTATE PASS; SCAN PASS 5 chains; SCAN PASS 25 chains; BUSY_LATENCY PASS: 5 and 5 cycles

``make measure`` fails on the partition's insertion P alone. r24 brings it to 1.828 ns on a partition that signs off, but the release builds the partition of r23 (see r24, "Not in the release").

``make signoff`` ended with exit status 1 for that miss alone, after the hand-off views of both levels were built and ``make handoff-check`` loaded the top's views in a fresh session (manifest at commit f94cb98; clock to ``host_valid`` 5.861, 3.703 and 2.488 ns at the slow, typical and fast corners, against 5.309, 3.353 and 2.253 ns in r23, since the trim delays the top's own registers). The release took 119 minutes for the second pass. Not run on these databases: the stricter antenna deck of the closing notes.

After the release, ``scripts/measure/ir.tcl`` also reads the platform's cell Liberty, as ``load.tcl`` does since r25. ``make measure-ir`` with it on the release databases gives 1.208% on VDD and 1.333% on VSS at the top (power 335.5 mW at the typical corner, 340.2 mW with the kit's copy) and 0.642% and 0.349% in the partition, all under 1.5%, and ``make measure-selftest`` still passes. The figures above are the release's own.

Worst path through each port group of the partitions (flat, functional mode, slack in ns, slow corner with fast in brackets where it binds):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup
     - Hold
   * - Link inputs
     - 2.499
     - 0.308 (0.101)
   * - ``link_busy``
     - 2.008
     - 1.773 (0.616)
   * - Egress to the lane slice
     - 4.395
     - 0.223 (0.025)
   * - North inputs
     - 3.953
     - 0.815 (0.242)
   * - Ring hops in, out
     - 20.799, 19.004
     - 1.499 (0.440)
   * - Scan inputs, outputs
     - 0.868, 0.755
     - 0.725, 1.222

Clock report excerpt (build/measure/clock_report.txt, insertion from the ``clk`` pin in ns, min/mean/max over the registers):

.. code-block:: text

   clk                                          slow                           fast
   u_group0/clk pin                             2.162                          0.956
   u_group0 flops (6494)                        4.094/4.271/4.545              1.801/1.874/1.981
   u_group0 insertion P, flops' mean less pin   2.109                          0.918
   top flops (6298)                             4.204/4.550/4.864              1.798/1.989/2.142
   u_block_buffer sram clock pins (16)          4.415/4.489/4.626              1.930/1.959/2.001
   earliest/latest of 32306 sinks               4.083/4.864                    1.790/2.142

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (6aa9597)
     - Release (f94cb98)
   * - Partition sign-off, setup and hold (ns)
     - PASS, +0.520, +0.072
     - PASS, +0.520, +0.072
   * - Top sign-off
     - FAIL, 27 passed
     - PASS, 31 passed
   * - Top setup, slow (ns)
     - -0.489 (12 endpoints)
     - +0.034
   * - Top hold, worst corner (ns)
     - +0.050
     - +0.039
   * - Top slew, capacitance pins over (slow)
     - 1, 1
     - 0, 0
   * - Flat setup, slow (ns)
     - -0.657
     - +0.034
   * - Flat hold, slow and fast (ns)
     - +0.038, +0.002 (kit's Liberty)
     - +0.082, +0.025
   * - Flat skew, slow and fast (ns)
     - 0.890, 0.399
     - 0.781, 0.351
   * - Flat insertion, slow (ns)
     - 4.746
     - 4.864
   * - Partition P, slow (ns)
     - 2.152
     - 2.153
   * - Top hold buffers, share of its cell area
     - 6.62%
     - 7.44%
   * - Top cell area (um2)
     - 722,389
     - 727,398
