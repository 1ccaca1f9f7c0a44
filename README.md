# grudziadz-ldec

grudziadz-ldec is a 24-link 8b/10b front-end link decoder for a detector readout aggregation chip, built in IHP SG13G2 at 117.5 MHz. It aligns and decodes each link, reassembles the chunks framed on it with a CRC-32 check, stores them in paged SRAM buffers and delivers them to the host in 1 KB blocks on a 256-bit port. Configuration, status and per-link error counters sit on a register ring on its own 40 MHz clock. The design has two levels: the link-group partition `ldec_group` (six links, two SRAMs), hardened once and placed four times, and the top `ldec_top` with the block buffer of eight SRAMs.

![ldec_group after placement](doc/images/ldec_group_placed.png)

The partition after placement: the two page-buffer SRAMs face each other across a shared channel at the north-west, and the link units, FIFOs and stitching unit fill the rest.

## Status

The RTL is complete at full size and passes its testbench, its mutants and the early sign-off checks in CI. Both levels are synthesised and placed on their floorplans. The partition meets 8.51 ns after placement. The top misses by 1.00 ns after placement, on one path from the block packer to the blocks-in-use count, which is more than the 0.43 ns allowed at this stage. The partition is also clock-tree built, routed and streamed to GDS. Its first full `signoff run` (runs/r07_group_route.rst, commit 897d770) gave SIGNOFF FAIL with DRC, LVS, equivalence, coverage and mutants among the 19 checks passed. It failed on setup (-0.144 ns at one endpoint), an unlisted set of clock-domain crossings, one antenna net, slew and capacitance at a few pins, two constant outputs, and gate simulation from an all-ones start. The partition's clock insertion is 2.40 ns at the slow corner, against at most 2.0 ns. Nothing is signed off, and the top has not been routed.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Throughput, `workload` run | at least 2,400 MB/s | 2,820 MB/s | runs/r05_ci_trial.rst (fae1740) |
| Partition size | about 16,000 cells | 24,713 logic cells at `BYTE_FIFO_DEPTH` = 8 | runs/r01_first_synthesis.rst (97449db) |
| Top's own logic | about 12,000 cells | 15,957 logic cells with the bus pipeline | runs/r03_bus_pipeline.rst (61bae5d) |
| Partition setup slack after placement | no worse than -0.43 ns | +0.10 ns | runs/r02_trial_placement.rst (97449db) |
| Top setup slack after placement | no worse than -0.43 ns | -1.00 ns (open) | runs/r04_top_closure.rst (a4f4b4f) |
| Mutants caught, `ldec_top` | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | runs/r05_ci_trial.rst (fae1740) |
| Mutants caught, `ldec_group` | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | runs/r05_ci_trial.rst (fae1740) |
| Busy latency | within 6 cycles | 5 cycles by construction | runs/r03_bus_pipeline.rst |
| Partition clock insertion P, slow corner | at most 2.0 ns | 2.40 ns (open) | runs/r07_group_route.rst (897d770) |
| Partition hold buffers | under 10% of cell area | 0.72% | runs/r07_group_route.rst (897d770) |
| Partition static IR drop | 1.5% | 0.09% | runs/r07_group_route.rst (93cc2cf) |
| Flat insertion and skew | 5.1 ns, 0.8 ns | not measured yet | |

## Building and testing

The test command is `make ci`. It runs the reference-model tests, the four-state reset simulation, the testbench and mutants at both levels through `signoff`, the flow of `ldec_group` through placement with its checks, and `signoff run --early` on both levels. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | the testbench on the RTL, through `signoff run --only lock,design,bench` |
| `make mutants` | the testbench against mutants at both levels |
| `make place-ldec_group`, `make place-ldec_top` | synthesis, scan, floorplan, power grid and placement of a level |
| `make early` | sign-off's early checks on the placed partition and the top's netlist |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make model` | the page manager's Murphi models (needs rumur; not in CI) |
| `make images` | the layout pictures in doc/images |

Tools: the installed `signoff` command is the project's sign-off, and the project writes none of its checks. The flow uses OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module and the IHP SG13G2 kit under `$PDK_ROOT`. `pytest` runs the reference model's tests.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the Murphi models of the page manager |
| tests/ | reference-model tests, the model cross-check harness and the four-state simulation |
| constraints/ | SDC of each level, both modes in one file |
| flow/ | the Tcl flow library and the setup, floorplan, clock and ECO files of each level |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | the plan, the interface specification and the design review |
| runs/ | the table of runs and a record of each run that decided something |
