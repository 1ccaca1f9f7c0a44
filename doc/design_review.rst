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

Release 1.1 change: ``PEAK_BLOCKS`` by ECO
------------------------------------------

Release 1.1 adds ``PEAK_BLOCKS`` at 0x06 of the top's register node and the revision in ``ID`` bits 7:0, made as an ECO on the routed top of release 1.0. The change was reviewed against the requirements, the interface specification (Clocks and resets, Register ring, Registers, Scan) and the ECO description, without the RTL, the testbench or the flow scripts. Cases were worked cycle by cycle in the top's ``clk`` domain. Cycle t is a ``clk`` cycle, b(t) is blocks in use as ``STATUS`` reads it in t, and p(t) is the value of ``PEAK_BLOCKS`` in t. The logic that the ECO describes gives p(t + 1) = b(t) after a write in t or when b(t) > p(t), and p(t + 1) = p(t) otherwise. The fix column gives the change proposed to the documents, and the last column the test that should cover the finding. The resolution of each finding follows the table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R15
     - high
     - A write to 0x06 reaches node 0, and the core performs it in cycle t, so p(t + 1) = b(t). The frame leaves node 0 with status 1, and ``ring_rst_n`` falls while node 2 stores it. The frame is lost, but the write has taken effect, and a later read returns b(t) where the earlier peak was higher. The last sentence on ``PEAK_BLOCKS`` in the interface says that a frame lost to a ``ring_clk`` reset performs no access. No design can meet it, because the reset can cut the frame anywhere on its way back through nodes 1 to 4 after the access is done. A bench written from that sentence fails a correct design. The write took effect once and whole, so the rule of the Register ring section itself holds.
     - Replace the last sentence of the ``PEAK_BLOCKS`` paragraph with "An access in the first cycles after either reset ends follows the same rules. A frame lost to a ``ring_clk`` reset has performed its access once or not at all, so a lost write may have set ``PEAK_BLOCKS``." In Register ring, add after "across a reset of either clock" the sentence "A lost frame does not show whether its access took place, and the master reads the register again to find out."
     - Bench run ``reset_ring_access`` with a write to 0x06 while b changes, and ``ring_rst_n`` held for 100 ns from each ``ring_clk`` cycle between the frame's first byte and its return. A read after the reset must give either the peak tracked without the write or b(t) for a cycle t of the access window.
   * - R16
     - medium
     - A read of 0x06 is performed in cycle t and loads 9 into the node's response register. ``rst_n`` falls in t + 1, before the acknowledge reaches the ring side, and clears the acknowledge. The documents allow status 1 with 9 (the held read data has no reset, R4), status 2, or status 1 with 0 if the request is still high when the core leaves reset and the read is performed again. A write to ``BLOCK_TIMEOUT`` in the same place ends at 4096 with status 1 or 2, or at the written value with status 1. A fourth outcome would break the rule that an access completes whole or not at all, namely status 2 with the write performed after the reset. The documents exclude it only if the ring side withdraws its request within the 100 ns minimum, which they do not state. After the release, an access may still find the core in reset for some ``ring_clk`` cycles, and no window is given, so the required test of an access in the first cycle after the reset has no expected status.
     - In Clocks and resets, replace "A ring access that reaches a level whose core is in reset returns with the no-response status." with "An access that the core performed before ``rst_n`` fell returns status 1, with read data from before the reset, and a write is then undone by the reset. Any other access that meets the core reset returns status 2 and is not performed, also not after the reset ends. An access whose last byte reaches the node N ``ring_clk`` cycles or more after ``rst_n`` rises is performed as usual." N is taken from the RTL. The minimum reset length is then derived from the time the ring side needs to see the reset and withdraw its request.
     - Bench run ``reset_core_access`` with a read and a write of 0x06, ``rst_n`` held for 100 ns from each ``clk`` cycle of the handshake, and a frame whose last byte arrives in each of the first N + 2 ``ring_clk`` cycles after the release. Status and value are checked together.
   * - R17
     - medium
     - ``host_ready`` is held low and b rises from 5 to 6 while a read of 0x06 is in flight. The read returns 5 or 6 according to the ``clk`` cycle of the access. That cycle follows the frame's last byte at node 0 through a synchroniser, with one cycle of uncertainty and a latency that the interface does not give (only the bound of 200 ``ring_clk`` cycles on the return). The cycle in which b changes is not tied to a port either. The interface does not say whether a group's open block counts with no subchunk in it (``STATUS`` reads 0 or 4 after a core reset with no traffic, and ``PEAK_BLOCKS`` keeps whichever), nor whether a block stops counting at the host transfer of row 31 or when that row is read from the buffer. The same-cycle rules are unambiguous on the node's own cycle, but a bench at the ports can check neither the value nor the cycle.
     - In Register ring, give the latency from the ``ring_clk`` edge that takes a frame's last byte at ``ring_in`` to the ``clk`` cycle of the node 0 access, as a range of ``clk`` cycles. Under the top's registers, define b in port terms with the values of the RTL, for example "A block is in use from the cycle in which its header is written until the cycle after its row 31 is taken on the host port." Add the bound that holds whatever the latencies, "A read of ``PEAK_BLOCKS`` is at least every blocks-in-use value that ``STATUS`` returned after the last write to ``PEAK_BLOCKS`` and the last core reset, and at most 16."
     - New bench run ``peak_blocks``. It fills and drains the block buffer with host stalls, reads ``STATUS`` and ``PEAK_BLOCKS`` in turn, and writes 0x06 in cycles where b rises, falls and holds. Each read is checked against the model over the stated access window and against the bound.
   * - R18
     - medium
     - The ECO description gives the enable of ``u_peak_gate`` as a write to 0x06 or b above the stored value, and eco/targets.txt lists registers only, so neither the gate's enable cone nor its test enable is among the cones that are copied. In scan shift there is no write strobe, and the compare of shifting bits is true in some cycles only. The five flip-flops then miss shift clocks, and chains 0 to 3 that hold them shift wrongly. The Scan section requires ``scan_en`` to open every clock gate.
     - In Logic, add "The gate's test enable is driven by ``scan_en``, as on the node's other gates." In Patch step 1, add "eco/targets.txt also lists the enable and test enable pins of ``u_peak_gate``, and their cones are copied like a register's."
     - Scan flush on the ECO's database through chains 0 to 3, with a pattern that holds the compare false. Equivalence against the copy's synthesis with the gate's enable compared.
   * - R19
     - medium
     - Step 4 adds the gate's clock pin to a leaf net, and step 5 removes the wires of every net whose pins changed, so that leaf net is routed again and its start sinks (up to seven) get a new wire and arrival. The ``[frozen]`` table keeps the clock tree, and its exceptions name only the removed gates and the added gate, so the frozen check either fails on the leaf net or does not look at clock wires. The five flip-flops also sit one gate below a leaf that the tree balanced for ungated sinks. The kit's slow-corner Liberty table of ``sg13g2_lgcp_1`` gives 0.25 to 0.35 ns from clock to gated clock for an input slew of 0.1 to 0.17 ns into 0.02 to 0.04 pF (an estimate from the table, not a run), a third of the 0.8 ns skew limit. The leaf is chosen by its load count alone, and no arrival or skew figure is asked for.
     - Step 4 becomes "The gate is clocked from the leaf of the register node's branch that has fewer than eight loads and the earliest arrival at the slow corner, so that the gate's delay keeps the five flip-flops inside the core skew window." In Sign-off, add "The ``[frozen]`` table lists the leaf net as rerouted, and ``make measure-clocks`` on the ECO's database reports the arrival of that leaf's sinks and of the five flip-flops against 5.1 ns and 0.8 ns, beside 1.0's figures."
     - ``make measure-clocks`` and ``make measure-flat`` on the ECO's database. The frozen check with the leaf net listed.
   * - R20
     - low
     - The five flip-flops capture b one gate delay after the flip-flops of b launch it, on a D path with no logic, so hold in mode ``func`` at the fast corner rests on repair. In scan shift, the chain flip-flop ahead of a new one launches at leaf time into a capture one gate delay later. The ECO description runs 1.0's repair without naming the modes and corners that it covers.
     - In Patch, add "Repair covers hold in modes ``func`` and ``shift`` at both corners, and the hold buffers that it adds count against the 10% limit together with 1.0's."
     - Sign-off hold at the slow and fast corners in both modes on the ECO's database, and ``make measure-hold``.
   * - R21
     - low
     - The write term of the gate's enable decodes 0x06 from the held address, which is loaded on the ring side. The new endpoint is the gate's enable pin, a clock-gating check. The documents do not say that 1.0's 8.5 ns bound on crossings and the crossing check cover that pin, and the flow fails on an unconstrained endpoint.
     - In Logic, add "The write term is the node's decoded write strobe, the one that clears the counters, so the gate's enable falls under the same crossing bound as the counters' gates."
     - Sign-off crossing check and timing on the ECO's netlist. The flow's check for unconstrained endpoints on the ECO.
   * - R22
     - low
     - A write in cycle t with b falling from 7 to 6 at the end of t gives 7 by the paragraph, but the table's "the present blocks in use" reads as 6. A write whose data bits 4:0 are 3 is not said to ignore its data, and the general rule on unused bits suggests that bits 4:0 are used. The paragraph also states the read rule, the write rule and the rise after a write separately, although one rule covers all three.
     - Table entry: "A write, whatever its data, sets it to blocks in use as ``STATUS`` reads it in the write's cycle." Paragraph, first sentences: "Let w be the cycle of the last write to ``PEAK_BLOCKS``, or the first cycle after the core reset if that is later. A read in cycle t returns the largest blocks in use, as ``STATUS`` reads it, of cycles w to t - 1, and 0 if there is none."
     - Bench run ``peak_blocks``, with random write data.
   * - R23
     - low
     - Software that identifies the top by ``ID`` = 0x4C440000 rejects release 1.1. A read of 0x06 on release 1.0 returns status 3 with data zero, and zero is also a valid peak, so software that ignores the status reads a peak of 0.
     - After the table, add "Bits 31:8 of the top's ``ID`` are 0x4C4400 in both releases and identify the top. A read of 0x06 on release 1.0 returns data zero, which is also a valid peak, so software checks the status or the revision first."
     - Bench checks of ``ID`` and of the status of a read and a write of 0x06 (3 on release 1.0, 1 on release 1.1).
   * - R24
     - low
     - ``ring_rst_n`` rises, and a write to 0x06 starts two ``ring_clk`` cycles later. The frame is ignored, but the interface does not say whether it returns unchanged or is dropped, which leaves the master waiting for the 200-cycle bound. With an asynchronous release, the cycle from which frames are taken is uncertain by one.
     - In Clocks and resets, after the sentence on ignored frames, add "Such a frame is dropped whole and does not return. A frame that starts four or more ``ring_clk`` cycles after the release is taken."
     - Bench run ``reset_ring_access`` with a frame starting in each of the first six ``ring_clk`` cycles after the release.

Checked without a fault:

- A read in cycle t in which b rises returns the peak of cycles w to t - 1. The rise shows from t + 2, and the next access always sees it.
- A write in cycle t in which b rises gives b(t) in t + 1 and the new value from t + 2. The gate that opens on the write or on b above the stored value, with b on the D inputs, gives the same.
- A write in cycle t in which b falls keeps the value before the fall, so ``PEAK_BLOCKS`` can read above ``STATUS`` with no rise after the write.
- Two accesses to node 0 are at least 8 ``ring_clk`` cycles (23 ``clk`` cycles) apart, because a frame is seven bytes with a gap and the master waits for each return, so the one-cycle lag never falls between two accesses.
- A read of ``STATUS`` followed by a read of ``PEAK_BLOCKS``, with no write to 0x06 or core reset between them, returns a peak not below the status value.
- A reset of ``clk`` alone in mid-traffic clears b and ``PEAK_BLOCKS`` together, both read 0 until b rises again, and an access during the reset returns status 2 without effect.
- A reset of ``ring_clk`` alone leaves ``PEAK_BLOCKS`` and its tracking as they are, since the register, its gate and b are in the ``clk`` domain.
- One frame cannot write twice across a ring reset. The reset clears the request, the core side is idle a few ``clk`` cycles later, and a new request needs a new frame, which cannot be taken sooner than 100 ns and three ``ring_clk`` cycles later.
- The five flip-flops are in the ``clk`` domain and go on chains 0 to 3. Chain 4 and the count of 25 chains stay as they are, and no new flip-flop takes its scan input from a synchroniser's first stage.
- The five flip-flops take their reset from 1.0's reset net behind its buffers, which ``test_mode`` already bypasses.
- The enable path (a 5-bit compare and an OR into the gate) and one more case in the read multiplexer add a few gate delays against 8.26 ns.
- Status 3 (binary 11) becoming status 1 at 0x06 changes only ``response_status`` bit 1, and the new ``ID`` bit 0 lies in ``response_data`` bits 4:0, so the listed registers carry both changes.
- The top's ``ID`` in either release stays distinct from the groups' 0x4C440100 to 0x4C440103.

Resolution
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Id
     - Change
     - Covered by
   * - R15
     - doc/interface.rst takes the proposed wording: a frame lost to a ``ring_clk`` reset has performed its access once or not at all, and the master reads the register again to find out.
     - Not covered. Bench run ``stalls_busy`` resets ``ring_clk`` alone in mid-traffic and sends a write of 0x06 in the first ``ring_clk`` cycle after the release, which is ignored, does not return and leaves the peak as it was. No write of 0x06 is cut by a ring reset on its way back, so the case of this finding has no test.
   * - R16
     - Not changed. The status of an access that meets a core reset is a rule of release 1.0, which release 1.1 does not touch, and no window after the release of ``rst_n`` is stated. It stays open against the interface.
     - Bench run ``reset_core_access`` as in 1.0, and ``stalls_busy``, which accesses 0x06 right after a core reset and reads 0.
   * - R17
     - doc/interface.rst gains the bound that holds whatever the latencies: a read of ``PEAK_BLOCKS`` is at least every blocks-in-use value that ``STATUS`` returned since the last write and core reset, and at most 16. The latency from a frame to the node's ``clk`` cycle and a definition of blocks in use at the ports are not added and stay open.
     - Bench run ``stalls_busy``, which checks every read of ``PEAK_BLOCKS`` against that bound as the buffer fills with the host stalled and drains a block at a time, and pairs a read of ``STATUS`` with a write of ``PEAK_BLOCKS`` with a block leaving in each of four cycles around the access, both outcomes of the rule occurring. A rise in the write's cycle is only bounded, since the ports cannot tell its two sides apart. The bench found that a block stops counting as in use when its last row enters the host output's queue, before it leaves the port, so a short block closed by the timeout can leave ``STATUS`` while the host is stalled. The specification does not say so, and the bench sets ``BLOCK_TIMEOUT`` to 0 there.
   * - R18
     - doc/eco.rst states that the gate's test enable is ``scan_en`` and that the patch copies the gate's enable and test-enable cones like a register's (the gate is a register to eco/cones.py).
     - Scan flush of all 25 chains and ``equiv`` on the ECO's database (runs/r30_eco1.rst).
   * - R19
     - doc/eco.rst states that the leaf is rerouted with the gate's pin and that ``make measure-clocks`` gives the flat insertion and skew with the five flops. The leaf is the nearest ungated leaf of the register node with fewer than eight loads, not the earliest, and the gate stands with its flops.
     - ``frozen`` with the gate and flops listed, ``clocks`` at sign-off, and the flat skew of 0.682 ns and insertion of 4.713 ns on the ECO's database, as in 1.0 (runs/r30_eco1.rst).
   * - R20
     - doc/eco.rst states that repair covers hold in modes ``func`` and ``shift`` at both corners and that its hold buffers count against the 10% limit with 1.0's.
     - Sign-off hold at each corner in both modes (+0.118 ns slow, +0.050 ns fast) and ``make measure-hold`` (1.97%) on the ECO's database.
   * - R21
     - doc/eco.rst states that the write term comes from the register bridge's held command, as for the counters' clears, so the enable starts at ``clk`` registers.
     - ``crossings`` and ``constrained`` at sign-off on the ECO's netlist.
   * - R22
     - doc/interface.rst takes the proposed wording for the table entry ("whatever its data") and the single rule with w.
     - Bench runs ``stalls_busy`` and ``ring``, which write 0x06 with random data and with 0xFFFFFFFF and read back blocks in use.
   * - R23
     - doc/interface.rst takes the proposed sentence on ``ID`` bits 31:8 and on a read of 0x06 on release 1.0.
     - Bench run ``ring``, which reads ``ID`` as 0x4C440001 and 0x06 with status 1, and moves its check of an address with no register to 0x07. Release 1.0's bench, which reads status 3 at 0x06, fails in ``ring`` alone on the release 1.1 RTL, on the ``ID`` value and that status.
   * - R24
     - Not changed. The fate of a frame ignored after a ring reset is a rule of release 1.0, which release 1.1 does not touch. It stays open against the interface.
     - Bench run ``reset_ring_access`` as in 1.0.

Cases raised against the plan of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five cases were raised against the plan before the ECO was made. Each is listed with the run that shows it handled.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Id
     - Case
     - Handled by
   * - P1
     - A flat resynthesis renumbers every gate, so a cell-by-cell difference would replace thousands of start cells.
     - The patch is taken by register name (eco/targets.txt). By structure 2,160 registers differ between the two syntheses, and twelve are patched: 80 cells copied, 136 added with the join buffers, 33 removed, against goals of 150 and 33 derived from the change's size (runs/r30_eco1.rst). ``equiv`` passes against the resynthesised RTL.
   * - P2
     - The chain nearest the register node can be chain 4, which shifts on ``ring_clk``, and a ``clk`` flop there fails the scan flush and the floorplan check.
     - The five flops take the shortest of chains 0 to 3 only. ``make eco-scan-flush`` passes all 25 chains, and ``make eco-check`` passes with ``clk`` chains of 1576, 1576, 1576 and 1575 (runs/r30_eco1.rst).
   * - P3
     - The bench already has the twelve runs that sign-off allows.
     - The cases are folded into ``ring`` and ``stalls_busy``, and ``design`` passes on release 1.1's bench in CI (``make eco-mutants`` in ``make ci``).
   * - P4
     - An ``except`` entry for a new logic gate matches nothing and fails, and a resized start cell moves its neighbours.
     - ``except`` names only the 33 removed gates and the six new clock sinks. ``frozen`` passes with ``cells_moved`` and ``cells_resized`` at 0, since every start cell is kept from change before repair.
   * - P5
     - A clock leaf already at the fanout of eight.
     - The gate takes an ungated leaf of the register node with fewer than eight loads (5 before, 6 after). ``electrical`` and the ``clock_tree`` item of ``frozen`` pass on the ECO's database.
