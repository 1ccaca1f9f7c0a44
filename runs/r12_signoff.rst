First full pass
===============

This record covers the partition's sign-off in full, the repair stage that was tried and withdrawn, the top's global routing, and the project's own measurements.

Partition sign-off
------------------

The partition was built with ``make gds-ldec_group abstract-ldec_group THREADS=6`` on a7542cc and signed off with ``signoff run signoff/ldec_group.toml -j 5 --record`` on the configuration of aef778d, which holds both resets inactive in scan shift (``constraints/shift_resets.sdc``).

.. code-block:: text

   SIGNOFF OPEN ldec_group (not signed off): 26 passed; open: antenna, electrical

.. code-block:: text

   FAIL  antenna      nets: 1 nets break an antenna rule: u_egress.capture[45] on Metal3 at _32965_/B_N
                      (ratio 322.36, at most 200.00)
   FAIL  electrical   slew/func/slow_1p08V_125C: 10 pins over; worst place9185/A 3.971 ns (at most 2.507),
                      hold12130/X 3.801 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 4 pins over; worst hold12130/X 603.5 fF (at most 300)

Both stand in signoff/pending. The previous run on the same layout without the reset hold failed recovery in scan shift by 0.356 ns (105 endpoints): with ``test_mode`` high the raw reset drives every flip-flop, and the crossing limit of 8.5 ns then bounds the whole reset tree. The tester holds both resets inactive while it shifts, so the shift mode now takes them as constants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +0.621 ns (func, slow)
   * - Hold slack, worst
     - +0.049 ns
   * - Power, ``workload`` activity
     - 22.2 mW
   * - IR drop (sign-off)
     - 0.095% VDD, 0.100% VSS
   * - Mutants
     - 26 of 30, 19 of 20 in control
   * - Coverage
     - 98.8% of lines, 97.3% of branches
   * - Gate-level runs
     - 24 of 24, from three random starts and all ones

Repair on the routed database, withdrawn
----------------------------------------

A stage after ``final`` was to repair slew and capacitance on extracted parasitics and put a diode beside the one gate that the antenna check reports, then route the touched nets again. Its detailed route first stopped on DRT-1010 (``Unsupported non-orthogonal wire`` at the block's pins and at the SRAM pins, jogs that the router itself had written). With the wires of those nets destroyed as well, the route ran, but post-processing stopped on DRT-0206 with connectivity breaks on thousands of nets that the repair had not touched. The stage was removed (8461c08), and the misses stay in signoff/pending.

Top routing
-----------

The top was placed (+0.418 ns after detailed placement), its clock tree built (r11) and global routing started, which did not converge. A short global route with ``-allow_congestion`` and three iterations gave its congestion report:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow in the bank
     - Overflow over partitions
     - Overflow in the strip
   * - Strip 120 um, channels 48 um, east column 60 um, SRAM straps 20 um apart
     - 24,056
     - 3,404
     - 1,549
   * - Strip 180 um, channels 96 um, east column 120 um, straps 40 um apart
     - 8,661
     - 582
     - 165
   * - The same, with every power-grid shape in the bank removed
     - 1,051
     - 581
     - 178
   * - The same, with the power-grid shapes over the SRAMs removed
     - 1,210
     - 586
     - 161
   * - The same, with the shapes in the channels and the east column removed
     - 8,550
     - 584
     - 167

Most of the overflow in the bank is at gcells of zero capacity, and the shapes over the SRAMs cause it. The turned SRAMs have their Metal4 supply pins in a band 47 um wide along the pin edge, and the TopMetal1 straps join them there with full via arrays (9 x 4 cuts, 2.2 x 4.42 um pads on Metal5), right where the signals reach the SRAM pins. The overflow over the partitions comes from the ``ring_clk`` tree, whose partition pins lie on the partitions' west edges at mid-height, reached only through the 40 um channels.

The via stacks over the SRAMs were then limited to two cuts square (``add_pdn_connect -max_rows 2 -max_columns 2``) and the top was built again from its floorplan (+0.418 ns after detailed placement, +0.063 ns after the tree). Its global route ran all 50 iterations and stopped on GRT-0116:

.. code-block:: text

   Metal2          204442         87623           42.86%             1 /  1 / 49
   Metal3          362606        173689           47.90%             4 /  1 / 2775
   Metal4          501986        130071           25.91%             1 /  3 / 1108
   Metal5          653447        180084           27.56%             4 /  1 / 1633
   Total          1722481        571467           33.18%            10 /  6 / 5565

5,449 of the overflows are in the bank, 4,254 of them at zero capacity, so smaller via arrays do not free the pin band. What is left to try: SRAM supply straps that end outside the pin band, or a grid over the bank that joins the SRAM pins from TopMetal2, and a ``ring_clk`` tree fed from the north ends of the channels. The overflow over the partitions comes from nets whose cells were left inside a partition's outline by global placement and pulled out by the legaliser. The top is therefore not routed, and it has no GDS and no sign-off in full. ``signoff run signoff/ldec_top.toml --early build/ldec_top/clock.odb`` passed its four checks (lock, exceptions, constrained, sdc).

Own measurements
----------------

``make measure`` with ``TOP_ODB=build/ldec_top/clock.odb TOP_PARASITICS=placement`` ran every script. The partition's figures use the routed database and sign-off's extraction of it. The top's figures use the clock-tree database and placement estimates, and are estimates only.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Figure
     - Target
   * - Partition insertion P, slow
     - 2.136 ns mean, spread 0.519 ns, 0.090 ns from the stated 2.046 ns
     - at most 2.0 ns (missed), within 0.1 ns of the stated value (met)
   * - Partition insertion P, fast
     - 0.933 ns, 0.049 ns from the stated 0.982 ns
     - within 0.1 ns (met)
   * - Partition SRAM clock pins
     - 0.319 ns after the flip-flops' mean (slow), 0.194 ns (fast)
     - at most 0.15 ns ahead (met)
   * - Partition clock pins T, slow and fast (estimate)
     - 2.416 ns spread 0.009 ns, 1.400 ns
     - at most 2.6 ns, spread 0.15 ns (met)
   * - Flat insertion, slow and fast (estimate)
     - 4.866 ns, 2.659 ns
     - at most 5.1 ns (met)
   * - Flat core-domain skew, SRAMs included (estimate)
     - 0.846 ns slow, 0.650 ns fast
     - at most 0.8 ns (missed at slow)
   * - Flat setup, ``func`` slow (estimate)
     - -1.277 ns, 15 endpoints, 10 of them from the top into a partition
     - no negative slack (missed)
   * - Flat hold, ``func`` fast (estimate)
     - -0.143 ns, 151 endpoints, 129 inside the top
     - no negative slack (missed)
   * - Flat setup and hold, ``shift`` (estimate)
     - +6.845 ns, -0.143 ns (fast)
     - no negative slack (hold missed)
   * - Hold-buffer area
     - 1.50% partition, 4.21% top before routing, 2.05% in all
     - under 10% (met)
   * - Utilization of the core less macros and halos
     - 60.0% partition, 39.1% top
     - figures only
   * - Static IR drop
     - partition 0.618% VDD, 0.598% VSS; top before routing 0.688% VDD, 0.593% VSS
     - 1.5% each (met)
   * - Busy latency
     - 5 cycles on, 5 off, at the default and at written thresholds
     - at most 6 (met)

``make scan-flush`` passed every chain: 5 in the partition (routed database) and 25 at the top (clock-tree database with the partition's routed netlist).

Mutants in CI on 13ddbfd: ``ldec_top`` 27 of 30 and 19 of 20 in control, ``ldec_group`` 26 of 30 and 19 of 20, and the top's coverage 99.1% of lines and 97.7% of branches. The survivors have no better test yet:

- ``ldec_top``: ``pages_low`` without reset (page manager), ``idle && request_sync`` inverted (register bridge), a counter clear stuck at 0 (group registers), ``aligned_lock_start`` stuck at 0 in the decoder's history gate, and ``in_frame_previous`` without reset (ring node).
- ``ldec_group``: ``idle && request_sync`` inverted (register bridge), a FIFO entry's gated clock inverted, ``decoded_byte`` without reset, and the gatherer's sequence gate enable stuck at 1.

Not run: ``make signoff`` from a clean checkout, which needs the top routed first. ``.ci/run`` passed on a clean clone of 13ddbfd in 13 min 18 s.
