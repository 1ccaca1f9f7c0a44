Partition second pass
=====================

The partition was rebuilt from synthesis with ``make gds-ldec_group abstract-ldec_group THREADS=8`` on commit 0bb2757 and signed off in full with ``signoff run signoff/ldec_group.toml -j 6``. The run answered the misses of the first sign-off (r07), and it found why the flow's own timing had read far better than sign-off's.

Via resistance
--------------

The platform's ``setRC.tcl`` gives each via 2 ohm, a tenth of the 20 ohm that the technology LEF gives for Via1 to Via4, and ``set_layer_rc`` writes that value into the database's technology. Extraction reads the cut resistance from the database, so the flow's extracted timing inherited the low value, while sign-off sets the LEF's values again before it extracts. With several corners loaded, a single extraction also left one corner without wires. The first pass therefore read +0.845 ns of setup slack and 1.14 ns of clock insertion in its own final report, where sign-off read -0.144 ns and 2.40 ns.

``read_constraints`` now restores the LEF's cut resistance after the platform's settings, and the route and final stages read one extraction for each corner. After that change the flow's final figures and sign-off's agree within about 0.1 ns on insertion.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - First pass, flow
     - First pass, sign-off
     - Second pass, flow
     - Second pass, sign-off
   * - Worst setup slack (ns)
     - +0.845
     - -0.144
     - +0.757
     - +0.146
   * - Mean clock insertion (ns)
     - 1.141
     - 2.397
     - 2.052
     - 2.141

Other changes
-------------

- The clock pin drives a ``sg13g2_buf_16`` beside it. The port had driven the two tree roots at the block's centre over a long wire, 0.40 ns behind the specified ``sg13g2_buf_4``.
- ``scan_en`` and ``test_mode`` leave case analysis during the repair at global route, so the scan-enable tree is repaired on routing estimates. The fanout buffers of the first pass had 4.4 ns of slew.
- The scan stitching removes the tie and buffer that drove each ``scan_out`` pin in the synthesised netlist. A written netlist had joined that old net to the port, which sign-off's structure check reported as drivers that can fight.
- Reserved descriptor bits 23:18 are listed as constant outputs, and the register handshake, the core-reset status and ``group_id`` are listed as crossings.
- The SRAM wrapper's same-row assertion starts after the first reset, so gate-level runs from the all-ones start pass.

Sign-off on 0bb2757
-------------------

25 checks passed, DRC (main and extra rules), LVS, antenna, equiv, rtl, gatesim (24 runs), coverage, mutants (26 of 30 and 19 of 20), crossings, clocks, power (22.4 mW) and IR drop (0.095% on VDD, 0.100% on VSS) among them. Four failed:

.. code-block:: text

   FAIL  slack        hold/func/fast_1p32V_m40C: -0.03534 ns, u_egress.read_address[2]_reg/Q to
                      u_page_buffer.u_low.u_macro/B_ADDR[2]; 2 of 13717 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 6 pins over; worst u_page_buffer.u_high.u_macro/A_BM[12]
                      1.31 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: 10 pins over; worst u_egress.capture[35]_reg/Q
                      347.1 fF (at most 300)
   FAIL  constrained  crossings/shift: clk to ring_clk: no bound on the paths to ring_group_number[0]_reg/D
   FAIL  record       runs/signoff.csv has no row for ldec_group

The bit-mask ties were shared in placement order, so one tie sat 250 um away on the far side of the SRAM. The false path that had answered the shift-mode miss on ``group_id`` removed the crossing's bound, which the constraint check requires. The third pass answers these: every tied SRAM pin gets a tie beside it, repair at global route keeps 20% of slew and capacitance margin and 0.10 ns of hold margin, and ``group_id`` takes no budget in scan shift, so the crossing limit of 8.5 ns bounds its ring-side copy.

Clock insertion
---------------

The partition's mean insertion at the slow corner is 2.14 ns at sign-off, against the plan's 2.0 ns at most, and the spread after routing is 0.58 ns, against 0.35 ns. The spread is 0.24 ns on placement estimates. Ten sinks arrive 0.2 to 0.4 ns after the rest, four of them the SRAM clock pins, all behind the buffer that feeds the channel between the facing SRAMs from its east end. The tree is not changed in this pass. The top balances its own sinks to the partition's stated insertion, so both figures count in the flat clock report.
