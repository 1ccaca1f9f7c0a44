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

Most of the overflow in the bank is at gcells of zero capacity. The power grid's via stacks from the Metal1 rails to the TopMetal1 straps stand in the bank channels and the east column, which carry every net of the block buffer, and they take that capacity. The overflow over the partitions comes from nets whose cells were left inside a partition's outline by global placement and pulled out by the legaliser. The top is therefore not routed, and it has no GDS and no sign-off in full. ``signoff run signoff/ldec_top.toml --early build/ldec_top/clock.odb`` passed its four checks (lock, exceptions, constrained, sdc).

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

Not run: ``make signoff`` from a clean checkout, which needs the top routed first.
