Scan shift simulation
=====================

Each level's chains are checked on its database by ``scripts/scan_flush.sh``. OpenROAD reads the database, traces every chain backwards from its ``scan_out`` pin through buffers and delay cells, flip-flop by flip-flop over ``SCD`` and ``Q``, to the ``scan_in`` pin of the same index, and writes the netlist without fill, decap and antenna cells. Every ``sg13g2_sdfrbpq`` must lie on exactly one chain. At the top, a pin that reaches a partition adds that partition chain's length, and the four instances are simulated with the partition's own netlist.

Verilator then simulates the netlist in shift mode: ``scan_en`` and ``test_mode`` at 1, ``rst_n`` and ``ring_rst_n`` at 1, functional inputs at 0 and both clocks at 50 ns. The ``clk`` chains shift first with ``ring_clk`` held low, then the ``ring_clk`` chain with ``clk`` held low, so that a flip-flop on the other clock holds its bit. Every chain gets 656 bits: 16 zeros, a walking one, a walking zero, 0011 repeated, and 512 bits from a 32-bit LFSR with a seed for each chain. The first delay at which all 656 bits come out of ``scan_out`` intact is the measured length, and it must equal the traced length. Cell functions come from the kit's typical Liberty through Yosys. The clock gate ``sg13g2_slgcp_1``, which Liberty leaves without a function, and the SRAM, whose outputs are held at 0, are modelled in ``tests/scan``.

.. code-block:: text

   make scan-flush-ldec_group
   make scan-flush-ldec_top SCAN_ODB_ldec_top=<trial build>/ldec_top/detail_place.odb
   make scan-selftest

Results
-------

The routed top does not exist yet, so the top was run on a trial placement, where its chains are already stitched. The times are for four threads, most of them in the Verilator build.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Chains
     - Result
     - Time
   * - ``ldec_group``
     - ``build/ldec_group/final.odb``
     - 5
     - PASS
     - 28 to 36 s
   * - ``ldec_top``
     - trial ``detail_place.odb``, with the partition's ``final.odb``
     - 25
     - PASS
     - 70 to 90 s
   * - self-test
     - ``build/ldec_group/final.odb``, damaged in memory
     - 5
     - three failures as expected
     - 41 s

Every measured length equalled the traced one:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - partition 0 to 3
     - ``clk``
     - 1,623, 1,624, 1,623, 1,624
   * - partition 4
     - ``ring_clk``
     - 119
   * - top 0 to 3
     - ``clk``
     - 1,574, 1,575, 1,574, 1,575
   * - top 4
     - ``ring_clk``
     - 144
   * - top 5 + 5k + j, for ``u_group``\ k chain j
     - as the partition's chain j
     - as the partition's chain j

All 6,613 scan flip-flops of the partition and all 6,442 of the top are on a chain. The top's pins 5 to 24 reach the partition chains in the order of ``rtl/ldec_top.sv``.

Port names in the written netlist
---------------------------------

The first partition database that was flushed drove each ``scan_out`` pin from its output buffer and also from a buffer on a tie cell. The tie's net had kept the port's name, and the Verilog writer joins a net of that name to the port. Verilator reported it, but the simulation still passed, because it happened to keep the chain's driver:

.. code-block:: text

   %Warning-MULTIDRIVEN: netlist.v:44:15: Bit [0] of signal 'scan_out' have multiple combinational drivers.

An earlier trial placement of the top had the same fault on chain 0. There a net named ``scan_out[0]`` ran from ``g_lane[1].g_hop[1].u_slice.skid_data[5]_reg`` to the next flip-flop on the chain, while the port sat on ``scan_out[0]14906``. The written netlist tied the pin to the middle of the chain, and the simulation failed:

.. code-block:: text

   chain 0 clk traced 1574 measured none errors 309 first at bit 16 FAIL
   SCAN FAIL 1 of 25 chains

The trace now fails on any net that keeps a port's name without being the port's net, and Verilator's MULTIDRIVEN is an error. On that trial placement the trace reads:

.. code-block:: text

   scan: FAIL net scan_out[0] is not the port's net (scan_out[0]14906), but a written netlist joins them

The partition database that the final stage wrote after the scan outputs' tie drivers were removed, and the later trial placement of the top, have no such net and pass.

.. list-table::
   :header-rows: 1

   * - Database
     - Without the name check
     - With it
   * - partition, tie drivers on ``scan_out``
     - PASS by the simulator's choice of driver
     - FAIL at the trace and at the Verilator build
   * - top trial placement, ``scan_out[0]`` inside chain 0
     - chain 0 FAIL in simulation
     - FAIL at the trace

Self-test
---------

``make scan-selftest`` damages the partition database in memory before the netlist is written, and each case must fail with its own message:

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Failure
   * - ``tied``
     - ``SCD`` of chain 0's middle flip-flop on a tie-low cell
     - ``chain 0 is driven by sg13g2_tielo scan_selftest_tie pin L_LO after 812 flops``
   * - ``swapped``
     - ``SCD`` of two flip-flops of chain 1, a third and two thirds along, exchanged
     - ``553 of 6613 scan flops are on no chain``
   * - ``shift``
     - chain 0's middle flip-flop on a ``ring_clk`` leaf, chain 2's with its clock tied low, chain 3's with ``SCE`` tied low
     - chains 0, 2 and 3 ``measured none``, with 309, 302 and 314 errors, chains 1 and 4 pass, ``SCAN FAIL 3 of 5 chains``

Not covered
-----------

The simulation has zero delay and two states, so it shows neither shift-mode hold nor an unknown value. Hold in shift mode is left to sign-off's timing in the ``shift`` mode. Capture, the reset bypass in ``test_mode`` and the SRAMs are not exercised. Only buffers and delay cells may stand between flip-flops of a chain, so a lockup latch or an inverter would stop the trace, and neither exists today. The top has been flushed on a placement without a clock tree. It must be run again on ``build/ldec_top/final.odb`` once that exists. The trace prints which partition chain each top pin reaches but does not hold it to the RTL, so two partition chains of equal length exchanged at the top would pass.
