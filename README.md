# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/routed.png" alt="Routed layout, M3 to M7" width="260">

Routed layout of run route-4 (RTL of commit 7250e12), signal layers M3 to M7
with the power straps: node-buffer SRAMs on the west edge, luma banks and
depth line in the second column, lanes to the east.

**Status: SIGNOFF PASS from the sign-off command, with one miss of the
project's own floorplan check.** `make signoff` on a clean checkout of commit
9859e98 (run clean-1, 80 minutes on 8 threads) rebuilt the block from
synthesis to GDS and ended with `SIGNOFF PASS cabourg_cre: 29 passed`. The
project's own checks on that final layout pass, except the routed
utilization, which is 54.1% against 53% within a point (`signoff/pending`),
so the design is not signed off as a whole. The figures below come from
clean-1, which repeated eco-3 in every figure compared. Later commits change
no flow stage.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, clean-1 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, clean-1 |
| Setup slack, func and shift, SS/TT/FF | at least 0 | +4.9 ps at SS (func) | clean-1 |
| Hold slack, func and shift, SS/TT/FF | at least 0 | +1.3 ps at FF, +3.2 at TT, +7.5 at SS | clean-1 |
| Stages HDR to RES, routed | 60% to 100% of the period, none negative | 93.7% to 99.4% | clean-1, `make stage-slack` |
| Clock insertion at SS | at most 350 ps | 197.7 to 258.1 ps (clock check) | clean-1, `make clock-check` |
| Clock skew at SS | at most 80 ps | 60.4 ps (clock check), 51.1 ps (sign-off) | clean-1 |
| Clock-pin slew | at most 60 ps at TT | 25.4 ps at TT, 36.1 ps at SS | clean-1, `make clock-check` |
| Static IR drop | at most 2% per rail | 1.30% (9.1 mV) | clean-1 |
| Outline | H = 1.3 W | 103.410 x 134.433 um die | clean-1 |
| Utilization | 53% | 54.1% routed, **open** | clean-1, `make check-floorplan-final` |
| Cells | about 50,000 | 31,664 synthesized, 38,525 placed, NUM_LANES = 8 | clean-1 |
| SLVT share | at most 25% of cells | 10.9% | clean-1, `make vt-mix` |
| Scan | eight chains, every flop | 640 and 639 flops, shift simulation passes | clean-1, `make scan-shift` |
| Four-state reset check, final netlist | no unknown control output | passes | clean-1, `make netlist-xcheck` |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass | clean-1 |
| Power, sustained workload at TT | none | 66.0 mW, 45.4 mW of it in the macros | clean-1 |
| Bench, coverage, mutants | pass | pass (99.8% lines, 99.7% branches, 96.7% of mutants caught) | clean-1 |

NUM_LANES is 8, the top of the accepted range of 5 to 8 and the value that
comes nearest the planned 50,000 cells. The cell count stays below that plan
without any logic added to reach it.

## RTL freeze

The RTL is frozen at commit 7250e12: every later RTL change needs a reason
from a report, a review or a failing test, and none has been made. The
specification's section *RTL freeze* gives the cell area (5,146.7 um2
routed), the macro area (1,685.4 um2) and the outline that 53% utilization
and H = 1.3 W give, derived from route-1. The floorplan builds that outline.

## What is open

- Routed utilization is 54.1% against 53% within a point. The outline was
  fixed at freeze from route-1's cell area, and route-4 came out 1.0% larger
  after its hold repair.
- Two mutant survivors stay in the sign-off command's count. No port can show
  either of them under the interface rules (run mutants-1), so no test can
  kill them.
- The hand-off timing models carry the function-mode derates and have no
  shift-mode model (see *Cabourg-CRE integration notes*, section
  *Hand-off views*).
- Hold at FF is met by 1.3 ps on one scan path whose launching flop is
  already RVT and which has no other cell (run eco-3).

## Using the repository

The project needs the installed tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Yosys with read_slang, SBY with Yices,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench`, mutants,
coverage, the four-state Icarus simulation, the SBY proof of the depth-line
read path (`make formal`), and in parallel `make flow-check`: synthesis,
floorplan, power grid, scan, placement, the floorplan and scan check with its
broken-input test, and `signoff run --early` on the placed database.

`make signoff` rebuilds the block from synthesis to GDS, with the ECO stage
on the routed database, runs `signoff run signoff/cabourg_cre.toml`, then the
project's own checks on the final layout (floorplan and scan, scan shift,
clock insertion, skew and slew, Vt mix, per-stage slack, four-state
simulation of the final netlist), draws the routed layout and the
global-route demand map, and writes the hand-off views with `make views`. It
takes about 95 minutes on 8 threads and runs outside CI. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.

Other targets: `make place`, `make report` (placed timing and the picture),
`make stage-slack`, `make cases` (regenerates the vectors in tests/cases),
`make test-formal` (the proof must fail on a broken copy of the context
stage). Results land in `build/`, which is not committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state simulation, register-file models |
| `formal/` | SBY proof of the depth-line read path |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | synthesis settings and the flow's stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
