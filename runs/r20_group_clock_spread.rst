Partition clock spread
======================

The partition's tree is built by the tree builder over the 390 clock gates, the two SRAM clock pins and 883 free registers. The flow then splits nets over the fanout limit, puts a buffer at the SRAM channel's east mouth for the clock nets that enter it, puts a ``sg13g2_buf_16`` beside the clock pin and trims the early sinks (``flow/lib/clock.tcl`` with ``flow/ldec_group/clock.tcl``). On d6b70fe (r18) the partition signed off, but its routed tree spread over 0.687 ns at the slow corner against the plan's 0.35 ns, and its mean insertion P was 2.179 ns against the specification's 2.0 ns. The flat core-domain skew at the slow corner (1.030 ns against 0.8 ns) follows from that spread once the top's sinks are balanced to the partition.

Figures are at the slow corner unless stated, measured at every register and SRAM clock pin of ``clk`` as the mean of early and late arrival. "Flow" figures come from the flow's own extraction (``reports/final.clock``), "sign-off" figures from sign-off's parasitics read by ``scripts/measure/clocks.tcl`` in the partition's scope.

Late sinks
----------

The flow's extraction of d6b70fe gives these arrivals, against the estimate on placement parasitics at the end of the clock stage:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Routed (ns)
     - Clock stage (ns)
   * - ``u_egress.read_address[4..8]_reg``, south of the lower SRAM
     - 2.538
     - 2.152
   * - ``u_egress.read_address[0..3]_reg``
     - 2.468
     - 2.159
   * - SRAM clock pins
     - 2.313
     - 2.180
   * - ``u_stitch.u_queue.read_select[*]_reg`` and queue entries, middle of the east half
     - 2.25 to 2.31
     - 2.07 to 2.13
   * - ``g_link[0]`` and ``g_link[3]``, south-west
     - 1.911 to 1.919
     - 1.90 to 1.93

The late clock path of the latest register, from the routed database with the slow corner alone:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.299    0.104    0.175    0.249 ^ clock_pin_clk10772/X (sg13g2_buf_16)
        4    0.144    0.138    0.461    0.710 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        ...
        1    0.009    0.048    0.147    1.386 ^ clock_trim_1812049/X (sg13g2_buf_2)
        2    0.232    0.165    0.169    1.556 ^ clkbuf_leaf_21_clk/X (sg13g2_buf_8)
        1    0.030    0.200    0.532    2.088 ^ u_egress.u_address_gate.u_cell/GCLK (sg13g2_slgcp_1)
        1    0.029    0.050    0.198    2.286 ^ channel_clock_110768/X (sg13g2_buf_8)
        2    0.047    0.056    0.138    2.424 ^ clkbuf_0_u_egress.address_clk/X (sg13g2_buf_8)
        5    0.161    0.144    0.178    2.602 ^ clkbuf_1_0__f_u_egress.address_clk/X (sg13g2_buf_8)
                      0.186    0.064    2.665 ^ u_egress.read_address[4]_reg/CLK (sg13g2_sdfrbpq_1)

Cause
-----

The tree builder moves every clock gate to the middle of its registers before it builds the tree below it. The SRAM address gate ``u_egress.u_address_gate`` has five registers just south of the lower SRAM, one in the channel and three east of the upper SRAM. The placer had put the gate at (823, 1244), east of the pair. The builder moved it to (608, 1083), onto the lower SRAM, and the legaliser then moved it into the channel at (608, 1168). Its clock came from a leaf south of the SRAM, and a leaf of its own tree in the channel drove the five southern registers. The SRAMs block Metal1 to Metal4, so both nets ran round the pair by the channel's east end. The gate's input net extracted at 232 fF, and the gate's stage took 0.53 ns against 0.27 ns estimated. Of the 390 gates, only this one was moved onto an SRAM.

The builder pads the SRAM clock pins to the depth of the gated branches with a chain of seven ``sg13g2_buf_8`` delay cells. Routed, they arrived 0.23 ns after the registers' mean, and with the address registers they were the latest sinks, which the trim used as its target. The trim closes the spread from below, so every early branch was lifted towards them, and P rose with it.

The routed tree also differs from the estimate by an amount that depends on where a branch runs, and most of all on the one net from the pin buffer to the two tree roots. That net's route decides about 0.2 ns of every sink's arrival:

.. list-table::
   :header-rows: 1

   * - Run
     - Guides of ``clock_pin_clk_net`` (um)
     - Routed length (um)
     - Arrival at ``clkbuf_0_clk/X``, flow (ns)
   * - d6b70fe
     - not kept
     - 1,609
     - 0.676
   * - First rerun
     - 1,505
     - 1,200
     - 0.519
   * - Second rerun
     - 2,362
     - 1,749
     - 0.656
   * - First rerun's tree with the Metal4 estimate and a 0.22 ns trim
     - 2,354
     - 1,731
     - 0.747

The net runs from the north edge at x = 706 um past the east side of the SRAM pair to the root at the middle of the core. The direct route is about 1,200 um for both branches. Three of the four routes took a detour of 400 to 550 um, and P followed it. Routing the clock nets ahead of the rest, as the top does (``clock_nets_first``), gave 1,231 um of guides on the second rerun's clock-stage database. That was run to global route only.

Apart from that net, the platform's clock wire value (2.49 ohm/um) is above the resistance of the Metal4 and Metal5 that the long feeders take, so the long feeders to the south came out faster than estimated. Leaf nets in the crowded middle of the east half and near the channel mouth came out slower. On the first rerun below the south third was 0.16 ns early and the north half 0.04 ns early against the clock stage, which the trim cannot see.

Changes
-------

The changes are in ``flow/lib/clock_tree.tcl``, ``flow/lib/clock.tcl``, ``flow/lib/global_route.tcl`` and ``flow/ldec_group``, committed as d39a66c. The top builds its own tree (``build_clock_tree``) and sets none of the new settings, so its behaviour is unchanged. Neither rerun signed off, so 893aa64 restores the flow of d6b70fe, and d39a66c stays in the history as the starting point for the next run. The top should keep reading views built by d6b70fe's flow.

- Before the builder runs, a clock gate whose registers lie both south of the lower SRAM and north of its south edge, within the SRAMs' columns, gets a copy for the southern registers (``split_gates_by_sram_side``, ``sram_side_gates``). Only ``u_egress.u_address_gate`` qualifies, and its copy ``u_egress.u_address_gate.u_cell_south`` clocks the five southern registers. Both gates stay off the SRAM.
- After the builder, delay cells that drive only SRAM clock pins are taken out while the SRAMs arrive more than 0.05 ns after the registers' mean (``shorten_sram_delays``, ``sram_clock_margin``). Two or three of the seven go.
- After the builder, clock wires are estimated with Metal4's resistance and capacitance (``clock_wire_layer``), as at the top. On the tree of the first rerun this moved the estimate from 0.105 ns above the routed mean to 0.012 ns under it.
- The trim closes the spread to 0.22 ns instead of 0.28 ns.

The first rerun also showed a slew miss on a data net, so the global route stage now repairs slew with a margin of 60% (``slew_margin`` in ``flow/ldec_group/route.tcl``), with 40% kept for capacitance. The net ran 560 um from ``_34394_`` (``sg13g2_a21oi_1``) to ``u_stitch.u_queue.head_entry[17]_reg`` and extracted at 197 fF, with 2.838 ns of slew against 2.507 ns.

Attempts
--------

Each variant was judged at the clock stage on the placed database of d6b70fe, on placement parasitics with the platform's clock wire value. The estimate before the trim shows how late the latest branch is, and so how far the trim must lift the rest.

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest before trim (ns)
     - Mean after the stage (ns)
     - Spread after the stage (ns)
   * - d6b70fe
     - 2.245
     - 2.023
     - 0.277
   * - side gates
     - 2.246
     - 2.026
     - 0.278
   * - side gates, trim to 0.35 ns
     - 2.246
     - 2.000
     - 0.351
   * - side gates, sink clusters 100 um across
     - 2.176
     - 2.000
     - 0.267
   * - side gates, SRAM delay cells out, splits by copying the driver
     - 2.331
     - 2.121
     - 0.284
   * - side gates, SRAM delay cells out, clusters 100 um (first rerun)
     - 2.176
     - 1.991
     - 0.272
   * - first rerun, trim to 0.22 ns
     - 2.176
     - 2.017
     - 0.215

Splitting an over-fanout net by copying its driver, rather than adding a level, put two buffers on the read-capture gate, a ``sg13g2_slgcp_1``, and its stage slowed from 0.16 to 0.34 ns. A ``sg13g2_buf_16`` repeater on the 940 um wire from the pin buffer to the root made the root 0.04 ns later, and a ``sg13g2_buf_16`` root made it 0.007 ns earlier. Neither was kept. Clock routing limited to Metal3 to Metal5 was tried at global route on d6b70fe's tree: the router's estimate gave a mean of 2.262 ns against 2.221 ns, and it was not carried further.

The first rerun (side gates, SRAM delay cells out, clusters 100 um across, trim to 0.28 ns) was routed and signed off. P fell to 1.959 ns at sign-off, but the spread was 0.508 ns, and sign-off failed on two checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_stitch.u_queue.head_entry[17]_reg/D 2.838 ns (at most 2.507)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 185.6 ps (at most 150), u_stitch.u_queue.g_entry[8].stored[14]_reg/CLK; 4 of 6613 pins over

The clusters 100 um across made the leaf nets of the queue entries long enough to break the clock slew limit, so the second rerun keeps 50 um.

Results
-------

The second rerun is the flow of d39a66c. It was run with ``make route-ldec_group THREADS=4``, ``make gds-ldec_group`` and ``make abstract-ldec_group`` on the placed database of d6b70fe (placement is unchanged), and signed off with ``signoff run signoff/ldec_group.toml -j 4 --out build/signoff/ldec_group``. Sign-off's P and spread were read from its parasitics by ``scripts/measure/clocks.tcl`` in the partition's scope.

.. list-table::
   :header-rows: 1

   * - Figure
     - d6b70fe (r18)
     - First rerun
     - Second rerun (d39a66c)
   * - P, slow, sign-off (flow)
     - 2.179 (2.087)
     - 1.959 (1.886)
     - 2.166 (2.076)
   * - P, fast, sign-off (flow)
     - not measured (0.977)
     - 0.814 (0.848)
     - 0.932 (0.980)
   * - Spread, slow, sign-off (flow)
     - 0.687 (0.628)
     - 0.508 (0.474)
     - 0.496 (0.463)
   * - Spread, fast, sign-off (flow)
     - not measured (0.369)
     - 0.208 (0.226)
     - 0.240 (0.262)
   * - SRAM lead over the registers' mean, slow, sign-off (flow)
     - not measured (-0.225)
     - 0.054 (0.070)
     - 0.027 (0.025)
   * - Setup, hold at sign-off (worst of both modes and three corners)
     - +0.337, +0.034
     - +0.419, +0.038
     - +0.367, -0.056 (fast, ``u_page_buffer.u_low.u_macro/A_DIN[12]``)
   * - Hold cells at the clock stage (area share)
     - 237 (0.57%)
     - 185 (0.45%)
     - 149 (0.36%)
   * - Sign-off
     - PASS, 29 checks
     - electrical and clocks failed, stopped in DRC
     - slack failed (hold at three SRAM data pins), electrical and clocks passed, stopped before DRC
   * - ``ldec_group.lef`` against d6b70fe's
     - 
     - identical
     - identical

A negative lead is an SRAM clock later than the registers' mean. The second rerun passed electrical and clocks, so the 60% slew margin cleared the data net and clusters of 50 um kept the clock slew at typical within 150 ps, but it missed hold at the fast and typical corners:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
           fail hold/func/fast_1p32V_m40C: -0.05554 ns (at least 0), u_stitch.pb_write_data[12]_reg/Q to u_page_buffer.u_low.u_macro/A_DIN[12]; 3 of 13718 endpoints miss

With the SRAMs no longer padded later than the registers, the clock stage's hold repair put 8 cells on SRAM inputs instead of 53, and the hold repair at global route, on the router's estimate, left these three paths. Its P followed the detoured pin net back to 2.166 ns.

Both reruns removed the address registers' 0.39 ns and the SRAMs' lag, and took the spread at sign-off from 0.687 ns to about 0.50 ns, still above the plan's 0.35 ns. The remaining spread is the regional difference between the estimate and the routed tree, and P moves by about 0.2 ns with the route of one net. The next run should route the clock nets first at the partition's global route, which put that net on its direct path, and judge the trim on the routed tree's arrivals rather than the placement estimate. The SRAM delay cells should then be taken out only after the hold repair has seen the routed SRAM clocks.

Not run
-------

The top was not built again on the new views, so the flat skew and flat insertion were not measured, and ``make measure`` was not run. The early sign-off, ``scripts/check_flow.tcl`` and CI were not run. Both reruns' sign-off runs were stopped once their verdict was a failure: the first in DRC, the second before DRC, so neither layout was checked for DRC, IR drop, power or the gate-level simulation. The global route with the clock nets first was not routed further, and its effect on P and the spread is not known. The regional difference between the estimate and the routed tree is not corrected by any step of the flow.

Release
-------

The release run (r23) was built with the changes of d39a66c, since the repair stage on the routed database (r19) now follows the route and takes hold misses such as the second rerun's. There the partition signed off with hold +0.072 ns after one hold buffer, its spread was 0.451 ns at the slow corner and P 2.152 ns, still above 2.0 ns.
