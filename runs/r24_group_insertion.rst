Partition clock insertion
=========================

The partition's clock enters at a pin on the north edge, at x = 706 um, and a ``sg13g2_buf_16`` beside the pin drives one net to two roots: ``clkbuf_0_clk`` at (527, 710), the root of the clock gates and SRAM pins, and ``delaybuf_55_clk`` at (515, 1232), the head of the delay chain ahead of the free registers' tree. The release run (r23, 6aa9597) signed the partition off, but its mean insertion P at the slow corner was 2.152 ns on sign-off's parasitics against the specification's 2.0 ns, with a spread of 0.451 ns.

Figures are at the slow corner unless stated, over every register and SRAM clock pin of ``clk``, each taken as the mean of its early and late arrival. "Flow" figures come from the flow's own extraction (``reports/final.clock``). "Sign-off" figures come from sign-off's parasitics, read by ``scripts/measure/clocks.tcl`` in the partition's scope as ``make measure-clocks`` runs it. "Estimate" figures are on placement parasitics with the Metal4 clock wire value, or on the global router's routes.

Cause
-----

Two things made the routed P about 0.3 ns later than it had to be.

The trim closes the spread from below, to 0.22 ns under the latest sink. On r23's clock stage, before the trim, the mean was 1.807 ns and 99.9% of the sinks arrived by 2.003 ns, but the latest was 2.116 ns:

.. code-block:: text

   late 2.116 u_egress.read_enable_reg/CLK    drivers channel_clock_3 (706, 1194), clkbuf_5_7__f_clk_regs (340, 695), ...
   late 2.067 u_egress.release_valid_reg/CLK  drivers clkbuf_leaf_42_clk_regs, channel_clock_4 (712, 1198), clkbuf_5_23__f_clk_regs (576, 774), ...
   late 2.041 u_egress.read_address[0]_reg/CLK drivers ..., u_egress.u_address_gate.u_cell, channel_clock_1 (706, 1198), clkbuf_leaf_22_clk (706, 1009)
   late 1.975 u_egress.capture[8]_reg/CLK     (the next branch)
   trim: latest 2.116 ns, 5886 sinks before 1.896 ns, 36 buffers

These are the SRAM channel's own registers. Their mouth buffers kept the drivers that the tree builder had given the channel's sinks, up to 850 um away, so three branches with seven registers set the target, and 5,886 of the 6,494 sinks were lifted towards them. The trim raised the mean from 1.807 to 1.936 ns.

The routed tree was then 0.145 ns later than the clock stage's estimate (2.066 against 1.921 ns). Most of it lay in the one net from the pin buffer to the roots. Its guides ran 2,282 um, and it was routed 1,731 um, 966 um of it on Metal5 and 669 um on Metal4, against 935 um from the pin to ``clkbuf_0_clk`` direct. It took 0.30 pF and brought ``clkbuf_0_clk/X`` to 0.70 ns. The other nets above the leaves had 41% of their wire on Metal2 and Metal3, whose resistance in the platform's values is 2.54 and 1.54 ohm/um against 0.63 on Metal4, with which the clock stage estimates them.

Fix
---

The changes are in ``flow/lib/clock_tree.tcl``, ``flow/lib/clock.tcl`` and ``flow/ldec_group``. The top sets neither of the new settings, so its flow is unchanged.

- Before the trim, each branch whose sinks all arrive after the latest sink but eight (``clock_trim_outliers``) has its highest such cell driven from another clock net (``redrive_late_branches``). The net must be driven by a buffer within 200 um (``clock_redrive_reach``), lie behind exactly the same clock gates, and arrive early enough. A move is undone unless its sinks then arrive before that latest sink. The trim then takes that latest sink as its target. On this run the three channel branches moved, and the latest sink before the trim fell from 2.116 to 1.983 ns:

  .. code-block:: text

     late branches: channel_clock_110742 from clknet_leaf_22_clk to channel_clock_2_net10734, latest sink 2.041 to 1.772 ns
     late branches: channel_clock_310744 from clknet_5_7__leaf_clk_regs to channel_clock_1_net10733, latest sink 2.116 to 1.448 ns
     late branches: channel_clock_410745 from clknet_5_23__leaf_clk_regs to channel_clock_1_net10733, latest sink 2.067 to 1.522 ns
     trim: latest 1.983 ns, 1447 sinks before 1.763 ns, 51 buffers

  A first version that did not compare the clock gates put ``channel_clock_3`` on the gated net of ``u_egress.g_entry[3]``. That would have changed the function, and it was never routed.

- The partition's global route routes the clock nets first (``clock_nets_first``, as the top does) and keeps the global router's clock nets on Metal4 and Metal5 (``set_routing_layers -clock`` in ``flow/ldec_group/route.tcl``). The router applies that range to the nets above the leaves only.

Routing the clock nets first without the layer range put the pin net on its direct path (1,231 um of guides), but on a free grid the router took the other clock nets down to Metal2 and Metal3, and the estimate on its routes was not better:

.. list-table::
   :header-rows: 1

   * - Global route, estimate on the router's routes
     - Mean (ns)
     - ``clkbuf_0_clk/X`` (ns)
     - ``clkbuf_0_clk_regs/X`` (ns)
   * - r23's tree, all nets together (r23)
     - 2.174
     - 0.759
     - 1.246
   * - r23's tree, clock nets first
     - 2.191
     - 0.676
     - 1.400
   * - New tree, clock nets first
     - 2.097
     - 0.678
     - 1.406
   * - New tree, clock nets first on Metal4 and Metal5 (this run)
     - 1.787
     - 0.502
     - 1.121

Routed, the pin net ran 1,119 um (755 um on Metal4, 363 um on Metal5) and took 0.19 pF, and ``clkbuf_0_clk/X`` arrived at 0.48 ns instead of 0.70 ns. Of the wire above the leaves, 90% is on Metal4 and Metal5 (59% in r23). The leaf nets went lower, with 54% on Metal2 against 26%, so the Metal4 estimate now matches the upper tree but not the leaves.

Results
-------

The run started from r23's placed database (placement is unchanged) with ``make route-ldec_group THREADS=4``, which redid the clock stage, global route, detailed route, the repair stage and the final stage. ``make gds-ldec_group`` and ``make abstract-ldec_group`` followed, then ``signoff run signoff/ldec_group.toml -j 4 --out build/signoff/ldec_group``. Sign-off's P was read by the partition sessions of ``measure-clocks``, run by hand on a netlist written by ``scripts/measure/export.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (6aa9597)
     - This run (49bfef0)
   * - Clock stage estimate: mean, spread (ns)
     - 1.921, 0.214
     - 1.833, 0.219
   * - P, slow, sign-off (flow)
     - 2.152 (2.066)
     - 1.828 (1.764)
   * - P, fast, sign-off (flow)
     - not read (0.972)
     - 0.767 (0.798)
   * - Spread, slow, sign-off (flow)
     - 0.451 (0.409)
     - 0.426 (0.405)
   * - Spread, fast, sign-off (flow)
     - not read (0.197)
     - 0.166 (0.178)
   * - SRAM lead over the flops' mean, slow, sign-off (flow)
     - not read (-0.017)
     - 0.066 (0.061)
   * - Setup, hold at sign-off (worst of both modes and three corners)
     - +0.520, +0.072
     - +0.567, +0.060 (fast, both modes)
   * - Hold cells at the clock stage, repair stage
     - 140 (0.34%), 1
     - 142 (0.34%), 3
   * - Sign-off
     - PASS, 30 checks
     - PASS, 29 checks, ``record`` written
   * - ``ldec_group.lef`` against r23's
     - 
     - identical

The first sign-off run passed 29 checks and failed ``record`` alone, since setup had moved further from ``runs/signoff.csv`` than 2% of the period allows:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.56726, recorded as 0.35893 (within 0.17)

The figures were then recorded by a second full run with ``--record``, which gave the same figures and the verdict:

.. code-block:: text

   SIGNOFF PASS ldec_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The latest sinks are now the queue's ``read_select`` registers in the middle of the east half, at 1.993 ns (flow), behind a trim buffer on the free registers' tree. The earliest, at 1.588 ns, lie in the south, east of the middle. The spread is still above the plan's 0.35 ns, for the reason that r20 gave: the estimate and the routed tree differ by region, and the leaf nets now route on Metal2 more than before.

Not run
-------

The top was not built again on the new views. Its tree was balanced to a partition insertion of 2.066 ns, and the views now give 1.764 ns, so the flat skew, flat insertion and flat hold must be measured again after the top's clock stage has been redone. ``make measure`` was not run as a whole, the early sign-off, ``scripts/check_flow.tcl`` and CI were not run, and the stricter antenna deck of the closing notes was not run on this layout.

Not in the release
------------------

The release run of f94cb98 was already under way when this run ended, and its top could not be rebuilt and signed off on the new views in the same session. The merge of 49bfef0 into main therefore keeps the flow of f94cb98 and this record, and the release's partition is r23's. The flat skew is the risk to check first on the new views: the top's repair stage (r25) closes the top's own sinks to within 0.70 ns of the latest sink at either level, while the partition's earliest flops stand about 0.45 ns under its latest, so the flat skew follows the top's latest sink against the partition's earliest one. The next run starts from 49bfef0.

A trial of the top on these views, the flow of f94cb98 from the floorplan to the final stage at four threads and without sign-off, showed what the next run must solve. The top's clock stage delayed the partition pins to 2.456 ns (2.171 ns on r23's views) instead of shortening its own tree, whose mean stayed at 4.2 ns. The repair stage ended its rounds at setup -0.132 ns with one capacitance pin over, where rounds 3 and 4 changed nothing. The worst paths run from ``u_block_buffer.g_bank[4]`` to ``u_host_output.capture_data[136]_reg``, an SRAM read path. The flow's own figures for the top's flops at the end were 3.831 to 4.517 ns at the slow corner.
