grudziadz-ldec integration notes
================================

grudziadz-ldec is delivered as a hard block, ``ldec_top``, with its GDS, LEF, Liberty views and SPEF for the slow, typical and fast corners, its netlist, and an SDC for each mode. The ports and registers are specified in the interface document. These notes cover what the chip around the block must provide.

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

Hand-off views
--------------

``make handoff-ldec_top`` writes the views to build/handoff/ldec_top, with a manifest.toml that lists each file with its corner or mode and the commit that made it. The partition's own views, which the top's netlist and timing views refer to, go to build/handoff/ldec_group. ``make handoff-check`` loads the top's LEF and Liberty views as the chip does and times one output and one input arc at each corner.

The kit has one extraction rule set, so the three SPEF files hold one extraction, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner. The Liberty views are timing models of the functional mode and count from the clock at the block's ``clk`` pin, so their arcs include the block's own insertion. Note the following when they are read:

- The chip's clock must be propagated at the block's pin. With an ideal clock, OpenSTA takes the macro's clock tree path off every arc, and with several corners loaded it takes the first corner's value at each of them.
- The ``max_clock_tree_path`` of ``clk`` ends at the partitions' clock pins and leaves out their own trees. The insertion to balance to is the one in the clock report (build/measure/clock_report.txt), which at the slow corner runs from 3.488 ns to the earliest register to 4.517 ns to the latest on the layout of d6b70fe (runs/r21_handoff.rst).
- The SRAM's fast view is characterized at -55 C, and the cells' at -40 C.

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
