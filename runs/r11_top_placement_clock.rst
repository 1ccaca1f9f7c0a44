Top placement and clock tree
============================

The top was placed again after the count path of r04 was cut and the placement settings were changed, and its clock tree was built to the plan's trunk, tap and split. The trials ran the stages of ``flow/lib`` by hand on the top's database, and the last of them with the partition views of the second pass (r10).

Placement
---------

Four changes closed placement:

- Busy control counts an allocation from the packer's allocation register, one cycle after the allocation (``rtl/ldec_block_packer.sv``). The round robin no longer feeds a path across the die.
- Global placement runs without the routability loop. The partitions and SRAMs cover most of the die, so the loop read 81% of its tiles as overflowed, inflated cells by 70% and moved the east logic from run to run.
- Placement blockages cover every macro halo and the channels between partitions. Without the routability loop the placer had put cells in the halos (DPL-0036), and the host output's entry registers in the channels, up to 3 mm from their unit.
- The link ports join the partitions without a top-level buffer. Their pins lie under the partitions, where no row is within reach, and the partition's own input buffer stands 19 um from the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement WNS (ns)
     - Detailed placement WNS (ns)
     - TNS (ns)
   * - r04, routability loop, no blockages
     - -0.40
     - -1.00
     - -1.00
   * - Registered count, same settings (platform via resistance)
     - -14.45
     - -5.40
     - -3,757
   * - Routability loop off, halo blockages
     - -3.64
     - +0.045
     - 0
   * - Channel blockages and direct link ports
     - +0.041
     - +0.255
     - 0
   * - Partition views of the second pass
     - -3.233
     - +0.041
     - 0
   * - ``make gds-ldec_top`` on ffb5fbe, views of the fourth partition pass
     - -0.438
     - +0.571
     - 0
   * - Strip of 180 um, channels of 96 um, east column of 120 um (aef778d)
     - +0.441
     - +0.418
     - 0

The second row already carried the LEF's via resistance (r10), which slowed every buffered net, and repair strung 50 ``sg13g2_buf_1`` cells in one path. The same netlist met timing once the placement settled.

Clock tree
----------

The trunk runs from the ``clk`` pin at the north-west, six ``sg13g2_buf_16`` cells 600 um apart along the north strip, to a tap above the middle of the partition row. Beside the tap, one root drives a buffer above each pair of partitions, with the two clock pins at equal distance, and a second root feeds the top's own sinks. The partition pins arrive within 15 ps of each other.

The top's own sinks were first left to the tree builder under one root. Their arrivals spread from 2.6 to 4.7 ns, and trimming the early sinks up to the latest would have put every sink above 5 ns. Three causes showed in the paths:

- A gatherer's 1,024 row registers and a host-output entry's 256 registers each sat behind one clock gate and spanned about 1 mm, and the builder's tree below such a gate zig-zagged across it.
- The sinks in the SRAM channels of the block buffer lie in strips 48 um wide and 700 um tall, and a tree rooted in the strip reaches them through long vertical runs.
- The regions near the clock pin had been fed from the trunk, so that their arrivals were 3 ns early and needed long chains of delay cells.

The tree now clones each clock gate for every 64 of its registers, in 100 um columns (67 clones), and splits the own sinks into regions by twelve columns and three rows: the strip, and the upper and lower half of the partition row, so that each region of the bank is one channel half. Each region root stands amid its sinks and is fed from the tap. The regions' latest sinks are balanced with delay cells ahead of their roots, the early sinks are trimmed to within 0.6 ns of the latest, the SRAM clock pins are held within 0.15 ns of the flip-flops' mean, and the partition pins are delayed last, to the mean of the own sinks less the partition's insertion as its final report states it.

.. code-block:: text

   clock: regions as built, mean and latest 0_0:2.888/3.005 ... 11_1:4.054/4.711 10_2:4.526/5.038 ...
   clock: partition pins 2.917 ns (2.910 to 2.925), with the partition's insertion 4.903, own sinks 4.918 ns
   clock: 309 delay cells
   slow insertion_ns 4.854 spread_ns 0.603 earliest_ns 4.526 latest_ns 5.129 sram_lead_ns 0.135
   fast insertion_ns 2.536 spread_ns 0.813 earliest_ns 2.223 latest_ns 3.035 sram_lead_ns -0.083
   stage clock worst_slack_ns -0.059 tns_ns -0.06 cells 29442 cell_area_um2 710757 utilization_pct 61.0

With the wider strip, channels and east column of aef778d (r12), the same stage gave:

.. code-block:: text

   slow insertion_ns 4.453 spread_ns 0.606 earliest_ns 4.052 latest_ns 4.658 sram_lead_ns 0.159
   fast insertion_ns 2.382 spread_ns 0.673 earliest_ns 2.035 latest_ns 2.708 sram_lead_ns 0.005
   stage clock worst_slack_ns 0.063 tns_ns 0.00 cells 28193 cell_area_um2 690247 utilization_pct 39.3

The partition pins arrive at 2.418 ns (2.410 to 2.425) with 174 delay cells, within the plan's 2.6 ns. After the repairs that follow the tree, the top's SRAM clock pins lead its flip-flops' mean by 0.159 ns, against 0.15 ns at most.

These are placement estimates. The lower half of the west bank channel sets the latest arrival, 5.04 ns, with a spread of 0.5 ns inside the region. The partition pins therefore arrive at 2.92 ns, against the plan's 2.6 ns, and the top's own sinks spread over 0.6 ns, against 0.15 ns around T + P. The flat figures after routing are in the clock report of the sign-off record.

Not done: a tree for the bank channels that reaches them from the south or the east edge, which would take about 0.5 ns off the latest arrival; and balancing at the fast corner, where the own sinks spread over 0.81 ns.
