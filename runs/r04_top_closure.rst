Top placement closure
=====================

The top was placed again with ``make place-ldec_top THREADS=8`` from the bus-pipeline RTL of the previous record, to close the two endpoints left there. The scan order was changed and kept. A placement region for the east logic and a registered allocation count were tried and did not land. Timing is at the slow corner with 5% OCV, 0.25 ns of setup uncertainty and ideal clocks, on placement parasitics.

Diagnosis
---------

The count path of the previous run crosses the die. The packer's allocation register sat at x = 2,203 um, the blocks-in-use register at x = 53 um beside the register node, and the path ran east to x = 3,067 um and back:

.. code-block:: text

   u_packer.allocated_q_reg                 2202.7 1383.5   sg13g2_sdfrbpq_1
   _09047_                                  3067.2 1542.2   sg13g2_nand3_1
   _16319_                                    68.2 1141.6   sg13g2_nand2_1
   u_busy_control.blocks_in_use[3]_reg        52.8 1179.4   sg13g2_sdfrbpq_2

The whole east end of the configuration and status hops (``east_busy_on``, ``east_busy_off``, ``status_hop``, the busy count) had collapsed onto the top registers at the west edge, so the hops did no work. The east logic spread along the strip: the packer from x = 1,005 to 5,028 um (10% and 90% of its registers), the gatherers from about 2,500 to 5,100 um, and the lane slices bunched near their own partitions instead of spacing out eastwards. Nothing holds the east end of the pipeline in place, so the placer pulls it towards the middle.

Global placement is unsteady on this die. Its congestion estimate counts 81% of the tiles as overflowed, since the partitions and SRAMs take most of the area, and a small netlist change can switch the routability loop from no inflation to 71%.

Chain 0 started at the south end of the block buffer, because the stitching serpentine begins at the bottom of the die, where only the bank channels hold top flops. The name-ordered serpentine on the previous placement made 479 mm of chains with 259 hops longer than 500 um.

Scan order
----------

Each top chain now leaves its ``scan_in`` pin, runs east and comes back to the west end. For each clock the flops are cut into two lanes a chain: by depth below the core's top in the north strip, and by x east of the last partition. A chain runs out along its first lane and back along its second in 20 um steps. The last lane collects the flops west of the partitions, down one half of that room and up the other. The order is the top's own ``scan_path_key`` in ``flow/ldec_top/setup.tcl``, which ``flow/lib/scan.tcl`` uses when a level defines it. Ties share by the same order. The partition keeps its serpentine. Its floorplan and global placement were rerun because ``scan.tcl`` changed, and they gave the same database.

.. code-block:: text

   stage global_place worst_slack_ns -0.401 tns_ns -0.42 cells 23247 cell_area_um2 565864 utilization_pct 48.8
   stage detail_place worst_slack_ns -1.000 tns_ns -1.00 cells 23258 cell_area_um2 566095 utilization_pct 48.8
   u_packer.allocated_q_reg -> u_busy_control.blocks_in_use[3]_reg   -1.00
   u_host_output.block_active_reg -> u_host_output.address_row[1]_reg 0.03

Global placement is the same as before, since the chains are restitched after it. The scan input paths now pass, and the count path is the only failing endpoint. Repair left it 0.15 ns worse than in the previous run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - First flop (um)
     - Last flop (um)
     - Length (mm)
     - Hops over 500 um
   * - 0
     - 1,574
     - 82, 1614
     - 83, 1584
     - 29
     - 0
   * - 1
     - 1,575
     - 88, 1588
     - 92, 1557
     - 33
     - 1
   * - 2
     - 1,574
     - 84, 1554
     - 84, 1520
     - 37
     - 11
   * - 3
     - 1,575
     - 93, 1523
     - 42, 1610
     - 59
     - 12
   * - 4 (``ring_clk``)
     - 144
     - 53, 960
     - 27, 1395
     - 5
     - 1

The ``scan_in`` pins lie at x = 219 to 425 um and the ``scan_out`` pins at x = 1,506 to 1,712 um, so each chain ends about 1.5 mm from its output. Moving the top's ``scan_out`` pins next to their inputs was tried and withdrawn. It changed the input of global placement, which then fell to -6.39 ns (TNS -862) and left detailed placement at -0.90 ns (TNS -9.9) on the host output. The remaining long hops are where a lane edge cuts a bank channel, and the top flops in the channels between partitions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS before (ns)
     - TNS before (ns)
     - WNS after (ns)
     - TNS after (ns)
   * - global placement
     - -1.07
     - -5.04
     - -0.40
     - -0.42
   * - detailed placement
     - -0.85
     - -0.98
     - -1.00
     - -1.00

The target of -0.43 ns is not met. Because the count path crosses the die, it needs the region below before any change to the netlist can hold.

What failed
-----------

East region. OpenROAD's global placer takes a region by its outline only. Inside it, fixed macros count only when they belong to the region's group, and halos count only when placement blockages cover them. Each of the trials below ran global placement with the stage's own settings on the floorplan database, in a session outside the flow:

.. list-table::
   :header-rows: 1

   * - Region
     - Result
   * - East end of the core and the strip above group 3, as six row rectangles, with the east cells and the cells that feed only them (14,113 cells, 361,180 um2)
     - The region was read as its 3.54 mm2 outline with no fixed instance. Wirelength grew from 2.5e6 to 1.2e7 by iteration 810, and the run was stopped.
   * - The same outline with the eight SRAMs and group 3 in the group
     - Converged with +0.39 ns before repair and -0.41 ns after it, and 32% less wirelength than the previous run. Detailed placement stopped with DPL-0017 on ``u_host_output.capture_data[98]_reg``. The placer had taken the halos and the 20 um gap between the middle SRAM columns for free rows, and overfilled the bank channels.
   * - The same, with the group 3 lane slice added
     - -44.8 ns after global placement, -14.8 ns after repair, and DPL-0017 on ``u_host_output.capture_data[224]_reg``.
   * - A 462 x 200 um rectangle above the bank at the host edge, free of macros and halos, for the packer, the busy count and the east hop registers (2,157 cells, 46,115 um2)
     - The placer crashed twice in its first timing-driven repair: ``[CRITICAL RSZ-2008] buffering pin _16178_/X: wire step options empty``.
   * - The outline with SRAMs and group 3, and placement blockages over every macro halo
     - The region then had 4,541 dummy cells over the unusable sites. The placer crashed twice with RSZ-2008 on ``_16750_/Y``.

Registered allocation. The packer sent each allocation to the count from its ``allocated_q`` register, so that the round robin and the count never share a cycle, and ``link_busy`` follows an allocation in six cycles. All sixteen bench items passed (``signoff run signoff/ldec_top.toml --only design,bench -j 4``, twelve runs, 2,820 MB/s), and ``scripts/fourstate.sh`` printed FOURSTATE PASS. Placement failed as it did in the previous record:

.. code-block:: text

   stage global_place worst_slack_ns -10.587 tns_ns -1429.76 cells 23883 cell_area_um2 580846 utilization_pct 50.1
   [INFO GPL-1012] Total routability artificial inflation: 408406.13 (+70.67%)
   u_host_output.valid_q_reg -> u_host_output.host_data[31]_reg      -10.59
   [ERROR DPL-0036] Detailed placement failed.   (u_host_output.g_entry[0].stored_data[29]_reg)

With the moved ``scan_out`` pins as well, it placed at -3.37 ns after global placement and -2.03 ns (TNS -11.0) after detailed placement, with ``u_host_output.offer_q_reg`` to ``host_data`` failing. The change was withdrawn, and the placement above was rebuilt from the committed RTL with the same figures.

Not checked or still open:

- ``scan_en`` is not buffered. ``buffer_ports`` skips an input under case analysis, so 6,522 SCE pins of the top fail the slew limit (1,906 ns at worst), and 7,003 of the partition (105 ns).
- Synthesis keeps one ``busy_repeat`` and one ``group_busy`` register for all four partitions.
- The routability estimate of global placement overflows on the macro area. A setting for the top alone needs a change to the placement stage that both levels run, which would rebuild the partition.
