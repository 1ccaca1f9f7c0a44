Release with diodes at the block buffer's SRAM inputs
=====================================================

r27 signed both levels off, but in two runs: its ``make signoff`` failed the top on ``record`` alone, and a ``--record`` run on the same databases passed it. A third pass of ``make signoff`` in the same clone, which was to compare the top against the renewed record, did not give a verdict. r27 also listed nine gates inside the block buffer's SRAMs over an antenna ratio of 220 in a stricter reading of the kit's antenna deck. This run finds why the third pass could not pass, mends it, puts diodes at the SRAMs' inputs, makes the strict antenna reading one of the project's own measurements, and signs both levels off in one ``make signoff`` from a clean checkout.

The third pass of r27
---------------------

That pass ran ``make signoff`` again in the clone of r27's release with no stage to redo, so the target started both levels' sign-off side by side. Its top log, read afterwards:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 826 s
           error inside/ldec_group: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The top's ``lvs`` takes the partition as a black box only when an earlier run under build/signoff passed drc and lvs on the same GDS (``signoff help decks``). The partition's run empties its folder when it starts; the top reached ``lvs`` 826 s in, at about 10:53, and the partition's run wrote its report at 11:05. In r27's first and second passes the top's flow took an hour after the partition's sign-off had started, so the race did not show. The run was stopped during the top's DRC, so the pass gave no verdict at all. d1c1020 makes ``make signoff`` run the partition's sign-off beside the top's flow, and the top's sign-off only after both.

Cause of the antenna gates
--------------------------

The strict reading of the kit's antenna deck, as the closing notes of ``signoff help closing`` give it, counts only a diode of over 0.16 um2 as protecting a gate; the kit's deck also counts a driver that only a higher metal joins. On r27's top it marked 38 gate shapes over the ratio of 200, and 18 over 220 (9 transistors, each drawn as two shapes). Read against r27's final database, the worst lie inside the SRAMs of banks 0, 2, 3 and 4, about 40 to 55 um from their pin edges, on routed address pins (``B_ADDR[2]`` of banks 2 and 4, ``A_ADDR[5]`` of bank 0) and one clock pin (``A_CLK`` of bank 3); their nets are driven by the long-wire buffers of the repair (``wire*``) or by the clock tree. The SRAM's LEF does give antenna figures for these pins (``ANTENNAGATEAREA`` 0.20085 um2 on ``A_ADDR[0]``, with 8.77 um2 of its own Metal2), and the router's antenna check passed the nets; why it reads them lower than the strict deck was not traced. The partition's four shapes over 200 (worst 210.2) are within 220, as in r27.

Fix
---

- ``sram_diodes`` in ``flow/ldec_top/clock.tcl`` puts an ``sg13g2_antennanp`` beside each SRAM input whose net a cell drives, 2 um outside the 10 um halo across the pin's edge, before the clock stage's last legalisation; tied pins get none. The clock stage placed 458 in this run (r27's final database has 448 driven SRAM inputs, so repair after the clock stage changes a few of them). Each adds 1.1 fF to its net.
- ``make measure-antenna`` (``scripts/measure/antenna.sh`` and ``antenna_report.py``) writes the strict deck at run time from the kit's, checks that each of its three edits took, runs it on each level's GDS and fails on any gate shape over 220, on any marker of another rule, and on a report that does not parse. ``make signoff`` runs it beside the top's sign-off. The deck itself is not committed.
- ``make measure-selftest`` gains three cases: no GDS, a report with a shape at 241.4 and a via marker, and a report cut short. Each failed for its reason in a run of the three cases alone; the whole selftest was not run, since it needs a sign-off run's parasitics. The whole measurement (12481b4's ``antenna.sh`` through the session wrapper of ``make measure``, four threads) failed on r27's top GDS as it must: ``antenna ldec_top: 18 gate shapes over 220 and 0 markers of other rules``, worst 277.6.
- The measurement first wrote its report path relative to the build folder, which KLayout reads from the GDS's folder: in this release run both levels' readings ran to the end and then failed for want of the report. 12481b4 makes the paths absolute and fails on an ``ERROR`` line of the deck's log too.

Trial
-----

The top's flow from the clock stage on, at eight threads, on r27's partition and placed top (d1c1020 with the diode change, in a build of its own). Figures are the flow's own at the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - r27 (7f350ed)
     - Trial
   * - Clock stage, setup
     - +0.267
     - +0.251
   * - Global route, setup
     - +0.238
     - +0.175
   * - Detailed route, setup
     - -0.069
     - -0.203 (an SRAM read path: ``B_CLK`` of bank 5 at 4.41 ns, its capture register at 3.99 ns)
   * - Repair stage, start of round 1 (extracted)
     - -0.597, hold -0.090
     - -0.842, hold -0.189
   * - Repair stage, at its end
     - +0.085, hold +0.123 and +0.049, after two rounds
     - +0.115, hold +0.118 and +0.050, after two rounds
   * - Final stage, setup
     - +0.163
     - +0.180

The strict antenna reading of the trial's top GDS (``antenna.sh`` at six threads, 17 minutes) found no SRAM gate over 200; the only shapes over 200 are the partition's four (210.2 and 200.2). Sign-off of the trial's top, with the partition's r27 sign-off as its black box, gave ``SIGNOFF PASS ldec_top: 31 passed`` with record within its bounds (setup +0.115 ns, hold +0.050 ns, DRC 2588 s, RTL simulation 35.4 s). The release run below rebuilt the same top to the last digit at every stage.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_CORES=6`` ran on a clean clone of 62bf73c with an empty build folder, from 13:43 to 16:06 (2 h 23 min), with the trial's sign-off and one CI run beside it for part of the time. The partition came out as r27's (the same stage figures, the same sign-off figures), and the top's stages gave the trial's figures to the last digit.

Top repair stage, as its own extraction reads it:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup slow (ns)
     - Hold slow, fast (ns)
     - Slew, capacitance pins
   * - Start of round 1
     - -0.842
     - -0.189, -0.073
     - 14, 6
   * - End of round 1
     - +0.055
     - +0.026, -0.009
     - 0, 0
   * - End of round 2
     - +0.115
     - +0.118, +0.050
     - 0, 0
   * - 3, 4
     - not needed
     - 
     - 

Sign-off, both levels in the same ``make signoff``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 364 s
   PASS  lvs          10 of 10 items passed, 385 s
   PASS  drc          3 of 3 items passed, 1211 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=24872 ... cell_area_um2=6.8157e+05 wire_length_um=2.041e+06 power_mw=22.228 period_ns=8.51 setup_slack_ns=0.56726 hold_slack_ns=0.060486 timed_endpoints=34195 exceptions=8 excepted_endpoints=242 ...
   SIGNOFF PASS ldec_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 143 s
   PASS  lvs          11 of 11 items passed, 565 s
           note: black boxes, not checked inside: ldec_group (passed in .../signoff/ldec_group/report.json)
   PASS  mutants      2 of 2 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 2591 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=16008 ... cell_area_um2=7.2339e+05 wire_length_um=3.5212e+06 power_mw=130.38 period_ns=8.51 setup_slack_ns=0.11483 hold_slack_ns=0.049574 timed_endpoints=34595 exceptions=8 excepted_endpoints=242 ...
   SIGNOFF PASS ldec_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's figures moved from r27's record (setup +0.085 to +0.115 ns, cell area 720,418 to 723,394 um2, wire length 3.509 to 3.521 mm) and stayed within its 2%, so ``runs/signoff.csv`` was not renewed. Mutants caught: 27 of 30 and 19 of 20 in control at the top, 28 of 30 and 19 of 20 in the partition; coverage 99.2% of lines and 98.2% of branches at the top, 99.0% and 97.8% in the partition. The bench's RTL simulation took 39.7 s at the top and 34.1 s in the partition (``rtl_simulation_s``), so the sign-off tool printed no note on its 40 s.

``make signoff`` exited with status 2, for ``measure-antenna`` alone, whose report path the fix above mends. ``make measure-antenna`` on 12481b4, pulled into the same clone after the top's reading had failed, then read the release's GDS of both levels (below). The hand-off and the clock report therefore name 12481b4, which differs from 62bf73c only in ``scripts/measure/antenna.sh``.

Own measurements
----------------

``make measure`` in the same run, flat through both levels with the partitions' netlists and sign-off's parasitics, and ``make measure-antenna`` on the same GDS:

.. code-block:: text

   flat func slow setup wns_ns 0.115, flat func fast setup 2.719
   flat func slow hold wns_ns 0.118, flat func fast hold 0.050
   flat shift slow setup 6.851, hold 0.118; flat shift fast setup 7.885, hold 0.050
   flat slow clk skew, srams included, 0.682 ns, at most 0.80: met
   flat slow largest insertion 4.713 ns, at most 5.10: met
   flat fast clk skew, srams included, 0.310 ns, at most 0.80: met
   partition slow insertion P 1.828 ns, at most 2.00: met
   partition slow insertion P against the stated 1.764 ns, off by 0.064 ns, at most 0.10: met
   partition slow sram clock lead over the flops 0.066 ns, at most 0.15: met
   partition fast insertion P against the stated 0.798 ns, off by 0.031 ns, at most 0.10: met
   hold design (partition four times) hold_area_um2 68065 cell_area_um2 3449675 share_pct 1.97, under 10: met
   hold ldec_top share_pct 6.50, ldec_group 0.77
   utilization ldec_top core_less_macros_pct 40.0, ldec_group 59.6
   ir ldec_top VDD worst_pct 0.967, VSS 0.967; ir ldec_group VDD 0.518, VSS 0.344; at most 1.5: met
   antenna ldec_group: 4 gate shapes over the deck's 200, 0 over 220, worst ratio 210.2: PASS
   antenna ldec_top: 4 gate shapes over the deck's 200, 0 over 220, worst ratio 210.2: PASS
   FOURSTATE PASS; SCAN PASS 5 chains; SCAN PASS 25 chains; BUSY_LATENCY PASS: 5 and 5 cycles

Every measurement is met. The top's four shapes over 200 are the partition's own (the deck reads a placed copy of the partition in its own coordinates); no SRAM gate of the block buffer is over 200. ``make handoff-ldec_group handoff-ldec_top handoff-check`` built the hand-off views and loaded the top's in a fresh session: clock to ``host_valid`` 5.373, 3.421 and 2.316 ns at the slow, typical and fast corners (5.447, 3.471 and 2.353 ns in r27).

Clock arrival from the ``clk`` pin at the slow corner (fast in brackets), from the flat clock report of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (7f350ed)
     - This run (62bf73c)
   * - Partition clock pins, T
     - 2.481 to 2.539 (1.094 to 1.135)
     - 2.479 to 2.533 (1.090 to 1.127)
   * - Partition insertion P
     - 1.821 to 1.825 flat, 1.828 alone (0.767)
     - 1.822 to 1.826 flat, 1.828 alone (0.767)
   * - Partition flops, means
     - 4.302 to 4.363
     - 4.302 to 4.357 (1.857 to 1.897)
   * - Top's flops, earliest, mean, latest
     - 4.160, 4.570, 4.828 (1.790, 2.007, 2.190)
     - 4.031, 4.465, 4.713 (1.763, 1.962, 2.073)
   * - Block-buffer SRAM pins, earliest, mean, latest
     - 4.353, 4.481, 4.772 (1.925, 1.979, 2.081)
     - 4.297, 4.401, 4.555 (1.885, 1.942, 1.980)
   * - Flat skew, SRAMs included
     - 0.708 (0.403)
     - 0.682 (0.310)

The top's flops' mean now arrives 0.108 to 0.163 ns after the partitions' means (0.134 ns after their average), within the plan's 0.15 ns of T + P on average; r27 had 0.24 ns. The earliest block-buffer SRAM pin (``A_CLK`` of bank 1, 4.297 ns) leads the top's flops' mean by 0.168 ns, against the plan's 0.15 ns (0.217 ns in r27); the largest lead of a read port (``B_CLK``) is 0.133 ns, at bank 5. Hold at those SRAMs is met at sign-off and flat.

Open and listed
---------------

- The earliest block-buffer SRAM clock pin leads the top's flops' mean by 0.168 ns, against the plan's 0.15 ns (above). The top's clock stage holds that rule on estimated wires only.
- The partition's sinks spread 0.427 ns at the slow corner against the plan's 0.35 ns (r24's reason stands); the flat skew, which counts it, is met.
- The partition's two gates at 210.2 and 200.2 in the strict antenna reading are over the deck's 200 and within the 220 that may stand; they are not mended.
- The bench's time is under its 40 s in this run (39.7 s at the top) with little margin, and rises over it on a loaded machine (45 s in r27's third pass).

Not run: ``make model``, and ``make measure-selftest`` as a whole (it needs a sign-off run's parasitics; its three antenna cases were run alone). ``.ci/run`` passed on a clean clone of 62bf73c with an empty HOME in 1,015 s, while this release run was building the top.
