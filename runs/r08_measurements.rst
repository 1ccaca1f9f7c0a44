Own measurements
================

The specification's targets that sign-off does not judge are measured by scripts in ``scripts/measure``, which ``scripts/measure.mk`` runs. Each prints its figures, writes them to ``build/measure``, exits non-zero when a target is missed, and fails when it cannot run (a missing or empty file, a report without its figures, a parasitics or constraints reader warning, a tool error or a time-out).

.. list-table::
   :header-rows: 1

   * - Target
     - Command
     - Tool
     - Bar
   * - Flat setup and hold, ``func`` and ``shift``, slow and fast
     - ``make measure-flat``
     - OpenSTA, one corner a session
     - no negative slack
   * - Clock insertion and skew, flat and in the partition alone
     - ``make measure-clocks``
     - OpenSTA
     - flat skew at most 0.8 ns and insertion at most 5.1 ns; partition P at most 2.0 ns (slow), within 0.1 ns of the stated P, SRAM clock lead at most 0.15 ns
   * - Hold-buffer area
     - ``make measure-hold``
     - OpenROAD database
     - under 10% of standard-cell area per level and for the design
   * - Utilization
     - ``make measure-util``
     - OpenROAD database
     - figures only
   * - Static IR drop, VDD and VSS
     - ``make measure-ir``
     - OpenROAD ``analyze_power_grid``
     - 1.5% of 1.2 V per level
   * - Busy latency
     - ``make measure-busy``
     - Icarus, ``tests/busy_latency.sv``
     - six cycles

``make measure`` runs all six and fails afterwards if any failed. ``make measure-selftest`` runs each script on a bad input. The inputs are make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``GROUP_ODB``, ``TOP_ODB``
     - ``build/ldec_group/final.odb``, ``build/ldec_top/final.odb``
   * - ``GROUP_SIGNOFF``, ``TOP_SIGNOFF``
     - ``build/signoff/ldec_group``, ``build/signoff/ldec_top`` (their ``parasitics/CORNER.spef``)
   * - ``TOP_PARASITICS``
     - ``extracted``; ``placement`` estimates the top's parasitics from ``TOP_ODB`` and says so in every figure
   * - ``GROUP_LIB``
     - ``build/ldec_group/ldec_group_typ.lib``, read only to link the top for its power
   * - ``GROUP_CLOCK_FIGURES``
     - ``build/ldec_group/reports/final.clock``, the partition insertion that the top's tree is balanced to
   * - ``MEASURE_THREADS``, ``MEASURE_TIMEOUT``
     - 4 threads, 3600 s a session

Method
------

Netlists are written from both databases without fill and decap cells. The partition's netlist is read once and linked under the four instances, and the partition's parasitics are read for each of them with ``read_spef -path``. The top's constraints are read in the mode that ``SIGNOFF_MODE`` names, every clock is propagated, and the parasitics are read again after the constraints, because a load that is set after the parasitics is timed wrongly until they are read again. A net that keeps a port's name without reaching the port is renamed in the written netlist, since the Verilog writer would join it to the port. A session then counts the drivers without parasitics, ignoring drivers without loads such as the unused SRAM ``A_DOUT`` pins, and stops if there is one.

OpenSTA keeps a net that crosses a partition pin as two networks, the top's part and the partition's part, and times the driver with only one of them. The first flat session, on the placed top, found 756 drivers partly annotated. The partition's output buffer ``u_group0/output10400`` drove 5.7 fF with no wire delay. With the top's wire it drives 136 fF, and the wire to ``g_lane[0].u_slice.skid_data[0]_reg`` adds 0.115 ns. ``stitch_spef.py`` now joins each such net into one network under its top-level name, which is where OpenSTA looks for the network of a driver at any depth. Coupling capacitance goes to ground, as the reader does by default. The joined nets (731 on the placed top) are read last, and every driver is then annotated.

The clock arrival at a sink is the mean of its early and late arrival, as in the port budgets. Sinks are the flip-flops that ``clk`` reaches, clock gates excluded, and the SRAM clock pins. T is read at the first cells behind each partition's clock pin, and P in place is the mean arrival at that partition's flip-flops less T. The SRAM lead is the mean arrival at the flip-flops less the earliest SRAM clock pin.

Hold buffers are the cells whose instance name begins with ``hold``. Standard-cell area counts every cell except macros, fill and decap cells. Utilization divides it by the core less the macros and their halos (the level's ``sram_halo``, clipped to the core), and by the area of the rows.

The drop is computed at the typical corner, whose 1.2 V is the reference of the limit, on sign-off's typical parasitics, with OpenSTA's default switching activity. The sources are the level's supply pins, which are the TopMetal1 stripes of the partition and the TopMetal2 stripes of the top. At the top each partition instance draws the power that the partition's own analysis found. The drops of the two levels add, so each level is held to 1.5%.

The busy testbench drives the same stream on all 24 links, one symbol a cycle. It sends idles until the links lock and then 200-byte chunks with a good CRC. ``host_ready`` is held low until ``link_busy`` is high on every link, and the sources then finish their chunk and send idles. The count of blocks in use is probed in ``u_busy_control`` and sampled between clock edges. The test fails if ``link_busy`` rises before the count reaches ``BUSY_ON`` or falls before it drops below ``BUSY_OFF``. It runs with the reset thresholds and again with 6 and 3 written to ``BUSY_THRESHOLD`` over the ring.

Results
-------

The partition's routed database (684,782 um2 of cells, 581 hold cells) was measured with sign-off's extraction of that database. The top is not routed, so it was measured on its trial placement with ``TOP_PARASITICS=placement``. That database has no clock tree, and ``clk`` drives every top sink and the four partition pins through one net. The flat timing and clock figures therefore show that the scripts run through both levels, and are no result.

.. code-block:: text

   make measure TOP_ODB=build/ldec_top/detail_place.odb TOP_PARASITICS=placement

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bar
   * - Partition P, slow
     - 2.067 ns (stated 1.986 ns), spread 0.583 ns
     - at most 2.0 ns, missed; within 0.1 ns of the stated, met
   * - Partition P, fast
     - 0.862 ns (stated 0.902 ns), spread 0.270 ns
     - within 0.1 ns of the stated, met
   * - Partition SRAM clock lead, slow and fast
     - -0.280 ns and -0.133 ns (the SRAMs are later)
     - at most 0.15 ns, met
   * - Hold-buffer area, partition
     - 9,471 um2 of 684,782 um2, 1.38%
     - under 10%, met
   * - Hold-buffer area, design (placed top without hold repair)
     - 37,885 um2 of 3,305,222 um2, 1.15%
     - under 10%, met
   * - Utilization, partition
     - 59.9% of the core less macros and halos, 60.2% of the rows
     - 
   * - Utilization, placed top
     - 48.4% and 48.8%
     - 
   * - IR drop, partition, VDD and VSS
     - 6.54 mV (0.545%) and 5.03 mV (0.419%), 66.3 mW
     - at most 1.5%, met
   * - IR drop, placed top, VDD and VSS
     - 21.90 mV (1.825%) and 57.00 mV (4.750%)
     - at most 1.5%, missed on a database without a tree
   * - Busy latency, thresholds 12 and 10
     - 5 cycles on, 5 cycles off
     - six cycles, met
   * - Busy latency, thresholds 6 and 3 written over the ring
     - 5 cycles on, 5 cycles off
     - six cycles, met
   * - Flat timing, placed top, ``func`` slow
     - setup -42.148 ns, hold -56.299 ns
     - not a result
   * - Flat clock, placed top, slow
     - skew 43.460 ns, insertion 45.851 ns
     - not a result

The partition's insertion at the slow corner misses 2.0 ns by 0.067 ns, although the flow's own figure, 1.986 ns, meets it. The busy path has five registers, as the plan states, and the first and the last link change in the same cycle. The top's VSS drop has its worst point at the south-east corner between the block-buffer SRAMs (x 5,210 to 5,226 um, y 19 to 57 um), and its average drop is four times that of VDD. It did not change when the partitions' power was set to zero, which suggests that their current enters the top's grid right at its supply stripes. The VSS connection of that corner should be checked on the routed top.

A full ``make measure`` took 15 minutes on four threads, most of it in the six OpenSTA sessions of about two minutes each.

Failure demonstrations
----------------------

``make measure-selftest`` gives each script a bad input and passes only if each fails for the reason expected. It took 50 seconds.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Failure
   * - ``export.tcl``
     - no database
     - ``[ERROR ORD-0007]  does not exist.``
   * - ``flat_timing.tcl``
     - the partition's slow parasitics cut at half their lines
     - ``the file is cut short``
   * - ``clocks.tcl``, flat
     - a partition netlist that holds no ``ldec_group``
     - ``module ldec_group not found for instance u_group0``
   * - ``clocks.tcl``, partition
     - a stated slow insertion of 9.0 ns
     - ``off by 6.933 ns, at most 0.10: MISSED``
   * - ``hold.tcl``
     - an empty top database path
     - ``database '' is missing``
   * - ``util.tcl``
     - the partition's database given as the top
     - ``does not hold ldec_top``
   * - ``ir.tcl``
     - the partition's typical parasitics cut at half their lines
     - ``typ_1p20V_25C.spef: STA-1670``
   * - ``busy_latency.sv``
     - ``BUSY_ON`` of 17, above the 16 blocks
     - ``link_busy is fc0000 before the blocks in use reach 17``
   * - ``busy_latency.sv``
     - a bar of four cycles
     - ``5 and 5 cycles, at most 4``

The parasitics of an earlier partition layout, read against a later netlist, were refused with 338,299 reader warnings, 640 loaded drivers without parasitics and 30,882 partly annotated. The placed top misses the flat, clock and drop bars, and each script then exits with 1 after its figures.

Not covered
-----------

The routed top has not been measured, and no flat timing or clock figure stands until it is. Setup and hold are not run at the typical corner. The drop uses default switching activity rather than the testbench's, and the top's figure excludes the drop inside the partitions, which the partition's own figure covers. Hold buffers are found by name, so a delay cell that another command inserts under another name is not counted. The busy test runs on the RTL only and exercises the top's threshold path; the partitions' own page threshold is not measured.
