grudziadz-ldec plan
===================

grudziadz-ldec is the front-end link decoder of a detector readout aggregation chip. It sits between the deserializers and the host-interface block, decodes 24 serial links of 8b/10b symbols, reassembles the chunks that they carry and packs them into 1 KB blocks for the host. It is built in IHP SG13G2 with the kit's standard cells and its two-port SRAM RM_IHPSG13_2P_512x32_c2_bm_bist, and runs at 117.5 MHz. The ports and registers are specified in the interface document, and this plan covers the structure, floorplan, clocking, sizes and budgets.

Structure
---------

The design has two levels. The partition ``ldec_group`` serves six links and is hardened once and placed four times as ``u_group0`` to ``u_group3``, west to east. The top ``ldec_top`` holds the four partitions, the block buffer, the host port, busy control and the top's ring node.

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Link unit (x6)
     - ``ldec_link``
     - Symbol register, aligner, 8b/10b decoder, framer with CRC-32 check, decoded-byte FIFO of ``BYTE_FIFO_DEPTH`` entries.
   * - Stitching unit
     - ``ldec_stitch``
     - Six channel packers, round-robin page-buffer write arbiter, flush on timeout, truncate-or-commit decision.
   * - Page manager
     - ``ldec_page_manager``
     - Free list of 64 page numbers and 64 next pointers, in flip-flops.
   * - Commit queue
     - ``ldec_commit_queue``
     - Committed subchunks in order, with one reserved entry per open chunk.
   * - Page buffer
     - ``ldec_page_buffer``
     - Two SRAMs side by side, 512 words of 64 bits.
   * - Egress
     - ``ldec_egress``
     - Reads committed subchunks and sends them on ``out_*`` with the descriptor on the first word.
   * - Registers
     - ``ldec_group_regs``, ``ldec_reg_bridge``, ``ldec_ring_node``
     - Configuration, status and per-link counters, reached from the ring.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Register slice (x4)
     - ``ldec_slice``
     - Two-entry slice with registered ready at each partition's north edge, followed by 3, 2, 1 and 0 further slices for groups 0 to 3, which carry the buses east along the north strip in hops of at most about 1.3 mm.
   * - Gatherer (x4)
     - ``ldec_gatherer``
     - Builds 256-bit rows of its group's open block: header, data, trailers, splits. The gatherers, the packer, the host output and busy control sit together at the east end beside the block buffer, on their own reset synchroniser.
   * - Block packer
     - ``ldec_block_packer``
     - One row write a cycle, round robin, block allocation and the queue of closed blocks.
   * - Block buffer
     - ``ldec_block_buffer``
     - Eight SRAMs in lockstep, 512 rows of 256 bits, 16 blocks.
   * - Host output
     - ``ldec_host_output``
     - Reads closed blocks in close order onto ``host_*``.
   * - Busy control
     - ``ldec_busy_control``
     - Blocks in use against the thresholds, busy register and repeater.
   * - Registers
     - ``ldec_top_regs``, ``ldec_reg_bridge``, ``ldec_ring_node``
     - Top configuration, status and counters, node 0 of the ring.

Every SRAM, clock gate and synchroniser is behind a wrapper: ``ldec_sram_512x32``, ``ldec_clock_gate`` (around ``sg13g2_slgcp_1``), ``ldec_sync`` and ``ldec_reset_sync``.

Throughput
----------

The requirement's 2.4 GB/s is the line rate of 24 links at 1.0 Gb/s in decoded bytes, one byte for each 10-bit symbol, framing symbols included. A link unit takes one symbol a cycle, 117.5 M symbols/s, so the block takes up to 2,820 MB/s when nothing is lost.

Three resources bound the sustained rate: the page-buffer write port of each partition (one 64-bit write a cycle), each partition's port to the top (one word a cycle, data and trailers alike, since each gatherer takes one word a cycle) and the block buffer's write port (one 256-bit row a cycle, which the four gatherers share). A chunk of N bytes costs N + 2 symbols, ceil(N/8) page writes and ceil(N/8) + 1 block words, and one header word goes with every 127 others. With six links on a partition each sending a chunk every (N + 2) r cycles, where r is the number of cycles per symbol, the partition port is the tighter bound:

   6 (ceil(N/8) + 1) <= (127/128) (N + 2) r

At r = 1 (one symbol a cycle) the worst lengths are N = 8k + 1, which need k >= 5, and every N of 41 bytes or more holds. At r = 1.175 (1.0 Gb/s) every N of 19 bytes or more holds. The page-buffer bound, 6 ceil(N/8) <= (N + 2) r, holds for both. These two lengths are the specification's shortest sustained chunks. The four gatherers together then need at most one row a cycle, which the block buffer and the host port provide.

The ``workload`` run drives every link at one symbol a cycle with chunks of at least 41 bytes and counts the symbols taken per microsecond. Its target is 2,400, and 2,820 is the most that the links can offer.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Page buffer
     - 64 pages of 8 words of 64 bits
     - Two 512 x 32 SRAMs side by side.
   * - Subchunk
     - at most 4 pages (256 bytes)
     - Bounds the latency of a long chunk and the 9-bit byte count.
   * - Commit queue
     - 70 entries
     - An entry that holds pages holds at least one of the 64 pages, and each of the six links holds at most one reserved entry for its close, so 64 + 6 entries never overflow.
   * - Byte FIFO
     - ``BYTE_FIFO_DEPTH`` entries of 12 bits
     - Absorbs the wait for a write slot. One entry is always kept for a close mark.
   * - Block buffer
     - 16 blocks of 32 rows of 256 bits
     - Eight 512 x 32 SRAMs in lockstep.
   * - Counters
     - 16 bits, saturating
     - At one event a cycle a counter saturates after 0.56 ms, far longer than a polling interval on the ring.

Busy latency
------------

Busy passes through five registers: the top's busy register at the east end (set from the blocks-in-use register), two repeater registers along the north strip, the partition's ``busy_in`` register and the ``link_busy`` output register. ``link_busy`` therefore follows a crossing of the threshold in five cycles, within the six that the architecture allows.

The blocks-in-use register counts an allocation one cycle after the packer makes it, from the packer's own allocation register. Busy control and the packer can be placed far apart, and the path from the packer's round robin straight into the count missed the clock by 1.0 ns at placement. A release is counted in the cycle after it, as before, so the count never runs below the blocks actually held.

Resets
------

Each level synchronises ``rst_n`` on ``clk`` and ``ring_rst_n`` on ``ring_clk``, each with two flip-flops (asynchronous assertion, synchronous deassertion). In ``test_mode`` the raw reset drives the flip-flops.

Either reset must be held low for at least four ``ring_clk`` periods (100 ns, about twelve ``clk`` cycles). That covers the two-flop synchroniser of the slower clock with a cycle of margin, and the two-flop synchronisers of the register handshake, which must see the request or acknowledge fall before the reset ends. The effect of each reset alone is specified in the interface document.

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

Crossings between ``clk`` and ``ring_clk`` are the register handshake and the core-reset status. Both go through two-flop synchronisers, and their data is held stable while the handshake is in progress. They are bounded by ``set_max_delay -ignore_clock_latency`` of 8.5 ns with ``set_false_path -hold``.

The clock targets are measured flat through both levels at both corners: insertion at most 5.1 ns to every flip-flop and SRAM clock pin, and at most 0.8 ns between the earliest and the latest core-domain sink, SRAMs included. The levels nest. The top delivers ``clk`` to the four partition clock pins at a time T, and balances its own flip-flops and SRAMs to T + P, where P is the partition's own insertion.

.. list-table:: Clock budget at the slow corner
   :header-rows: 1

   * - Segment
     - Budget
   * - T, ``clk`` pin to the four partition clock pins
     - at most 2.6 ns, spread at most 0.15 ns
   * - P, partition clock pin to its flip-flops
     - about 1.5 ns, at most 2.0 ns, spread at most 0.35 ns
   * - Top flip-flops and SRAM clock pins
     - T + P, within 0.15 ns
   * - SRAM clock pins at either level
     - at most 0.15 ns ahead of that level's flip-flops
   * - Margin
     - 0.5 ns of insertion, 0.15 ns of skew

The skew budget adds up to 0.15 + 0.35 + 0.15 + 0.15 = 0.8 ns.

The top's tree is built in four steps. A placed trunk of ``sg13g2_buf_16`` cells runs from the north-west ``clk`` pin along the north strip to a tap above the middle of the partition row. Beside the tap, one root drives a buffer above each pair of partitions, which reaches the two partition clock pins at equal distance. A second root feeds the top's own sinks in regions of about 460 um along the die, with the north strip and the two halves of the partition row apart, so that each half of a block-buffer channel is a region of its own. Each clock gate is cloned for every 64 of its registers before the tree builder makes the trees below the region roots. Delay cells ahead of the region roots then balance their latest sinks, the early sinks are trimmed to within 0.6 ns of the latest, the registers that capture each SRAM's read data are delayed to its clock, and the partition pins are delayed last to the top's mean less P. The top's clock stage estimates its clock wires with Metal4's resistance and capacitance, since its feeders run about a millimetre each on Metal4 and Metal5 and the platform's clock value made the routed bank 0.5 ns earlier than estimated (runs/r17_top_route.rst). At global route the clock nets are routed before the other nets. Once routed and extracted, the first round of the top's repair stage trims the early sinks again, to within 0.7 ns of the latest sink at either level, and leaves the partition pins' branches as they are (runs/r25_top_routed_clock.rst). The partition's tree is the tree builder's own, with a ``sg13g2_buf_16`` beside its clock pin. The branches of the SRAM channel's registers that arrive after all the rest are driven from a nearer clock net, and the other early sinks are trimmed to within 0.22 ns of the latest sink but eight; its clock nets are routed first, on Metal4 and Metal5 (runs/r24_group_insertion.rst).

SRAM timing
~~~~~~~~~~~

At the slow corner the SRAM's clock-to-output is 6.6 ns of the 8.51 ns period. Read data therefore goes straight into a flip-flop placed at the SRAM's pins. With 5% OCV, 0.25 ns of uncertainty and the flip-flop's setup, about 0.85 ns of slack is left, with no clock lead. The SRAM's hold time at the slow corner is 0.85 ns on the address and about 1.05 ns on data and bit mask, so every SRAM input gets delay cells, and an SRAM clock may lead its level's flip-flops by at most 0.15 ns. The registers that capture an SRAM's read data are clocked no earlier than that SRAM: the top's clock stage gives them delay cells where the tree clocks them before it, since the paths that they launch have over 4 ns to spare (runs/r27_release.rst).

Partition budgets
-----------------

The partition is timed on its own with port budgets that count from the mean clock arrival at its registers, the same reference as the top's port budgets. The budgets of every port group in both modes, the clock insertion, SRAM lead, IR share, pins and keep-outs that the partition owes the top, their derivations and the runs that confirm them are given in doc/budgets.rst.

Floorplan
---------

The die is a rectangle of about 3:1 with the long side south. The four partitions stand along the south edge in R0, with channels of 40 um between them. The block buffer occupies the east end beside the host pins, and the top's logic lies in a north strip that carries the partition buses. The sizes follow from the first synthesis, and the outline is fixed at RTL freeze.

Inside a partition, data flows north. The link units lie along the south edge in link order, the FIFOs and the stitching unit above them, the two SRAMs at the north-west with their pins facing an 84 um channel between them, whose middle 36 um holds no cells and carries the pair's nets to the channel's east end (runs/r16_group_electrical_fix.rst), their read flip-flops at the pins and delay cells on their inputs, and the egress and the port pins on the north edge.

Outline
~~~~~~~

The outline below is fixed at RTL freeze. The floorplan scripts derive it from the scan netlists, and the figures are those of the floorplan stages of both levels on aef778d.

The partition's scan netlist has 590,631 um2 of standard cells, which at the starting utilization of 52% need 1,135,829 um2. The two page-buffer SRAMs (685.49 x 219.77 um each, stacked with 6 um halos) take a keep-out of 324,115 um2 in whole rows. The core of 1,459,944 um2 is cut at a height of 1.44 times its width and rounded out to the placement grid, and a margin of about 15 um surrounds it.

The top places the four partitions in R0 along the south edge, 60 um from the west end of the core and 39.84 um apart, above a link strip of 18.90 um. Below the partitions' 10 um halo the strip keeps two rows for the buffers and diodes of the link ports, which the top needs at each port. East of them come a gap of 120 um, the block buffer of four SRAM columns on their side in two rows (about 1,091 um wide, with two 96 um pin channels) and an east column of 120 um. The channels and the column carry every net of the block buffer, since the SRAMs block Metal1 to Metal4. Each SRAM input that a cell drives has an antenna diode in the channel beside its pin (runs/r28_release.rst). The north strip holds the top's 509,636 um2 of cells at its minimum depth of 176 um, which the buses that run east over the partitions need (477 nets cross it between the third and the fourth partition, and 120 um held 389 of them at global route). At 50% utilization the cells need less room than the strip, the gap and the columns give. A margin of about 20 um surrounds the core on the north, east and west. On the south it is 3.78 um, since the link strip took the rest of it and 3.78 um of the north strip when the outline was already fixed.

.. list-table::
   :header-rows: 1

   * - Item
     - Width x height (um)
     - Area (um2)
     - Lower-left corner (um)
   * - ``ldec_group`` die
     - 1035.36 x 1485.54
     - 1,538,069
     - 
   * - ``ldec_group`` core
     - 1005.60 x 1455.30
     - 1,463,450
     - (14.88, 15.12)
   * - ``ldec_top`` die
     - 5692.80 x 1704.78
     - 9,704,972
     - 
   * - ``u_group0`` to ``u_group3``
     - 1035.36 x 1485.54 each
     - 
     - (80.16, 22.68), (1155.36, 22.68), (2230.56, 22.68), (3305.76, 22.68)
   * - Block buffer, eight SRAMs
     - 1090.97 x 1390.98
     - 
     - (4461.60, 3.78)

Power
~~~~~

The partitions have their grid on Metal5 and TopMetal1, with supply pins on TopMetal1 and Metal5 straps over each SRAM's Metal4 supply pins. The top has its grid on TopMetal1 and TopMetal2 and joins each partition from TopMetal2. Signals route on Metal1 to Metal5 at both levels. The static drop limit of 3% per rail is shared as 1.5% in the partition and 1.5% in the top.

Test
----

Every flip-flop is on a scan chain. Each partition has four ``clk`` chains and one ``ring_clk`` chain, and the top has four and one. Chains never cross a level, so the top's scan ports reach the partition chains directly. No chain ends on a synchroniser's first stage. Every register bank with an enable is clock-gated through ``ldec_clock_gate``, whose test enable is ``scan_en``.
