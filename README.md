# grudziadz-ldec

grudziadz-ldec is a 24-link 8b/10b front-end link decoder for a detector readout aggregation chip, built in IHP SG13G2 at 117.5 MHz. It aligns and decodes each link, reassembles the chunks framed on it with a CRC-32 check, stores them in paged SRAM buffers and delivers them to the host in 1 KB blocks on a 256-bit port. Configuration, status and per-link error counters sit on a register ring on its own 40 MHz clock. The design has two levels: the link-group partition `ldec_group` (six links, two SRAMs), hardened once and placed four times, and the top `ldec_top` with the block buffer of eight SRAMs.

![ldec_top after routing, cells coloured by unit](doc/images/ldec_top_units.png)

The routed top of r28: the four partitions along the south edge above the link strip, the block buffer's eight SRAMs at the east end, and the top's own cells, coloured by unit, in the north strip, the gap and the bank's channels. doc/images also holds the partition by unit (ldec_group_units.png), the top's `clk` tree from the north-west pin (ldec_top_clock.png) and release 1.1's cells around the register node (ldec_top_eco1.png).

## Status

Release 1.1 is commit 5f977e9. It is release 1.0 with the register `PEAK_BLOCKS` at 0x06 of the top and the top's `ID` at 0x4C440001 (doc/interface.rst), made as an ECO on 1.0's routed top without rebuilding it (doc/eco.rst, runs/r30_eco1.rst). One `make signoff THREADS=8 SIGNOFF_CORES=6` from a clean checkout of it, with an empty build folder and an empty HOME, rebuilt 1.0, built the ECO on it and exited with status 0 after 2 h 8 min (runs/r31_release_1_1.rst). It printed `SIGNOFF PASS ldec_group: 30 passed`, `SIGNOFF PASS ldec_top: 31 passed` for 1.0's top and `SIGNOFF PASS ldec_top-eco1: 32 passed` for the ECO, `lock` included, and every one of the project's own checks and measurements passed on the ECO's database. The rebuilt 1.0 equals r28's build byte for byte in its netlists, DEF and databases, and in its GDS apart from the files' dates.

| Release 1.1 | Measured in r31 (5f977e9) |
|---|---|
| ECO's size, `frozen` | 136 cells added, 33 removed, 0 resized, 0 moved, 297 nets rerouted (goals 150, 33, 0, 0, 404) |
| Setup and hold, sign-off, ECO | +0.115 ns and +0.050 ns, as 1.0 |
| Flat setup and hold, slow and fast | +0.115 and +2.719 ns, +0.118 and +0.050 ns |
| Flat skew and insertion | 0.682 ns slow, 0.310 ns fast, 4.713 ns |
| Hold buffers, IR drop | 1.97% in all; top 0.967% on each rail |
| Scan | the five new flops on `clk` chains 0 to 2, chains of 1576, 1576, 1576 and 1575; scan flush of all 25 chains passed |
| Mutants, coverage | 27 of 30 and 19 of 20; 99.24% of lines and 98.16% of branches |
| Testbench time | 36.5 s at sign-off, up to 44 s on a loaded machine, against 40 s |
| Hand-off | manifest and clock report name release 1.1; clk to `host_valid` 5.373, 3.421 and 2.316 ns |

Release 1.1's open items are listed in doc/integration.rst: rules of the interface that the review of the change found unstated (the ring's latency to the access, when a block stops counting as in use), a ring reset that cuts a write of `PEAK_BLOCKS`, which no test covers, and the bench's time near its budget. The ECO's incremental detailed route did not repeat every wire between two builds of the same inputs (87 of 30,305 nets differed), while its cells, places, connections and figures did.

Release 1.0 is commit dce7bcc. One `make signoff THREADS=8 SIGNOFF_CORES=6` from a clean checkout of it, run as a new user would with an empty build folder and an empty HOME, took 2 h 30 min and exited with status 0 (runs/r29_release_1_0.rst). Both levels are signed off in it, with `SIGNOFF PASS ldec_group: 29 passed` and `SIGNOFF PASS ldec_top: 30 passed`. The check `lock` is not applicable in such a clone, as in CI, since no locked limits stand beside it. The project's own checks passed too: `FOURSTATE PASS`, `SCAN PASS 5 chains`, `SCAN PASS 25 chains`, `BUSY_LATENCY PASS: 5 and 5 cycles` and the strict antenna reading at both levels. signoff/pending is empty. dce7bcc differs from 62bf73c, which r28 signed off (runs/r28_release.rst), only in the paths of the antenna measurement (12481b4) and in text, and the run repeated r28's timing, clock, IR-drop, antenna and hand-off figures to the last digit.

The top places a diode beside each block-buffer SRAM input that a cell drives. A stricter reading of the kit's antenna deck, from the sign-off tool's closing notes, had put nine gates inside those SRAMs over a ratio of 220 in r27 (up to 277.6). `make measure-antenna` judges that reading at both levels, and `make signoff` starts the top's sign-off only once the partition's has ended, since the top's lvs takes the partition as clean from that run.

Listed and open: the earliest block-buffer SRAM clock pin leads the top's flops' mean by 0.168 ns against the plan's 0.15 ns, and the partition's sinks spread 0.427 ns against its 0.35 ns (both within the flat skew, which is met). The partition's two gates at 210.2 and 200.2 in the strict antenna reading are within the 220 that may stand. The bench's time is 39.7 s against its 40 s budget, with little margin on a loaded machine.

The targets of release 1.0, which release 1.1 meets with the figures above:

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput, `workload` run | at least 2,400 MB/s | 2,820 MB/s | r28 (62bf73c), the RTL of 1.0 |
| Partition size | about 16,000 cells | 24,872 cells at synthesis at `BYTE_FIFO_DEPTH` = 8 | r28 (62bf73c), the RTL of 1.0 |
| Top's own logic | about 12,000 cells | 16,008 cells at synthesis | r28 (62bf73c), the RTL of 1.0 |
| Setup and hold, sign-off, partition | no negative slack | +0.567 ns and +0.060 ns, SIGNOFF PASS | 1.0: r29 (dce7bcc) |
| Setup and hold, sign-off, top | no negative slack | +0.115 ns and +0.050 ns, SIGNOFF PASS | 1.0: r29 (dce7bcc) |
| Slew and capacitance, top | within the limits | met | 1.0: r29 (dce7bcc) |
| Flat setup through both levels | no negative slack | +0.115 ns slow, +2.719 ns fast | 1.0: r29 (dce7bcc) |
| Flat hold through both levels | no negative slack | +0.118 ns slow, +0.050 ns fast | 1.0: r29 (dce7bcc) |
| Flat clock insertion, slow corner | at most 5.1 ns | 4.713 ns | 1.0: r29 (dce7bcc) |
| Flat core-domain skew, SRAMs included | at most 0.8 ns | 0.682 ns slow, 0.310 ns fast | 1.0: r29 (dce7bcc) |
| Partition insertion P, slow corner | at most 2.0 ns, fixed within 0.1 ns | 1.828 ns, 0.064 ns from the stated 1.764 ns | 1.0: r29 (dce7bcc) |
| Clock slew at typical | at most 150 ps | met at every clock pin | 1.0: r29 (dce7bcc) |
| Hold buffers | under 10% of cell area | 0.77% partition, 6.50% top, 1.97% in all | 1.0: r29 (dce7bcc), the levels' shares r28 (62bf73c) |
| Static IR drop, each rail, each level | 1.5% | partition 0.52% VDD, 0.34% VSS; top 0.97% VDD, 0.97% VSS | 1.0: r29 (dce7bcc) |
| Busy latency | within 6 cycles | 5 cycles on and off | 1.0: r29 (dce7bcc) |
| Mutants caught, `ldec_top` | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r28 (62bf73c), the RTL of 1.0 |
| Mutants caught, `ldec_group` | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r28 (62bf73c), the RTL of 1.0 |
| Coverage, lines and branches | 90% | 99.2% and 98.2% at the top, 99.0% and 97.8% in the partition | r28 (62bf73c), the RTL of 1.0 |
| Scan shift through every chain | every chain | 5 partition chains, 25 top chains, routed | 1.0: r29 (dce7bcc) |
| Antenna, the kit's deck read strictly | a ratio up to 220 may stand | worst 210.2 at both levels, no block-buffer SRAM gate over 200 | 1.0: r29 (dce7bcc), the SRAM gates r28 (62bf73c) |
| Testbench time | 40 s, the bench's own budget | 39.7 s at the top, 34.1 s in the partition (RTL simulation at sign-off) | r28 (62bf73c), the RTL of 1.0 |

## RTL freeze

The RTL of release 1.0 is frozen. Release 1.1 changes it only through eco/rtl.patch, which make applies to a copy (doc/eco.rst). The RTL was first frozen at commit a7542cc. Later RTL changes need a reason from a report, a review or a failing test. One has been made since: 37e4015 starts the clocked checks of the byte FIFO, the commit queue and the page manager after the first reset, because the top's gate-level simulation at sign-off starts the partitions' RTL from random state and the FIFO's check fired at the first clock edge in every test. The checks are simulation-only and leave no register in the netlists. The outline that the starting utilization of 52% in the partitions gives is derived in doc/plan.rst (Outline). The dies are unchanged since the freeze. Inside the top's die the partitions now stand 3.78 um higher, above a link strip that holds the link ports' buffers (runs/r22_top_link_strip.rst):

| Item | Size (um) | Area (um2) | Place (um) |
|---|---|---|---|
| `ldec_group` die | 1035.36 x 1485.54 | 1,538,069 | |
| `ldec_top` die | 5692.80 x 1704.78 | 9,704,972 | |
| `u_group0` to `u_group3`, R0 | 1035.36 x 1485.54 | | (80.16, 22.68), (1155.36, 22.68), (2230.56, 22.68), (3305.76, 22.68) |
| Block buffer, eight SRAMs | 1090.97 x 1390.98 | | (4461.60, 3.78) |

## Building and testing

The test command is `make ci`. On a clean clone of 5f977e9, with an empty HOME and the release run loading the machine, `.ci/run` passed in 17 min 39 s, and on one of 743950d, which changes only documents, in 16 min 38 s. It runs the reference-model tests, the four-state reset simulation of both releases, the busy-latency simulation, release 1.0's testbench, release 1.1's testbench with coverage and mutants and the partition's mutants through `signoff`, the flow of `ldec_group` through placement with its checks, and `signoff run --early` on both levels. The top's mutants run on release 1.1's RTL, the one that still changes; 1.0's frozen RTL and testbench passed theirs at its release. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | the testbench on the RTL, through `signoff run --only lock,design,bench` |
| `make mutants` | the testbench against mutants at both levels, with coverage at the top |
| `make place-ldec_group`, `make place-ldec_top` | synthesis, scan, floorplan, power grid and placement of a level |
| `make gds-ldec_group`, `make gds-ldec_top` | a level through clock tree, routing, the repair stage on the routed database and GDS |
| `make eco-ldec_group`, `make eco-ldec_top` | the repair stage on the routed database alone, in up to four rounds (runs/r19_eco_stage.rst, runs/r25_top_routed_clock.rst) |
| `make abstract-ldec_group` | the partition's LEF and its Liberty views, one corner a session |
| `make signoff` | release 1.0's levels to GDS and the ECO of release 1.1 on them, `signoff run` in full on the partition, 1.0's top and the ECO, then the own checks and measurements below and the hand-off views on the ECO's database |
| `make eco-gds` | release 1.1: the patched copy, its synthesis, the patch by register name applied to 1.0's routed top, incremental routing, 1.0's repair stage, final database and GDS, under build/eco1/tree (doc/eco.rst) |
| `make eco-bench`, `make eco-mutants` | release 1.1's testbench on its RTL, and with coverage and mutants |
| `make signoff-eco`, `make eco-measure`, `make eco-scan-flush`, `make eco-check`, `make eco-fourstate`, `make eco-handoff` | sign-off, the own measurements, scan flush, floorplan and chain check, four-state simulation and hand-off views of release 1.1 |
| `make handoff-ldec_group`, `make handoff-ldec_top` | a routed level's hand-off views in build/handoff: GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode and a manifest |
| `make handoff-check` | the top's LEF and Liberty views loaded as chip integration loads them, one output and one input arc timed at each corner |
| `make early` | sign-off's early checks on the placed partition and the top's netlist |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make scan-flush` | a pattern shifted through every chain of both routed levels, against each chain's traced length |
| `make measure` | flat timing, the clock report, hold-buffer area, utilization, IR drop per rail, busy latency and the strict antenna reading |
| `make measure-selftest`, `make scan-selftest` | each own check run on a bad input, which it must fail |
| `make model` | the page manager's Murphi models (needs rumur; not in CI) |
| `make images` | the layout pictures in doc/images: placed and routed levels, cells coloured by unit, the top's clock tree |

The targets that sign-off does not judge are measured on the routed levels by `make measure`, which writes its figures to build/measure and fails if any target is missed: `measure-flat` (setup and hold through both levels in both modes at the slow and fast corners, and the worst path through each port group of the partitions), `measure-clocks` (flat insertion and skew, the partition's insertion alone, and the clock report build/measure/clock_report.txt), `measure-hold`, `measure-util`, `measure-ir` (static drop per rail and level), `measure-busy` and `measure-antenna` (the kit's antenna deck read strictly, as the sign-off tool's closing notes give it, on each level's GDS: only a diode protects a gate, and no gate shape may exceed a ratio of 220; about 20 minutes at the top). The method is in runs/r08_measurements.rst.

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
| signoff/ | sign-off configuration, the specification's limits and the pending list; ldec_top_eco1.toml signs off release 1.1 |
| eco/ | release 1.1's ECO: the RTL and testbench patches, the registers it patches, the cone extraction, the patch stage and its repair settings |
| doc/ | the plan, the interface specification, the partition budgets, the design review, the integration notes and the testbench's map of the reset cases |
| runs/ | the table of runs and a record of each run that decided something |
