Top: link strip, partition views, ties and clock leaves
=======================================================

The top's sign-off on d6b70fe (r18) left four structural misses: the link ports had no buffer of the top's own, the ring port registers and one SRAM's mask pins broke slew limits, and hold at the partition boundary failed by up to 0.067 ns. This record covers the changes for them and the partition views that the top reads. The stages were run by hand with ``openroad`` at six threads on the scan netlist of r18, and the top was timed with ``signoff run signoff/ldec_top.toml --only lock,parasitics,corners,slack,clocks,electrical`` on the routed result (commit 0af9358 with the constraint change of aff7fe9, before the clk leaf buffers below).

Link strip
----------

The partitions stood on the core's south edge, so the link pins met the partitions' own buffers 19 um inside with no row between. The die is fixed, so the core's south margin gives up 15.12 um of its 18.90 um and the north strip 3.78 um, and the partitions now stand 18.90 um above the core's edge. Below their 10 um halo that leaves two whole rows for the link ports' buffers and diodes. The block buffer stays on the core's edge: raised with the partitions, it left a 9 um strip under the bank that the power grid could not reach (``PDN-0179 Unable to repair all channels``). ``buffer_ports`` then gave all 288 link ports a buffer at placement (282 input and 316 output buffers, against 23 and 292). The north strip of 177.7 um still routed without overflow. ``check-ldec_top`` now holds the partitions to the strip and counts the rows below them.

Partition views
---------------

``flow/lib/abstract.tcl`` extracted the routed partition but never read the result back, so the timer saw no wires. The views that the top's flow and sign-off read therefore put the partition's outputs 0.7 to 1.0 ns early and its internal clock at about half of its insertion. Slow view of the partition of r18, clock to output at the smallest load:

.. list-table::
   :header-rows: 1

   * - Arc
     - Without wires (ns)
     - With the extraction read back (ns)
   * - ``clk`` to ``out_data[12]``, rise
     - 1.553
     - 2.292
   * - ``clk`` to ``out_valid``, rise
     - 1.498
     - 2.493

The top's hold misses at the partition boundary (-0.067 ns at the fast corner into the lane slice, -0.020 ns at two ``scan_out``) came from these views and are gone with the corrected ones. Flat timing had never shown them.

SRAM ties
---------

The mask pins ``A_BM[13:11]`` of ``g_bank[5]`` hung on a 1 mm net behind ``wire13177`` (``sg13g2_buf_8``), 0.829 ns of slew at typical against 0.476 ns. Placement shares tie cells in groups of eight by place, and this group held register resets as well. Repair at placement buffered its long net, and ``split_sram_ties`` in the clock stage, which looked only for a tie cell driving the net itself, passed the pins by. It now follows a net back through buffers to its tie, gives each SRAM pin its own tie beside it and removes buffers left without loads. The three pins are now tied from 30 to 40 um away, and the slew items at typical and fast pass.

Clock leaves
------------

The tree builder hung the ring port registers at the west edge on leaves amid the ring registers of the north strip, up to 1.3 mm away, and their clock pins saw 208.5 ps at typical against 150 ps. Loads more than 150 um from their ``ring_clk`` leaf now get a buffer of their own amid each group of up to eight (38 buffers), and no ``ring_clk`` pin was over in the run above. That run then showed 13 ``clk`` pins of the host output's entries at up to 270.7 ps, 1.0 to 1.4 mm from their leaf behind their gate. The same rule at 150 um in ``clk``'s tree, below the clock gates too, took 458 buffers and raised the top's mean insertion at the clock stage from 3.996 to 4.360 ns. At 600 um it takes 66 buffers and 4.259 ns. That is the setting in 67ffa55, which the release run checks.

Feeder detour
-------------

With the partitions raised, the global router sent the feeder of region 9_1 from the north strip west to the channel between the third and fourth partitions, along the link strip and back north through the gap: 4,522 um of guides for a 898 um pin box and 3.52 ns on that net at the slow corner. The region's last feeder stood 437 um west of its root, so the net turned a corner into the gap. The feeders now run along the strip until they stand straight north of their root, and the next run had no clock net routed more than 1 mm beyond its pin box.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r18 (d6b70fe)
     - This run
   * - Link ports without a buffer of the top's own
     - 288
     - 0
   * - Output hold, fast corner
     - -0.020 ns
     - met
   * - Hold, fast corner
     - -0.067 ns (10 endpoints)
     - -0.060 ns (3 endpoints, an SRAM data pin)
   * - Hold, slow corner
     - -0.032 ns
     - -0.179 ns (1 endpoint, ``g_bank[5]/A_DIN[5]``)
   * - Clock slew at typical
     - 208.5 ps, 17 ``ring_clk`` pins
     - 270.7 ps, 13 ``clk`` pins of the host output
   * - SRAM mask pin slew at typical
     - 0.829 ns
     - met
   * - Setup, slow corner
     - -0.776 ns (7 endpoints)
     - -0.729 ns (115 endpoints, clock-gate enables of the gatherers)
   * - Slew and capacitance pins over, slow corner
     - 15 and 8
     - 9 and 11

The setup, hold, slew and capacitance misses that remain are on the long routed nets of the bank, which the repair at global route judges on its own wire estimate. They are left to the repair stage on the routed database (r19), which the release run includes. Not run here: DRC, LVS, antennas and the other sign-off checks, and flat timing.
