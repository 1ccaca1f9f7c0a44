Partition clock tree
====================

The tree of ``ldec_group`` was built on the placed database with ``make clock-ldec_group THREADS=6`` (flow/lib/clock.tcl). The partition has 6,494 register and SRAM clock pins on ``clk``, 5,611 of them behind the 390 clock gates, and 119 on ``ring_clk``. Figures are at the slow corner unless stated, on placement parasitics with 5% OCV, measured at every flop and SRAM clock pin as the mean of early and late arrival.

Stock tree
----------

The stock settings (buffer distance 100 um, ``sg13g2_buf_16`` at each tree's root) stopped at the balancing step:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

With ``-dont_use_dummy_load`` the tree was built, and missed both targets while adding 90,000 um2 of buffers, most of it a ``sg13g2_buf_16`` at the root of each gated branch:

.. code-block:: text

   slow insertion_ns 2.306 spread_ns 0.416 earliest_ns 2.068 latest_ns 2.485 sram_lead_ns -0.018

The trunk had three repeaters on every H-tree level, about 0.12 ns each. The builder puts the clock gates and the SRAM pins on one macro tree, clustered by four over 1.4 mm, and pads it with delay buffers to meet the register tree.

Settings
--------

A buffer distance of 400 um and ``sg13g2_buf_8`` as root took the insertion to 1.81 ns, and clustering the macro tree by eight within 300 um to 1.76 ns, with 47,000 um2 of buffers. The spread stayed near 0.37 ns, and the long distance let the root of each small gated tree drive 16 to 32 leaves, over the fanout limit of 8. A distance of 100 um kept the fanout but gave 2.06 ns.

Three steps follow the builder. Every clock net over the fanout limit is split among new buffers by groups of nearby loads (15 nets, 32 buffers), which left the insertion unchanged. The earliest sinks are then delayed by one ``sg13g2_buf_2`` ahead of the highest tree cell whose sinks all stay under the latest arrival, which closes the spread from below in three or four rounds. The first global route then found one clock net crossing the lower SRAM (section below), so the clock nets that reach the SRAM channel from outside get a buffer at its east mouth.

Global routing and the clock nets
---------------------------------

With the builder's non-default rules on 826 clock nets, the global router spent 46 minutes in rounds of 50 congestion iterations, each round ending in one more ``GRT-0273 Disabled NDR`` warning, and was stopped. Without the rules it reached an overflow of 30 in two minutes, all on one net:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:clknet_3_5__leaf_clk
       comment: capacity:0 usage:1 overflow:1
       bbox = (302.4000, 1058.4000) - (309.6000, 1065.6000) on Layer -

The net ran from a buffer south of the lower SRAM to the leaf buffer of the read-capture flops in the channel. The SRAMs block Metal1 to Metal4, so the channel has no vertical track over them and is reached only from its east end, a detour the router did not take. Moving the four such drivers to the channel mouth stretched the nets that they drive outside it and raised the insertion to 2.26 ns, so a buffer at the mouth now drives only the loads inside the channel. The tree is built with ``-apply_ndr none``.

Result
------

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion slow (ns)
     - Spread slow (ns)
     - Insertion fast (ns)
     - Spread fast (ns)
     - SRAM lead slow (ns)
     - Clock buffer area (um2)
   * - stock, buffer distance 100 um
     - 2.306
     - 0.416
     - 1.091
     - 0.200
     - -0.018
     - 90,700
   * - distance 400 um, macro clusters of 8
     - 1.762
     - 0.365
     - 0.843
     - 0.170
     - 0.027
     - 47,500
   * - with split, channel buffers and trim
     - 1.864
     - 0.285
     - 0.880
     - 0.209
     - -0.111
     - 48,700

A negative lead is an SRAM clock later than the mean of the flops. After the repairs the stage reports setup +0.024 ns, hold +0.156 ns slow and +0.027 ns fast, with 219 hold cells (3,567 um2, 0.53% of the cell area), and no slew, capacitance or fanout violation.

On the routed database, sign-off measured a mean arrival of 2.397 ns at the slow corner (max RC), 1.509 ns at typical and 1.002 ns at fast, counting the ``sg13g2_buf_4`` that the SDC puts on the clock pin, and a clock-pin slew of 121 ps at typical. The placement estimate of 1.86 ns was therefore low by about 0.5 ns, and the insertion misses the 2.0 ns bound. The flow's own extraction in a session with both corners loaded read 1.14 ns and is not to be trusted. A shorter trunk (fewer, larger repeaters from the north-centre pin) and a trim that also speeds up the latest branches are the next steps.
