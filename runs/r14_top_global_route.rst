Top global route
================

Global routing of the top had stopped at 5,565 overflows after 50 iterations (r12), nearly all of them in the block buffer. Two causes were found, one in the power grid and one in the global router's model of the SRAMs, and with both removed the top's clock-tree database routes globally with no overflow.

The experiments ran global route alone, with few or 50 congestion iterations, on a placement of the current RTL and on the clock tree's database, and counted the overflow of the congestion report by region of the bank. A scratch design with one SRAM and one net was used to read the router's capacity over a macro from the database's gcell grid.

SRAM supply vias
----------------

The turned SRAMs' Metal4 supply pins (VSS!, VDD! and VDDARRAY!) run across the whole macro, about 8.5 um apart, and not only in the band at the pin edge as r12 assumed. Each TopMetal1 strap of the SRAM grid crosses all of them, 440 stacks an SRAM. The generated via arrays had Metal5 pads as tall as the pin (4.42 um), so every strap was a column of pads across Metal5, the only layer that runs east to west over an SRAM.

The stacks are now single vias defined in the floorplan script: four Via4 cuts in a row and two TopVia1 cuts, with a Metal5 pad 0.62 um tall. On the placed top with one tie per SRAM pin:

.. list-table::
   :header-rows: 1

   * - SRAM vias
     - Overflow, 50 iterations
   * - Arrays, at most two cuts square (r12)
     - 1,618
   * - Single small stacks
     - 620

Global router over the SRAMs
----------------------------

The remaining overflow sat in the SRAMs at zero capacity. The gcell grid showed Metal5 fully used over every SRAM before any net was routed, although the SRAM's abstract has no Metal5 obstruction. In the scratch design the router blocked Metal5 over an SRAM in every orientation. With the SRAM's Metal4 obstructions removed from a run-time copy of its abstract, Metal5 was free, and a block-level Metal4 obstruction of the same size blocked Metal4 alone. With the master's type set to COVER, Metal4 stayed blocked and Metal5 was free. The global router therefore blocks the layer above a macro's obstructions, which over these SRAMs takes the one layer that crosses them. The detailed router works from the real geometry and can use it.

The global route stage now sets the SRAM master to COVER while the router builds its grid, and back to BLOCK at once, where a level asks for it (``route_srams_as_covers`` in ``flow/ldec_top/route.tcl``). Legalisation in the stage uses the level's placement displacement, because the repair buffers on the nets that now cross the bank start over the SRAMs (DPL-0036 for 16 of them).

.. code-block:: text

   before   Metal5     Horizontal     800604        653447          18.38%
   after    Metal5     Horizontal    1139106        935782          17.85%

The last 28 overflows lay in the north strip above the fourth partition, where every lane's bus runs east, at 21 to 23 tracks used of 20. The strip has few cell pins, so the top keeps 60% of Metal3 for global routing instead of half.

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - Overflow, 50 iterations
     - Initial WNS (ns)
   * - Single small stacks
     - 2,334
     - -10.19
   * - SRAMs as covers
     - 28
     - 
   * - Metal3 at 60%
     - 0
     - -3.92

The initial slack of -10.19 ns came from nets that went round the bank, one with 1.26 pF. After the change the worst initial paths are single nets of 0.85 to 1.02 pF in the north strip and the packer, which the repair after global route buffers.

Repair after global route
-------------------------

The stage's electrical repair inserted 105 buffers and the setup repair left -0.096 ns at three endpoints. The hold repair then started from -2.085 ns at 2,522 endpoints, against -0.348 ns at the clock tree (``reports/clock.hold``). The worst of them are the block buffer's data pins, whose clock now arrives 1.85 ns late through one feeder net of the bank's west region:

.. code-block:: text

     1    0.69    0.07    0.18    1.99 ^ clock_feed_9_2_3/X (sg13g2_buf_16)
     1    0.05    0.13    1.85    3.84 ^ clock_feed_9_2_4/X (sg13g2_buf_16)

The feeder runs from the north strip at (4,016, 1,554) to the gap between the fourth partition and the bank at (4,351, 926). Its guide goes west to the channel between the third and fourth partitions, down that channel to the south margin, east along the margin and up the gap, about 4.1 mm for a 1 mm connection. The gap's vertical tracks near the strip are taken by the nets between the bank's west channel and the cells in the gap, and the router gives the clock net no precedence. The hold repair on these estimates is not valid, so the stage was not taken on to detailed routing. The next run routes the clock nets first, or moves that feeder's path out of the gap, before any repair.
