Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_CORES=6`` was run on a fresh clone of d6b70fe, beside the locked limits and with an empty build folder. It built the partition from synthesis to GDS and its hand-off views, then the top from synthesis to GDS, ran ``signoff run`` on each level in full, and then the four-state reset simulation, the scan shift through every chain and the project's own measurements. It ran to the end in 142 minutes and returned a failure, for the top's sign-off misses and the measurements that missed (flat timing, flat skew at the slow corner, the partition's insertion). The commits after d6b70fe change only documents, records, pictures and the pending list.

Partition
---------

.. code-block:: text

   SIGNOFF PASS ldec_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold (worst of both modes and three corners)
     - +0.337 ns, +0.034 ns (fast)
   * - Clock latency at sign-off, slow corner
     - 2.179 ns, against 2.087 ns stated in ``reports/final.clock``
   * - Clock skew, slow corner
     - 0.687 ns
   * - Cell area, logic cells
     - 685,243 um2, 24,854
   * - IR drop
     - 0.11%
   * - Power, ``workload`` run
     - 22.5 mW

The ``link_busy`` outputs now carry 0.4 ns of hold margin inside the partition, and the hold repair met it. The partition's hold at sign-off fell from +0.048 to +0.034 ns, at the fast corner on an internal path.

Top
---

The top's flow stages gave:

.. code-block:: text

   stage clock worst_slack_ns 0.179 tns_ns 0.00; slow insertion_ns 3.700 spread_ns 0.595 sram_lead_ns 0.129
   stage global_route_initial worst_slack_ns 0.238 tns_ns 0.00
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (-0.249 ns left, 1,909 found)
   stage global_route worst_slack_ns 0.272 tns_ns 0.00
   antenna rounds after detailed routing: 188, 10, 1, 0 nets
   stage final worst_slack_ns -0.171 tns_ns -0.51
   slow insertion_ns 3.794 spread_ns 0.579 earliest_ns 3.378 latest_ns 3.956 sram_lead_ns 0.137
   fast insertion_ns 1.786 spread_ns 0.355 earliest_ns 1.554 latest_ns 1.909 sram_lead_ns 0.027

With the clock wire estimate of r17, the routed tree's spread at the slow corner is 0.579 ns, against 1.172 ns on the platform's value, and the SRAM clock pins lead the flip-flops by 0.137 ns, within the 0.15 ns that their hold needs.

The top's sign-off passed lock, design, size, placement, structure, antenna, crossings, equiv, grid, parasitics, corners, exceptions, constrained, sdc, bench, macros, coverage, power, routing, lvs, ir, rtl, gatesim and mutants. It missed:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - electrical
     - slew 15 pins at the slow corner, worst 3.201 ns at a cloned clock gate's enable (limit 2.507 ns); capacitance 8 pins, worst 734.0 fF (limit 600 fF); the mask pins of one SRAM 0.829 ns at typical (limit 0.476 ns); 288 link ports with no buffer of the top's own
   * - slack
     - setup -0.776 ns at 7 clock-gate enables of the bank; hold -0.067 ns at the fast corner (10 endpoints, partition outputs into a lane slice) and -0.032 ns at the slow corner (an SRAM data pin); output hold -0.020 ns at two scan outputs at the fast corner
   * - clocks
     - clock slew 208.5 ps at typical at 17 ``ring_clk`` sinks (limit 150 ps)

Each stands in signoff/pending with its figure. With those rows, ``signoff run signoff/ldec_top.toml --only lock,parasitics,corners,slack,clocks,electrical`` on the same layout gives OPEN for slack, clocks and electrical. The enables belong to the clock gates that the top's clock stage clones every 64 registers, and their nets run about 1 mm through the bank's channels, where they extract well above the global router's estimate. The link ports lie under the partitions, which stand at the core's south edge, so a buffer of the top's own needs a strip of rows between them, which moves the frozen outline. The hold repair at global route stopped when it met an endpoint that it could not mend without a setup miss, and it judges the top's clock on the router's estimate, which is 0.3 to 0.6 ns later than extraction for the long feeders.

The record check had no row for the top yet. A run with ``--record`` and ``--only`` on the checks that give the main figures wrote the top's 14 figures to runs/signoff.csv afterwards, so that the next run compares them.

Own measurements
----------------

The four-state reset simulation passed, and so did the scan shift through every chain (5 in the partition, 25 at the top, the partitions' 20 traced through their netlists). ``make measure`` on the routed levels, with sign-off's extraction:

.. code-block:: text

   flat func slow setup wns_ns -0.918 tns_ns -5.51 violating_endpoints 8 endpoints 103434
   flat func slow hold wns_ns -0.095 tns_ns -0.09 violating_endpoints 1 endpoints 103434
   flat func fast hold wns_ns -0.057 tns_ns -0.95 violating_endpoints 45 endpoints 103434
   flat slow partition clock pins T_ns mean 1.874 spread 0.007
   flat slow clk skew, srams included, 1.030 ns, at most 0.80: MISSED
   flat slow largest insertion 4.517 ns, at most 5.10: met
   flat fast clk skew, srams included, 0.515 ns, at most 0.80: met
   partition slow insertion P 2.179 ns, at most 2.00: MISSED
   partition slow insertion P against the stated 2.087 ns, off by 0.092 ns, at most 0.10: met
   hold design (partition four times) hold_area_um2 84152 cell_area_um2 3452669 share_pct 2.44, under 10: met
   utilization ldec_top core_less_macros_pct 40.3 rows_pct 40.5
   ir ldec_top VDD worst_mv 13.40 average_mv 0.87 worst_pct 1.117, at most 1.5: met
   BUSY_LATENCY PASS: 5 and 5 cycles, at most 6, thresholds 6 and 3, 2 chunks a link

Flat setup misses at the same clock-gate enables as the top's sign-off, and at one path from the fourth partition into the top (-0.237 ns). Most flat hold misses lie inside the top at the fast corner (37 of 45), and eight run from the top into the partitions (-0.031 to -0.044 ns). The flat skew at the slow corner comes from the partition's own tree, whose sinks spread over 0.687 ns (1.992 to 2.679 ns), on top of the top's 0.59 ns. The top's sinks arrive from 3.488 ns and the partitions' latest at 4.517 ns.

Not done: a repair on the routed database with extracted parasitics, which would take the electrical, setup and hold rows; a ``ring_clk`` tree with a slew target of its own.
