Trial placement of both levels
==============================

Both levels were taken from the complete RTL through synthesis, scan replacement, floorplan, power grid and placement with ``make place-ldec_top THREADS=8`` (the partition first, then its placed abstract and timing views, then the top). Timing is at the slow corner with 5% OCV, 0.25 ns of uncertainty and ideal clocks, on placement parasitics.

Partition
---------

.. code-block:: text

   stage floorplan worst_slack_ns -235.045 tns_ns -1514159.26 cells 25203 cell_area_um2 590099 utilization_pct 52.1
   stage global_place worst_slack_ns 0.104 tns_ns 0.00 cells 28441 cell_area_um2 614216 utilization_pct 54.3
   stage detail_place worst_slack_ns 0.103 tns_ns 0.00 cells 28441 cell_area_um2 614216 utilization_pct 54.3

The partition meets 8.51 ns after placement. Its worst path is the recovery of the page manager's free list from the core reset synchroniser (4.18 ns of slack). The floorplan slack is before buffering and has no meaning.

Top
---

.. code-block:: text

   stage global_place worst_slack_ns -16.187 tns_ns -24562.78 cells 23835 cell_area_um2 552151 utilization_pct 47.6
   stage detail_place worst_slack_ns -9.954 tns_ns -18337.09 cells 23915 cell_area_um2 555415 utilization_pct 47.9

The top missed by almost 10 ns. The worst paths, from build/ldec_top/reports/detail_place.txt:

.. code-block:: text

   u_core_reset.stage2_reg -> u_host_output.next_row[4]_reg (recovery)      -8.01
   u_host_output.valid_q_reg -> host_data[2]                               -9.95
   u_host_output.address_valid_reg -> u_packer.queue_count[3]_reg          -9.76
   u_packer.free_blocks[0]_reg -> g_lane[0].u_gatherer.g_word[1].stored[19] -9.74

The RTL had no bus pipeline. Each gatherer sat near its partition's north edge, while the block packer's round-robin and block allocation reached all four of them in one cycle across 4 mm of die, and the host output and packer, at the east end, shared deep logic with them. The single reset synchroniser of the top drove the far east end in one cycle, and ``host_data`` left through several logic levels.

The fix was made in the RTL, as the plan intended: the partition buses are pipelined east along the north strip through further register slices, the gatherers, packer, block-buffer control and host output sit together at the east end with their own reset synchroniser, and ``host_data`` comes straight from flip-flops. The result is in the next record.
