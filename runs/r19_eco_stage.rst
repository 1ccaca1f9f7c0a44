Repair stage on the routed database
===================================

The flow now has an ``eco`` stage between ``route`` and ``final`` (``flow/lib/eco.tcl``, with each level's margins and edits in ``flow/<level>/eco.tcl``). It reads ``route.odb`` and the route stage's SPEF, with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, which is how sign-off builds its maximum and minimum RC from the same extraction. It then repairs slew and capacitance with the scan ports free, repairs setup, and repairs hold first in the functional mode and again with the shift mode's constants (``scan_en``, ``test_mode`` and both resets held). New and resized cells are legalised with every other cell locked. The wires of each net whose pins changed or moved are destroyed, the incremental global route gives those nets guides, and the detailed router routes them. Up to three antenna rounds follow, then fill and ``global_connect``, and ``eco.odb`` is written. The database is extracted only after it has been written, for the stage's own timing report (``reports/eco.timing``).

The stage runs twice, each round in its own session (``ECO_ROUND`` 1 and 2). The second round reads the first one's database and its extraction, because buffers that a round adds have no parasitics until the next extraction. The level's edits are applied in the second round. ``final`` reads ``eco.odb``, so ``make signoff`` and ``make gds-<level>`` run the stage.

The earlier attempt
-------------------

The repair stage of aceaac4 (withdrawn in 8461c08) extracted in the session that later routed. Its detailed route stopped on the router's own jogs at pins, as in the partition's route trial (r07):

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(31.2, 1240.26) end=(31.405, 1241), layer Metal2 on net net321

With the wires of those nets destroyed as well, its post-processing stopped on DRT-0206 with connectivity breaks on thousands of nets that the repair had not touched. OpenRCX rewrites the wires of the database in memory when it extracts, which is why the route stage writes ``route.odb`` before extracting. The new stage never extracts before it routes. It reads the SPEF that was written beside the database, and ``extract_corners`` now takes a file name, so that ``final`` writes ``final.spef`` and leaves the route stage's ``extracted.spef`` for the eco stage.

A placement estimate ahead of the SPEF, which would have given the new nets parasitics in the same session, stopped the repair with ``EST-0104`` (inconsistent parasitics state). The second round replaced it.

Partition
---------

The partition's round 1 ran on 36399d8 (the stage as one session, equal to round 1 of 5cf2603) and round 2 on 5cf2603, each with ``LEVEL=ldec_group THREADS=4 ECO_ROUND=<round> openroad -exit -no_init flow/lib/eco.tcl`` on the routed database of the clean ``make signoff`` run of d6b70fe (r18). Its ``extracted.spef`` had been overwritten by that run's final stage, so it was written again from ``route.odb`` in a session of its own. The final stage and the GDS were then made with the Makefile's commands, and the layout was judged with ``signoff run signoff/ldec_group.toml -j 4 --only lock,parasitics,corners,slack,electrical,routing,drc,lvs,antenna --out build/signoff/ldec_group.eco``. ``make`` itself was not used, since the changed ``flow/lib/init.tcl`` would have rebuilt every stage.

The partition met every target already, so the stage had little to do. Its hold margin of 0.06 ns, above sign-off's +0.034 ns at the fast corner, made it insert a few hold buffers:

.. code-block:: text

   [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 23 nets touched
   [INFO DRT-0199]   Number of violations = 141.   (then 29, 25, 0)
   [INFO ANT-0002] Found 0 net violations.

The detailed router read every untouched wire and routed the 23 nets clean in four passes (2 min 41 s), with no DRT-1010, DRT-0206 or DRT-1231. Round 2 found nothing to change and touched no net, but its detailed router still ran its passes over the whole partition, in 9 min 14 s of the round's time. A round that touches no net now skips the router (6248abd), and the same round then took 2 min 20 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - d6b70fe, sign-off (r18)
     - Eco, stage report
     - Eco, sign-off
   * - Setup, slow (ns)
     - +0.337
     - +0.339
     - +0.339
   * - Hold, slow and fast (ns)
     - +0.082, +0.034
     - +0.143, +0.061
     - +0.143, +0.065
   * - Slew and capacitance pins over
     - 0, 0
     - 0, 0
     - 0, 0
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0 (antenna passed)
   * - DRC, LVS
     - 0, passed
     - 
     - 0, passed
   * - Cells added, hold cells
     - 
     - 10 and 1 resized, 5 hold cells (82 um2)
     - 
   * - Stage time, four threads
     - 
     - 7 min 35 s, then 2 min 20 s
     - 

Sign-off gave SIGNOFF PARTIAL with the 9 checks run all passed. The partition's views were not written again from this database, so the top below still uses the views of d6b70fe, while its GDS holds the partition of this run.

Top
---

The top's rounds ran the same way on its routed database of d6b70fe: round 1 on 36399d8 in 25 min and round 2 on 5cf2603 in 17 min 37 s, at four threads on a machine loaded with about 20 runnable threads. The stage's own figures at the start reproduced the sign-off of r18 exactly (setup -0.776 ns, hold -0.032 ns slow and -0.067 ns fast, 15 slew pins, 8 capacitance pins), which the scaled capacitance made possible; with the extraction read as it is, setup had read -0.17 ns.

Round 1 sized 16 cells and added 42 buffers for slew and capacitance, 5 more sizings met setup, and 61 hold buffers met hold in the functional mode, after which the shift mode had nothing left. It touched 239 nets. The detailed router went from 2,170 violations to none in four passes, and three antenna rounds took the antenna nets from 16 to 0. Its new buffers had seen no wire, so the extraction after it showed sg13g2_buf_1 cells on nets of 0.22 pF and 25 slew pins, among them the inputs of antenna diodes on those nets:

.. code-block:: text

   wire17774/X (sg13g2_buf_1)        0.22 pF   1.15 ns
   fanout14626/A                     2.51    2.87   -0.36 (VIOLATED)
   u_block_buffer.g_bank[1].u_sram.u_macro/A_DIN[0]    0.60    1.14   -0.55 (VIOLATED)

Round 2 read that database and its extraction, sized 5 cells, added 5 buffers and 4 hold buffers, and put the edits in (a buffer for the five mask pins of ``g_bank[5]``, which share a reset net with registers of the register bridge, and one for a mask pin of ``g_bank[1]``). It touched 32 nets, and one antenna round cleared the one antenna net. Neither round met DRT-1010, DRT-0206 or DRT-1231.

.. list-table::
   :header-rows: 1

   * - Figure
     - d6b70fe, sign-off (r18)
     - Round 1, stage report
     - Round 1, sign-off
     - Round 2, stage report
     - Round 2, sign-off
   * - Setup, slow (ns)
     - -0.776 (7 endpoints)
     - -0.025
     - -0.025 (1 endpoint)
     - +0.109
     - +0.104
   * - Hold, slow and fast (ns)
     - -0.032, -0.067
     - +0.160, +0.049
     - met
     - +0.160, +0.051
     - +0.160, +0.018
   * - Output hold, fast (ns)
     - -0.020
     - 
     - met
     - 
     - +0.018
   * - Slew pins over, slow
     - 15
     - 25
     - 25
     - 2
     - 2
   * - Capacitance pins over, slow
     - 8
     - 2
     - 2
     - 1
     - 1
   * - Antenna nets, DRC, LVS
     - 0, 0, passed
     - 0
     - 0, stopped, stopped
     - 0
     - 0 (antenna passed), 0, passed
   * - Cells added, hold cells
     - 
     - 103 and 16 resized, 61 hold cells (996 um2)
     - 
     - 11 and 5 resized, 4 hold cells (65 um2)
     - 

The hold cells of both rounds take 1,061 um2, 0.15% of the top's 713,466 um2 of cells. The round 1 sign-off (``--out build/signoff/ldec_top.eco1``, on a copy of its final database) was stopped before DRC and LVS had ended, to give the machine to the round 2 sign-off, which was run with ``signoff run signoff/ldec_top.toml -j 4 --only lock,parasitics,corners,slack,electrical,routing,drc,lvs,antenna --out build/signoff/ldec_top.eco``. It passed lock, antenna, parasitics, corners, routing, LVS and DRC, in 51 minutes of DRC. Slack failed only on the pending rows for setup, hold and output hold, under which nothing failed any more, and those rows are now removed.

Three pins stay over their limits after round 2:

.. code-block:: text

   slew u_block_buffer.g_bank[1].u_sram.u_macro/A_BM[7] 0.6419 ns (at most 0.5952), A_BM[8] 0.5953 ns
   capacitance place12060/X 628.4 fF (at most 600)

The mask pins ``A_BM[7:9]``, ``A_DLY`` and ``B_DLY`` of ``g_bank[1]`` share one net with a gatherer register's input about 1.5 mm away, and the edit of round 2 took only ``A_BM[2]`` off it. ``place12060`` is an sg13g2_buf_2 that drives the ring hop into ``u_group0`` over 2 mm. The repair judges both nets by its own wire estimate, which meets the limits, so it leaves them as they are. Both edits were tried in a third pass, the second round's script run again on its own database with only the new edits: a buffer for the five remaining ``g_bank[1]`` inputs of that net and ``place12060`` resized to sg13g2_buf_4. It touched 4 nets and took 10 min 32 s, and its sign-off on a copy of that layout (``--only lock,parasitics,corners,slack,electrical,antenna,routing --out build/signoff/ldec_top.trial``) found no pin over a slew or capacitance limit and every slack met:

.. code-block:: text

   setup +0.104 ns (func, slow), hold +0.160 ns slow, +0.088 ns typical, +0.018 ns fast
   worst hold: output hold at scan_out[5] from u_group0/scan_out[0], +0.018 ns (fast)
   electrical: only port_buffers fails, which stays pending

``flow/ldec_top/eco.tcl`` now lists the three edits together, with the ``g_bank[1]`` buffer taking all six of the net's sram inputs, for the second round. That list has not been run as one round.

Not run
-------

The stage was run by hand with the Makefile's commands, not through ``make``. The complete flow with the committed edits (two rounds from ``route.odb``), and DRC and LVS on the third-pass layout, were not run. The partition's views were not rebuilt from its repaired database, so the top was timed with the views of d6b70fe and its GDS holds the repaired partition; a clean ``make signoff`` builds both from the start. The project's own measurements (flat timing, clock figures) were not run on the repaired layouts, so the ``measure`` rows of the pending list keep the figures of r18. The stage's fast-corner hold read +0.051 ns on the top where sign-off read +0.018 ns, at a scan output whose budget sign-off takes from the clock arrival.
