Top repair on routed arrivals
=============================

The release run of 6aa9597 (r23) left the top with setup at -0.489 ns on 12 enables of the gatherers' cloned clock gates, one SRAM address pin over its slew limit and one SRAM data output over its load limit, and the flat skew at the slow corner at 0.890 ns against 0.8 ns. This run took r23's routed top (``route.odb`` and its extraction, from the clean build of 6aa9597) through the repair stage again with the changes below, then through the final stage, GDS and ``signoff run signoff/ldec_top.toml -j 8``, and measured flat timing and the clock report with r23's partition. The flow up to routing is that of r23, so a clean build of 6035433 starts the stage from the same database.

Cause
-----

The enables' worst path, read on r23's repaired database with sign-off's parasitics and then with the placement estimate that the clock stage repairs on:

.. code-block:: text

                                      extracted   estimate
   launch g_hop[2].u_slice.out_data[75]_reg/CLK   4.726   4.867
   fanout17999/X (sg13g2_buf_2)                  10.716  10.118
   wire18116/X (sg13g2_buf_1), 0.226 pF, 7 loads  11.673  10.868
   u_row_gate.u_cell_clone_1/GATE                 11.711  10.945
   u_row_gate.u_cell_clone_1/CLK                  11.867  12.346
   slack                                          -0.489  +0.82

The estimate puts the gate's clock 0.48 ns later and the enable 0.77 ns earlier than the routed wires do, so every repair before routing saw these paths met. r23's record says that the timing repair does not take clock-gate enables as endpoints. That is wrong: the repair's first endpoint in a round on this database is ``g_lane[0].u_gatherer.u_row_gate.u_cell_clone_1/GATE``. What limits the repair stage is that a buffer added in a round has no wire until the next extraction. In r23 the enables' nets were left on ``sg13g2_buf_1`` repeaters (0.226 pF on ``wire18116``), and the second round's timing repair stopped at -0.176 ns in its own view and ended at -0.489 ns once rerouted and extracted, with no round after it.

The tree has the same blind spot. The clock stage balances the top's own sinks to within 0.60 ns on estimated wires. Routed, they arrived from 3.857 ns (``u_host_output.u_capture_gate``) to 4.822 ns (one sink of ``u_host_output.g_entry[2]``) at the slow corner, with ``u_host_output``, ``u_reg_bridge``, ``u_busy_control`` and the reset synchronisers under 3.97 ns, while the partitions' flops lie between 4.07 and 4.58 ns.

Fix
---

The changes are in ``flow/lib/eco.tcl``, ``flow/lib/clock_tree.tcl``, ``flow/ldec_top/eco.tcl`` and the Makefile (9de8eea).

- In its first round the top's repair stage delays early sinks again on the routed arrivals, before the repairs, to within 0.70 ns of the latest sink at either level (``eco_clock_spread``). The partitions' latest flop is their clock pins' arrival plus the partition's latest insertion from its views' run. The cells that drive the partitions' clock pins are never delayed, since the views were timed with them. The trim is the clock stage's ``trim_early_sinks`` with these two arguments added.
- The setup and slew repairs of the top's stage may not use ``sg13g2_buf_1`` (``eco_repair_dont_use``). Hold repair still may.
- The stage runs up to four rounds. A round after the first runs only while the one before it left setup or hold below zero at a corner, or a pin over its slew or capacitance limit. The partition's second round had changed nothing in r23 and is now skipped.

On this run the trim found 1,622 sinks under 4.122 ns and added 18 buffers in three passes, two of them ahead of ``clock_split_4913347``, a split under the top's own root. Rounds, as the stage's own extraction reads them (setup at the slow corner, hold at the worse corner):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Slew, capacitance pins
     - Hold buffers added
   * - start
     - -1.254
     - -0.080
     - 10, 6
     - 
   * - 1
     - -0.557 (``host_ready`` to ``u_output_gate``)
     - -0.065
     - 0, 0
     - 314
   * - 2
     - -0.077
     - +0.033 (fast)
     - 0, 0
     - 172
   * - 3
     - +0.034
     - +0.039 (fast)
     - 0, 0
     - 6
   * - 4
     - not needed
     - 
     - 
     - 

Sign-off
--------

.. code-block:: text

   figures: ... cell_area_um2=7.274e+05 wire_length_um=3.5209e+06 power_mw=131.75 period_ns=8.51 setup_slack_ns=0.033702 hold_slack_ns=0.038973 ...
   SIGNOFF FAIL ldec_top (not signed off): 28 passed; failed: slack, electrical, record

``slack`` and ``electrical`` failed only because their pending rows had nothing left under them, and ``record`` because the recorded figures were r23's. 6035433 drops the rows and records the figures of this run (``--only`` with ``--record``). DRC, LVS, antennas, gate-level simulation, equivalence, crossings, IR drop, mutants, coverage and clocks passed.

Flat timing and the cells' Liberty
----------------------------------

The flat measurement first gave setup -0.134 ns at the same enable, where sign-off gave +0.034 ns on the same databases and parasitics. The flat scripts read the kit's copy of the cells' Liberty (revision 0.1.4), while the flow and sign-off read the flow platform's copy (revision 0.1.3), whose delays differ by a few percent. ``scripts/measure/load.tcl`` now reads the platform's copy. ``scripts/measure/ir.tcl`` still read the kit's copy for power in this run and in the release; it reads the platform's copy since the release (r26).

.. list-table::
   :header-rows: 1

   * - Flat figure
     - r23 (kit's Liberty)
     - This run, kit's Liberty
     - This run, platform's Liberty
   * - Setup, slow (ns)
     - -0.657
     - -0.134
     - +0.034
   * - Hold, slow and fast (ns)
     - +0.038, +0.002
     - +0.029, -0.030
     - +0.082, +0.025
   * - Skew, slow and fast (ns)
     - 0.890, 0.399
     - 0.780
     - 0.781, 0.351
   * - Largest insertion, slow (ns)
     - 4.746
     - 4.861
     - 4.864

Clock report excerpt, platform's Liberty (slow and fast, min/mean/max in ns):

.. code-block:: text

   u_group0 flops (6494)                        4.094/4.271/4.545              1.801/1.874/1.981
   top flops (6298)                             4.204/4.550/4.864              1.798/1.989/2.142
   u_block_buffer sram clock pins (16)          4.415/4.489/4.626              1.930/1.959/2.001
   earliest/latest of 32306 sinks               4.083/4.864                    1.790/2.142

The block buffer's SRAM clock pins lead the top's flops' mean by at most 0.131 ns in the flat report. The flow's own extraction gave 0.153 ns (``reports/final.clock``), against the plan's 0.15 ns. A variant that also delayed each SRAM clock pin more than 0.10 ns ahead of the flops' mean moved 9 pins and made the SRAM read paths critical (``g_bank[5]`` ``B_DOUT[31]`` to ``u_host_output.capture_data[191]_reg``): its rounds ended at -0.608, -0.147 and -0.046 ns, and it was stopped in the fourth round and not committed. The top's flops now stand 0.28 ns after the partitions' mean (4.550 against 4.27 ns) instead of within the plan's 0.15 ns of T + P, because the trim lifts from below.

Not run on this database: the hand-off views, scan flush, four-state simulation and the stricter antenna deck. The release run of 6035433 runs them.
