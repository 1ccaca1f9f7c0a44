Hand-off views, the integration load check and the clock report
================================================================

The hand-off views of both levels were built from the routed databases of the clean ``make signoff`` of d6b70fe (r18), with ``make handoff-ldec_group handoff-ldec_top handoff-check THREADS=4`` on a clean checkout of 0de7d20, in 2 min 46 s. The same databases, with that run's sign-off extraction, gave the clock report through ``make measure-clocks``, and the pictures in doc/images came from their DEF files through ``make images``. No level was placed or routed again.

Hand-off views
--------------

Each level's views go to build/handoff/LEVEL with a manifest.toml that lists every file with its corner or mode and the commit of the checkout that wrote them. Every view is written from build/LEVEL/final.odb, and each Liberty corner and each mode's SDC comes from an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Made by
   * - LEVEL.gds
     - all
     - a copy of final.gds, the partitions and SRAMs merged in
   * - LEVEL.lef
     - all
     - ``write_abstract_lef -bloat_occupied_layers``
   * - LEVEL.v
     - all
     - ``write_verilog``, fill cells left out
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - slow, typ, fast
     - ``write_timing_model`` in the functional mode on the corner's SPEF
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - slow, typ, fast
     - one OpenRCX extraction
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - func, shift
     - ``write_sdc`` after reading constraints/LEVEL.sdc (and constraints/shift_resets.sdc in shift) on the built tree

The kit has one extraction rule set. The three SPEF files therefore hold one extraction, and slow and fast differ from typical only in ``*C_UNIT`` (1.12 and 0.88 pF), which is how sign-off scales capacitance at those corners. At both levels each hand-off SPEF equals sign-off's file of the same corner in r18 apart from the date line. The written SDC holds the port delays resolved against the register that lies nearest the mean clock arrival, and the reasons for its exceptions stand in constraints/.

The top's Liberty views take the partition as its own hand-off Liberty. Both levels' sessions check that every driver with a load is annotated; the only drivers without parasitics are the 64 unused SRAM read outputs of each partition, which have no load.

Partition views without wires
-----------------------------

The first hand-off session, written like flow/lib/abstract.tcl, timed the partition with no wires at all: ``report_parasitic_annotation`` found 32,912 unannotated drivers after ``extract_parasitics``. The extraction fills the database, but the timer sees wires only from ``read_spef``. The hand-off sessions now write the SPEF and read it back before ``write_timing_model``. The partition's Liberty that the top's flow and the top's sign-off read (build/ldec_group/ldec_group_CORNER.lib, from abstract.tcl) is still timed without wires.

.. list-table::
   :header-rows: 1

   * - ``ldec_group`` arc, slow corner
     - abstract.tcl, no wires (ns)
     - hand-off, extracted (ns)
   * - ``clk`` min_clock_tree_path
     - 1.060
     - 1.992
   * - ``clk`` max_clock_tree_path
     - 1.329
     - 2.679
   * - ``busy_in`` hold to ``clk``
     - 0.210
     - 1.170
   * - ``link_busy[4]`` clock to output
     - 2.393
     - 4.491
   * - mean of the 104 clock-to-output arcs
     - 1.523
     - 2.634

The hand-off figures agree with the flat measurement, in which the partition's flops lie 2.134 to 2.141 ns behind its clock pin at the slow corner. At the fast corner the clock tree path is 0.579 ns without wires and 1.180 ns with them. The top's sign-off therefore timed the partition boundary with partition clock-to-output arcs about 1.1 ns early at the slow corner and hold requirements about 1 ns low. Flat timing, which reads both netlists with sign-off's extraction, is not affected. flow/lib/abstract.tcl is left as it is here, because a change to it rebuilds the top from placement.

Load check
----------

``make handoff-check`` reads the technology LEF, the cell LEF and the top's hand-off LEF and its three Liberty views in a fresh OpenROAD session, as chip integration would. It checks that the LEF holds a block ``ldec_top`` whose 621 signal pins stand in every Liberty view, writes a wrapper ``ldec_chip`` that places the block, and times the ``host_valid`` clock-to-output arc and the ``link_symbol[0]`` setup and hold arcs at each corner. It writes build/handoff/load_check.txt:

.. code-block:: text

   block ldec_top 5692.80 x 1704.78 um, 621 signal pins in the LEF and in each timing view
   wrapper build/handoff/load_check_chip.v, clk of 8.51 ns reaching u_block/clk at 0 ns
   arcs in ns: host_valid clock to output (max, min), link_symbol[0] setup and hold to clk
   corner  clk->host_valid            (min)            setup             hold
   slow             5.578            5.377           -2.876            2.992
   typ              3.545            3.409           -1.883            1.955
   fast             2.383            2.308           -1.314            1.350

The arcs count from the clock at the block's pin, so they include the block's own insertion. The port budgets count from the mean arrival at the block's registers, 3.901 ns at the slow corner (clock report below), so ``host_valid`` is valid 1.677 ns after that mean, against the 4.46 ns that the 3.8 ns output delay and the setup uncertainty leave.

The check fails on a missing view and on a corner that gives no arc. With the fast Liberty removed from a copy of the hand-off folder, and then with a fast Liberty whose ``host_valid`` has no timing group:

.. code-block:: text

   Error: load_check.tcl, 19 load check: build/scratch/bad/ldec_top/ldec_top_fast.lib is missing or empty
   Error: load_check.tcl, 38 load check: build/scratch/bad/ldec_top/ldec_top_fast.lib: [WARNING STA-1111] cell
     ldec_top_slow/ldec_top clk -> host_valid timing group Reg Clk to Q not found in cell ldec_top_fast/ldec_top.

The second case passed at first: the reader only warns, and the fast corner then timed ``host_valid`` with the slow arc (5.576 ns). The check now fails on any warning from the Liberty reader.

Two hazards came out of the check. With an ideal clock the timer takes the macro's clock tree path off every arc, and with three corners loaded it takes the slow view's at each of them, so the fast ``host_valid`` arc read 0.509 ns. The check propagates the clock. And the top's Liberty gives a min_clock_tree_path of 3.490 ns at the slow corner, its earliest register, but a max_clock_tree_path of 1.874 ns, which ends at the partitions' clock pins and leaves out their own trees. The insertion that integration balances to is in the clock report, not in that attribute.

Estimates
---------

The kit's SRAM ``RM_IHPSG13_2P_512x32_c2_bm_bist`` has Liberty views at three corners, each with its own tables: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C). No figure here rests on a typical-only SRAM view. The fast SRAM view is characterized at -55 C, while the cells' fast view is at -40 C. The Liberty views of both levels are extracted timing models, which hold the port arcs of one mode (func) and are estimates against flat timing. The top's views take the partition as a timing model, not as its netlist.

Clock report
------------

``make measure-clocks`` now also writes build/measure/clock_report.txt from the flat measurement at the slow and fast corners. It was run at 0de7d20 on the databases of r18, with sign-off's extraction of that run and netlists written afresh from the databases. An excerpt:

.. code-block:: text

   database build/ldec_group/final.odb, written 2026-12-24 17:12:17, sha256 e5c7e129edfcb7c6
   database build/ldec_top/final.odb, written 2026-12-24 17:51:30, sha256 a6012cff09013680
   clk                                          slow                           fast
   u_group0/clk pin                             1.870                          0.845
   u_group0 flops (6494)                        3.821/4.009/4.508              1.683/1.766/2.015
   u_group0 insertion P, flops' mean less pin   2.139                          0.921
   top flops (6298)                             3.488/3.901/4.074              1.513/1.723/1.828
   u_group0 sram clock pins (4)                 4.250/4.251/4.251              1.921/1.921/1.922
   u_block_buffer sram clock pins (16)          3.762/3.834/3.897              1.685/1.704/1.730
   u_block_buffer.g_bank[1].u_sram              3.866, 3.897 (-0.004)          1.696, 1.706 (-0.017)
   u_group0/u_page_buffer.u_high                4.251, 4.251 (+0.242)          1.922, 1.922 (+0.156)
   earliest/latest of 32306 sinks               3.488/4.517                    1.513/2.028
   skew, at most 0.80                           1.030 (MISSED)                 0.515 (met)
   largest insertion, at most 5.10              4.517 (met)                    2.028 (met)
   top ring flops (144)                         1.845/1.899/2.154 skew 0.309   0.780/0.810/0.926 skew 0.146
   every ring flop (620)                        1.845/2.110/2.256 skew 0.411   0.780/0.929/1.013 skew 0.233

The block buffer holds its eight SRAMs and tie cells and no flop, so its insertion is that of its 16 SRAM clock pins. The figures for ``clk`` are those of r18. The report fails when either flat measurement or one of its lines is missing, and ``make measure-selftest`` runs it once without them.

Pictures
--------

flow/lib/unit_image.py draws doc/images/ldec_group_units.png and doc/images/ldec_top_units.png, with the standard cells coloured by unit and the SRAMs and partitions outlined, and doc/images/ldec_top_clock.png, the routed ``clk`` nets of the top coloured by their depth in cells from the pin, with every clock buffer and gate marked. After synthesis and repair most cells carry no hierarchy in their names, so such a cell is given the unit that most of its neighbours on nets of up to 24 pins have. The legend is in capitals, since KLayout's text generator has no lower case.

Not done
--------

The partition's views in build/ldec_group were not made again with wires, and the top was not rebuilt or signed off against such views. ``make signoff`` was not run in full with the hand-off in its recipe. The top's Liberty views were checked only for one output and one input arc, and no chip-level SPEF was read with them.
