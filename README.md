# Cabourg-CRE

Cabourg-CRE is the dual-tree chroma partition and mode rate estimator of a VVC
intra encoder. For every node of the chroma partition search it prices six
split candidates and eight chroma intra mode candidates with context-coded bin
costs and lambda, picks the cheapest, and returns it with the six split rates,
one result per node at a fixed latency. It is hardened as one flat hard macro
on ASAP7 at 1.188 GHz (841.7 ps) with six SRAM macros, and two instances serve
the two tiles of an 8K60 10-bit 4:2:0 intra-only encoder.

<img src="runs/img/floorplan.png" alt="Floorplan of the final layout, cells coloured by unit" width="600">

Floorplan of the final database of release 1.5 (run release-1.5), with the
standard cells coloured by unit, the clock tree and added cells in grey and
black, the spare cells in cyan, the three spares that release 1.5 takes
ringed in magenta, and the M8 and M9 power straps as thin lines. The
node-buffer SRAMs stand on the west edge, the luma banks and the depth line
form a second column, and the two groups of four cost lanes (g_group[0] and
g_group[1]) fill most of the area east of it. `make floorplan-image` draws
it. The full routed plot of release 1.4, signal layers M3 to M7 with the
power grid, is runs/img/routed.png, the global-route demand map
runs/img/congestion.png and the routed clock tree
runs/img/release-1.4-clock-tree.png (`make clock-tree`). Release 1.5 keeps
release 1.4's cells, tree and base layers.

**Release 1.5.1 is commit ba41dad** (local tag `release-1.5.1`), **signed
off**. It has release 1.5's layout, netlist and function-mode constraints,
and shift-mode constraints that leave `scan_en` free, so that the clock
passes every clock gate in shift mode and `scan_en` is timed into the SE
pins of the flops and the gates. `make release` at ba41dad (run
shift-mode-1, runs/shift-mode-1.rst) rebuilt release 1.5's layout and signed
it off: `SIGNOFF PASS cabourg_cre_meco: 29 passed`, and the release run
`SIGNOFF PASS cabourg_cre_meco: 30 passed; not applicable: antenna, rebuilt,
levels, faults` (record 16 of 16). Every own check passed, and the views of
that run are the hand-off.

**Release 1.5 is commit 56bc454** (local tag `release-1.5`), **signed off**.
It is release 1.4 with one change of the RTL made in the metal layers
alone: lanes 6 and 7, which carry no candidate in pass 1, no longer clock
their BIN registers in that pass (commit 557b39e, the specification's
section *Idle lanes*). `make release` on a clean checkout of that commit (run
release-1.5, 8 threads, 2 h 15 min) rebuilt release 1.4 from its own commit,
found its base layers equal to the committed digest of release-1.4e, wrote
the change file again from the synthesized new RTL (the same as
`eco/meco-3.txt`: three spare gates build the new enable of the two lanes'
clock gates), made the change with `make meco` and signed it off:
`SIGNOFF PASS cabourg_cre_meco: 29 passed`, with every cell, place, pin, the
outline, the clock tree and the base layers unchanged and the layout proved
equal to the new RTL. The sign-off's release run on the same build ended
with `SIGNOFF PASS cabourg_cre_meco: 30 passed; not applicable: antenna,
rebuilt, levels, faults` (record 16 of 16). Every own check of the project passed on the new
layout. The block draws 50.81 mW at TT on the sustained workload instead of
51.90 mW, 1.09 mW less, against 0.98 mW predicted from release 1.4 before the
change was made. Setup at SS (+10.1 ps), hold (+2.1 ps at FF) and every other
figure stay those of release 1.4. runs/release-1.5.rst records the run, and
the masks made anew are M1 to M6 and V1 to V5. The target of 160 hold cells
on input-port paths stays open in `signoff/pending` as release 1.4 left it.

The new RTL keeps release 1.4's function at the ports: the locked bench and
its vectors pass unchanged, and `make formal-idle` proves the change in parts (a structure
check of both tops, the keys of the idle lanes in each, the held lane's
repeated key, and a miter of the select unit). One step between the parts is
argued rather than proved: that the other lanes, and lanes 6 and 7 in pass 0,
give the same keys in both tops, which rests on the structure check
(runs/formal-idle.rst). Later commits than 56bc454 change documents,
records, the proofs, comments of the RTL and the floorplan picture's marking
of a change's spares, move the netlist reader of the change generator into
the scan trace's own and tidy the generator and the base-layer scripts. The
change file, the digest check and the scan shift of release 1.5 give the
same results after them.

**Release 1.4 is commit ca6181d** (local tag `release-1.4`), signed off by
run release-1.4e at 51.90 mW. It designs the clock tree: buffers sized by
load, the node buffer's port registers a level earlier and the gated branches
balanced against the free registers (runs/release-1.4.rst). `make signoff` on
ca6181d itself passes every sign-off item but ends SIGNOFF FAIL on the stale
pending row of the port skew, which the command fails once its item passes.
Commit 018d4e2 removed that row and has the flow inputs of ca6181d, so it is
the commit at which `make signoff` ends SIGNOFF PASS: the sign-off of
release-1.4e's build at 018d4e2 (`signoff run --release`) passed, and the
rebuild of ca6181d in run release-1.5 gave release-1.4e's DEF byte for byte.
`make signoff` itself was not run again at 018d4e2. Release 1.4 stays
buildable from its own checkout, and `make release` builds it again as the
base of release 1.5.

**Release 1.3 is commit 1f9f405** (local tag `release-1.3`), signed off by
run release-1.3 at 53.76 mW, with the spare cells and the metal-only ECO
stage. **Release 1.2 is commit 774b693** (local tag `release-1.2`), signed
off by run release-1.2 at 53.9 mW. **Release 1.1 is commit d2b39a0** (local
tag `release-1.1`), signed off by run release-1.1 with 65.2 mW. **Release 1.0
is commit e3ce6dd** (local tag `release-1.0`), signed off by run release-1.0.
Each stays buildable from its own checkout with `make signoff`. Release 1.0's
clock check read the routed design without the wires' parasitics, and
runs/release-1.0.rst gives the corrected figures.

## Targets against measured results

The figures come from run release-1.5, `make release` on commit 56bc454.
Run shift-mode-1, `make release` on commit ba41dad, rebuilt the same
layout and read the same figures in the sign-off and in the checks that
`make release` runs, apart from shift mode. Rows that name
shift-mode-1 give that run's shift-mode figures. Rows that name
release-1.4e rest on cells or a tree that release 1.5 keeps unchanged and
were not measured again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per CTU, 8,192 nodes | at most 19,400 | 16,704 | `+test=workload`, release-1.5 |
| Latency, first beat to result | at most 16, identical for every node | 13 in every run | all bench runs, release-1.5 |
| Power, sustained workload at TT | at most 58.6 mW, and for release 1.5 below release 1.4's 51.90 mW | 50.81 mW, 34.0 mW of it in the SRAMs, an estimate; 1.09 mW saved against 0.98 mW predicted | release-1.5, `make power-causes` |
| Clock-buffer power at TT | at most 4.3 mW (release 1.4) | 3.73 mW (3.80 mW in release 1.4) | release-1.5, `make power-causes` |
| Setup slack, func and shift, SS/TT/FF | at least 0, and +10 ps at SS in function mode | +10.1 ps at SS (func), +148.8 at TT, +213.3 at FF; +5.53 ns at SS in shift, from `scan_en`; the new enable paths +311.8 ps at SS | release-1.5, shift-mode-1 |
| Hold slack, func and shift, SS/TT/FF | at least 0 | +2.1 ps at FF, +5.4 at TT, +9.9 at SS, the same in both modes | release-1.5, shift-mode-1 |
| Unconstrained endpoints, func and shift | none at SS and FF | none in either mode | shift-mode-1, sign-off `constrained` and `make views` |
| Port skew at SS (sign-off) | at most 42.085 ps | 23.5 ps over 477 port registers | release-1.5, sign-off `clocks` |
| Data slew at SS, every pin | at most 288 ps (90% of the 320 ps limit) | 255.8 ps | release-1.5, sign-off `electrical` |
| Stages RD to RES, routed | 60% to 100% of the period, none negative | RD 77.7%, HDR to RES 89.4% to 98.8% | release-1.5, `make views` |
| Clock insertion at SS | at most 350 ps | 229.6 to 289.2 ps (clock check) | release-1.5, `make clock-check` |
| Clock skew at SS | at most 80 ps | 59.6 ps (clock check), 50.5 ps (sign-off) | release-1.5 |
| Clock-pin slew | at most 60 ps at TT | 56.4 ps at TT (clock check, clock gates included), 50.5 ps (sign-off, registers) | release-1.5, `make clock-check` |
| Insertion by branch | predicted and measured in the specification | seven branches, predicted, at the tree stage and routed (*Clocking*, *Insertion by branch*) | release-1.4e, `make clock-tree` |
| Static IR drop | at most 2% per rail | 1.29% (9.00 mV), an estimate | release-1.5 |
| Outline | H = 1.3 W, at most 14,300 um2 | 102.870 x 133.731 um die, 13,757 um2 | release-1.5 |
| Utilization | 53%, at least 52.5% and under 53.5% | 52.63% routed, spares included | release-1.5, `make check-floorplan-final` |
| Spare cells | 1.5% to 3% of the cell area, every cell within 15 um of a complete cluster, none in a chain or on the tree, none changed by a stage | 984 cells in 82 clusters, 135.1 um2 (2.69%), worst reach 14.39 um as placed; release 1.5 takes 3, and the reach to a free spare of every kind is then 15.26 um (not a target) | release-1.5, `make check-floorplan-final` |
| Hold-repair area | at most release 1.3's 89.0 um2 | 681 cells, 69.5 um2 | release-1.5, `make hold-causes` |
| Hold cells on input-port paths | at most 160 (release 1.4) | **312, missed** (323 in release 1.3) | release-1.5, `make hold-causes` |
| `scan_en` arcs in the shift-mode models | setup and hold to `clk` in both, checked | present in both, `check_views` fails a model without them; each model session times `scan_en` into all 5,155 SE pins | shift-mode-1, `make views` |
| Metal-only change of the RTL | SIGNOFF PASS of the ECO configuration and of its release run, base layers of release 1.4, own checks passing | SIGNOFF PASS, 29 passed, and the release run SIGNOFF PASS, 30 passed (record 16 of 16), in both runs; base layers equal to release-1.4e's digest and to the rebuilt base; 3 spares taken, 9 nets routed again, masks M1 to M6 and V1 to V5 made anew | release-1.5, shift-mode-1, `make release` |
| RTL change against release 1.4 | outputs proved equal from reset | `make formal-idle` passes in five parts (119 s); one step argued (runs/formal-idle.rst) | formal-idle on 11e15db |
| Cells | about 50,000 | 31,841 synthesized, 34,653 placed, NUM_LANES = 8 | release-1.5 |
| SLVT share | at most 25% of cells, and release 1.3's 14.3% for release 1.4 | 13.9% | release-1.5, `make vt-mix` |
| Scan | eight chains, every flop | 640 flops in each chain, shift simulation passes | release-1.5, `make scan-shift` |
| Four-state reset check, final netlist | no unknown control output | passes | release-1.5, `make netlist-xcheck` |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass; equivalence against the synthesized new RTL; detailed routing at 0 violations | release-1.5 |
| Bench, coverage, mutants | pass | pass (99.8% lines, 99.7% branches, 96.7% of mutants caught; both survivors proved invisible at the ports by `make formal`) | release-1.5 |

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
clock, reset, scan chains, supplies and what rests on estimates. The views of
release 1.5.1 are those that `make release` writes with `make views` on the
change's database, into `build/meco/meco-3/views`: the same set, with release
1.4's LEF byte for byte, timing models within 0.6 ps of release 1.4's
(*Changes since release 1.4* in the integration notes) and the shift-mode
SDC with `scan_en` free.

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
52.5%. The die is 102.870 x 133.731 um. Release 1.5 makes one change
(commit 557b39e): lanes 6 and 7 stop their BIN registers in pass 1, where
they carry no candidate. Its reason is the power of release 1.4 split by
cause, which showed those lanes clocked in a pass without a candidate, and
the saving by stage was predicted before the change was made
(runs/power-prediction-1.5.rst).

## What is open

- The base configuration's rows of `runs/signoff.csv` are release-1.4e's,
  read with the shift-mode constraints that held `scan_en` at 1 (21,720
  timed endpoints; `make flow-check` at decf2b1 reads 26,730), so `make
  signoff` is expected to miss its record item (not run) until it is run
  with `--record`. It was not run for release 1.5.1.
- The input ports keep 312 hold cells against the target of 160 (309 in
  release-1.4b, the best of the attempts, and 323 in release 1.3). The node
  buffer's port registers have leaves of their own a level higher, and their
  branch stands 18.8 ps before the free registers at SS, but that branch is
  mostly wire, which the fast corner does not speed up, so at FF, where hold
  is judged, the registers are clocked 2.0 to 9.7 ps after the mean arrival
  from which the 0 ps minimum input delay counts. Three attempts (t14j,
  release-1.4b and t14m) missed; runs/release-1.4.rst gives their figures.
  The depth-line and luma port registers hang on free leaves 50 to 92 um from
  their parents and kept their leaves.
- The gated-branch balance settles a branch on the nearer of its last two
  states, and a step is 15 to 50 ps, so four branches of release 1.4 end 11
  to 20 ps from their targets at the tree stage and set most of the skew
  (59.6 ps in the clock check). The clock check's worst clock-pin slew at TT
  is 56.4 ps in release 1.5 (56.3 ps in release 1.4), 3.6 ps under the
  limit, on lane 6's BIN gate, which the balance moved two levels up onto a
  nine-gate net.
- The port-skew check also holds the first and last flop of every scan chain,
  which function mode times from `scan_in` and to `scan_out`. These change
  with the chain order by clock branch, so the sign-off command counts 477
  port registers in release 1.4 and 480 in the first release run.
- The power and the static drop rest on the SRAMs' typical-only views, whose
  clock pins draw 20.5 mW beyond the power that the specification assigns.
- The timing models leave out the derates and the clock uncertainty of the
  constraints, which `write_timing_model` does not apply, and one SPEF serves
  every corner (*Cabourg-CRE integration notes*, section *Shift-mode timing
  models*).
- MUL1, MUL2 and COST of lanes 6 and 7 still run in pass 1, 0.41 mW by the
  prediction. Stopping them takes a spare clock gate for each stage ahead of
  the leaves of those lanes and an exception in the frozen clock tree, and
  the gate's delay would come off the MUL1 to MUL2 paths at +10.1 ps of
  setup, so release 1.5 stops BIN only.
- One step of the idle-lane proof rests on a written argument and the
  structure check: that lanes 0 to 5, and lanes 6 and 7 in pass 0, give the
  same keys in both tops (runs/formal-idle.rst). `make formal-idle` reads
  release 1.4's RTL from the history, so it runs outside `make formal` and
  CI.
- The proofs of both mutant survivors end at the registers toward the lanes.
  The stages after them rest on the written table in runs/mutants-1.rst,
  and the sign-off command still counts both survivors (96.7% caught).
- Detailed routing reached 0 violations in 5 iterations in release-1.4e and 7
  in release-1.3, so the count varies from run to run by more than a change
  can be shown to move it.
- The metal-only ECO stage reroutes with the whole block's detailed router,
  and its DRT-1231 path (a pin without access) has not met a real case. Its
  path for an untouched net that the router reworks ran once, in meco-2,
  which routed that net again in a second attempt (41 minutes in all).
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
ECOs*). `make meco-hold-change MECO=NAME` writes such a change file from the
release's database: a spare buffer ahead of every hold endpoint at FF under
`MECO_HOLD_BELOW` (3.2 ps), from the nearest free spare within 20 um.
`make meco-function-change MECO=NAME` writes the change file of a change of
the RTL: the cones of the endpoints whose function differs between the
release's synthesized netlist and this checkout's, on the release's free
spares. `make base-layer-digest BASE_DIGEST_GDS=...` holds a GDS to the
committed digest of release-1.4e's base layers,
`eco/release-1.4-base-layers.txt`, which the base of release 1.5 must match.

`make release` builds release 1.5 from a clean checkout: it extracts release
1.4's commit from the history into `build/release-base` and builds it to GDS
there at 8 threads, holds its base layers to the digest, synthesizes this
checkout's RTL, writes the change file again and stops unless it equals
`eco/meco-3.txt`, runs `make meco MECO=meco-3` on the rebuilt base, and ends
with `signoff run signoff/cabourg_cre_meco.toml --release`. It takes about
three hours, most of it the base.

Other targets: `make place`, `make report` (placed timing and the picture),
`make stage-slack`, `make cases` (regenerates the vectors in tests/cases),
`make test-formal` (each proof must fail on a broken copy),
`make test-base-layer-check` (the base-layer check must fail a Vt swap and
a moved cell), `make test-base-layer-digest` (the digest check must fail a
moved cell and an added Active shape), `make test-view-constraints VIEWS=...`
(each timing-model session must stop on a shift-mode SDC that holds
`scan_en` at 1 or at 0). Results land in `build/`, which is not committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state simulation, register-file models |
| `formal/` | SBY proofs of the depth-line read path, the left column and the idle-lane BIN gating against release 1.4, and the Yosys structure check of both releases that the last one uses |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | synthesis settings and the flow's stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and limits, with the metal-only ECO's own |
| `eco/` | metal-only change files and their guide |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
