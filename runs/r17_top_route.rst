Top routing
===========

The top's global route had ended without overflow (r14), but its repair stopped when one block-buffer clock feeder came out 4 mm long. This record covers the runs that took the top through detailed routing, the sign-off of the first routed top, and the changes that followed from it. The stages after the clock tree were run by hand with ``openroad`` at eight threads on the clock-tree database of the current RTL (the first run) or on a rebuilt one (the last).

Clock nets first
----------------

The global router gives clock nets no precedence. In the gap between the fourth partition and the bank, Metal2 and Metal4 near the north strip are nearly full with the nets between the bank's west channel and the cells in the gap, and the router sent several feeders round a partition. The guides of the clock-tree database, routed with every net together:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin box half-perimeter (um)
     - Guide length, all nets together (um)
     - Guide length, clock nets first (um)
   * - ``clock_feed_9_1_3_net``
     - 1,125
     - 4,716
     - 1,116
   * - ``clock_feed_9_2_3_net``
     - 963
     - 4,234
     - 965
   * - ``clock_feed_10_2_4_net``
     - 684
     - 1,908
     - 670
   * - ``clknet_1_0__leaf_clock_region_10_1_net``
     - 517
     - 1,735
     - 511

The global route stage now routes the clock nets alone, and then the other nets around them in an incremental pass (``clock_nets_first`` in ``flow/ldec_top/route.tcl``). The router skips a net that it was not given in its first pass, and an attempt to hide the other nets as special nets crashed the incremental pass (``addDirtyNet``), so the stage takes them out and makes them again with their pins, ports and dont-touch flags. The clock nets then route in 11 s and the rest follow with no overflow. Guide lengths are measured along the guides' long sides, so they can fall slightly under the half-perimeter. The hold repair after global route now starts at -0.285 ns (896 endpoints), against -2.085 ns (2,522 endpoints) in r14.

Antenna repair
--------------

With the antenna repair at global route, its rerouted nets went round the bank after the last electrical repair, as in the partition (r13), and five rounds stacked diodes on the host output's clock-gate enables:

.. code-block:: text

   [INFO GRT-0012] Found 224 antenna violations.
   [INFO GRT-0302] Inserted 129 jumpers for 104 nets.
   [INFO GRT-0015] Inserted 204 diodes.
   stage global_route worst_slack_ns -1.254 tns_ns -2.08

   u_packer.write_data[227]_reg/D          2.51    8.44   -5.93 (VIOLATED)
   place10620/X                            0.60    0.91   -0.31 (VIOLATED)
   wire13606/X                               8     30    -22 (VIOLATED)

A repair after the antenna repair stopped on ``EST-0104`` (inconsistent parasitics state), as it did in the partition. The top now leaves its antennas to the rounds after detailed routing (``antenna_iterations 0``), which see the real wires and leave the rest of the route in place. The first detailed route took 8 minutes and ended with no violation. Its antenna check then found 216 nets, the first round put in 383 diodes, the second found 9 nets and put in 9, and the third check found none. The route stage took 24 minutes in all.

.. code-block:: text

   stage route worst_slack_ns -0.747 tns_ns -3.51 cells 29622 cell_area_um2 709530 utilization_pct 40.4
   slow insertion_ns 4.069 spread_ns 1.172 earliest_ns 3.255 latest_ns 4.427 sram_lead_ns 0.366
   fast insertion_ns 1.892 spread_ns 0.347 earliest_ns 1.661 latest_ns 2.008 sram_lead_ns 0.146

Clock wire estimate
-------------------

The routed tree was 1.17 ns wide at the slow corner, against 0.61 ns at the clock stage. Every region of the bank was 0.3 to 0.5 ns earlier than the north strip. The top's feeders run a millimetre each, mostly on Metal4 and Metal5, and the platform's clock wire value (2.49 ohm/um) is four times Metal4's resistance (0.63 ohm/um). Mean arrival per clock region at the slow corner on the routed top:

.. list-table::
   :header-rows: 1

   * - Region
     - Extracted (ns)
     - Placement estimate, platform clock value (ns)
     - Placement estimate, Metal4 (ns)
   * - 3_0 (north strip)
     - 4.306
     - 4.537
     - 4.225
   * - 5_0 (north strip)
     - 4.324
     - 4.507
     - 4.316
   * - 9_1 (bank, upper)
     - 4.024
     - 4.595
     - 3.960
   * - 10_2 (bank, lower)
     - 3.789
     - 4.393
     - 3.754
   * - 11_1 (bank, upper)
     - 3.801
     - 4.461
     - 3.817
   * - Partition pins
     - 2.047 to 2.085
     - 2.409 to 2.424
     - 2.038 to 2.044

With Metal4's values, every one of the 14 regions was within 0.08 ns of its extracted mean and the partition pins within 0.05 ns, so the top's clock stage now estimates its clock wires that way (``set_wire_rc -clock -layer Metal4`` in ``flow/ldec_top/clock.tcl``). The partition's own tree is short and routes lower. There the platform's value was nearer (1.985 ns mean against 2.046 extracted, and 1.867 ns with Metal4), and the partition keeps it.

A second balance of the tree at global route, on the clock nets routed alone, was tried and withdrawn. The router's estimate put the regions 0.3 to 0.6 ns later than extraction, and the repair after it stopped on ``EST-0104``.

GDS
---

The SRAM supply stacks of r14 are technology vias made by the floorplan script. The DEF names them in its special wiring but does not define them, and KLayout dropped every one from the GDS with only a warning (``Invalid via name: ldec_sram_via4``). The final stage now adds their definitions to the DEF's via section, and the GDS has 3,520 of each stack.

Sign-off of the first routed top
--------------------------------

The routed top of the third run was signed off with ``signoff run signoff/ldec_top.toml -j 6`` in a separate checkout, before the partition's rebuild. Design, size, placement, structure, antenna, grid, equiv, rtl, bench, coverage, parasitics, corners, routing, power, macros, exceptions, constrained, sdc and ir passed. The misses and what followed from each:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Change
   * - crossings
     - ``rst_n`` and ``ring_rst_n`` reach the partitions' pins, which are not flip-flops
     - a crossing entry of scheme other for those pins, which the partition's own sign-off checks as reset crossings
   * - slack
     - setup -1.281 ns at a clock-gate enable in the bank, 19 endpoints
     - clock wire estimate above; 0.2 ns setup margin at global route
   * - slack
     - output hold -0.352 ns at ``link_busy``, joined straight from the partitions to the ports with no row for a delay cell
     - the partition holds ``link_busy`` 0.4 ns past its mean clock arrival (``constraints/ldec_group.sdc``)
   * - slack
     - hold -0.252 ns slow, -0.139 ns fast, partition outputs into the lane slices
     - clock wire estimate above, so that the repair at global route sees the routed skew
   * - electrical
     - slew 2.991 ns at clock-gate enables (16 pins), capacitance 746.5 fF at a buffer (12 pins), SRAM mask pins 0.713 ns at typical
     - repair margin at global route 35% (was 20%)
   * - clocks
     - port skew 0.561 ns at ``u_host_output.ready_q_reg``; clock slew 193.7 ps at typical at 26 ``ring_clk`` pins
     - none yet
   * - lvs
     - error: nothing showed the partition clean, since its sign-off was not run in that checkout
     - ``make signoff`` runs the partition first
   * - gatesim
     - every test: the byte FIFO's check fired at the first clock edge, before reset, on the partitions' RTL started from random state
     - the clocked checks of the byte FIFO, commit queue and page manager start after the first reset, as the SRAM wrapper's did

The first rebuild with these changes (without the ``link_busy`` margin) showed why that margin is needed: the hold repair at global route met ``link_busy[0]`` at -0.721 ns first, could not mend it, and stopped after 15 buffers (``RSZ-0064``), with 1,873 endpoints found. That run was stopped in detailed routing.
