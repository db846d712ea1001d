# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/floorplan.png" alt="Floorplan of the final layout, cells coloured by unit" width="600">

Floorplan of the final database of release-1.1, with the standard cells
coloured by unit, the clock tree and added cells in grey and black, and the
M8 and M9 power straps as thin lines. The node-buffer SRAMs stand on the west
edge, the luma banks and the depth line form a second column, and the two
groups of four cost lanes (g_group[0] and g_group[1]) fill most of the area
east of it. `make floorplan-image` draws it. The full routed plot, signal
layers M3 to M7 with the power grid, is runs/img/routed.png.

**Release 1.1 is commit d2b39a0.** `make signoff` on a clean checkout of
that commit (run release-1.1, 8 threads) rebuilt the block from synthesis to
GDS, with the ECO stage on the routed database, and ended with
`SIGNOFF PASS cabourg_cre: 28 passed`. `signoff run signoff/cabourg_cre.toml --release`
on the same build ended with `SIGNOFF PASS cabourg_cre: 29 passed`. Every own check of the
project passed on that layout, and `signoff/pending` is empty. The design is
signed off. The figures below come from release-1.1, and later commits change
only records and documents.

Release 1.1 has the function and latency of release 1.0 and a smaller die.
Its flow orders the scan chains by clock branch once the clock tree is
built, clocks each SRAM ahead of the registers that write it, and repairs
hold with the kit's delay cells, so hold repair takes 1,194 cells (121.9 um2)
where release 1.0 took 6,164 (449.4 um2), and the outline shrinks from
14,194 to 13,685 um2 at the same utilization target. runs/hold-causes.rst
counts the hold cells of both releases by cause.

**Release 1.0 is commit e3ce6dd** (local tag `release-1.0`), signed off by run
release-1.0. It stays buildable from its own checkout with `make signoff`.
Its clock check read the routed design without the wires' parasitics, and
runs/release-1.0.rst gives the corrected figures.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, release-1.1 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, release-1.1 |
| Setup slack, func and shift, SS/TT/FF | at least 0 | +5.9 ps at SS (func), +139.6 at TT, +210.2 at FF; +5.55 ns in shift | release-1.1 |
| Hold slack, func and shift, SS/TT/FF | at least 0 | +2.4 ps at FF, +9.0 at TT, +20.2 at SS | release-1.1 |
| Stages RD to RES, routed | 60% to 100% of the period, none negative | RD 70.3%, HDR to RES 90.3% to 99.3% | release-1.1, `make views` |
| Clock insertion at SS | at most 350 ps | 255.2 to 307.9 ps (clock check) | release-1.1, `make clock-check` |
| Clock skew at SS | at most 80 ps | 52.8 ps (clock check), 43.0 ps (sign-off) | release-1.1 |
| Clock-pin slew | at most 60 ps at TT | 30.7 ps at TT (clock check), 28.8 ps (sign-off) | release-1.1, `make clock-check` |
| Static IR drop | at most 2% per rail | 1.31% (9.15 mV), an estimate | release-1.1 |
| Outline | H = 1.3 W, at most 14,300 um2 | 102.600 x 133.380 um die, 13,685 um2 | release-1.1 |
| Utilization | 53%, at least 52.5% and under 53.5% | 52.74% routed | release-1.1, `make check-floorplan-final` |
| Hold-repair area | at most half of release 1.0's 449.4 um2 | 1,194 HB4xp67, 121.9 um2 | release-1.1, `make hold-causes` |
| Cells | about 50,000 | 31,664 synthesized, 34,143 placed, NUM_LANES = 8 | release-1.1 |
| SLVT share | at most 25% of cells | 12.8% | release-1.1, `make vt-mix` |
| Scan | eight chains, every flop | 640 and 639 flops, shift simulation passes | release-1.1, `make scan-shift` |
| Four-state reset check, final netlist | no unknown control output | passes | release-1.1, `make netlist-xcheck` |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass | release-1.1 |
| Power, sustained workload at TT | none | 65.2 mW, 45.4 mW of it in the SRAMs, an estimate (release 1.0: 66.3 mW) | release-1.1 |
| Bench, coverage, mutants | pass | pass (99.8% lines, 99.7% branches, 96.7% of mutants caught) | release-1.1 |

NUM_LANES is 8, the top of the accepted range of 5 to 8 and the value that
comes nearest the planned 50,000 cells. The cell count stays below that plan
without any logic added to reach it. The power and the drop rest on the
SRAMs' typical-only views, whose clock pins draw 32 mW on top of the power
that the specification assigns them (*Cabourg-CRE specification*, section
*Power grid*). Both power figures come from the sign-off command's own
method, with the same sustained workload.

## Hand-off

`make views` writes the hand-off views of the final database into
`build/cabourg_cre/views`: the GDS, an abstract LEF, timing models in
function and shift mode at SS and FF (each written in an OpenROAD session of
its own), the netlist, the SPEF, the SDC of both modes, the per-stage slack
table from RD to RES and the table of registers cloned after the clock tree.
*Cabourg-CRE integration notes* describe them, with the pins by edge, the
clock, reset, scan chains, supplies and what rests on estimates.

## RTL freeze

The RTL is frozen at commit 7250e12: every later RTL change needs a reason
from a report, a review or a failing test, and none has been made, in either
release. The specification's section *RTL freeze* gives the areas and the
outline. Release 1.1 sizes the outline from the growth that run hold-1
measured from synthesis to global route with the flow of this release
(1.203), which gives a die of 102.600 x 133.380 um. Release 1.0 used
clean-1's growth (1.264) and a die of 104.490 x 135.837 um.

## What is open

- Two mutants survive in the sign-off command's count (96.7% caught, above
  its bar). No port can show either under the interface rules: run mutants-1
  proves the first with SBY on the context stage, against a hand-written model
  of the SRAM read register, and argues the second in writing, which no tool
  has checked.
- The power and the static drop rest on the SRAMs' typical-only views, whose
  clock pins draw 32 mW beyond the power that the specification assigns.
- The timing models carry the function-mode derates, one SPEF serves every
  corner, and the shift-mode models equal the function-mode ones within
  0.001 ps. Their sessions hold the scan flops' SE pins at 1 instead of
  `scan_en`, because OpenSTA stops the clock at every gate when `scan_en` is
  held at 1 (*Cabourg-CRE integration notes*, section *Shift-mode timing
  models*).
- The input ports keep about a third of the hold cells (367 of 1,194), because
  their registers are clocked about 27 ps after the mean arrival from which
  the 0 ps minimum input delay counts. Function paths between two gated
  branches keep most of the rest. Neither the port registers' clock nor the
  balancing of the gated branches was changed (runs/hold-causes.rst).
- The clock check's test covers its limits, not the annotation of the
  extracted wires whose absence it missed until release 1.1.
- The repair at global route leaves buffer removal out, because it stopped
  the router with GRT-0228 on the outline of release 1.0 (run route-5).
- In the floorplan picture, cells that synthesis left without a unit name
  take the unit of the register that they feed, so the colours are an
  attribution.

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
on the routed database (Vt swaps for hold and setup), runs `signoff run
signoff/cabourg_cre.toml`, then the project's own checks on the final layout
(floorplan and scan, scan shift, clock insertion, skew and slew, Vt mix,
per-stage slack, four-state simulation of the final netlist, the depth-line
proof), draws the routed layout, the floorplan picture and the global-route
demand map, writes the hand-off views with `make views`, and counts the hold
cells by cause with `make hold-causes`. It takes about two hours on 8
threads and runs outside CI. `make signoff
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
