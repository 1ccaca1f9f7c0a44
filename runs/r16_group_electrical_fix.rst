Partition SRAM channel
======================

The partition's two SRAMs stand at the north-west corner with their pins facing a shared channel, which opens only to the east, since the pair lies against the west edge of the core. Every net between the SRAM pins and the rest of the partition must enter the channel there or come in from the die's 15 um margins. On f1a7021 the channel was 48 um wide, and sign-off missed slew at 10 pins and capacitance at 4 (r13).

Cause
-----

On the global-route database of f1a7021, 169 nets join a pin or cell in the channel to one outside it. The router's congestion map for the gcells at the channel's east end (x = 712 um), between the two SRAMs, gives a usage of 97 of 103 tracks on Metal3 and 85 of 103 on Metal5. The first route needed 46 of its 50 extra iterations to remove overflow, and did so by sending nets round the pair. The guides of 11 nets ran east of the pair and also through the west margin, ``net12121`` (from ``hold12130`` to ``place9185``) among them.

The write-data and write-address registers of ``u_stitch`` are placed south of the lower SRAM (y = 780 to 960 um), so each of their nets must turn into the channel at one of its ends. With the east end full, the antenna repair at global route, which runs after the last electrical repair, routed its nets again round the pair. The repair's own report had listed no pin over a limit, and the stage's last report showed three:

.. code-block:: text

   wire12257/A                             2.51    3.21   -0.70 (VIOLATED)
   place9185/A                             2.51    3.07   -0.56 (VIOLATED)
   hold12130/X                             0.30    0.41   -0.11 (VIOLATED)

Moving the registers alone would not help, because every write bit must still cross into the channel, on one side of its register or the other. The detour follows from the width of that end.

Fix
---

The channel is now 84 um wide (``sram_channel`` in ``flow/ldec_group/setup.tcl``). The upper SRAM keeps its place at the north edge, and the lower one is placed 36 um further south. A placement blockage covers the middle 36 um of the channel across the SRAM width, so the added width is kept for routing. Cells can still use 18 um of rows beside each SRAM's pins, as in the 48 um channel. The ring pins were placed 40 um below the lower SRAM's halo. They are now set from the upper SRAM, so that they keep their height. The die, the core and every pin are unchanged. The channel's rows do not count in the keep-out, and the row area is the same.

The flow was run from synthesis with ``make gds-ldec_group THREADS=6`` and ``make abstract-ldec_group`` on bcbf889, and the layout was signed off with ``signoff run signoff/ldec_group.toml -j 6 --out build/signoff/ldec_group``. The write registers are again placed south of the lower SRAM. Their nets now enter at the channel's east end, or at its west end from below for pins in the west half. The first global route needed 15 extra iterations. No net's guides run both east of the pair and through the west margin, and the stage's last report lists no pin over a slew or capacitance limit. The route stage's first detailed route left 5 antenna nets, and one round of diodes cleared them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f1a7021 (r13)
     - bcbf889
   * - SRAM channel
     - 48 um
     - 84 um, middle 36 um without cells
   * - Extra global-route iterations to remove overflow
     - 46
     - 15
   * - Nets routed round the pair (guides)
     - 11
     - 0
   * - Track usage at the channel's east end, Metal3 and Metal5
     - 97 and 85 of 103 each
     - 162 and 106 of 188 each
   * - Pins over a limit after the antenna repair at global route
     - 3
     - 0
   * - Worst slew, slow corner (limit 2.507 ns)
     - 10 pins over, ``place9185/A`` 3.971 ns
     - none over, ``u_stitch.u_queue.g_entry[59].u_gate.u_cell/GATE`` 2.484 ns
   * - Worst capacitance (limit 300 fF)
     - 4 pins over, ``hold12130/X`` 603.5 fF
     - none over, ``u_egress.read_address[3]_reg/Q`` 287.2 fF
   * - Setup, hold at sign-off (ns)
     - +0.621, +0.049
     - +0.359, +0.048
   * - Partition insertion, stated (slow, fast)
     - 2.046 ns, 0.982 ns
     - 2.061 ns, 0.964 ns
   * - Partition insertion measured at sign-off, slow
     - 2.137 ns
     - 2.151 ns
   * - Cell area
     - 685,381 um2
     - 683,965 um2
   * - DRC, LVS, antenna
     - clean
     - clean
   * - ``ldec_group.lef`` against f1a7021's
     - 
     - identical

The second sign-off, with the pending rows removed and ``--record`` added to the command, gave:

.. code-block:: text

   SIGNOFF PASS ldec_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

It ran in a separate checkout, where the lock check does not apply.

Remaining margins
-----------------

The worst setup path and the worst slew now share one net. ``_26364_`` (``sg13g2_nor2_1``) at the channel's east end, at (709, 1172), drives the enable of the clock gate of queue entry 59 at (848, 822), and takes 1.99 ns at a slew of 2.48 ns:

.. code-block:: text

     1  196.4083    2.4809    1.9862    8.7399 ^ _26364_/Y (sg13g2_nor2_1)
                    2.4841    0.0774    8.8174 ^ u_stitch.u_queue.g_entry[59].u_gate.u_cell/GATE (sg13g2_slgcp_1)

At global route this net was estimated at 120 fF, and ``pb_read_address[3]`` (the worst capacitance, from a register south of the lower SRAM to the channel) at 150 fF. Extraction gives 63% and 91% more, and both nets stay under the repair's 40% margin at global route. They pass, but with 23 ps of slew and 12.8 fF of capacitance to spare.

A margin of 50% at global route was tried on the same clock-tree database (``repair_margin`` in ``flow/ldec_group/route.tcl``). The repair put in 85 buffers instead of 61, and the sign-off run, stopped once its timing checks had finished, gave:

.. code-block:: text

   place9175/X                           300.000000  319.991211  -19.991198 (VIOLATED)

Setup slack was +0.347 ns. The margin stays at 40%. A repair step that works from the final route has still not been tried.

Not run
-------

``scripts/check_flow.tcl`` and ``scripts/check_floorplan.tcl`` pass on the placed partition (0 failures each, the channel measured at 84 um). The early sign-off, the project's own measurement scripts and CI were not run. The top was not built again on the new views. The LEF is identical, and the Liberty views follow the new timing. The first sign-off of this layout failed only on the two pending rows that no longer had a miss under them, and on the record, where setup slack had moved from 0.621 ns to 0.359 ns. The rows were then removed, and the second run wrote the record again.
