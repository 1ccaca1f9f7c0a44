Partition routing
=================

``ldec_group`` was taken from its clock tree (r06) through global routing, detailed routing and GDS with ``make global_route-ldec_group``, ``make route-ldec_group`` and ``make gds-ldec_group`` (THREADS=6). Signals route on Metal2 to Metal5 with the global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. Slack is at the slow corner with 5% OCV, on global-route estimates or, after detailed routing, on parasitics extracted with the platform's rules.

Global route
------------

The first global route had no overflow and read setup 0.6 ns worse than after the tree:

.. code-block:: text

   stage global_route_initial worst_slack_ns -0.609 tns_ns -15.78 cells 32106 cell_area_um2 676163 utilization_pct 59.7

The worst path ended in a ``sg13g2_nor3_1`` driving 0.06 pF with a slew of 1.19 ns. Design, setup and hold repair on the global-route parasitics, with incremental global routes after each legalisation, left one endpoint at -0.19 ns, which was taken as nearly met. Antenna repair then inserted 54 diodes for 51 violations and left none, and fill was placed ahead of detailed routing.

.. code-block:: text

   stage global_route worst_slack_ns -0.194 tns_ns -0.19 cells 32288 cell_area_um2 678571 utilization_pct 59.9

Detailed route
--------------

The router went from 10,183 violations after the first pass to 0 after the fifth, in 9.5 minutes on six threads, with 2.08 m of wire and 260,829 vias. Seven nets still broke the antenna rule. Their diodes could not be legalised among the fill (``DPL-0036``), so the fill is now taken out, the diodes placed, the nets routed again and the fill put back. One violation, on ``net11804`` at a fanout buffer, remained.

On extracted parasitics setup passed with +0.845 ns, but hold failed at 24 SRAM address and data inputs and two other endpoints:

.. code-block:: text

   u_page_buffer.u_high.u_macro/A_DIN[29] (RM_IHPSG13_2P_512x32_c2_bm_bist)    2.26    1.96   -0.30 (VIOLATED)
   slow hold -0.302 setup +0.845
   fast hold -0.117 setup +3.684

The path launches from a flop behind the write clock gate, whose clock arrives 0.22 ns before the SRAM's, and reaches ``A_DIN`` through one ``sg13g2_dlygate4sd3_1`` against the SRAM's 1.00 ns hold time. The earlier repairs met it on placement and global-route estimates, which read the clock and the short data wires differently.

A hold repair on the extracted parasitics was tried after detailed routing. In the routing session it found 29 endpoints and reached +0.054 ns, but the incremental global route of the 25 changed nets then stopped with ``GRT-0116`` (congestion). Run on the saved database, with the congestion allowed, the detailed router refused the wires that the extraction had rewritten in the same session:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(31.2, 1240.26) end=(31.405, 1241), layer Metal2 on net net321

The repair was withdrawn. Sign-off, which extracts each corner on its own, later found hold met at every corner (+0.123 ns slow, +0.019 ns fast), so the flow's extraction with two corners in one session misreads both hold and the clock, and only sign-off's figures below are taken as final.

Sign-off's first read of this database stopped at the netlist. The placement stage names each tie cell and its net alike (``tie_L_HI_13``), which the Verilog reader refuses inside a bus:

.. code-block:: text

   final.v:118386: ERROR: Failed to detect width for identifier \tie_L_HI_13!

A final stage now renames those 28 nets and writes final.odb and final.def from the route stage's database. The route stage's database in this run is the one routed before the split, which the same commands wrote under the name final.odb.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route, extracted
   * - Setup WNS slow (ns)
     - -0.194
     - +0.845
   * - Setup TNS slow (ns)
     - -0.19
     - 0
   * - Hold WNS slow, fast (ns)
     - 
     - -0.302, -0.117
   * - Overflow, router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 1
   * - Cell area (um2), utilization
     - 678,571, 59.9%
     - 678,609, 59.9%
   * - ``clk`` insertion slow, fast (ns)
     - 
     - 1.141, 0.492
   * - ``clk`` spread slow, fast (ns)
     - 
     - 0.263, 0.113
   * - SRAM clock pins after the flops, slow (ns)
     - 
     - 0.046

Hold cells number 300 (4,875 um2, 0.72% of the cell area), and the clock tree 2,089 cells (48,693 um2).

Sign-off
--------

``signoff run signoff/ldec_group.toml -j 6 --out build/signoff/ldec_group.full`` took 18 minutes and gave SIGNOFF FAIL with 19 checks passed, DRC (main and extra rules) and LVS among them:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.14384 ns, u_egress.words_left[1]_reg/Q to u_egress.page[0]_reg/D; 1 of 13726 endpoints
   FAIL  antenna      net11804 on Metal3 at fanout11423/A (ratio 246.43, at most 200.00)
   FAIL  electrical   capacitance: hold11975/X 557.2 fF (at most 300); slew: fanout11337/A 4.38 ns (at most 2.507), A_BM[7] 1.378 ns at typical
   ERROR power, ir    the parasitics do not fit the layout (net link_symbol\[24\]_diode not found)

The last error and the parasitics check (81 port nets partly extracted) came from the bus index in the names of the input diodes, which the final stage now replaces. The remaining misses are listed for the pending file. Not run: density, the stricter antenna deck, and a whole sign-off run after the renaming.
