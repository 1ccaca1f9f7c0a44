# grudziadz-ldec

grudziadz-ldec is a 24-link 8b/10b front-end link decoder for a detector readout aggregation chip, built in IHP SG13G2 at 117.5 MHz. It aligns and decodes each link, reassembles the chunks framed on it with a CRC-32 check, stores them in paged SRAM buffers and delivers them to the host in 1 KB blocks on a 256-bit port. Configuration, status and per-link error counters sit on a register ring on its own 40 MHz clock. The design has two levels: the link-group partition `ldec_group` (six links, two SRAMs), hardened once and placed four times, and the top `ldec_top` with the block buffer of eight SRAMs.

![ldec_group after routing](doc/images/ldec_group_routed.png)

The routed partition: the two page-buffer SRAMs at the north-west under their Metal5 straps, the logic in the rest of the core, and the TopMetal1 supply straps over all of it.

![ldec_top after routing](doc/images/ldec_top_routed.png)

The routed top: the four partitions along the south edge, the block buffer's eight SRAMs at the east end, and the top's own cells and fill in the north strip, the gap and the channels.

## Status

The RTL is frozen (see below). Both levels run from synthesis through scan, placement, clock tree, routing and GDS, and `make signoff` has run to the end from a clean checkout of d6b70fe (runs/r18_clean_signoff.rst). The partition is signed off: `SIGNOFF PASS ldec_group: 29 passed`, after its SRAM channel was widened to 84 um (runs/r16_group_electrical_fix.rst). The top is routed, and its sign-off passes 27 checks, DRC, LVS, antennas, gate-level simulation, crossings and IR drop among them, but the top is not signed off. Its misses stand in signoff/pending: slew, capacitance and setup on the cloned clock-gate enables that run through the bank, the link ports joined straight to the partitions with no buffer of the top's own, small hold misses at the partition boundary and the SRAM inputs, and the ring_clk tree's slew at typical (runs/r17_top_route.rst, runs/r18_clean_signoff.rst). Of the project's own measurements, flat timing, the flat skew at the slow corner and the partition's insertion P miss their targets, as the table shows.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput, `workload` run | at least 2,400 MB/s | 2,820 MB/s | r18 (d6b70fe) |
| Partition size | about 16,000 cells | 24,854 logic cells at `BYTE_FIFO_DEPTH` = 8 | r18 (d6b70fe) |
| Top's own logic | about 12,000 cells | 16,008 synthesized cells | r18 (d6b70fe) |
| Setup slack after placement, partition and top | no worse than -0.43 ns | +0.27 ns and +0.42 ns | r10, r11 (aef778d) |
| Setup and hold, sign-off, partition | no negative slack | +0.337 ns and +0.034 ns, SIGNOFF PASS | r18 (d6b70fe) |
| Setup and hold, sign-off, top | no negative slack | -0.776 ns and -0.067 ns (open) | r18 (d6b70fe) |
| Flat setup and hold through both levels | no negative slack | -0.918 ns and -0.095 ns slow, -0.057 ns fast (open) | r18 (d6b70fe) |
| Flat clock insertion, slow corner | at most 5.1 ns | 4.517 ns | r18 (d6b70fe) |
| Flat core-domain skew, SRAMs included | at most 0.8 ns | 1.030 ns slow (open), 0.515 ns fast | r18 (d6b70fe) |
| Partition insertion P, slow corner | at most 2.0 ns, fixed within 0.1 ns | 2.179 ns (open), 0.092 ns from the stated 2.087 ns | r18 (d6b70fe) |
| Hold buffers | under 10% of cell area | 1.40% partition, 6.44% top, 2.44% in all | r18 (d6b70fe) |
| Static IR drop, each rail, each level | 1.5% | partition 0.67% VDD, 0.37% VSS; top 1.12% VDD, 0.88% VSS | r18 (d6b70fe) |
| Busy latency | within 6 cycles | 5 cycles on and off | r18 (d6b70fe) |
| Mutants caught, `ldec_top` | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r15, CI (77386b8, 12e5bc5) |
| Mutants caught, `ldec_group` | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r15, CI (77386b8, 12e5bc5) |
| Coverage, lines and branches | 90% | 99.1% and 97.7% at the top, 98.8% and 97.3% in the partition | CI (77386b8), r18 (d6b70fe) |
| Scan shift through every chain | every chain | 5 partition chains, 25 top chains, routed | r18 (d6b70fe) |

## RTL freeze

The RTL is frozen from commit a7542cc. Later RTL changes need a reason from a report, a review or a failing test. One has been made since: 37e4015 starts the clocked checks of the byte FIFO, the commit queue and the page manager after the first reset, because the top's gate-level simulation at sign-off starts the partitions' RTL from random state and the FIFO's check fired at the first clock edge in every test. The checks are simulation-only and leave no register in the netlists. The outline that the starting utilization of 52% in the partitions gives is derived in doc/plan.rst (Outline):

| Item | Size (um) | Area (um2) | Place (um) |
|---|---|---|---|
| `ldec_group` die | 1035.36 x 1485.54 | 1,538,069 | |
| `ldec_top` die | 5692.80 x 1704.78 | 9,704,972 | |
| `u_group0` to `u_group3`, R0 | 1035.36 x 1485.54 | | (80.16, 18.90), (1155.36, 18.90), (2230.56, 18.90), (3305.76, 18.90) |
| Block buffer, eight SRAMs | 1090.97 x 1390.98 | | (4461.60, 18.90) |

## Building and testing

The test command is `make ci`. On a clean clone of 12e5bc5, with an empty HOME, `.ci/run` passed in 14 min 45 s on a quiet machine (12 min 21 s on 2f845c1). The commits after 12e5bc5 change only documents and the pending list. It runs the reference-model tests, the four-state reset simulation, the busy-latency simulation, the testbench, coverage and mutants through `signoff`, the flow of `ldec_group` through placement with its checks, and `signoff run --early` on both levels. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | the testbench on the RTL, through `signoff run --only lock,design,bench` |
| `make mutants` | the testbench against mutants at both levels, with coverage at the top |
| `make place-ldec_group`, `make place-ldec_top` | synthesis, scan, floorplan, power grid and placement of a level |
| `make gds-ldec_group`, `make gds-ldec_top` | a level through clock tree, routing and GDS |
| `make abstract-ldec_group` | the partition's LEF and its Liberty views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each in full, the own measurements below, then the hand-off views and their load check |
| `make handoff-ldec_group`, `make handoff-ldec_top` | a routed level's hand-off views in build/handoff: GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode and a manifest |
| `make handoff-check` | the top's LEF and Liberty views loaded as chip integration loads them, one output and one input arc timed at each corner |
| `make early` | sign-off's early checks on the placed partition and the top's netlist |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make scan-flush` | a pattern shifted through every chain of both routed levels, against each chain's traced length |
| `make measure` | flat timing, the clock report, hold-buffer area, utilization, IR drop per rail and busy latency |
| `make measure-selftest`, `make scan-selftest` | each own check run on a bad input, which it must fail |
| `make model` | the page manager's Murphi models (needs rumur; not in CI) |
| `make images` | the layout pictures in doc/images: placed and routed levels, cells coloured by unit, the top's clock tree |

The targets that sign-off does not judge are measured on the routed levels by `make measure`, which writes its figures to build/measure and fails if any target is missed: `measure-flat` (setup and hold through both levels in both modes at the slow and fast corners, and the worst path through each port group of the partitions), `measure-clocks` (flat insertion and skew, the partition's insertion alone, and the clock report build/measure/clock_report.txt), `measure-hold`, `measure-util`, `measure-ir` (static drop per rail and level) and `measure-busy`. The method is in runs/r08_measurements.rst.

Tools: the installed `signoff` command is the project's sign-off, and the project writes none of its checks. The flow uses OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module and the IHP SG13G2 kit under `$PDK_ROOT`. `pytest` runs the reference model's tests.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the Murphi models of the page manager |
| tests/ | reference-model tests, the model cross-check harness, the four-state, busy-latency and scan-shift simulations |
| constraints/ | SDC of each level, both modes in one file, and the reset hold of scan shift |
| flow/ | the Tcl flow library and the setup, floorplan, clock, route and ECO files of each level |
| scripts/ | flow and floorplan checks, the scan-shift and measurement scripts |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | the plan, the interface specification, the partition budgets, the design review, the integration notes and the testbench's map of the reset cases |
| runs/ | the table of runs and a record of each run that decided something |
