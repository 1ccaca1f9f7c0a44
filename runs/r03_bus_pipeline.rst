Bus pipeline and east-end logic
===============================

The top was placed again with ``make place-ldec_top THREADS=8`` on the RTL of the bus pipeline. Each partition's word passes 3, 2, 1 or 0 further register slices (groups 0 to 3) along the north strip, and the gatherers, block packer, host output and busy control sit at the east end beside the block buffer, on a reset synchroniser of their own. ``host_data``, ``host_valid`` and ``host_last`` come from an output register that ``host_ready`` only loads or holds. The packer registers its grant and takes the granted row one cycle later, and a gatherer refills its row only after the grant. The partition views were not rebuilt.

Synthesis merged the second reset synchroniser into the first, since both sample ``rst_n`` on ``clk``, so the flow now marks the registers listed in ``keep_registers`` (flow/ldec_top/setup.tcl) to keep them apart. The top's own logic is 15,957 cells, 6,442 of them flip-flops, against 13,509 before.

.. code-block:: text

   stage global_place worst_slack_ns -1.069 tns_ns -5.04 cells 23323 cell_area_um2 567684 utilization_pct 49.0
   stage detail_place worst_slack_ns -0.846 tns_ns -0.98 cells 23338 cell_area_um2 568060 utilization_pct 49.0

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS before (ns)
     - TNS before (ns)
     - WNS after (ns)
     - TNS after (ns)
   * - global placement
     - -16.19
     - -24,563
     - -1.07
     - -5.04
   * - detailed placement
     - -9.95
     - -18,337
     - -0.85
     - -0.98

Two endpoints still fail after detailed placement:

.. code-block:: text

   u_busy_control.blocks_in_use[3]_reg/D                 -0.85
   u_host_output.capture_data[114]_reg/SCD (scan_in[0])  -0.13

The first path runs from the packer's allocation guard through the round robin and the block allocation into the blocks-in-use adder, about 30 cells with buffers. The second is the scan input of chain 0, whose first register is stitched at the east end, 5 mm from its pin.

Counting the allocation from a register removed the first path in synthesis, but global placement of that netlist fell to -10.7 ns (routability inflation of 71%, the output queue spread away from ``host_data``) and detailed placement failed with DPL-0036. A placement density of 0.70 gave -18.8 ns. Chains that run east and back to the scan pins, ordered by x alone, added about 600 buffers on their vertical hops and gave the same failure. All three were withdrawn, and the placement above was rebuilt from the committed RTL and reproduced its figures. The east logic has no placement region yet, so small netlist changes move it far.
