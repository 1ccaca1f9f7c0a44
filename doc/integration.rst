grudziadz-ldec integration notes
================================

grudziadz-ldec is delivered as a hard block, ``ldec_top``, with its GDS, LEF, Liberty views for the slow, typical and fast corners, its netlist, SPEF and SDC. The ports and registers are specified in the interface document. These notes cover what the chip around the block must provide.

Placement and pins
------------------

The block is a rectangle of about 3:1 with its long side south. The link inputs and ``link_busy`` outputs lie on the south edge, group by group from west to east, in link order, facing the deserializers. The host port lies on the east edge, the ring ports on the west edge, and ``clk``, ``rst_n`` and the scan ports on the north edge. The ``clk`` pin is within 100 um of the north-west corner, where the chip's clock source sits.

Signals route on Metal1 to Metal5 inside the block. The block's power grid is on TopMetal1 and TopMetal2, and its supply pins are on TopMetal2. The chip's grid must reach them with enough straps to keep the chip's share of the static drop within its budget. The block itself uses 1.5% of the supply in its partitions and 1.5% at its top level.

Clocks and resets
-----------------

``clk`` is 117.5 MHz and ``ring_clk`` 40 MHz, asynchronous to each other. In scan shift both run at 20 MHz. The block builds its own clock trees. Its port timing counts from the mean arrival of ``clk`` at its registers, which the Liberty views include.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each must be held low for at least four ``ring_clk`` periods (100 ns). The block synchronises both internally, so they may come straight from the chip's reset controller. Either may be asserted alone: a core reset leaves the ring running, and a ring reset leaves data flowing.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``link_symbol``, ``link_valid``
     - input delay up to 3.4 ns
   * - ``link_busy``
     - output delay up to 3.8 ns
   * - ``host_*``
     - input and output delay up to 3.8 ns
   * - ``ring_*``
     - half the ring period
   * - every input
     - minimum delay 0 ns

Inputs are sized for a driver no weaker than ``sg13g2_buf_4``, and outputs drive up to 20 fF.

Link sources
------------

A deserializer delivers ten line bits a cycle with ``link_valid``, bit 0 first, at any symbol offset. A source should finish its current chunk and then send idle commas while ``link_busy`` is high. A source that ignores busy causes truncated or lost chunks, which the block reports in the trailers and counters, never corrupted ones.

Host
----

The host takes 256-bit rows with ``host_valid`` and ``host_ready``. A block is 32 rows, the last marked with ``host_last``. While the host is stalled, the block buffer fills, and at the busy threshold the block raises ``link_busy`` on every link. The host parses each block backwards from its last word, as the interface document describes.

Register ring
-------------

The ring master sends seven-byte frames on ``ring_in_*`` and waits for each to return on ``ring_out_*`` before sending the next. It must not send a frame within three ``ring_clk`` cycles of the release of ``ring_rst_n``. A frame returns within 200 ``ring_clk`` cycles.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional mode. In scan shift both are 1, and the 25 chains shift on ``clk`` (chains 0 to 3 and 5k + 5 to 5k + 8) or ``ring_clk`` (chains 4 and 5k + 9).
