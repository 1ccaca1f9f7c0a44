# grudziadz-ldec

grudziadz-ldec is a 24-link 8b/10b front-end link decoder for a detector readout aggregation chip, built in IHP SG13G2 at 117.5 MHz. It aligns and decodes each link, reassembles the chunks framed on it with a CRC-32 check, stores them in paged SRAM buffers and delivers them to the host in 1 KB blocks on a 256-bit port. Configuration, status and per-link error counters sit on a register ring on its own 40 MHz clock. The design has two levels: the link-group partition `ldec_group` (six links, two SRAMs), hardened once and placed four times, and the top `ldec_top` with the block buffer of eight SRAMs.

![ldec_group after routing](doc/images/ldec_group_routed.png)

The routed partition: the two page-buffer SRAMs at the north-west under their Metal5 straps, the logic in the rest of the core, and the TopMetal1 supply straps over all of it.

## Status

The RTL is frozen (see below). The partition runs from synthesis through scan, placement, clock tree, routing and GDS, and its full `signoff run` passes 27 checks, DRC, LVS and antennas among them. It misses only on slew and capacitance at a few hold cells whose nets go round the SRAM pair into the channel, which stand in signoff/pending (runs/r13_group_electrical.rst). The top is placed and clock-tree built, and its global routing now ends with no overflow (runs/r14_top_global_route.rst): the SRAM supply stacks are single small vias, and the SRAMs count as covers while the global router builds its grid, because the router otherwise blocks Metal5 over them. The repair after global route then found one clock feeder of the block buffer detoured by 4 mm, which puts its SRAMs 1.85 ns late, so the top has not yet gone on to detailed routing. The top is therefore neither routed nor signed off, and its flat figures below are placement estimates. Nothing is signed off yet.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput, `workload` run | at least 2,400 MB/s | 2,820 MB/s | r12 (aef778d) |
| Partition size | about 16,000 cells | 24,809 logic cells at `BYTE_FIFO_DEPTH` = 8 | r12 (aef778d) |
| Top's own logic | about 12,000 cells | 16,001 logic cells | r11 (aef778d) |
| Setup slack after placement, partition and top | no worse than -0.43 ns | +0.27 ns and +0.42 ns | r10, r11 (aef778d) |
| Setup and hold, sign-off, partition | no negative slack | +0.621 ns and +0.049 ns | r13 (f1a7021) |
| Setup and hold, sign-off, top | no negative slack | not routed (open) | r14 |
| Flat setup and hold through both levels | no negative slack | -1.277 ns and -0.143 ns, top on placement estimates (open) | r12 (aef778d) |
| Flat clock insertion, slow corner | at most 5.1 ns | 4.87 ns, top on placement estimates | r12 (aef778d) |
| Flat core-domain skew, SRAMs included | at most 0.8 ns | 0.846 ns slow (open), 0.650 ns fast, top on placement estimates | r12 (aef778d) |
| Partition insertion P, slow corner | at most 2.0 ns, fixed within 0.1 ns | 2.136 ns (open), 0.090 ns from the stated 2.046 ns | r12 (a7542cc) |
| Hold buffers | under 10% of cell area | 1.50% partition, 4.21% top before routing, 2.05% in all | r12 (aef778d) |
| Static IR drop, each rail, each level | 1.5% | partition 0.62% VDD, 0.60% VSS; top before routing 0.69%, 0.59% | r12 (aef778d) |
| Busy latency | within 6 cycles | 5 cycles on and off | r08 (2ddc26e) |
| Mutants caught, `ldec_top` | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r15, CI (2f845c1) |
| Mutants caught, `ldec_group` | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r15, CI (2f845c1) |
| Coverage, lines and branches | 90% | 99.1% and 97.7% at the top, 98.8% and 97.3% in the partition | r12 (13ddbfd, aef778d) |
| Scan shift through every chain | every chain | 5 partition chains, 25 top chains | r09, r12 |

## RTL freeze

The RTL is frozen from commit a7542cc. Later RTL changes need a reason from a report, a review or a failing test. The outline that the starting utilization of 52% in the partitions gives is derived in doc/plan.rst (Outline):

| Item | Size (um) | Area (um2) | Place (um) |
|---|---|---|---|
| `ldec_group` die | 1035.36 x 1485.54 | 1,538,069 | |
| `ldec_top` die | 5692.80 x 1704.78 | 9,704,972 | |
| `u_group0` to `u_group3`, R0 | 1035.36 x 1485.54 | | (80.16, 18.90), (1155.36, 18.90), (2230.56, 18.90), (3305.76, 18.90) |
| Block buffer, eight SRAMs | 1090.97 x 1390.98 | | (4461.60, 18.90) |

## Building and testing

The test command is `make ci`. On a clean clone of 2f845c1, `.ci/run` passed in 12 min 21 s. It runs the reference-model tests, the four-state reset simulation, the busy-latency simulation, the testbench, coverage and mutants through `signoff`, the flow of `ldec_group` through placement with its checks, and `signoff run --early` on both levels. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | the testbench on the RTL, through `signoff run --only lock,design,bench` |
| `make mutants` | the testbench against mutants at both levels, with coverage at the top |
| `make place-ldec_group`, `make place-ldec_top` | synthesis, scan, floorplan, power grid and placement of a level |
| `make gds-ldec_group`, `make gds-ldec_top` | a level through clock tree, routing and GDS |
| `make abstract-ldec_group` | the partition's LEF and its Liberty views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each in full, then the own measurements below |
| `make handoff-ldec_top` | the hand-off views of a routed level: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make early` | sign-off's early checks on the placed partition and the top's netlist |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make scan-flush` | a pattern shifted through every chain of both routed levels, against each chain's traced length |
| `make measure` | flat timing, the clock report, hold-buffer area, utilization, IR drop per rail and busy latency |
| `make measure-selftest`, `make scan-selftest` | each own check run on a bad input, which it must fail |
| `make model` | the page manager's Murphi models (needs rumur; not in CI) |
| `make images` | the layout pictures in doc/images |

The targets that sign-off does not judge are measured on the routed levels by `make measure`, which writes its figures to build/measure and fails if any target is missed: `measure-flat` (setup and hold through both levels in both modes at the slow and fast corners), `measure-clocks` (flat insertion and skew, and the partition's insertion alone), `measure-hold`, `measure-util`, `measure-ir` (static drop per rail and level) and `measure-busy`. The method is in runs/r08_measurements.rst.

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
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
