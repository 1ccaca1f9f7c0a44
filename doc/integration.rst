grudziadz-ldec integration notes
================================

grudziadz-ldec is delivered as one hard block, ``ldec_top``, a rectangle of 5692.80 x 1704.78 um with its long side south. It holds the four link-group partitions ``u_group0`` to ``u_group3`` along the south edge, the block buffer at the east end and the top's own logic in a north strip. The ports and registers are specified in the interface document. These notes give what the chip around the block must provide and what it can rely on. Release 1.0 (commit dce7bcc) is signed off at both levels, and the open items at the end list where it stays short of the plan. Release 1.1 (commit 5f977e9) is 1.0 with one register more, ``PEAK_BLOCKS``, made as an ECO on 1.0's routed top (doc/eco.rst). Its pins, outline, placement of 1.0's cells and clock tree are 1.0's, and its views replace 1.0's.

Hand-off views
--------------

``make eco-handoff`` writes the views of release 1.1 to build/eco1/tree/build/handoff/ldec_top/, and ``make handoff-ldec_top`` those of release 1.0 to build/handoff/ldec_top/. Both sets hold the same files, and each manifest names its release.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ldec_top.gds``
     - Layout of the whole block, the partitions and SRAMs included.
   * - ``ldec_top.lef``
     - Abstract: outline, signal and supply pins, obstructions.
   * - ``ldec_top_slow.lib``, ``ldec_top_typ.lib``, ``ldec_top_fast.lib``
     - Timing models, one corner each. Setup, hold and clock-to-output count from the clock pins, the block's insertion included.
   * - ``ldec_top.v``
     - Netlist of the top, with the partitions as instances of ``ldec_group``, whose own views are in build/handoff/ldec_group/.
   * - ``ldec_top_slow.spef``, ``ldec_top_typ.spef``, ``ldec_top_fast.spef``
     - Extracted parasitics of the top at each corner.
   * - ``ldec_top_func.sdc``, ``ldec_top_shift.sdc``
     - Constraints of each mode, as the block is timed.

The manifest.toml beside the views lists each file with its corner or mode, the release and the commit that made it. The partition's own views, which the top's netlist refers to, go to build/handoff/ldec_group. ``make handoff-check`` loads the top's LEF and Liberty views as the chip does and times one output and one input arc at each corner.

The kit has one extraction rule set, so the three SPEF files hold one extraction, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner. The Liberty views are timing models of the functional mode and count from the clock at the block's ``clk`` pin, so their arcs include the block's own insertion. Note the following when they are read:

- The chip's clock must be propagated at the block's pin. With an ideal clock, OpenSTA takes the macro's clock tree path off every arc, and with several corners loaded it takes the first corner's value at each of them.
- The ``max_clock_tree_path`` of ``clk`` ends at the partitions' clock pins and leaves out their own trees. The insertion to balance to is the one in the clock report (build/measure/clock_report.txt).
- The SRAM's fast view is characterized at -55 C, and the cells' at -40 C.

Pins
----

Every pin lies on the die edge. Pins are 0.2 x 1.0 um on Metal4 on the north and south edges and 1.0 x 0.2 um on Metal3 on the west and east edges. Positions are the pin centres in the final DEF of run r18 (d6b70fe), in um from the south-west corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Place and pitch
   * - North
     - ``clk``, ``rst_n``
     - Metal4
     - x = 47.52 and 62.40
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[24]``, ``scan_out[0]`` to ``scan_out[24]``
     - Metal4
     - x = 116.64 to 2820.00, about 53 um apart
   * - South
     - For link j: ``link_symbol[10j]`` to ``link_symbol[10j+9]``, ``link_valid[j]``, ``link_busy[j]``, links 0 to 23 from west to east
     - Metal4
     - x = 102.24 to 4319.04. Each pin lies directly below the partition pin that it feeds, twelve pins a link at 13.92 or 14.40 um, links 167.52 um apart within a partition and 237.60 um between partitions.
   * - East
     - ``host_ready``, ``host_valid``, ``host_last``, ``host_data[0]`` to ``host_data[255]``
     - Metal3
     - y = 21.42 to 1407.00, about 5.4 um apart
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``, ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``
     - Metal3
     - y = 708.54 to 822.36, 5.88 or 6.30 um apart

Signals route on Metal2 to Metal5 inside the block, and its grid uses TopMetal1 and TopMetal2. The abstract blocks every layer that the block uses over its whole outline, so chip routes pass round the block and reach each pin from outside the edge. Every output is driven by an ``sg13g2_buf_1`` beside its pin, and every input enters a buffer or delay cell beside its pin. The link ports' buffers and diodes stand in two rows between the south pins and the partitions.

Clocks
------

``clk`` enters at the north-west pin, where the chip's clock source sits, and runs as a placed trunk along the north strip to a tap above the middle of the partition row. From there a balanced split reaches the four partition clock pins, and a tree of regions feeds the top's own flip-flops and SRAMs, delayed to arrive with the partitions' flip-flops. ``ring_clk`` has its own small tree from the west pin. The block is timed with no source latency at its clock pins and with an ``sg13g2_buf_4`` driving each of them.

.. list-table:: Clock arrival from the pin, flat clock report of r28 (62bf73c)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk``, mean at the top's registers
     - 4.465 ns
     - 1.962 ns
   * - ``clk`` at the partition clock pins (T)
     - 2.479 to 2.533 ns
     - 1.090 to 1.127 ns
   * - ``clk``, latest sink, flat
     - 4.713 ns
     - 2.073 ns
   * - ``clk``, flat skew with the SRAMs
     - 0.682 ns
     - 0.310 ns
   * - ``ring_clk``, mean at the top's registers
     - 2.402 ns
     - 1.033 ns

The port budgets count from the mean arrival at the top's registers, so the chip sees each port's timing shifted by that arrival, as the Liberty views give it. The latest sink meets the specification's 5.1 ns and the skew its 0.8 ns at both corners. The release run of 1.0 (r29, dce7bcc) gave the same latest sink at the slow corner and the same skew at both corners.

Timing
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Parasitics
     - Checks
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - maximum RC
     - setup and hold
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - nominal
     - clock slew, power, IR drop
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - minimum RC
     - hold

OCV is 5% early and late, and uncertainty is 0.25 ns for setup and 0.05 ns for hold on both clocks. The SRAM's fast view is characterised at -55 C. In ``func``, ``clk`` runs at 8.51 ns and ``ring_clk`` at 25 ns, asynchronous to each other, with ``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks run at 50 ns with ``scan_en`` and ``test_mode`` at 1 and both resets high. Crossings between the clocks pass two-flop synchronisers or held handshake registers and are bounded at 8.5 ns.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Minimum
     - Worst slack in r18 (setup slow, hold fast)
   * - ``link_symbol``, ``link_valid``
     - ``clk``
     - 3.4 ns
     - 25 ns
     - 0 ns
     - +2.651 ns, -0.044 ns (flat)
   * - ``link_busy``
     - ``clk``
     - 3.8 ns
     - 25 ns
     - 0 ns
     - +1.895 ns, +0.650 ns (flat)
   * - ``host_ready``
     - ``clk``
     - 3.8 ns
     - 25 ns
     - 0 ns
     - +0.863 ns, +0.476 ns
   * - ``host_data``, ``host_valid``, ``host_last``
     - ``clk``
     - 3.8 ns
     - 25 ns
     - 0 ns
     - +2.108 ns, +0.164 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 12.5 ns
     - 25 ns
     - 0 ns
     - +10.292 ns, +0.062 ns
   * - ``scan_in``, ``scan_out`` of the ``clk`` chains
     - ``clk``
     - 4.25 ns
     - 25 ns
     - 0 ns
     - -0.237 ns (flat), +0.127 ns
   * - ``scan_in``, ``scan_out`` of chains 4, 9, 14, 19 and 24
     - ``ring_clk``
     - 12.5 ns
     - 25 ns
     - 0 ns
     - +10.639 ns, +0.183 ns
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most 8.5 ns to the first synchroniser stage
     - held high
     - 
     - +0.834 ns (flat)

Each input is timed with an ``sg13g2_buf_4`` driving it and each output with a load of 20 fF. The slacks come from the top's sign-off in r18, which times the partitions by their views, and from flat timing through both levels where the path crosses a partition (marked flat).

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Either must be held low for at least four ``ring_clk`` periods (100 ns, about twelve ``clk`` cycles), and they may be asserted and released alone or together, in any order. Each level synchronises both resets on their own clocks, so they may come straight from the chip's reset controller, and the levels may leave reset a cycle apart, which the ports tolerate because no port accepts or offers a transfer while the logic behind it is in reset. The ring master must not start a frame within three ``ring_clk`` cycles of the release of ``ring_rst_n``. What each reset clears is specified in the interface document (Clocks and resets). In scan shift both resets are held high, and ``test_mode`` hands the raw resets to the flip-flops.

Scan
----

The block has 25 chains, each between ``scan_in[n]`` and ``scan_out[n]``, shifted at 20 MHz with ``scan_en`` and ``test_mode`` at 1. Chains never cross a level: the top's scan ports reach the partitions' chains directly. The lengths below were traced through the routed netlists and shifted through in simulation (``make scan-flush``, and ``make eco-scan-flush`` for release 1.1). Release 1.1 puts its five new flip-flops on chains 0 to 2, which then hold 1,576, 1,576 and 1,576 flip-flops, with chain 3 at 1,575 (runs/r30_eco1.rst).

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flip-flops
   * - 0, 1, 2, 3
     - top
     - ``clk``
     - 1,574, 1,575, 1,574, 1,575
   * - 4
     - top
     - ``ring_clk``
     - 144
   * - 5k + 5 to 5k + 8
     - ``u_group`` k
     - ``clk``
     - 1,623, 1,624, 1,623, 1,624
   * - 5k + 9
     - ``u_group`` k
     - ``ring_clk``
     - 119

A full load takes 1,624 shift cycles.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in`` at the west edge through the top's node (node 0), then east through the nodes of groups 0 to 3 (nodes 1 to 4), each hop across a channel between partitions, and back west through the top to ``ring_out``. The master sends seven-byte frames and waits for each to come back before it sends the next. A frame returns within 200 ``ring_clk`` cycles of its last byte at ``ring_in``.

Release 1.1 adds ``PEAK_BLOCKS`` at address 0x06 of node 0: bits 4:0 hold the largest blocks in use since the core reset or the last write, and a write sets it to the present blocks in use. It is there to set ``BUSY_THRESHOLD`` from how full the block buffer gets under the chip's own host traffic. The top's ``ID`` reads 0x4C440001 in release 1.1 and 0x4C440000 in release 1.0, so software tells them apart by bits 7:0, and on release 1.0 a read of 0x06 returns status 3 with data zero. The interface document gives the register's rules for an access in the same cycle as a change and across resets.

Power
-----

The supply pins are full-width TopMetal2 straps, 2.2 um wide: 22 for VDD at y = 55.18 + 75.6 k um, k from 0 to 21, and 23 for VSS at y = 17.38 + 75.6 k um, k from 0 to 22 (r23, 6aa9597). The chip's grid must join every strap. The specification's static drop of 3% per rail is taken up inside the block, 1.5% in the partitions and 1.5% in the top, measured from these pins as ideal supplies, so the drop in the chip's grid ahead of the pins is the chip's own and comes on top. In release 1.0 (r29) the partition dropped 0.518% on VDD and 0.344% on VSS, and the top 0.967% on each, as in r28 (``make measure``, power of 340.0 mW at the typical corner in r28), so the block's two levels together stay under 1.5% on either rail. The ``workload`` run draws 129.9 mW at the typical corner, with each partition at 22.5 mW.

Open items
----------

One ``make signoff`` from a clean checkout of dce7bcc (runs/r29_release_1_0.rst) signed off both levels of release 1.0 and exited with status 0, with the figures of r28 on 62bf73c (runs/r28_release.rst). Every one of the project's own measurements is met, and signoff/pending is empty. The kit's antenna deck read strictly (``make measure-antenna``) puts no gate over a ratio of 220 at either level. Each block-buffer SRAM input that a cell drives has a diode beside it, and the worst gate, 210.2, is inside the partition.

Known and listed in r28, and open in 1.0:

- The earliest block-buffer SRAM clock pin leads the top's flops' mean by 0.168 ns, against the plan's 0.15 ns. Hold at those SRAMs is met at sign-off and flat.
- The partition's sinks spread 0.427 ns at the slow corner, against the plan's 0.35 ns. The flat skew, which counts the spread, is met.
- The partition's two gates at 210.2 and 200.2 in the strict antenna reading are over the deck's 200 and within the 220 that may stand.
- The testbench's run time is close to its 40 s budget (39.7 s at the top in r28).

Flat hold is met at both corners, and so is the top's hold at sign-off. The partition's Liberty views are timed on its extracted wires read back, as the hand-off views are. Those written before 0af9358 were not, and put the partition's outputs 0.7 to 1.0 ns early.

Release 1.1 keeps 1.0's open items, since its clock tree and the partitions are 1.0's, and adds these from the review of its change (doc/design_review.rst, R15 to R24):

- The interface gives no latency from a ring frame to the ``clk`` cycle of its access, and does not say in port terms when a block stops counting as in use. The bench found that a block leaves blocks in use when its last row enters the host output's queue, before it leaves the port.
- The status of an access that meets a core reset, and the fate of a frame ignored after a ring reset, are 1.0's rules and stay as they were.
- No test cuts a write of ``PEAK_BLOCKS`` with a ring reset on its way back.
- With the cases of 1.1, the testbench's run time is 36.1 s on a quiet machine and up to 44 s on a loaded one, against its 40 s budget.
