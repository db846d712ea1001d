# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/floorplan.png" alt="Floorplan of the final layout, cells coloured by unit" width="600">

Floorplan of the final database of release-1.2, with the standard cells
coloured by unit, the clock tree and added cells in grey and black, and the
M8 and M9 power straps as thin lines. The node-buffer SRAMs stand on the west
edge, the luma banks and the depth line form a second column, and the two
groups of four cost lanes (g_group[0] and g_group[1]) fill most of the area
east of it. `make floorplan-image` draws it. The full routed plot, signal
layers M3 to M7 with the power grid, is runs/img/routed.png.

**Release 1.2 is commit 774b693** (local tag `release-1.2`). `make signoff`
on a clean checkout of that commit (run release-1.2, 8 threads) rebuilt the
block from synthesis to GDS, with the ECO stage on the routed database, and
ended with `SIGNOFF PASS cabourg_cre: 28 passed`.
`signoff run signoff/cabourg_cre.toml --release` on the same build ended with
`SIGNOFF PASS cabourg_cre: 29 passed`. Every own check of the project passed
on that layout, and `signoff/pending` is empty. The design is signed off. The
figures below come from release-1.2. Later commits change records and
documents, and one shares the tree stage's nearest-leaf search and checks
the floorplan's slice names; rerun on the release's databases, that commit
wrote the floorplan and tree-stage databases byte for byte as before.

Release 1.2 draws 53.9 mW on the sustained workload at TT, where release 1.1
drew 65.2 mW, with the function, latency, outline and every target of
release 1.1 kept. Half of release 1.1's power went to the SRAM views' clock
pins, which are charged at every edge whether the port is used or not, so
each SRAM port now has a clock gate of its own, enabled by that port's
access (runs/power-causes.rst). The node pins stand in three slices opposite
the register files that they write, which took the crowding off the node
buffer's read ports (runs/grt-D.rst). The flow moves registers that the tree
builder hangs on upper tree nets to leaf nets, lets setup repair swap the
scan flop's Vt, and gives the ECO up to 40 setup passes (runs/gates-1.rst).

**Release 1.1 is commit d2b39a0** (local tag `release-1.1`), signed off by
run release-1.1 with 65.2 mW and the same die. **Release 1.0 is commit
e3ce6dd** (local tag `release-1.0`), signed off by run release-1.0. Both stay
buildable from their own checkouts with `make signoff`. Release 1.0's clock
check read the routed design without the wires' parasitics, and
runs/release-1.0.rst gives the corrected figures.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, release-1.2 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, release-1.2 |
| Power, sustained workload at TT | at most 58.6 mW (10% below release 1.1) | 53.9 mW, 34.0 mW of it in the SRAMs, an estimate (release 1.1: 65.2 mW) | release-1.2, `make power-causes` |
| Setup slack, func and shift, SS/TT/FF | at least 0 | +2.3 ps at SS (func), +144.3 at TT, +211.8 at FF; +5.56 ns in shift | release-1.2 |
| Hold slack, func and shift, SS/TT/FF | at least 0 | +2.1 ps at FF, +11.6 at TT, +19.6 at SS | release-1.2 |
| Stages RD to RES, routed | 60% to 100% of the period, none negative | RD 70.3%, HDR to RES 90.9% to 99.7% | release-1.2, `make views` |
| Clock insertion at SS | at most 350 ps | 253.9 to 316.2 ps (clock check) | release-1.2, `make clock-check` |
| Clock skew at SS | at most 80 ps | 62.3 ps (clock check), 53.9 ps (sign-off) | release-1.2 |
| Clock-pin slew | at most 60 ps at TT | 26.8 ps at TT (clock check), 26.6 ps (sign-off) | release-1.2, `make clock-check` |
| Static IR drop | at most 2% per rail | 1.28% (8.98 mV), an estimate | release-1.2 |
| Outline | H = 1.3 W, at most 14,300 um2, no larger than release 1.1 | 102.600 x 133.380 um die, 13,685 um2 | release-1.2 |
| Utilization | 53%, at least 52.5% and under 53.5% | 52.69% routed | release-1.2, `make check-floorplan-final` |
| Hold-repair area | no more than release 1.1's 121.9 um2 beyond the port gates' paths | 1,121 HB4xp67, 114.4 um2 (release 1.1: 1,194, 121.9 um2), none on the gates' enables | release-1.2, `make hold-causes` |
| Cells | about 50,000 | 31,842 synthesized, 34,077 placed, NUM_LANES = 8 | release-1.2 |
| SLVT share | at most 25% of cells | 15.0% | release-1.2, `make vt-mix` |
| Scan | eight chains, every flop | 640 and 639 flops, shift simulation passes | release-1.2, `make scan-shift` |
| Four-state reset check, final netlist | no unknown control output | passes | release-1.2, `make netlist-xcheck` |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass; detailed routing at 0 violations in 7 iterations | release-1.2 |
| Bench, coverage, mutants | pass | pass (99.8% lines, 99.7% branches, 96.7% of mutants caught) | release-1.2 |

NUM_LANES is 8, the top of the accepted range of 5 to 8 and the value that
comes nearest the planned 50,000 cells. The cell count stays below that plan
without any logic added to reach it. The power and the drop rest on the
SRAMs' typical-only views, whose clock pins draw 20.5 mW on top of the power
that the specification assigns them (*Cabourg-CRE specification*, section
*Power grid*). Every power figure comes from the sign-off command's own
method, with the same sustained workload. The power target is the
project's own check: `make power-causes`, which `make signoff` runs, fails
above 58.6 mW.

## Hand-off

`make views` writes the hand-off views of the final database into
`build/cabourg_cre/views`: the GDS, an abstract LEF, timing models in
function and shift mode at SS and FF (each written in an OpenROAD session of
its own), the netlist, the SPEF, the SDC of both modes, the per-stage slack
table from RD to RES and the table of registers cloned after the clock tree.
*Cabourg-CRE integration notes* describe them, with the pins by edge, the
clock, reset, scan chains, supplies and what rests on estimates.

## RTL freeze

The RTL was frozen at commit 7250e12: every later RTL change needs a reason
from a report, a review or a failing test. Releases 1.0 and 1.1 made none.
Release 1.2 makes one, a clock gate on each SRAM port (commit 8ec0fb1), whose
reason is the power of release 1.1 split by cause: 32.0 mW of its 65.2 mW
went to SRAM clock pins, 11.4 mW of that in cycles without access. The specification's section
*RTL freeze* records it with the areas and the outline. Release 1.2 sizes the
outline from the growth that release-1.1 measured from synthesis to global
route (1.197), which keeps the die at 102.600 x 133.380 um with the gates'
11 um2 added. Release 1.1 used hold-1's 1.203 and release 1.0 clean-1's
1.264 (104.490 x 135.837 um).

## What is open

- Two mutants survive in the sign-off command's count (96.7% caught, above
  its bar). No port can show either under the interface rules: run mutants-1
  proves the first with SBY on the context stage, against a hand-written model
  of the SRAM read register, and argues the second in writing, which no tool
  has checked. With the port gates the first one sits on the depth line's
  read gate, where the proof still covers it.
- The power and the static drop rest on the SRAMs' typical-only views, whose
  clock pins draw 20.5 mW beyond the power that the specification assigns.
- The timing models carry the function-mode derates, one SPEF serves every
  corner, and the shift-mode models equal the function-mode ones within
  0.001 ps. Their sessions hold the scan flops' SE pins at 1 instead of
  `scan_en`, because OpenSTA stops the clock at every gate when `scan_en` is
  held at 1 (*Cabourg-CRE integration notes*, section *Shift-mode timing
  models*).
- The input ports keep about a third of the hold cells (393 of 1,121),
  because their registers are clocked about 22 ps after the mean arrival
  from which the 0 ps minimum input delay counts. Function paths between two
  gated branches keep 148 more. Neither the port registers' clock nor the
  balancing of the gated branches was changed (runs/hold-causes.rst).
- Setup at SS closes by 2.3 ps, on a path from a lane's product register to
  its rate register. Setup repair made 341 scan flops SLVT, and the ECO two
  more. Release 1.2b, the same flow without
  the flop swaps in setup repair, closed at +2.1 ps but failed the sign-off
  command's slew limit at SS on one net: a clone of `u_select.bin_pass[1]`
  that drives 26 loads read 327.3 ps against 320 ps. In release 1.2 the same
  net reads 317.9 ps, 2.1 ps under the limit (runs/release-1.2.rst).
- The two lanes that carry no candidate in pass 1 are still clocked in it
  (at most about 0.95 mW), and every clock tree buffer is a BUFx16f
  (5.9 mW for the tree). Neither was changed, since the target was met
  without them (runs/power-causes.rst).
- Detailed routing of release-1.2 reached 0 violations in 7 iterations,
  where release-1.1 needed 49. The trial gates-1, without the floorplan
  change, needed 5, so the count varies from run to run by more than the
  change can be shown to move it.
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
demand map, writes the hand-off views with `make views`, counts the hold
cells by cause with `make hold-causes`, and splits the power by cause with
`make power-causes`, which fails above the power target. It takes about two hours on 8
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
