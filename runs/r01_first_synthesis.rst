First synthesis and the FIFO depth
==================================

Both levels were synthesised at full size from the complete RTL with the flow's Yosys script (``make synth-ldec_group``, ``make synth-ldec_top``, slow corner, ABC mapped for delay at 8.51 ns). Logic cells exclude buffers and ties, as signoff's ``logic_cells`` does. The partition was also synthesised at the two ends of the accepted depth range in scratch copies that differed only in the default of ``BYTE_FIFO_DEPTH``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``BYTE_FIFO_DEPTH``
     - Logic cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - Estimate
   * - ``ldec_group``
     - 8
     - 24,713
     - 6,613
     - 390
     - 490,654
     - 16,000
   * - ``ldec_group``
     - 16
     - 26,356
     - 7,111
     - 438
     - 525,945
     - 16,000
   * - ``ldec_group``
     - 32
     - 29,429
     - 8,089
     - 534
     - 594,446
     - 16,000
   * - ``ldec_top`` (own logic)
     - 
     - 13,509
     - 5,079
     - 67
     - 323,023
     - 12,000

The depth was set to 8, the value nearest the estimate, after every bench run passed at that depth with the workload at 2,820 MB/s (``signoff run signoff/ldec_top.toml --only design,bench`` on the depth-8 copy). The partition stays 54% above its estimate at the smallest depth. Most of the difference lies in three units that the estimate did not size: the commit queue and free list of the stitching unit (about 2,500 flip-flops for 70 queue entries of 30 bits, 64 page numbers and 64 next pointers), the 42 saturating counters of the group registers (about 4,200 cells), and the egress buffer. The planned size of the partition is therefore corrected to about 25,000 logic cells. Nothing was cut to approach the estimate. The top's own logic is 13% above its estimate of 12,000, mostly in the host output stage's five-row queue of 256-bit rows.

Both levels are within the specification's limits of twice their estimates (32,000 and 24,000 cells).

Outline at 52% starting utilization
-----------------------------------

With 590,099 um2 of standard cells after scan replacement and tie sharing, the partition floorplan (``make floorplan-ldec_group``) gives a core of 1005.12 x 1451.52 um and a die of 1034.88 x 1481.76 um. The top floorplan places four such partitions with 40 um channels, a north strip of 121 um and the block buffer at the east end, for a die of 5534.88 x 1640.52 um (aspect 3.37). Both sizes are trial values, fixed at RTL freeze.
