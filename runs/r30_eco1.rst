Release 1.1 ECO: PEAK_BLOCKS on 1.0's routed top
================================================

The ECO of doc/eco.rst, built stage by stage on the routed databases of release 1.0 at eight threads. The start databases are those of r28's clean-checkout build, which make takes as up to date for 1.0's committed files (its stamps match them, and ``make build/ldec_top/final.gds`` does nothing), so they are 1.0's. The sign-off runs below leave out ``drc`` and ``lvs``, which the release run gives. The picture shows the ECO's cells around the register node: copied logic red, join buffers amber, the clock gate and the five flops purple, and the removed gates as blue outlines (doc/images/ldec_top_eco1.png, from ``make eco-image``).

.. image:: ../doc/images/ldec_top_eco1.png

The patch
---------

eco/cones.py compared 1.0's synthesis with the patched copy's, synthesised by the same script (16,001 and 16,056 logic cells). By structure 2,160 registers had other input cones, since resynthesis restructured the address decode and every cone that shares it. Of those, the twelve registers of eco/targets.txt were patched, and the other 2,148 were left for equivalence to judge:

.. code-block:: text

   registers patched 12
     u_reg_bridge.response_data[0]_reg .. response_data[4]_reg: inputs D
     u_reg_bridge.response_status[1]_reg: inputs D
     u_top_regs.peak_blocks[0]_reg .. peak_blocks[4]_reg: new
     u_top_regs.u_peak_gate.u_cell: new
   registers restructured but left 2148
   cells copied 80
   pins rewired 6
   joins clock 1 inst 77 new 210 port 1

eco/patch.tcl applied it to 1.0's ``final.odb``:

.. code-block:: text

   removed 33
   inputs joined at a nearer buffered copy 15
   clock u_top_regs.u_peak_gate.u_cell/CLK on clknet_4_0__leaf_clock_region_5_0_net_regs, now 6 loads
   join net14042 at fanout 8 hands g_lane\[1\].u_slice.out_data\[36\]_reg/SCE to eco1_join_1
   join net14023 at fanout 8 hands g_lane\[1\].u_slice.out_data\[68\]_reg/SCE to eco1_join_4
   join buffers 56
   nets touched 202
   cells added 136 removed 33

The five flops went on the ``clk`` chains that were shortest as each was placed: ``peak_blocks[0]`` and ``[2]`` on chain 0, ``[3]`` on chain 1, and ``[1]`` and ``[4]`` on chain 2. The chains of 1.0 held 1574, 1575, 1574 and 1575 flops and now hold 1576, 1576, 1576 and 1575, within the balance of two. Chain 4 (``ring_clk``) is unchanged at 144. The repair stage's first round found nothing to repair and added no cell, and no later round was needed.

Derivation of the goals
-----------------------

The goals of signoff/ldec_top_eco1.toml bound the change from its size:

- ``cells_added`` at most 150: the 80 cells that the patch copies, one join buffer for each of 1.0's nets that new inputs join (56), and a tenth of those 136 for repair buffers and antenna diodes.
- ``cells_removed`` at most 33: the gates of the six rewired registers' old cones that drive nothing afterwards, which the sweep removes.
- ``cells_resized`` and ``cells_moved`` at 0: every start cell is locked and kept from change.
- ``nets_rerouted`` at most 404: the 202 nets whose pins the patch changes, and as many again for neighbours that the router moves while it routes them (it moved 92 here).

Results
-------

Sign-off without ``drc`` and ``lvs`` on the ECO's final database (``--only logic,timing,layout``), against 1.0's sign-off in r28:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r28)
     - ECO
   * - setup, slow, func
     - +0.115 ns
     - +0.115 ns
   * - hold, slow, func
     - +0.118 ns
     - +0.118 ns
   * - setup, fast, func
     - +2.761 ns
     - +2.761 ns
   * - hold, fast, func
     - +0.050 ns
     - +0.050 ns
   * - hold, fast, shift
     - +0.050 ns
     - +0.050 ns
   * - cell area
     - 723,394 um2
     - 724,581 um2
   * - power
     - 130.38 mW
     - 130.40 mW
   * - cells added, removed, resized, moved
     -
     - 136, 33, 0, 0
   * - nets rerouted
     -
     - 294

The worst paths at every corner are 1.0's own. ``frozen`` passed its seven items with the 33 removed gates and the six new clock sinks listed, and ``equiv`` (40 s), ``rtl``, ``structure``, ``crossings``, ``electrical``, ``clocks`` and ``slack`` passed. The project's own measurements on the ECO's database gave the flat skew of 0.682 ns and insertion of 4.713 ns of 1.0, and the scan flush passed all 25 chains. The floorplan and chain check (``make eco-check``, which reads the routed database and now counts a delay cell as part of a chain and fill as no placed area) passed with chains of 1576, 1576, 1576 and 1575. On a scratch copy of the ECO's database with the scan input of ``peak_blocks[2]`` cut, it failed as it must: ``chain 0 breaks after 1515 flops``.

What failed on the way
----------------------

- A cell-by-cell structural comparison of the two netlists marked 2,160 registers as changed. The patch is taken by register name from eco/targets.txt instead.
- With 1.0's cells kept from change, the repair stage stopped at once: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net9992``, a reset net with kept loads. Every net of 1.0 is now kept as well, and new inputs join it through one new buffer, so repair works on the patch's nets alone.
- Before that, new inputs had joined 1.0's nets directly, where repair could not buffer them, and the clock gate stood 900 um from its flops: its output carried 0.19 pF with a slew of 1.22 ns, the flops' clock arrived at 5.37 ns against 3.9 to 4.5 ns for their neighbours, and hold failed by 1.006 ns at ``u_top_regs.peak_blocks[0]_reg/SCD``. The gate and its flops now stand together.
- The first choice of leaf followed the clock through gates and took ``clknet_2_2__leaf_u_top_regs.blocks_clk``, the blocks counter's gated clock. Leaves behind a clock gate are now left out.
- A join on ``place9996``, already at fanout 8, put it at 9 over the limit of 8. Such a net now hands one load to the join buffer.
- Flops spread over 117 um gave a clock slew of 150.28 ps at the typical corner against 150 ps. The gate and flops are placed at one point and legalised from there.
