# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/floorplan.png" alt="Floorplan of the final layout, cells coloured by unit" width="600">

Floorplan of the final database of release-1.4, with the standard cells
coloured by unit, the clock tree and added cells in grey and black, the
spare cells in cyan and the M8 and M9 power straps as thin lines. The
node-buffer SRAMs stand on the west edge, the luma banks and the depth line
form a second column, and the two groups of four cost lanes (g_group[0] and
g_group[1]) fill most of the area east of it. `make floorplan-image` draws
it. The full routed plot, signal layers M3 to M7 with the power grid, is
runs/img/routed.png, the global-route demand map runs/img/congestion.png and
the routed clock tree runs/img/release-1.4-clock-tree.png (`make clock-tree`).

**Release 1.4 is commit 379ae26** (local tag `release-1.4`). It is **not
signed off**. `make signoff` on a clean checkout of that commit (run
release-1.4b, 8 threads) rebuilt the block from synthesis to GDS and ended
with `SIGNOFF FAIL cabourg_cre (not signed off): 27 passed; failed: clocks`.
The one failed item is the port skew at SS: three output registers of the
select unit are clocked 42.19 ps after the mean arrival, against 42.085 ps
(5% of the period). `signoff run signoff/cabourg_cre.toml --release` on
the same build ended the same way (28 passed, record 16 of 16, failed:
clocks). Every own check of the project passed on that layout. Three items stand in `signoff/pending` with their cause: that port skew,
the 309 hold cells on input-port paths against the release's target of 160,
and the failed sign-off of trial meco-2.
The figures below come from release-1.4. The metal-only trial meco-2 on
that database clocks four of those output registers from a spare buffer and
passes the port skew (41.95 ps), but breaks hold at FF by
3.0 ps on a scan link that leaves the moved group, so it is not signed off
either (runs/meco-2.rst).

Release 1.4 designs the clock tree. The tree stage sizes every buffer by its
load (BUFx6f and BUFx12f leaves, BUFx12f upper levels, where the tree builder
used BUFx16f throughout), splits every parent of more than eight leaves or
40 fF, clocks the node buffer's input-port registers a level earlier, and the
outline shrank to 102.870 x 133.731 um with the cell area. Against release
1.3 the clock buffers draw 3.91 mW instead of 5.67 mW, the block 52.03 mW
instead of 53.76 mW, setup at SS ends at +10.4 ps instead of +3.8 ps, and the
hold cells take 81.9 um2 instead of 89.0 um2. The plan of the tree, with its
predicted and routed insertion by branch, is the specification's section
*Clocking*, and runs/release-1.4.rst records the run and the trials before
it. The shift-mode timing models now carry setup and hold arcs on `scan_en`,
and `make meco` runs the project's own checks on a change's layout. The
function, latency and constraints are those of release 1.2.

**Release 1.3 is commit 1f9f405** (local tag `release-1.3`), signed off by
run release-1.3 at 53.76 mW, with the spare cells and the metal-only ECO
stage. **Release 1.2 is commit 774b693** (local tag `release-1.2`), signed
off by run release-1.2 at 53.9 mW. **Release 1.1 is commit d2b39a0** (local
tag `release-1.1`), signed off by run release-1.1 with 65.2 mW. **Release 1.0
is commit e3ce6dd** (local tag `release-1.0`), signed off by run release-1.0.
Each stays buildable from its own checkout with `make signoff`. Release 1.0's
clock check read the routed design without the wires' parasitics, and
runs/release-1.0.rst gives the corrected figures. Later commits than 379ae26
change records, documents, the change file meco-2 and the pending list; the
two tree-stage changes tried after it (runs release-1.4c and release-1.4d)
were taken out again, so the flow's scripts and settings are those of the
release.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, release-1.4 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, release-1.4 |
| Power, sustained workload at TT | at most 58.6 mW, and for release 1.4 at most release 1.3's 53.76 mW | 52.03 mW, 34.0 mW of it in the SRAMs, an estimate | release-1.4, `make power-causes` |
| Clock-buffer power at TT | at most 4.3 mW (release 1.4) | 3.91 mW (5.67 mW in release 1.3) | release-1.4, `make power-causes` |
| Setup slack, func and shift, SS/TT/FF | at least 0, and +10 ps at SS in function mode for release 1.4 | +10.4 ps at SS (func), +142.7 at TT, +208.2 at FF; +5.56 ns in shift | release-1.4 |
| Hold slack, func and shift, SS/TT/FF | at least 0 | +1.4 ps at FF, +3.7 at TT, +7.4 at SS | release-1.4 |
| Port skew at SS (sign-off) | at most 42.085 ps | **42.19 ps, missed** (three output registers) | release-1.4, sign-off `clocks` |
| Data slew at SS, every pin | at most 288 ps (90% of the 320 ps limit) | 261.3 ps | release-1.4, sign-off `electrical` |
| Stages RD to RES, routed | 60% to 100% of the period, none negative | RD 73.8%, HDR to RES 96.0% to 98.8% | release-1.4, `make views` |
| Clock insertion at SS | at most 350 ps | 236.6 to 309.9 ps (clock check) | release-1.4, `make clock-check` |
| Clock skew at SS | at most 80 ps | 73.3 ps (clock check), 67.4 ps (sign-off) | release-1.4 |
| Clock-pin slew | at most 60 ps at TT | 53.0 ps at TT (clock check and sign-off) | release-1.4, `make clock-check` |
| Insertion by branch | predicted and measured in the specification | seven branches, predicted, at the tree stage and routed (*Clocking*, *Insertion by branch*) | release-1.4, `make clock-tree` |
| Static IR drop | at most 2% per rail | 1.29% (9.01 mV), an estimate | release-1.4 |
| Outline | H = 1.3 W, at most 14,300 um2 | 102.870 x 133.731 um die, 13,757 um2 | release-1.4 |
| Utilization | 53%, at least 52.5% and under 53.5% | 52.73% routed, spares included | release-1.4, `make check-floorplan-final` |
| Spare cells | 1.5% to 3% of the cell area, every cell within 15 um of a complete cluster, none in a chain or on the tree, none changed by a stage | 984 cells in 82 clusters, 135.1 um2 (2.68%), worst reach 14.39 um, all unchanged since placement | release-1.4, `make check-floorplan-final` |
| Hold-repair area | at most release 1.3's 89.0 um2 | 802 cells, 81.9 um2 | release-1.4, `make hold-causes` |
| Hold cells on input-port paths | at most 160 (release 1.4) | **309, missed** (323 in release 1.3) | release-1.4, `make hold-causes` |
| `scan_en` arcs in the shift-mode models | setup and hold to `clk` in both, checked | present in both, `check_views` fails a model without them | release-1.4, `make views` |
| Metal-only ECO | trial ends with SIGNOFF PASS, the base-layer check and the own checks passing | **missed**: meco-2 passes the port skew (41.95 ps), the frozen table with a named exception, and the base-layer check (33 layers the same), but fails hold at FF by 3.0 ps on one scan link |  meco-2, `make meco` |
| Cells | about 50,000 | 31,842 synthesized, 34,774 placed, NUM_LANES = 8 | release-1.4 |
| SLVT share | at most 25% of cells, and release 1.3's 14.3% for release 1.4 | 14.0% | release-1.4, `make vt-mix` |
| Scan | eight chains, every flop | 640 flops in each chain, shift simulation passes | release-1.4, `make scan-shift` |
| Four-state reset check, final netlist | no unknown control output | passes | release-1.4, `make netlist-xcheck` |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass; detailed routing at 0 violations in 5 iterations | release-1.4 |
| Bench, coverage, mutants | pass | pass (99.8% lines, 99.7% branches, 96.7% of mutants caught; both survivors proved invisible at the ports by `make formal`) | release-1.4 |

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
from a report, a review or a failing test. Releases 1.0, 1.1, 1.3 and 1.4 made
none. Release 1.2 made one, a clock gate on each SRAM port (commit 8ec0fb1),
whose reason is the power of release 1.1 split by cause: 32.0 mW of its
65.2 mW went to SRAM clock pins, 11.4 mW of that in cycles without access.
The specification's section *RTL freeze* records it with the areas and the
outline. Release 1.4 made none. Its outline takes a growth from synthesis to
routing of 1.175, since run release-1.4a routed 5,018 um2 of cells into the
outline of growth 1.197 and read 52.09% utilization, under the floor of
52.5%. The die is 102.870 x 133.731 um.

## What is open

- The sign-off command's port skew at SS fails by 0.1 ps on three output
  registers of the select unit (42.19 ps against 42.085 ps). Their gated
  branch (`clk_output`) was within 10 ps of the free registers when the
  tree stage balanced the branches, but ended 43.0 ps after them once the
  SRAM buffers and their delay buffers loaded the upper nets. A second
  balance after the SRAM steps was tried twice and left other branches 34 to
  46 ps late after the chains were ordered and the tree legalized, so it was
  taken out. The metal-only trial meco-2 closes the port skew with a spare
  clock buffer but breaks hold at FF by 3.0 ps on the scan link from
  `result_fields[150]` to `result_fields[73]`, which its hold reading had
  assumed would move with it; moving the leaf's registers together with
  their scan neighbours is the next trial.
- The input ports keep 309 hold cells against the target of 160. The node
  buffer's port registers have leaves of their own a level higher, and their
  branch is balanced 14 ps before the mean at SS, but that branch is mostly
  wire, which the fast corner does not speed up, so at FF, where hold is
  judged, the registers still lag the mean arrival from which the 0 ps
  minimum input delay counts. Three attempts (t14j, release-1.4 and t14m)
  missed; runs/release-1.4.rst gives their figures. The depth-line and luma
  port registers hang on free leaves 50 to 92 um from their parents and kept
  their leaves.
- The SRAM inputs took 380 hold cells (224 in release 1.3), because the
  registers' arrivals came earlier while the SRAM clock steps still stop
  50 ps before the latest register. The total hold area is within its target.
- The power and the static drop rest on the SRAMs' typical-only views, whose
  clock pins draw 20.5 mW beyond the power that the specification assigns.
- The timing models leave out the derates and the clock uncertainty of the
  constraints, which `write_timing_model` does not apply, and one SPEF serves
  every corner (*Cabourg-CRE integration notes*, section *Shift-mode timing
  models*).
- The two lanes that carry no candidate in pass 1 are still clocked in it
  (at most about 0.95 mW). A spare clock gate can take them in a metal-only
  change, which was not made.
- The proofs of both mutant survivors end at the registers toward the lanes.
  The stages after them rest on the written table in runs/mutants-1.rst,
  and the sign-off command still counts both survivors (96.7% caught).
- Detailed routing reached 0 violations in 5 iterations in release-1.4 and 7
  in release-1.3, so the count varies from run to run by more than a change
  can be shown to move it. The global route of release-1.4 had one gcell at
  101% of its tracks.
- The metal-only ECO stage reroutes with the whole block's detailed router,
  and its DRT-1231 path (a pin without access) has not met a real case.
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
the two proofs), draws the routed layout, the floorplan picture, the global-route
demand map and the routed clock tree with its table by level and branch (`make clock-tree`),
lists the ten worst setup paths with their clock arrivals (`make worst-paths`), writes the hand-off views with `make views`, counts the hold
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
