ldec_group budgets
==================

The link-group partition ``ldec_group`` is hardened once and placed four times in ``ldec_top``. It is timed on its own against the budgets below, which constraints/ldec_group.sdc sets and signoff/ldec_group.toml bounds. Port delays count from the mean arrival of the port's clock at the partition's own registers, the reference that the top uses for its ports too. Every output is driven from a flip-flop through an output buffer, and every input reaches a flip-flop through its input buffer and at most one gate level. The budgets are derived here and the figures that confirm them are kept in one table at the end, under the run that made them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 8.51 ns
     - 50 ns
     - 0.25 ns, 0.05 ns
   * - ``ring_clk``
     - 25 ns, asynchronous to ``clk``
     - 50 ns
     - 0.25 ns, 0.05 ns

Both modes are timed at the slow corner (1.08 V, 125 C, maximum RC), the typical corner and the fast corner (1.32 V, -40 C, minimum RC), with 5% OCV early and late. ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift`` by case analysis, and in ``shift`` both resets are held inactive.

Port budgets
------------

The delays below lie outside the partition. Each minimum applies in both modes. In ``shift`` every clocked port has half of the 50 ns shift period outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func``
     - ``shift``
     - Minimum
     - Derivation
   * - ``link_symbol[59:0]``, ``link_valid[5:0]``
     - in
     - ``clk``
     - 3.8 ns
     - 25 ns
     - 0 ns
     - The top's link input budget of 3.4 ns, plus 0.4 ns for a buffer at the top's pin and the short route to the partition pin directly above it.
   * - ``link_busy[5:0]``
     - out
     - ``clk``
     - 4.2 ns
     - 25 ns
     - -0.4 ns
     - The top's 3.8 ns plus the same 0.4 ns. The top times ``link_busy`` at its pins from its own registers' mean arrival, and the partition holds the output 0.4 ns past its own mean. The routed top missed this hold by 0.35 ns at the slow corner without that margin, when it had no row for a buffer between its pins and the partitions (runs/r17_top_route.rst). It now has a buffer at each link port (runs/r22_top_link_strip.rst), and the margin is kept.
   * - ``out_valid``, ``out_last``, ``out_data[63:0]``, ``out_desc[23:0]``
     - out
     - ``clk``
     - 4.0 ns
     - 25 ns
     - 0 ns
     - Flip-flop to the top's register slice at the north edge. Of the 8.26 ns left after uncertainty the partition needs about 0.8 ns and the top about 0.7 ns, and the rest is split evenly.
   * - ``out_ready``, ``busy_in``
     - in
     - ``clk``
     - 4.0 ns
     - 25 ns
     - 0 ns
     - From the slice's ready register and the busy repeater in the north strip, which keep 4.0 ns for clock-to-output and a buffered route.
   * - ``group_id[1:0]``
     - in
     - ``ring_clk``
     - 4.0 ns
     - 25 ns
     - 0 ns
     - Tied at the top and read by the ring node, so the figure only keeps the port constrained.
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - 12.5 ns
     - 25 ns
     - 0 ns
     - Half the ring period, as at the top's ring ports. A hop runs from flip-flop to flip-flop across a 40 um channel, or from the top's node for ``u_group0``.
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - 12.5 ns
     - 25 ns
     - 0 ns
     - As the ring inputs.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - 4.25 ns
     - 25 ns
     - 0 ns
     - Half the period of the chain's clock.
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - ``ring_clk``
     - 12.5 ns
     - 25 ns
     - 0 ns
     - Half the period of the chain's clock.
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 4.25 ns
     - 25 ns
     - 0 ns
     - Held by case analysis, so the delays time no path.
   * - ``rst_n``, ``ring_rst_n``
     - in
     - ``clk``, ``ring_clk``
     - at most 8.5 ns
     - held high
     - none
     - Asynchronous assertion, bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. Release is synchronised inside by ``u_core_reset`` and ``u_ring_reset``.

signoff/ldec_group.toml holds each ``func`` maximum as a lower bound (the ring and scan ports as 50% of their clock's period), each minimum as an upper bound of 0 ns, and every ``shift`` delay as 50% of the period. Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF, the figures of the top's own ports. The partition's timing views are written without that driver, since the top would count it twice.

Clock insertion
---------------

The top delivers ``clk`` to the four partition clock pins at a time T and balances its own flip-flops and SRAMs to T + P, where P is the partition's mean insertion from its clock pin. The top's clock stage reads the stated P from the partition's routed database (build/ldec_group/reports/final.clock), so the built P must stay within 0.1 ns of that figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - P at the slow corner
     - at most 2.0 ns, within 0.1 ns of the stated figure
     - The specification's 5.1 ns of insertion less 2.6 ns for T and 0.5 ns of margin.
   * - P at the fast corner
     - within 0.1 ns of the stated figure
     - The top's delays are set at the slow corner and must hold at the fast one.
   * - Spread of the partition's sinks, slow corner
     - at most 0.35 ns
     - The specification's 0.8 ns of flat skew less 0.15 ns for the spread of T, 0.15 ns for the top's own sinks about T + P and 0.15 ns of margin.
   * - SRAM clock pins
     - at most 0.15 ns ahead of the partition's flip-flops
     - The SRAM's hold time at the slow corner is 0.85 ns on the address and about 1.05 ns on data and mask, which two delay cells a pin cover only while the SRAM clock leads by no more. A lagging SRAM clock costs the read path, which has about 0.85 ns of slack with none.
   * - ``ring_clk``
     - none
     - The ring ports count from the ring clock's own mean arrival, and a hop has over half the ring period to spare.

Power and IR share
------------------

The partition's grid is on Metal5 and TopMetal1. Its supply pins are full-height TopMetal1 straps 2.2 um wide at a pitch of 75.6 um for each net: 13 for VDD from x = 65.18 um and 14 for VSS from x = 27.38 um. The top joins them from its TopMetal2 straps, which cross at the same pitch. Drops at the two levels add, so the specification's 3% per rail is shared as 1.5% in the partition and 1.5% in the top. The partition's drop is measured from its own TopMetal1 pins as ideal supplies.

Pins and keep-outs
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place (um from the partition's south-west corner)
   * - South
     - ``link_symbol[10k+9:10k]``, ``link_valid[k]``, ``link_busy[k]`` for link k
     - Metal4
     - Link k in the k-th sixth of the core width from the west, its twelve pins at about 14 um, from x = 22.08 to 1013.28.
   * - North
     - ``clk``, ``rst_n``
     - Metal4
     - x = 514.56 and 520.80, at the middle.
   * - North
     - ``out_valid``, ``out_last``, ``out_data``, ``out_desc``, ``out_ready``, ``busy_in``, ``group_id``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal4
     - In that order at 2.88 um from x = 711.84 to 1015.20, east of the SRAM pair.
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_frame``
     - Metal3
     - At 5.46 um from y = 873.60 to 928.20.
   * - East
     - ``ring_out_data[7:0]``, ``ring_out_frame``
     - Metal3
     - At 6.72 um from y = 874.02 to 927.36, facing the next partition's ring inputs.

Pins are 0.2 x 1.0 um on the north and south edges and 1.0 x 0.2 um on the west and east edges, at the die boundary. Signals route on Metal2 to Metal5. The abstract blocks Metal1 to TopMetal1 over the whole outline, so the top routes nothing over a partition below TopMetal2, and the buses run in the north strip and in the 39.84 um channels. The top keeps a 10 um placement halo round each partition and no cells in the channels. Inside, the SRAMs have 6 um halos, the middle 36 um of their 84 um channel holds no cells, and a margin of about 15 um round the core holds only pins and their routes. The partition's input buffers stand about 19 um inside its pins.

Figures
-------

The figures below come from ``make signoff`` on a clean checkout of d6b70fe (run r18, runs/r18_clean_signoff.rst): the partition's sign-off (``signoff run signoff/ldec_group.toml``, which passed), the partition's clock figures of ``make measure``, and the flat timing of both levels in ``func`` with the netlists and sign-off extraction that ``make measure`` uses. The worst slack through each port group of the four partitions was taken afterwards on the same netlists and extraction by the query that ``make measure-flat`` now runs (its ``boundary`` lines), in ``func`` at the slow and fast corners only. Slacks are in ns, setup at the slow corner and hold at the worst corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget or limit
     - Partition alone
     - Flat
     - Status
   * - ``link_symbol``, ``link_valid``: setup, hold
     - 0 or more
     - +2.500, +0.101 (fast)
     - +2.651, -0.044 (fast, ``u_group3`` ``link_valid[0]``)
     - hold open (measure:flat:hold)
   * - ``link_busy``: setup, hold
     - 0 or more
     - +1.532, +0.247 (fast)
     - +1.895, +0.650 (fast)
     - met
   * - ``out_*``: setup, hold
     - 0 or more
     - +3.492, +0.125 (fast)
     - +3.682, +0.308 (fast)
     - met
   * - ``out_ready``, ``busy_in``: setup, hold
     - 0 or more
     - +2.562, +0.135 (fast)
     - +4.486, +0.035 (fast)
     - met
   * - Ring hops: setup, hold
     - 0 or more
     - +10.708, +0.204 (fast)
     - +17.285, +0.451 (fast)
     - met
   * - Scan ports in ``func``: setup, hold
     - 0 or more
     - +2.126, +0.171 (fast)
     - -0.237 (``u_group3`` ``scan_out[1]`` to the top's ``scan_out[21]``), +0.182 (fast)
     - setup open (measure:flat:setup)
   * - Resets: bound, recovery
     - 0 or more
     - +5.150, +4.545
     - +0.834 (``u_group3`` reset synchroniser)
     - met
   * - Scan shift: setup, hold
     - 0 or more
     - +22.222, +0.101 (fast)
     - 
     - met
   * - P, slow corner: stated, sign-off, flat
     - at most 2.0 ns, within 0.1 ns
     - 2.087 ns stated, 2.179 ns
     - 2.134 to 2.141 ns
     - 2.0 ns missed (measure:clocks:partition_insertion/slow), 0.092 ns off
   * - P, fast corner: stated, sign-off, flat
     - within 0.1 ns
     - 0.977 ns stated, 0.930 ns
     - 0.921 to 0.923 ns
     - met, 0.047 ns off
   * - Spread of the partition's sinks
     - at most 0.35 ns
     - 0.687 ns slow (0.628 ns stated), 0.333 ns fast
     - 
     - slow missed, counted in the flat skew (measure:clocks:skew/slow)
   * - T and its spread, slow corner
     - at most 2.6 ns and 0.15 ns
     - 
     - 1.874 ns, 0.007 ns
     - met
   * - SRAM clock lead, slow and fast
     - at most 0.15 ns
     - 0.242 ns and 0.155 ns behind
     - 
     - met
   * - Port registers about the mean, slow
     - at most 0.5 ns (``clk``), 0.75 ns (``ring_clk``)
     - 0.154 ns (``clk``), 0.012 ns (``ring_clk``)
     - 
     - met
   * - ``ring_clk`` insertion, slow and fast
     - 
     - 0.685 ns, 0.274 ns
     - 
     - 
   * - Static IR drop, VDD and VSS
     - at most 1.5%
     - 0.108%, 0.084% (workload power, 22.5 mW)
     - 0.674%, 0.374% (``make measure``, 64.8 mW at typical)
     - met
   * - Load on partition outputs in the top, slow corner
     - 20 fF
     - 
     - wire up to 233 fF on ``out_*`` (``u_group0`` ``out_desc[15]``, 79 fF mean on ``out_data``), 254 fF on ``ring_out`` and 220 fF on ``scan_out``
     - timed flat
   * - Drivers of partition inputs in the top
     - ``sg13g2_buf_4``
     - 
     - ``sg13g2_buf_1`` to ``sg13g2_buf_8``, the previous partition's output buffer on a ring hop, and flip-flops straight on ``out_ready`` and one ``busy_in``
     - timed flat

The clock rows are r18's. In the release run r28 (runs/r28_release.rst) P is 1.828 ns at the slow corner alone (1.764 ns stated, 1.822 to 1.826 ns flat) and 0.767 ns at the fast corner (0.798 ns stated), the partition's sinks spread 0.427 ns slow and 0.166 ns fast, its SRAMs lead its flops by 0.066 ns slow, and T is 2.479 to 2.533 ns: every P and T figure is met, and the spread is counted in the flat skew of 0.682 ns, which is met. The top's flops' mean arrives 0.134 ns after the partitions' flops' mean on average (0.108 to 0.163 ns by partition), within the 0.15 ns of T + P.

The top's sign-off times the partitions by their Liberty views, and those of r18 place the partition's outputs earlier than its own extracted timing does: ``out_data[12]`` comes 1.64 ns after the clock pin at the slow corner with 20 fF in the view, against 2.43 to 2.75 ns in the partition's netlist, and 0.70 ns against 1.04 to 1.19 ns at the fast corner. The views' clock insertion is 1.06 to 1.33 ns at the slow corner against a P of 2.18 ns. The top's sign-off slack at the partition boundary therefore does not confirm these budgets, and the flat column does.
