# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/routed.png" alt="Routed layout, M3 to M7" width="260">

Routed layout of run route-1 (RTL of commit 7250e12), signal layers M3 to M7:
node-buffer SRAMs on the west edge, luma banks and depth line in the second
column, lanes to the east.

**Status: not signed off.** The second routed pass (route-3) reached GDS with
no DRC, LVS or routing violation, and its whole sign-off run passed every
check except slack (setup -2.4 ps at SS, hold -2.4 ps at FF), static IR drop
(2.61% against 2%) and the run record. Each miss is in `signoff/pending`. CI
runs the function checks and the flow through placement.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, commit 3a4ef56 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, commit 3a4ef56 |
| Placed setup WNS at SS, ideal clock | within 5% of the period (-42 ps) | -4.3 ps (TNS -11.1 ps) | place-6 |
| Stages HDR to RES, placed | 60% to 100% of the period | 86.0% to 100.5% | place-6, `make stage-slack` |
| Routed setup slack at SS | at least 0 | -2.4 ps (1 endpoint) | route-3, signoff-2 |
| Routed hold slack at FF | at least 0 | -2.4 ps (15 endpoints) | route-3, signoff-2 |
| Clock insertion at SS | at most 350 ps | 262 to 330 ps (flow), 261 ps mean (sign-off) | route-1 |
| Clock skew at SS | at most 80 ps | 67.5 ps (flow), 60 ps (sign-off) | route-1 |
| Outline | H = 1.3 W | 105.570 x 137.241 um die | route-1 |
| Utilization | 53% | 51.3% routed | route-1 |
| Cells | about 50,000 | 31,664 synthesized, 37,425 routed, NUM_LANES = 8 | route-1 |
| SLVT share | at most 25% of cells | 11.6% of the final netlist | route-3, `scripts/vt_mix.py` |
| Scan | eight chains, every flop | every flop on eight chains, shift simulation passes | route-3, `make scan-shift` |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass | signoff-2 |
| Static IR drop | at most 2% per rail | 2.61% VDD, 2.48% VSS | signoff-2 |
| Bench, coverage, mutants | pass | pass (99.8% lines, 99.7% branches, 96.7% mutants) | signoff-1 |

NUM_LANES is 8, the top of the accepted range of 5 to 8 and the value that
comes nearest the planned 50,000 cells. The outline was sized from
synthesis with 1.3 times the cell area for growth, and the first routed run
ended at 51.3%.

## RTL freeze

The RTL is frozen at commit 7250e12: every later RTL change needs a reason
from a report, a review or a failing test. The specification's section *RTL
freeze* gives the cell area (5,146.7 um2 routed), the macro area (1,685.4
um2) and the outline that 53% utilization and H = 1.3 W give, derived from
route-1.

## What is open

- Setup and hold after routing (-2.4 ps each in route-3), to be closed by the
  ECO stage on the routed database, whose first run did not route.
- Static IR drop of 2.61%: the grid pitch is still the first guess.
- Every miss is listed in `signoff/pending`.
- The hand-off views (LEF, Liberty) and `runs/signoff.csv`.
- Two mutant survivors, listed in `runs/bench-1.rst`.
- The outline at 53% that RTL freeze gives (core 99.58 x 129.45 um, from
  route-1) is not in the floorplan yet; the routed run sits at 51.3%.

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
