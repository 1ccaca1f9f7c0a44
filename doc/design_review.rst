grudziadz-ldec design review
============================

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the level boundary and the corners, the clock and power plans, and the design's own hazards. Each finding below was shown with a failing case, and the plan was changed as stated. The last column names the test or run that covers the finding in this repository.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A subchunk split at a block boundary needs its trailer (link and flags) in word 127, but a descriptor sent with the subchunk's last word arrives up to 12 beats later, and the group's single open block cannot wait for it.
     - The descriptor travels on a subchunk's first word and is complete at commit.
     - Bench runs ``workload`` and ``timeouts``: long chunks split at block ends, every trailer checked by the backward parse.
   * - R2
     - high
     - Overflow at a chunk's first byte, or right after a full four-page subchunk was committed, leaves no word to carry the closing trailer. The host would see a chunk start and never its end.
     - A close with no data is committed as a subchunk of no words, sent as one beat with a byte count of 0, and the top writes a trailer alone.
     - Bench run ``overflow`` (closes at the first byte and at a subchunk boundary); page-manager models.
   * - R3
     - high
     - Egress releases a page while it reads the page's last word, the stitching unit allocates the same page in that cycle, and the SRAM is written and read at one address on one edge. The macro has no collision handling.
     - A page is released only from the port-B address register, after its last read has been sampled by the SRAM.
     - Page-manager models; the assertion in ``ldec_sram_512x32`` in every bench run.
   * - R4
     - high
     - A ring reset between the two stages of the core-side synchroniser clears the held command, so the core executes a reset-value write at address 0. A core reset after the acknowledge clears the held read data, which the ring then returns as good.
     - The held command, address and data registers have no reset and load only while their side is idle. Resets clear only the request, the acknowledge and the state machines.
     - Bench runs ``reset_core_access`` and ``reset_ring_access``: each reset alone and both together, asserted in each ``clk`` cycle of the register handshake (doc/verification.rst).
   * - R5
     - high
     - The clock plan did not nest the levels. Top flip-flops at 2.4 to 2.7 ns captured partition outputs launched at 3.95 to 4.6 ns, a flat skew of 1.25 to 2.2 ns against 0.8 ns.
     - The top delivers T to the partition clock pins and balances its own flip-flops and SRAMs to T + P, with P fixed to within 0.1 ns once the partition is built.
     - ``make measure-clocks`` (runs/r12_signoff.rst): flat skew 0.846 ns at the slow corner with the top on placement estimates, still over 0.8 ns.
   * - R6
     - high
     - With SRAMs counted as sinks, a 0.2 to 0.4 ns SRAM lead on top of the other segments gave 0.85 to 1.05 ns of skew. The read path has 0.87 ns of slack without a lead, and the data and mask hold time at the slow corner is 1.03 to 1.07 ns.
     - The SRAM lead is at most 0.15 ns within a split of 0.15 + 0.35 + 0.15 + 0.15 ns, and SRAM input hold is met with delay cells.
     - ``make measure-clocks``, ``measure-flat`` and ``measure-hold`` (runs/r12_signoff.rst): partition SRAM pins 0.32 ns after the flip-flops, top SRAM pins 0.16 ns ahead after repair, hold cells 2.05% of cell area.
   * - R7
     - medium
     - With 8-byte chunks, 24 links at 1.0 Gb/s need 480 M words/s of block buffer against 470 M. With 9-byte chunks at full rate, a partition needs 12 page writes in 11 cycles.
     - The specification states the shortest chunk sustained at 1.0 Gb/s (19 bytes) and at full rate (41 bytes). Shorter chunks may raise busy and are truncated or lost, never corrupted.
     - Bench run ``short_chunks``.
   * - R8
     - medium
     - At one symbol every 10 ns the throughput figure only repeats the offered load, and counting data bytes alone gives 2,381 for 256-byte chunks, short of 2,400.
     - 2.4 GB/s is the line rate in decoded bytes. The workload runs every link at one symbol a cycle and counts the decoded bytes taken, without loss. A second run checks delivery at exactly 1.0 Gb/s.
     - Bench runs ``workload`` (the figure) and ``rate_1g``.
   * - R9
     - medium
     - A timeout commit either strands up to seven packed bytes or needs a write slot that another link holds, and a link that resumes into a released page gives that page two owners.
     - A timeout is a flush request to the same arbiter. The flush writes the partial word, commits the subchunk and closes its page, and the chunk resumes on a new page.
     - Bench run ``timeouts`` with resumption; page-manager models.
   * - R10
     - medium
     - A partition of 0.83 x 1.2 mm at 52% leaves 342,000 um2 for about 4,300 scan flip-flops (273,000 um2) and 11,700 other cells, and the east end had no room for the block buffer's channels and output stage.
     - The partition is about 0.9 x 1.3 mm and the die about 4.8 x 1.6 mm, both recomputed after the first synthesis and fixed at RTL freeze.
     - First-synthesis cell and area counts in runs/; the floorplan check in CI.
   * - R11
     - medium
     - The size parameter lives only in the partition. The top as planned counts about 6,700 cells against its estimate of 12,000, and nothing moves it.
     - The parameter sizes the partition only. The top is reported as built and its planned size corrected, never padded.
     - Cell counts at first synthesis in runs/ and the README.
   * - R12
     - medium
     - The first ring frame after a ring reset starts while the node is still held in reset for two cycles. The node then sees the mark high in mid-frame and takes a data byte as the command.
     - A node starts a frame only on a rising edge of the mark and drops frames of the wrong length. Frames that start within three ``ring_clk`` cycles of the reset's release are ignored.
     - Bench runs ``resets`` and ``reset_ring_access``: a ring frame that starts in the first cycle after ``ring_rst_n`` rises.
   * - R13
     - high
     - The host stalls with all blocks and pages taken while the links keep sending 30-byte chunks. Each chunk overflows at its first byte and commits a subchunk of no words, which uses no page. Six links add one every 5.3 cycles, so any finite commit queue fills, and a dropped entry loses a required error trailer.
     - A chunk reserves a commit-queue entry for its close when its first byte is taken. A chunk that finds no entry is lost whole and counted in ``LOST_CHUNKS``, and the link's next delivered chunk carries the ``lost`` flag.
     - Bench run ``overflow`` (long stall with 30-byte chunks); page-manager models.
   * - R14
     - high
     - All links send valid 9-byte chunks at one symbol a cycle. The byte FIFOs fill, and if a full FIFO refuses the last byte of one chunk and the first byte of the next, the stitching unit joins the head of the first to the tail of the second, which ends with a good CRC result. The host receives a corrupt chunk marked good.
     - The byte FIFO keeps one entry for a close mark. When it fills, the chunk is closed as truncated and the rest of it discarded. A chunk that cannot start is lost whole and reported by the ``lost`` flag of the link's next delivered chunk.
     - Bench run ``short_chunks`` (9-byte chunks at full rate).

Checked without a fault: the pin counts and pitch on each edge, the port delays, the four-register busy path, the 8.5 ns bound on crossings, the IR split of 1.5% and 1.5%, the change between ``func`` and ``shift``, and levels that leave reset a cycle apart.
