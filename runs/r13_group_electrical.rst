Partition antenna, slew and capacitance
=======================================

The partition's sign-off on a7542cc (r12) left one antenna net and slew and capacitance misses at a few cells that drive into the SRAM channel. Each miss was traced on the routed database and its logs. The route stage and those after it were built again with ``make gds-ldec_group THREADS=6`` from the global-route database of a7542cc, and the result (f1a7021) was signed off with ``signoff run signoff/ldec_group.toml -j 6``.

Antenna net
-----------

The route stage's own check does report the net. After its single round of repair, ``route.log`` ends with the same result as sign-off, and ``reports/route_antennas.txt`` gives the same pin and ratio (322.36 on Metal3 at ``_32965_/B_N``):

.. code-block:: text

   [INFO ANT-0002] Found 8 net violations.
   [INFO GRT-0015] Inserted 21 diodes.
   ...
   [INFO ANT-0002] Found 1 net violations.

The first detailed route left eight nets over the limit. Their diodes were placed and the router ran again, and in that pass ``u_egress.capture[45]`` was routed with 400 um of Metal3 between its register at (246, 1213) and the ``sg13g2_nor2b_1`` at (660, 1221), both in the SRAM channel. The stage then wrote its report and went on. The repair now repeats, up to three rounds, while ``check_antennas`` reports a net. On the same global-route database the second round put in one diode and left no violation, and the flow's check and sign-off's agree.

Slew and capacitance
--------------------

Every pin over its limit lies on a net that must go round the SRAM pair. The page buffer's write-data and write-address registers of ``u_stitch`` are placed south of the lower SRAM (y = 930 to 960 um), while both SRAMs have their pins in the channel between them, which opens only to the east:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pin box (um)
     - Routed (um)
     - Metal5 (um)
   * - ``net12121``
     - ``hold12130`` (``sg13g2_dlygate4sd3_1``)
     - 141 x 246
     - 2,975
     - 1,367
   * - ``net12099``
     - ``hold12108`` (``sg13g2_dlygate4sd3_1``)
     - 84 x 276
     - 2,746
     - 1,085
   * - ``net12097``
     - ``hold12106`` (``sg13g2_dlygate4sd3_1``)
     - 165 x 272
     - 2,137
     - 441
   * - ``net9179``
     - ``place9182`` (``sg13g2_buf_1``)
     - 309 x 261
     - 1,315
     - 884
   * - ``_00157_``
     - ``_33901_`` (``sg13g2_a21oi_1``)
     - 35 x 465
     - 1,162
     - 530

``net12121`` (``u_stitch.pb_write_data[22]`` through ``hold12130`` to ``place9185`` and ``A_DIN[22]``) runs east to x = 1001 um, north beside the SRAMs, west along the die's north margin above the upper SRAM, down the west margin, and into the channel from its west end. The guides in ``global_route.odb`` follow the same path, so the detour is the global router's and not the detailed router's.

The electrical repair at global route runs before the antenna repair. Its report (``global_route_repaired``) lists no pin over any limit. The antenna repair then put in 13 jumpers and 62 diodes, two of them (``ANTENNA_51``, ``ANTENNA_52``) on these nets, and routed its nets again, and the stage's last report shows the misses already:

.. code-block:: text

   wire12257/A                             2.51    3.21   -0.70 (VIOLATED)
   place9185/A                             2.51    3.07   -0.56 (VIOLATED)
   hold12130/X                             0.30    0.41   -0.11 (VIOLATED)

On the same path, extraction gives about 45% more capacitance per unit length than the global-route estimate (0.41 pF against 0.60 pF for ``hold12130/X``). The 40% margin covers that only where the repair sees the final route.

Electrical repair after the antenna repair, not landed
------------------------------------------------------

The fix tried was to run ``repair_design`` with its margin once more after ``repair_antennas``. Every arrangement stopped on ``[ERROR EST-0104] inconsistent parasitics state``:

.. list-table::
   :header-rows: 1

   * - Order after the antenna repair
     - Stopped at
   * - ``estimate_parasitics``, then the repair (the repair after hold insertion moved behind the antennas)
     - ``estimate_parasitics``
   * - fill and ``global_connect``, then ``estimate_parasitics``
     - ``estimate_parasitics``
   * - ``check_antennas``, then ``estimate_parasitics``
     - ``estimate_parasitics``
   * - the previous order (repair, antennas, ``check_antennas``, fill, estimate), then fill out and the repair
     - ``repair_design``
   * - the same, with an incremental global route first and the repair inside a second one
     - ``repair_design``

A session that ran only the global route, the antenna repair and the estimate (no earlier repair, and no jumpers) did not stop, so the state comes from the repairs ahead of the antenna repair together with its jumpers. The change was withdrawn, and the slew and capacitance rows stay in signoff/pending. Ways still open are a separate session for the last repair, read from the written global-route database, and keeping the write registers out from under the lower SRAM, which removes the detour itself.

Results
-------

The full sign-off of f1a7021 passed DRC, LVS, slack, clocks, gatesim and mutants, and ended as below only because the antenna row was still listed in signoff/pending with nothing under it:

.. code-block:: text

   SIGNOFF FAIL ldec_group (not signed off): 26 passed; failed: antenna; open: electrical

With the row removed, ``signoff run signoff/ldec_group.toml --only antenna,electrical`` passed antenna and left electrical open.

.. list-table::
   :header-rows: 1

   * - Figure
     - a7542cc (r12)
     - This run
   * - Antenna
     - 1 net, ratio 322.36 (limit 200)
     - none
   * - Worst slew, slow corner (limit 2.507 ns)
     - 10 pins, place9185/A 3.971 ns
     - unchanged, 10 pins, place9185/A 3.971 ns
   * - Worst capacitance (limit 300 fF)
     - 4 pins, hold12130/X 603.5 fF
     - unchanged, 4 pins, hold12130/X 603.5 fF
   * - Setup, hold at sign-off (ns)
     - +0.621, +0.049
     - +0.621, +0.049
   * - DRC, LVS
     - clean
     - clean
   * - Partition insertion, stated (slow, fast)
     - 2.046 ns, 0.982 ns
     - 2.046 ns, 0.982 ns
   * - Sign-off
     - OPEN, 26 passed, open: antenna, electrical
     - antenna passed, electrical open

A full ``signoff run signoff/ldec_group.toml -j 5`` on the same layout, with the antenna row removed from signoff/pending, gave:

.. code-block:: text

   SIGNOFF OPEN ldec_group (not signed off): 27 passed; open: electrical

That run was made in a separate checkout, where the lock check does not apply, so it reads "not applicable: lock".

Global route over the SRAMs
---------------------------

The detour comes from the global router, which blocks Metal5 over the SRAMs because of their Metal4 obstructions (runs/r14_top_global_route.rst). A trial with the SRAMs counted as covers during global routing (``route_srams_as_covers``), as the top does, left 6 overflows on Metal4 after 50 iterations and stopped the stage (GRT-0116). The partition therefore keeps the router's own model, and the trial was not taken further.
