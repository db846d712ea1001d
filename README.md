# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/floorplan.png" alt="Floorplan of the final layout, cells coloured by unit" width="600">

Floorplan of the final database of release-1.3, with the standard cells
coloured by unit, the clock tree and added cells in grey and black, the
spare cells in cyan and the M8 and M9 power straps as thin lines. The
node-buffer SRAMs stand on the west edge, the luma banks and the depth line
form a second column, and the two groups of four cost lanes (g_group[0] and
g_group[1]) fill most of the area east of it. `make floorplan-image` draws
it. The full routed plot, signal layers M3 to M7 with the power grid, is
runs/img/routed.png, and the global-route demand map runs/img/congestion.png.

**Release 1.3 is commit 1f9f405** (local tag `release-1.3`). `make signoff`
on a clean checkout of that commit (run release-1.3, 8 threads) rebuilt the
block from synthesis to GDS, with the ECO stage on the routed database, and
ended with `SIGNOFF PASS cabourg_cre: 28 passed`.
`signoff run signoff/cabourg_cre.toml --release` on the same build ended with
`SIGNOFF PASS cabourg_cre: 29 passed`. Every own check of the project passed
on that layout, and `signoff/pending` is empty. The design is signed off. The
figures below come from release-1.3. Later commits add the metal-only ECO
stage with its change meco-1, which ran on that release's database
(runs/meco-1.rst), the base-layer check's make targets, a fix to the
floorplan check's test (it could not edit a don't-touch spare), a comment in
the settings, and records and documents. Of the flow's scripts they change
`6_final.tcl`, whose input stage became a setting with the old stage as its
default; rerun on the release's ECO database, it wrote the same final
database, netlist and DEF, and an SDC with the same lines, two of them in
another order. The detailed-route stage now counts its violations with a
procedure that it shares with the ECO stage, which gives the same counts on
the route reports of release-1.3, spares-1 and meco-1 (0, 3 and 0).
`make meco` now also runs the floorplan, scan shift, clock and view checks
on the change's layout (run meco-1b). Their targets take settable paths
whose defaults are the old ones, so on a release they run the same
commands, and the floorplan check can now judge the spares that a change
file releases.

Release 1.3 prepares the block for changes after its base layers are frozen.
The placed layout holds 82 clusters of spare cells (inverter, NAND2, NOR2,
AOI21, OAI21, XOR2, AO22, two buffers, a scan flop and a clock gate, each
input tied), 2.6% of the cell area, with every standard cell within 15 µm of
a complete cluster. `make meco` makes a change in the metal layers alone
from a change file, and a check of the project's own compares every layer
under M1 of its GDS with the release's. Registers are now cloned to at most
20 loads a copy, and slew repair aims 15% under the limit, which took the
worst data slew at SS from 317.9 ps to 259.7 ps (runs/release-1.3.rst). The
function, latency and constraints are those of release 1.2.

**Release 1.2 is commit 774b693** (local tag `release-1.2`), signed off by
run release-1.2 at 53.9 mW. **Release 1.1 is commit d2b39a0** (local tag
`release-1.1`), signed off by run release-1.1 with 65.2 mW. **Release 1.0 is
commit e3ce6dd** (local tag `release-1.0`), signed off by run release-1.0.
Each stays buildable from its own checkout with `make signoff`. Release 1.0's
clock check read the routed design without the wires' parasitics, and
runs/release-1.0.rst gives the corrected figures.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, release-1.3 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, release-1.3 |
| Power, sustained workload at TT | at most 58.6 mW | 53.8 mW, 34.0 mW of it in the SRAMs, an estimate; spares 0.001 mW | release-1.3, `make power-causes` |
| Setup slack, func and shift, SS/TT/FF | at least 0 | +3.8 ps at SS (func), +139.9 at TT, +205.9 at FF; +5.56 ns in shift | release-1.3 |
| Hold slack, func and shift, SS/TT/FF | at least 0 | +2.1 ps at FF, +8.6 at TT, +13.1 at SS | release-1.3 |
| Data slew at SS, every pin | at most 288 ps (90% of the 320 ps limit) | 259.7 ps | release-1.3, sign-off `electrical` |
| Stages RD to RES, routed | 60% to 100% of the period, none negative | RD 70.2%, HDR to RES 94.4% to 99.5% | release-1.3, `make views` |
| Clock insertion at SS | at most 350 ps | 252.2 to 321.2 ps (clock check) | release-1.3, `make clock-check` |
| Clock skew at SS | at most 80 ps | 69.1 ps (clock check), 64.8 ps (sign-off) | release-1.3 |
| Clock-pin slew | at most 60 ps at TT | 35.8 ps at TT (clock check and sign-off) | release-1.3, `make clock-check` |
| Static IR drop | at most 2% per rail | 1.28% (8.95 mV), an estimate | release-1.3 |
| Outline | H = 1.3 W, at most 14,300 um2 | 103.410 x 134.433 um die, 13,902 um2 | release-1.3 |
| Utilization | 53%, at least 52.5% and under 53.5% | 52.80% routed, spares included | release-1.3, `make check-floorplan-final` |
| Spare cells | 1.5% to 3% of the cell area, every cell within 15 um of a complete cluster, none in a chain or on the tree, none changed by a stage | 984 cells in 82 clusters, 135.1 um2 (2.64%), worst reach 13.53 um, all unchanged since placement | release-1.3, `make check-floorplan-final` |
| Hold-repair area | no more than release 1.2's 114.4 um2 | 872 cells, 89.0 um2 | release-1.3, `make hold-causes` |
| Metal-only ECO | trial ends with SIGNOFF PASS, the base-layer check and the own checks passing | SIGNOFF PASS (30 with record, frozen 11 of 11, no cell added, moved or resized), all 33 base layers the same, floorplan, scan shift, clock and view checks pass; the split net from 259.7 to 157.5 ps | meco-1 and meco-1b, `make meco` |
| Cells | about 50,000 | 31,842 synthesized, 34,822 placed, NUM_LANES = 8 | release-1.3 |
| SLVT share | at most 25% of cells | 14.3% | release-1.3, `make vt-mix` |
| Scan | eight chains, every flop | 640 flops in each chain, shift simulation passes | release-1.3, `make scan-shift` |
| Four-state reset check, final netlist | no unknown control output | passes | release-1.3, `make netlist-xcheck` |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass; detailed routing at 0 violations in 7 iterations | release-1.3 |
| Bench, coverage, mutants | pass | pass (99.8% lines, 99.7% branches, 96.7% of mutants caught; both survivors proved invisible at the ports by `make formal`) | release-1.3 |

NUM_LANES is 8, the top of the accepted range of 5 to 8 and the value that
comes nearest the planned 50,000 cells. The cell count stays below that plan
without any logic added to reach it. The power and the drop rest on the
SRAMs' typical-only views, whose clock pins draw 20.5 mW on top of the power
that the specification assigns them (*Cabourg-CRE specification*, section
*Power grid*). Every power figure comes from the sign-off command's own
method, with the same sustained workload. The power target is the
project's own check: `make power-causes`, which `make signoff` runs, fails
above 58.6 mW. The slew target of 288 ps is read from the sign-off command's
worst pin, and the spare-cell targets are checked by the floorplan and scan
check of the project.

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
from a report, a review or a failing test. Releases 1.0, 1.1 and 1.3 made
none. Release 1.2 made one, a clock gate on each SRAM port (commit 8ec0fb1),
whose reason is the power of release 1.1 split by cause: 32.0 mW of its
65.2 mW went to SRAM clock pins, 11.4 mW of that in cycles without access.
The specification's section *RTL freeze* records it with the areas and the
outline. Release 1.3 sizes the outline from release-1.1's growth from
synthesis to global route (1.197) with a reserve of 2.5% of the expected
cell area for the spare cells, which widens the die by one step to
103.410 x 134.433 um.

## What is open

- Setup at SS closes by 3.8 ps, on a path from a lane's product register to
  its rate register whose cells are SLVT already. Its launch leaf takes
  55 ps at SS because that leaf's parent drives ten leaves, so splitting the
  parent would give it about 20 ps. A delay buffer in front of the rate
  registers was tried and raised the skew to 90.1 ps at the tree (limit
  80 ps), so it was taken out (runs/release-1.3.rst, skew-1). The tree was
  left as it is.
- The power and the static drop rest on the SRAMs' typical-only views, whose
  clock pins draw 20.5 mW beyond the power that the specification assigns.
- The timing models leave out the derates and the clock uncertainty of the
  constraints, which `write_timing_model` does not apply, and one SPEF serves
  every corner. The shift-mode sessions leave `scan_en` free, because
  OpenSTA stops the clock at every gate when it is held at 1, and time it as
  a data input, so the shift-mode models add its setup and hold arcs to the
  function-mode ones (*Cabourg-CRE integration notes*, section *Shift-mode
  timing models*).
- The input ports keep the largest share of the hold cells (323 of 872),
  because their registers are clocked about 26 ps after the mean arrival
  from which the 0 ps minimum input delay counts, and function paths between
  two gated branches keep 104 more. Neither was changed.
- The two lanes that carry no candidate in pass 1 are still clocked in it
  (at most about 0.95 mW). A spare clock gate can take them in a metal-only
  change, which was not made. Every clock tree buffer is a BUFx16f (5.7 mW
  for the tree).
- The proofs of both mutant survivors end at the registers toward the lanes.
  The stages after them rest on the written table in runs/mutants-1.rst,
  and the sign-off command still counts both survivors (96.7% caught).
- Detailed routing reached 0 violations in 7 iterations in release-1.2 and
  release-1.3, 49 in release-1.1 and 64 without reaching 0 in trial
  spares-1, whose trunk still ran at double width, so the count varies from
  run to run by more than a change can be shown to move it.
- The metal-only ECO stage reroutes with the whole block's detailed router,
  which took 19 minutes at 8 threads for meco-1's three nets, and its
  DRT-1231 path (a pin without access) has not met a real case. meco-1 was
  signed off with the ECO's own configuration; the project's scan-shift,
  clock and view checks were not run on its layout.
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
coverage, the four-state Icarus simulation, the SBY proofs of both mutant
survivors (`make formal`), and in parallel `make flow-check`: synthesis,
floorplan, power grid, scan, placement with the spare cells, the floorplan,
spare-cell and scan check with its broken-input test, and
`signoff run --early` on the placed database.

`make signoff` rebuilds the block from synthesis to GDS, with the ECO stage
on the routed database (Vt swaps for hold and setup), runs `signoff run
signoff/cabourg_cre.toml`, then the project's own checks on the final layout
(floorplan, spare cells and scan, scan shift, clock insertion, skew and
slew, Vt mix, per-stage slack, four-state simulation of the final netlist,
the two proofs), draws the routed layout, the floorplan picture and the global-route
demand map, writes the hand-off views with `make views`, counts the hold
cells by cause with `make hold-causes`, and splits the power by cause with
`make power-causes`, which fails above the power target. It takes about two hours on 8
threads and runs outside CI. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.

`make meco MECO=NAME` makes the metal-only change `eco/NAME.txt` on the
routed database of this checkout's build (or of `MECO_BASE`), checks its
base layers against the release's GDS with `make base-layer-check`, and
signs it off with `signoff/cabourg_cre_meco.toml` (*Cabourg-CRE metal-only
ECOs*).

Other targets: `make place`, `make report` (placed timing and the picture),
`make stage-slack`, `make cases` (regenerates the vectors in tests/cases),
`make test-formal` (each proof must fail on a broken copy),
`make test-base-layer-check` (the base-layer check must fail a Vt swap and
a moved cell). Results land in `build/`, which is not committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state simulation, register-file models |
| `formal/` | SBY proofs of the depth-line read path and the left column |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | synthesis settings and the flow's stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits, with the metal-only ECO's own |
| `eco/` | metal-only change files and their guide |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
