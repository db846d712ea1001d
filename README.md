# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/placed.png" alt="Placed layout" width="260">

Placed layout of run place-6 (commit 7250e12 RTL): node-buffer SRAMs on the
west edge, luma banks and depth line in the second column, lanes to the east.

**Status: not signed off.** The design is placed; the clock tree, routing,
GDS and the whole sign-off have not been run. CI runs the function checks and
the flow through placement.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, commit 3a4ef56 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, commit 3a4ef56 |
| Placed setup WNS at SS, ideal clock | within 5% of the period (-42 ps) | -4.3 ps (TNS -11.1 ps) | place-6, RTL 7250e12 |
| Stages HDR to RES | 60% to 100% of the period | 86.0% to 100.5% | place-6, `make stage-slack` |
| Outline | H = 1.3 W | 105.570 x 137.241 um die | place-6 |
| Utilization | 53% | 47% at placement | place-6 |
| Synthesized cells | about 50,000 | 31,664 (5,091 flops), NUM_LANES = 8 | place-6 |
| SLVT share | at most 25% of cells | 15.4% at synthesis, 10.8% placed | place-6 |
| Scan | eight chains | eight chains of 636 or 637 flops | place-6 |
| Bench, coverage, mutants | pass | pass (lines and branches over 90%, 2 survivors) | commit 3a4ef56 |
| Clock insertion, skew | 350 ps, 80 ps | not built yet | |
| Setup and hold at SS and FF, both modes | no negative slack | not run yet | |
| Static IR drop | at most 2% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

NUM_LANES is 8, the top of the accepted range of 5 to 8 and the value that
comes nearest the planned 50,000 cells. Utilization at placement is held
below 53% because the clock tree, hold buffers and repair still add cells;
the outline is to be fixed from the first routed run.

## What is open

- Clock tree, timing repair at SS and FF, routing, GDS and the hand-off views
  (GDS, LEF, Liberty, netlist, SPEF, SDC).
- The whole `signoff run` in both modes, the scan shift simulation through
  the eight chains, the clock insertion and skew script and the Vt count on
  the final layout. Each miss will be listed in `signoff/pending`.
- Two mutant survivors, listed in `runs/bench-1.rst`.
- RTL freeze has not been declared.

## Using the repository

The project needs the installed tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench`, mutants,
coverage, the four-state Icarus simulation, and in parallel `make
flow-check`: synthesis, floorplan, power grid, scan, placement, the floorplan
and scan check with its broken-input test, and `signoff run --early` on the
placed database.

Other targets: `make place`, `make report` (placed timing and the picture),
`make stage-slack`, `make cases` (regenerates the vectors in tests/cases).
Results land in `build/`, which is not committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state simulation, register-file models |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | synthesis settings and the flow's stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
