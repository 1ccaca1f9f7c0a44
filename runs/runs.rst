Runs
====

One row for each run that decided something. Slack is at the slow corner with 5% OCV and 0.25 ns of setup uncertainty. Hold, overflow and DRC are blank until the stages that give them exist. The record of each run is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis, depth 8
     - ``ldec_group``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 490,654
     - r01_first_synthesis.rst
   * - First synthesis
     - ``ldec_top``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 323,023
     - r01_first_synthesis.rst
   * - Trial placement
     - ``ldec_group``
     - detailed placement
     - +0.103
     - 0
     - 
     - 
     - 
     - 614,216
     - r02_trial_placement.rst
   * - Trial placement, no bus pipeline
     - ``ldec_top``
     - detailed placement
     - -9.954
     - -18,337
     - 
     - 
     - 
     - 555,415
     - r02_trial_placement.rst
   * - Bus pipeline, east-end logic
     - ``ldec_top``
     - detailed placement
     - -0.846
     - -0.98
     - 
     - 
     - 
     - 568,060
     - r03_bus_pipeline.rst
   * - Scan lanes
     - ``ldec_top``
     - detailed placement
     - -1.000
     - -1.00
     - 
     - 
     - 
     - 566,095
     - r04_top_closure.rst
   * - Registered allocation, withdrawn
     - ``ldec_top``
     - global placement (DPL-0036)
     - -10.587
     - -1,430
     - 
     - 
     - 
     - 580,846
     - r04_top_closure.rst
   * - CI on a clean clone (fae1740)
     - both
     - partition placement, mutants, early checks
     - 
     - 
     - 
     - 
     - 
     - 
     - r05_ci_trial.rst
   * - Clock tree
     - ``ldec_group``
     - clock tree
     - +0.024
     - 0
     - +0.027
     - 
     - 
     - 675,673
     - r06_group_clock_tree.rst
   * - Global route
     - ``ldec_group``
     - global route
     - -0.194
     - -0.19
     - 
     - 0
     - 
     - 678,571
     - r07_group_route.rst
   * - Detailed route, sign-off
     - ``ldec_group``
     - GDS
     - -0.144
     - -0.14
     - +0.019
     - 0
     - 0
     - 678,609
     - r07_group_route.rst
   * - Second pass (0bb2757), sign-off
     - ``ldec_group``
     - GDS, sign-off
     - +0.146
     - 0
     - -0.035 (fast)
     - 0
     - 0
     - 681,420
     - r10_group_second_pass.rst
   * - Top placement, blockages, direct link ports
     - ``ldec_top``
     - detailed placement
     - +0.571
     - 0
     - 
     - 
     - 
     - 549,266
     - r11_top_placement_clock.rst
   * - Top clock tree, trial
     - ``ldec_top``
     - clock tree
     - -0.059
     - -0.06
     - 
     - 
     - 
     - 710,757
     - r11_top_placement_clock.rst
   * - Own measurement scripts
     - both
     - routed partition, placed top
     - 
     - 
     - 
     - 
     - 
     - 
     - r08_measurements.rst
   * - Scan shift through every chain
     - both
     - routed partition, placed top
     - 
     - 
     - 
     - 
     - 
     - 
     - r09_scan_flush.rst
   * - Fourth pass (a7542cc), sign-off OPEN
     - ``ldec_group``
     - GDS, sign-off
     - +0.621
     - 0
     - +0.049
     - 0
     - 0
     - 685,375
     - r12_signoff.rst
   * - Strip 180 um, channels 96 um, clock tree
     - ``ldec_top``
     - clock tree
     - +0.063
     - 0
     - 
     - 
     - 
     - 690,247
     - r11_top_placement_clock.rst
   * - Top global route, three iterations
     - ``ldec_top``
     - global route (overflow)
     - 
     - 
     - 
     - 9,408
     - 
     - 690,247
     - r12_signoff.rst
   * - Top global route, SRAM vias of two cuts square, 50 iterations
     - ``ldec_top``
     - global route (GRT-0116)
     - 
     - 
     - 
     - 5,565
     - 
     - 690,247
     - r12_signoff.rst
   * - CI on a clean clone (13ddbfd)
     - both
     - partition placement, mutants, coverage, early checks
     - 
     - 
     - 
     - 
     - 
     - 
     - r12_signoff.rst
   * - Antenna repair rounds (f1a7021), sign-off OPEN
     - ``ldec_group``
     - GDS, sign-off
     - +0.621
     - 0
     - +0.049
     - 0
     - 0
     - 685,381
     - r13_group_electrical.rst
   * - Electrical repair after the antenna repair, withdrawn
     - ``ldec_group``
     - global route (EST-0104)
     - 
     - 
     - 
     - 
     - 
     - 
     - r13_group_electrical.rst
   * - Top global route, single small SRAM vias, placed top
     - ``ldec_top``
     - global route (experiment)
     - 
     - 
     - 
     - 620
     - 
     - 
     - r14_top_global_route.rst
   * - Top global route, clock tree's database, SRAMs as covers, Metal3 at 60% (d30f628)
     - ``ldec_top``
     - global route, repair stopped
     - -3.915
     - -13.59
     - -2.085
     - 0
     - 
     - 690,470
     - r14_top_global_route.rst
   * - CI on a clean clone (2f845c1)
     - both
     - partition placement, mutants, coverage, early checks
     - 
     - 
     - 
     - 
     - 
     - 
     - r15_mutant_survivors.rst
   * - SRAM channel 84 um (bcbf889), sign-off
     - ``ldec_group``
     - GDS, sign-off
     - +0.359
     - 0
     - +0.048
     - 0
     - 0
     - 683,965
     - r16_group_electrical_fix.rst
   * - Repair margin 50% at global route, withdrawn
     - ``ldec_group``
     - GDS, sign-off stopped after timing
     - +0.347
     - 0
     - 
     - 0
     - 
     - 684,401
     - r16_group_electrical_fix.rst
   * - Top, clock nets first, antenna repair at global route (bdb2360 before its last change)
     - ``ldec_top``
     - global route
     - -1.254
     - -2.08
     - 
     - 0
     - 
     - 708,540
     - r17_top_route.rst
   * - Top, antennas after detailed routing (bdb2360)
     - ``ldec_top``
     - final
     - -0.747
     - -3.51
     - -0.05
     - 0
     - 0
     - 709,530
     - r17_top_route.rst
   * - Sign-off of that top, separate checkout
     - ``ldec_top``
     - sign-off stopped in DRC
     - -1.281
     - 
     - -0.252
     - 0
     - 
     - 709,530
     - r17_top_route.rst
   * - Top, Metal4 clock wire estimate, no link_busy margin
     - ``ldec_top``
     - detailed route, stopped
     - 
     - 
     - -0.721 (repair stopped)
     - 0
     - 
     - 
     - r17_top_route.rst
   * - ``make signoff`` from a clean checkout (d6b70fe)
     - ``ldec_group``
     - sign-off, PASS
     - +0.337
     - 0
     - +0.034
     - 0
     - 0
     - 685,243
     - r18_clean_signoff.rst
   * - ``make signoff`` from a clean checkout (d6b70fe)
     - ``ldec_top``
     - sign-off, open
     - -0.776
     - -4.27
     - -0.067
     - 0
     - 0
     - 711,698
     - r18_clean_signoff.rst
   * - Hand-off views and load check on the databases of r18
     - both
     - hand-off
     - 
     - 
     - 
     - 
     - 
     - 
     - r21_handoff.rst
   * - Link strip, partition views with wires, local SRAM ties and ``ring_clk`` leaves (0af9358)
     - ``ldec_top``
     - sign-off subset, open
     - -0.729
     - -30.87
     - -0.179
     - 0
     - 0
     - 713,865
     - r22_top_link_strip.rst
   * - Partition clock: side gates, SRAM delay cells out, clusters 100 um (first rerun)
     - ``ldec_group``
     - sign-off, electrical and clocks failed
     - +0.419
     - 0
     - +0.038
     - 0
     - 
     - 681,331
     - r20_group_clock_spread.rst
   * - Partition clock: side gates, SRAM delay cells out, Metal4 estimate, trim 0.22 ns (d39a66c)
     - ``ldec_group``
     - sign-off, slack failed (hold)
     - +0.367
     - 0
     - -0.056
     - 0
     - 
     - 682,639
     - r20_group_clock_spread.rst
   * - Eco stage, two rounds (36399d8, 5cf2603), sign-off checks
     - ``ldec_group``
     - eco, sign-off (9 checks)
     - +0.339
     - 0
     - +0.065
     - 0
     - 0
     - 685,366
     - r19_eco_stage.rst
   * - Eco stage, first round (36399d8), sign-off checks
     - ``ldec_top``
     - eco, sign-off (7 checks)
     - -0.025
     - -0.03
     - +0.049 (fast, stage report)
     - 0
     - 
     - 713,310
     - r19_eco_stage.rst
   * - Eco stage, two rounds (5cf2603), sign-off checks
     - ``ldec_top``
     - eco, sign-off (9 checks)
     - +0.104
     - 0
     - +0.018 (fast, output hold)
     - 0
     - 0
     - 713,466
     - r19_eco_stage.rst
   * - Eco third pass with the edits of 729f39a, sign-off checks
     - ``ldec_top``
     - eco, sign-off (7 checks)
     - +0.104
     - 0
     - +0.018 (fast, output hold)
     - 0
     - 
     - 713,486
     - r19_eco_stage.rst
   * - Release, ``make signoff`` from a clean checkout (6aa9597)
     - ``ldec_group``
     - sign-off, PASS
     - +0.520
     - 0
     - +0.072
     - 0
     - 0
     - 684,528
     - r23_release.rst
   * - Release, ``make signoff`` from a clean checkout (6aa9597)
     - ``ldec_top``
     - sign-off, open
     - -0.489
     - -2.06
     - +0.050
     - 0
     - 0
     - 722,389
     - r23_release.rst
   * - Partition insertion: outlier branches redriven, clock nets first on Metal4 and Metal5 (49bfef0)
     - ``ldec_group``
     - sign-off, PASS
     - +0.567
     - 0
     - +0.060
     - 0
     - 0
     - 681,570
     - r24_group_insertion.rst
   * - Repair stage with the routed-arrival trim on r23's route (9de8eea)
     - ``ldec_top``
     - sign-off, open on pending rows only
     - +0.034
     - 0
     - +0.039
     - 0
     - 0
     - 727,398
     - r25_top_routed_clock.rst
   * - Release, ``make signoff`` from a clean checkout (f94cb98)
     - ``ldec_group``
     - sign-off, PASS
     - +0.520
     - 0
     - +0.072
     - 0
     - 0
     - 684,528
     - r26_release.rst
   * - Release, ``make signoff`` from a clean checkout (f94cb98)
     - ``ldec_top``
     - sign-off, PASS
     - +0.034
     - 0
     - +0.039
     - 0
     - 0
     - 727,398
     - r26_release.rst
   * - Top on r24's partition views with the capture-register delay and the capacitance buffer, trial (cab6533)
     - ``ldec_top``
     - final stage, flow's own figures
     - +0.161
     - 0
     - +0.050
     - 0
     - 
     - 720,950
     - r27_release.rst
   * - Release, ``make signoff`` from a clean checkout (7f350ed)
     - ``ldec_group``
     - sign-off, PASS
     - +0.567
     - 0
     - +0.060
     - 0
     - 0
     - 681,570
     - r27_release.rst
   * - Release, ``make signoff`` from a clean checkout (7f350ed)
     - ``ldec_top``
     - sign-off, PASS in the recording run
     - +0.085
     - 0
     - +0.049
     - 0
     - 0
     - 720,418
     - r27_release.rst
   * - Top with diodes at the block-buffer SRAM inputs, trial on r27's partition (d1c1020 and the diode change)
     - ``ldec_top``
     - sign-off, PASS
     - +0.115
     - 0
     - +0.050
     - 0
     - 0
     - 723,394
     - r28_release.rst
   * - Release, one ``make signoff`` from a clean checkout (62bf73c)
     - ``ldec_group``
     - sign-off, PASS
     - +0.567
     - 0
     - +0.060
     - 0
     - 0
     - 681,570
     - r28_release.rst
   * - Release, one ``make signoff`` from a clean checkout (62bf73c)
     - ``ldec_top``
     - sign-off, PASS
     - +0.115
     - 0
     - +0.050
     - 0
     - 0
     - 723,394
     - r28_release.rst
   * - Release 1.0, one ``make signoff`` from a clean checkout (dce7bcc)
     - ``ldec_group``
     - sign-off, PASS
     - +0.567
     - 0
     - +0.060
     - 
     - 0
     - 
     - r29_release_1_0.rst
   * - Release 1.0, one ``make signoff`` from a clean checkout (dce7bcc)
     - ``ldec_top``
     - sign-off, PASS
     - +0.115
     - 0
     - +0.050
     - 
     - 0
     - 
     - r29_release_1_0.rst
   * - Release 1.1 ECO, built on 1.0's routed top (63c732e)
     - ``ldec_top-eco1``
     - sign-off without drc and lvs, PASS
     - +0.115
     - 0
     - +0.050
     - 
     - 0
     - 724,581
     - r30_eco1.rst
   * - Release 1.1, one ``make signoff`` from a clean checkout (5f977e9)
     - ``ldec_group``
     - sign-off, PASS
     - +0.567
     - 0
     - +0.060
     - 
     - 0
     - 681,570
     - r31_release_1_1.rst
   * - Release 1.1, one ``make signoff`` from a clean checkout (5f977e9)
     - ``ldec_top``
     - sign-off, PASS
     - +0.115
     - 0
     - +0.050
     - 
     - 0
     - 723,394
     - r31_release_1_1.rst
   * - Release 1.1, one ``make signoff`` from a clean checkout (5f977e9)
     - ``ldec_top-eco1``
     - sign-off, PASS
     - +0.115
     - 0
     - +0.050
     - 
     - 0
     - 724,581
     - r31_release_1_1.rst
