grudziadz-ldec interface
========================

grudziadz-ldec takes 24 serial links of 8b/10b symbols, decodes them, reassembles the chunks that they carry and delivers the chunks to the host in 1 KB blocks. Configuration, status and error counters are reached over a register ring on its own clock. This document specifies what is seen at the ports and registers of the top level ``ldec_top`` and of the link-group partition ``ldec_group``. Every number that a testbench needs is given here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``clk``
     - Core clock, 117.5 MHz (8.51 ns). Every port except the ring ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - Core reset, active low, asserted asynchronously.
   * - ``ring_clk``
     - Register ring clock, 40 MHz (25 ns), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - Ring reset, active low, asserted asynchronously.

Each level synchronises both resets itself: assertion acts at once, deassertion takes effect after two edges of the reset's own clock. Either reset must be held low for at least four ``ring_clk`` periods (100 ns). Shorter pulses are not supported. The two resets may be asserted and released in any order and at any time.

A reset of ``clk`` alone clears the whole data path (link units, FIFOs, page buffers, egress, gatherers, block buffer state, host output), the configuration registers (to their reset values) and all counters. Chunks in flight are lost without a trailer. The ring keeps running. A ring access that reaches a level whose core is in reset returns with the no-response status.

A reset of ``ring_clk`` alone clears the ring nodes and the ring side of each register handshake. A frame in flight is lost. Data keeps flowing, and the configuration keeps its values. The core side of a handshake returns to idle when the request falls. Frames that start within three ``ring_clk`` cycles of the release of ``ring_rst_n`` are ignored.

While a level's core is in reset, ``link_busy`` and ``host_valid`` are low, link symbols are ignored and ``host_ready`` has no effect. Nothing at a port is accepted or offered while the logic behind it is in reset.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``link_symbol``
     - in
     - 240
     - ``clk``
     - Ten bits of link k on bits 10k+9 to 10k. Bit 10k is the first bit received on the line (bit a of the 8b/10b code).
   * - ``link_valid``
     - in
     - 24
     - ``clk``
     - Bit k high: the ten bits of link k are new this cycle.
   * - ``link_busy``
     - out
     - 24
     - ``clk``
     - Bit k high: the source of link k should not start another chunk.
   * - ``host_data``
     - out
     - 256
     - ``clk``
     - Block row.
   * - ``host_valid``
     - out
     - 1
     - ``clk``
     - A row is offered.
   * - ``host_last``
     - out
     - 1
     - ``clk``
     - The row is the last (row 31) of a block.
   * - ``host_ready``
     - in
     - 1
     - ``clk``
     - The host takes the row.
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - Register ring input.
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - Register ring output.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - Both are 0 in functional mode and 1 in scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25 each
     - ``clk`` or ``ring_clk``
     - Scan chains. Chains 0 to 4 are the top's own, chains 5k+5 to 5k+9 those of group k.

A transfer on the host port takes place on each rising edge of ``clk`` at which ``host_valid`` and ``host_ready`` are both high. While ``host_valid`` is high and ``host_ready`` low, ``host_data`` and ``host_last`` hold. ``host_valid`` never falls without a transfer. A block leaves as 32 rows in order, row 31 with ``host_last``, and rows of different blocks never interleave.

Link protocol
-------------

Symbols arrive unaligned: ``link_symbol`` carries ten consecutive line bits, and symbol boundaries may fall at any of the ten offsets. The link unit forms a 20-bit window from the previous and the present word (previous word on bits 9 to 0, bit 0 earliest), and looks for K28.5 at each offset k from 0 to 9 (window bits k+9 to k).

Alignment
~~~~~~~~~

The link is locked once K28.5 has been seen three times at the same offset. A K28.5 at another offset while unlocked restarts the count at one with the new offset. While unlocked, no symbol reaches the framer. The link loses lock when four of the last 16 decoded symbols had a code or disparity error. The error history starts empty each time the link locks. Loss of lock is counted in ``LOCK_LOSSES``. The third comma sets the running disparity: RD- after the positive form (0x283 as ``link_symbol`` bits), RD+ after the negative form (0x17C).

Decoding
~~~~~~~~

The decoder uses the standard 5b/6b and 3b/4b tables of IEEE 802.3 clause 36 with running disparity. Bit 0 of a symbol is bit a and bit 9 is bit j. A symbol that is in neither disparity column is a code error. A symbol that is valid only in the column of the other disparity is a disparity error. After either error the running disparity follows the symbol received.

Control characters
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Character
     - Meaning
   * - K28.5
     - Idle and comma. Allowed inside and outside chunks, never stored.
   * - K28.1
     - Start of chunk.
   * - K28.6
     - End of chunk.
   * - K28.2
     - Source busy on. Sets the link's ``SOURCE_BUSY`` status bit. Allowed anywhere, never stored.
   * - K28.3
     - Source busy off. Clears the link's ``SOURCE_BUSY`` status bit.

Any other K character, a data character outside a chunk, a K28.1 inside a chunk and a K28.6 outside a chunk are framing errors, counted in ``CODE_ERRORS``.

Chunks
~~~~~~

A chunk is the data characters between K28.1 and K28.6. Its last four bytes are the CRC-32 of the bytes before them (IEEE 802.3 polynomial, reflected, initial value 0xFFFFFFFF, final inversion, as computed by zlib), least significant byte first. The link unit checks the CRC by its residue: the register after all bytes of the chunk, CRC included, is 0xDEBB20E3 before the final inversion. Chunks shorter than four bytes fail the check. The CRC bytes are delivered to the host with the data, and the byte count includes them.

A chunk ends in one of these ways:

.. list-table::
   :header-rows: 1

   * - Event
     - Closing flags
     - Counter
   * - K28.6
     - ``crc_error`` if the residue is wrong
     - ``CRC_ERRORS`` on a CRC error
   * - code or disparity error
     - ``code_error``
     - ``CODE_ERRORS`` or ``DISPARITY_ERRORS``
   * - framing error (K28.1 inside the chunk; a new chunk then starts)
     - ``code_error``
     - ``CODE_ERRORS``
   * - loss of lock
     - ``code_error``
     - ``LOCK_LOSSES``
   * - no room in the byte FIFO or no free page
     - ``truncated``
     - ``TRUNCATED``

After a closing error the rest of the chunk, up to the next K28.1, is discarded. Data characters and K28.6 in the discarded part are not counted, but code, disparity and unknown-K errors still are. A chunk that cannot be started at all, because its byte FIFO lacks room or because the egress queue has no entry free for its close, is lost whole and counted in ``LOST_CHUNKS``. The next chunk of that link that is delivered carries the ``lost`` flag in its first trailer.

Sustained rates
~~~~~~~~~~~~~~~

One symbol a cycle is accepted on each link (117.5 M symbols/s, 17.5% above 1.0 Gb/s). A chunk of N bytes costs N + 2 symbols, ceil(N/8) page-buffer writes and ceil(N/8) + 1 block words (data and trailer). Chunks are delivered without loss on all 24 links at once when ``link_busy`` stays low and the host takes a row every cycle, if every chunk has at least:

.. list-table::
   :header-rows: 1

   * - Line rate on every link
     - Shortest sustained chunk
   * - 1.0 Gb/s (one symbol every 1.175 cycles)
     - 19 bytes
   * - one symbol a cycle
     - 41 bytes

Chunks may follow each other with no idle symbol between them. Shorter chunks may be truncated or lost and may raise ``link_busy``. The derivation is in the plan.

Busy
~~~~

``link_busy[k]`` is high when the top's block buffer is busy, or when group k/6 has fewer free pages than its ``PAGE_THRESHOLD``. The top's busy is set when the blocks in use reach ``BUSY_ON`` and cleared when they fall below ``BUSY_OFF``. ``link_busy`` follows a change of the blocks in use across a threshold within six cycles. A source is expected to finish the chunk that it is sending and then send idles until ``link_busy`` falls. The decoder does not depend on this: a source that ignores busy causes truncation, never corruption.

Partition port
--------------

Each partition sends subchunks to the top over a valid/ready port of 64-bit words. A transfer takes place on a rising edge with ``out_valid`` and ``out_ready`` high. ``out_data``, ``out_last`` and ``out_desc`` hold while ``out_valid`` is high and ``out_ready`` low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``out_valid``
     - out
     - 1
     - A word is offered.
   * - ``out_data``
     - out
     - 64
     - Subchunk data, byte i of the subchunk on bits 8(i mod 8)+7 to 8(i mod 8) of word i/8. Unused bytes of the last word are zero.
   * - ``out_last``
     - out
     - 1
     - Last word of a subchunk.
   * - ``out_desc``
     - out
     - 24
     - Descriptor, valid on the first word of a subchunk, zero on the others.
   * - ``out_ready``
     - in
     - 1
     - The top takes the word.
   * - ``busy_in``
     - in
     - 1
     - The top's busy, driven from a register.
   * - ``group_id``
     - in
     - 2
     - The partition's number, tied at the top.

A subchunk of n bytes has ceil(n/8) words. A subchunk of no bytes has one word of zeros with ``out_last`` high.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``link``
     - Link within the group, 0 to 5.
   * - 11:3
     - ``byte_count``
     - Bytes in the subchunk, 0 to 256.
   * - 12
     - ``first``
     - The subchunk holds the chunk's first byte, or is the close of a chunk that stored none.
   * - 13
     - ``last``
     - The chunk ends with this subchunk.
   * - 14
     - ``truncated``
     - The chunk was cut for lack of room.
   * - 15
     - ``crc_error``
     - The CRC check failed.
   * - 16
     - ``code_error``
     - The chunk was cut by a code, disparity, framing or alignment error.
   * - 17
     - ``lost``
     - Chunks of this link were lost whole since its previous delivered chunk. Set only with ``first``.
   * - 23:18
     - reserved
     - Zero.

``truncated``, ``crc_error`` and ``code_error`` are set only with ``last``.

Subchunks of one link leave in the order of their bytes. Subchunks of different links interleave at subchunk boundaries only.

Stitching and pages
-------------------

The page buffer holds 64 pages of eight 64-bit words. A subchunk holds at most four pages (256 bytes). A subchunk is committed for delivery when it reaches four pages, when its chunk ends, when the chunk is cut, or when the chunk has had no byte for ``CHUNK_TIMEOUT`` cycles (a flush). After a commit the chunk continues on a new page. A subchunk therefore never shares a page with another, and every page but its last is full.

The following outcomes are fixed where requests meet:

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - a page is released by egress and another allocated by the stitching unit
     - Both take effect. A page released in a cycle can be allocated from the next cycle on.
   * - several links have a word to write
     - One write a cycle, round robin from the link after the last one served.
   * - a flush and a byte for the same link
     - The byte is packed first and the flush follows in a later cycle. A flush with nothing uncommitted does nothing.
   * - several links take a chunk's first byte and reserve a queue entry
     - Lower link numbers reserve first.
   * - a chunk needs a page and none is free
     - The chunk is truncated in that cycle.

A subchunk that reaches four pages is committed when its last word is written. If the chunk's close reaches the stitching unit after that write, the chunk ends with a subchunk of no bytes (``first`` 0, ``last`` 1).

The commit queue holds 70 subchunks. A chunk reserves an entry for its close when its first byte is taken, or when its close is taken if it stored no byte. One unreserved entry is always kept for a commit of four pages or a flush, so a chunk that finds at most one unreserved entry is lost whole. A link can hold two reservations at once, when the close of one chunk still waits for the write port while the next chunk's first byte is taken. A commit of four pages or a flush that finds no unreserved entry waits, and its link's bytes wait behind it.

Block format
------------

The top gathers each partition's subchunks into its own open block. A block is 1024 bytes: 128 words of 64 bits in 32 rows of 256 bits. Word w lies in row w/4 on bits 64(w mod 4)+63 to 64(w mod 4) of ``host_data``.

Word 0 is the header. Each subchunk follows as its data words and then a trailer word. A block is closed when it is full or when no word has been written to it for ``BLOCK_TIMEOUT`` cycles. A timeout that expires while a subchunk is only partly written closes the block after that subchunk's trailer. The words after the last trailer of a closed block are zero (null trailers). A host parses a block backwards from word 127: it skips zero words, reads a trailer, steps back over ceil(byte_count/8) data words, and repeats until it reaches word 0.

A subchunk whose data and trailer do not fit in the rest of the block is split. The first part takes the data words that fit with its trailer in word 127, and the rest goes to the same group's next block. A subchunk is not started in a block with only one word left; that word is left zero.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - 0xB1, the format code
   * - 49:48
     - group
   * - 47:32
     - block sequence number of the group, from 0 after reset, wrapping
   * - others
     - zero

.. list-table:: Trailer
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``valid``
     - One in every trailer.
   * - 52:48
     - ``link``
     - Link number 0 to 23 (6 x group + link in group).
   * - 40:32
     - ``byte_count``
     - Bytes of this part.
   * - 24
     - ``first``
     - From the descriptor, on the first part only.
   * - 25
     - ``last``
     - From the descriptor, on the final part only.
   * - 26
     - ``truncated``
     - On the final part only.
   * - 27
     - ``crc_error``
     - On the final part only.
   * - 28
     - ``code_error``
     - On the final part only.
   * - 29
     - ``lost``
     - On the first part only.
   * - 30
     - ``split``
     - The subchunk continues in the group's next block.
   * - others
     - reserved
     - Zero.

Closed blocks leave on the host port in the order in which they were closed.

Register ring
-------------

The ring runs from ``ring_in`` through the top's node (node 0) and the nodes of groups 0 to 3 (nodes 1 to 4), and back through the top to ``ring_out``. It carries one frame at a time: the master sends a frame and waits for it to come back before it sends the next.

A frame is seven bytes on ``ring_*_data``, one a ``ring_clk`` cycle, with ``ring_*_frame`` high for exactly those seven cycles and low for at least one cycle before the next frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Command. Bit 0: write (1) or read (0). Bits 3:1 zero. Bits 7:4 status, zero as sent.
   * - 1
     - Node, 0 to 4.
   * - 2
     - Register address.
   * - 3 to 6
     - Data, least significant byte first. Write data as sent; read data on the way back.

Each node stores a whole frame and forwards it. A frame for another node, or one whose status is not zero, is forwarded unchanged. The addressed node performs the access and forwards the frame with its status set: 1 done, 2 no response (the node's core is in reset), 3 no register at this address (read data zero). A frame that starts on a rising edge of the mark and is exactly seven cycles long is taken. A shorter or longer frame is dropped whole. A frame addressed to no node comes back with status zero.

Register accesses take effect in the ``clk`` domain. Each access completes whole or not at all, across a reset of either clock. A lost frame does not show whether its access took place, and the master reads the register again to find out. A frame returns to ``ring_out`` within 200 ``ring_clk`` cycles of its last byte at ``ring_in``.

Registers
~~~~~~~~~

Registers are 32 bits wide; unused bits read zero and ignore writes. A write to a read-only register is ignored and returns status 1.

.. list-table:: Group registers (nodes 1 to 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4C440100 + group
     - Identification.
   * - 0x01
     - ``LINK_ENABLE``
     - RW
     - 0x3F
     - Bit k enables link k of the group. A disabled link ignores its symbols, loses lock (counted in ``LOCK_LOSSES`` if it was locked) and closes an open chunk with ``code_error``.
   * - 0x02
     - ``CHUNK_TIMEOUT``
     - RW
     - 512
     - Bits 15:0. Cycles without a byte after which an open chunk's data is flushed. Zero disables the flush.
   * - 0x03
     - ``PAGE_THRESHOLD``
     - RW
     - 16
     - Bits 6:0. Busy is raised on the group's links while fewer pages are free.
   * - 0x04
     - ``STATUS``
     - RO
     - 
     - Bits 5:0 link locked, bits 13:8 ``SOURCE_BUSY`` of each link, bits 22:16 free pages.
   * - 0x10 + 8k + c
     - link k counters
     - RO, write clears
     - 0
     - Bits 15:0, saturating at 0xFFFF. c = 0 ``CODE_ERRORS``, 1 ``DISPARITY_ERRORS``, 2 ``CRC_ERRORS``, 3 ``TRUNCATED``, 4 ``LOST_CHUNKS``, 5 ``LOCK_LOSSES``, 6 ``CHUNKS`` (chunks ended by K28.6 with a good CRC).

.. list-table:: Top registers (node 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4C440001
     - Identification. Bits 7:0 are the revision of the top: 0x00 in release 1.0, 0x01 from release 1.1.
   * - 0x01
     - ``BLOCK_TIMEOUT``
     - RW
     - 4096
     - Bits 15:0. Cycles without a write after which an open block is closed. Zero disables the timeout.
   * - 0x02
     - ``BUSY_THRESHOLD``
     - RW
     - 0x0A0C
     - Bits 4:0 ``BUSY_ON`` (12), bits 12:8 ``BUSY_OFF`` (10).
   * - 0x03
     - ``STATUS``
     - RO
     - 
     - Bits 4:0 blocks in use (open and closed, 0 to 16), bit 8 busy.
   * - 0x04
     - ``BLOCKS``
     - RO, write clears
     - 0
     - Bits 15:0, blocks sent to the host, saturating.
   * - 0x05
     - ``HOST_STALLS``
     - RO, write clears
     - 0
     - Bits 15:0, cycles with ``host_valid`` high and ``host_ready`` low, saturating.
   * - 0x06
     - ``PEAK_BLOCKS``
     - RO, write sets
     - 0
     - Bits 4:0, the largest number of blocks in use (as ``STATUS`` bits 4:0 give it) since the core reset or since the last write to this register. A write, whatever its data, sets it to blocks in use as ``STATUS`` reads it in the write's cycle. From release 1.1.

Every top register but ``PEAK_BLOCKS`` is in release 1.0, where address 0x06 returns status 3 and ``ID`` reads 0x4C440000. Bits 31:8 of the top's ``ID`` are 0x4C4400 in both releases and identify the top, and bits 7:0 tell the releases apart. A read of 0x06 on release 1.0 returns data zero, which is also a valid peak, so software checks the status or the revision first. The group registers and their ``ID`` are the same in both.

Where counter events and a register access meet in one cycle, a read returns the value before the events, and a clear leaves the counter at the number of events in that cycle. ``TRUNCATED`` and ``LOST_CHUNKS`` can count two events of one link in a cycle, one from the link unit and one from the stitching unit.

``PEAK_BLOCKS`` follows blocks in use one cycle late. Let w be the cycle of the last write to it, or the first cycle after the core reset if that is later. A read in cycle t returns the largest blocks in use, as ``STATUS`` reads it, of cycles w to t - 1, and 0 if there is none. A change of blocks in use in the read's own cycle therefore shows only from the next access. A write in cycle t sets it to blocks in use of cycle t, before any change in that cycle, and a rise in that same cycle shows from cycle t + 2. Whatever the latency of the ring, a read of ``PEAK_BLOCKS`` is at least every blocks-in-use value that ``STATUS`` returned after the last write to ``PEAK_BLOCKS`` and the last core reset, and at most 16. A reset of ``clk`` alone clears it to 0 together with the block buffer. A reset of ``ring_clk`` alone leaves it and its tracking untouched. An access in the first cycles after either reset ends follows the same rules. A frame lost to a ``ring_clk`` reset has performed its access once or not at all, so a lost write may have set ``PEAK_BLOCKS``.

Scan
----

In scan shift, ``scan_en`` and ``test_mode`` are 1 and every flip-flop lies on one of the 25 chains. ``test_mode`` bypasses the reset synchronisers, so that the raw resets reach the flip-flops, and ``scan_en`` opens every clock gate. Chains 0 to 3 of the top and 5k + 5 to 5k + 8 of group k shift on ``clk``. Chain 4 of the top and chain 5k + 9 of group k shift on ``ring_clk``.
