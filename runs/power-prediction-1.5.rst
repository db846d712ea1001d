power-prediction-1.5: stopping lanes 6 and 7 in pass 1
======================================================

With eight lanes a node takes two passes, and lanes 6 and 7 (``g_group[1]``
lanes 2 and 3) carry no candidate in pass 1. Commit 557b39e stops the BIN
registers of those two lanes in that pass, so they hold the candidate of
pass 0. MUL1, MUL2 and COST stay on the group's shared gates and compute the
same key again. This record predicts what that change saves at TT on the
sustained workload, and what stopping each later stage as well would add,
against release-1.4e (51.901 mW). It was made before any layout of 557b39e.
The last section compares it with trial t16, which made the change on
release-1.4e's own database.

How the prediction is made
--------------------------

The registers, cells and power come from release-1.4e's sign-off run
(``power/instances.tsv``), its final netlist and the cell labels of
``make power-causes``. For each stage of lanes 6 and 7 the script splits the
power as follows:

- The clock part of a register is the least internal power among registers of
  the same cell on the same gate whose output never toggles. On the BIN gates
  that is 1.454 µW for SDFHx1_ASAP7_75t_L and 1.589 to 1.605 µW for the SLVT
  flavour. COST has no quiet register, so the lowest figure of the same cell
  on any lane gate is used instead.
- The data part is the rest of the register's internal power plus its
  switching power. It is scaled bit by bit with that bit's toggle ratio.
- The buffers below a gate, and the gate's switching power, are shared out
  evenly over the registers beneath them (the tree column). Each BIN gate of
  lanes 6 and 7 drives one BUFx12f and eight BUFx6f, about 75 µW.
- The logic cone of a stage is the fan-in of its D pins through combinational
  cells, up to registers, clock gates, macros and ports. Repair and hold
  buffers in that fan-in are counted with it. A cell in the cones of several
  lane 6 and 7 stages is split evenly between them. A cell that any other
  endpoint also reaches is listed as shared and is not scaled (0.036 mW,
  nearly all of it ahead of BIN). A cone is scaled with the toggle ratio at
  its boundary, which is the registers that feed it plus the registers that
  it feeds. The BIN cone is fed by the context stage alone, so its activity
  does not change.
- The select cells fed by the keys of lanes 6 and 7 are the forward cone of
  those key registers (415 cells, 0.247 mW). They are scaled with the toggles
  of the four keys of group 1 plus the group-1 comparator outputs (``beats``,
  ``wins``, ``winner_key``, ``winner_index``).

The toggles come from ``scripts/lane_toggles.sh``, which builds the bench
with Verilator as the sign-off does, binds the probes of
``tb/lane_toggle_probe.sv`` and runs ``+test=workload +seed=1`` to the end
(four CTUs, 67,116 cycles). It was run on the RTL of release 1.4 (ca6181d)
and on 557b39e::

    scripts/lane_toggles.sh ca6181d build/lane_toggles/ca6181d
    scripts/lane_toggles.sh 557b39e build/lane_toggles/557b39e
    scripts/lane_stop_prediction.py \
        --instances <release-1.4e build>/signoff/full/power/instances.tsv \
        --netlist <release-1.4e build>/cabourg_cre/results/6_final.v \
        --labels <release-1.4e build>/cabourg_cre/objects/power_labels.tsv \
        --activity <release-1.4e build>/signoff/full/activity/activity.tcl \
        --old build/lane_toggles/ca6181d/toggles.txt --new build/lane_toggles/557b39e/toggles.txt

Note that the platform's fakeram7_256x32 model ORs the write data into the
old word, so the bench fails on it at CTU 2. The script simulates a copy with
a plain write, as the sign-off's own model does.

Both runs pass the bench (32,768 results checked, latency 13, 16,704 cycles
per CTU). The outputs of the two runs, written every cycle after reset on
every output port except ``scan_out``, are identical over all 67,112 cycles.
The toggles of the release run agree with the sign-off's netlist simulation
of the same workload to the third decimal::

    BIN toggles a cycle on lanes 6 and 7: 29.041 in the RTL run of the release, 29.041 in the sign-off's netlist run
    MUL1 toggles a cycle on lanes 6 and 7: 41.848 in the RTL run of the release, 41.848 in the sign-off's netlist run
    MUL2 toggles a cycle on lanes 6 and 7: 27.131 in the RTL run of the release, 27.131 in the sign-off's netlist run
    COST toggles a cycle on lanes 6 and 7: 33.819 in the RTL run of the release, 33.819 in the sign-off's netlist run

BIN is enabled in 65,536 of the cycles, and 32,768 of them are pass 1, so
the pass-1 share of every stage is exactly 50%.

Toggles of lanes 6 and 7
------------------------

.. list-table:: Register toggles of lanes 6 and 7 on the workload, release 1.4 against 557b39e
   :header-rows: 1

   * - Stage
     - Release 1.4
     - 557b39e
     - Ratio
   * - BIN
     - 1,949,110
     - 852,881
     - 0.438
   * - MUL1
     - 2,808,678
     - 1,141,413
     - 0.406
   * - MUL2
     - 1,820,922
     - 799,627
     - 0.439
   * - COST
     - 2,269,786
     - 584,230
     - 0.257
   * - Group-1 comparator outputs in ``u_select``
     - 1,777,424
     - 563,785
     - 0.317

In the release, the idle candidate in pass 1 took the distortion and rate to
zero and the key to all ones, and the next node brought them back, so every
set bit toggled twice a node. A held candidate toggles only where the next
node's candidate differs. The legal bit of candidates 6 and 7 is set
throughout this workload, so each lane's copy now toggles once, after reset.

The comparators shrink rather than grow. With all ones in pass 1, every
comparison against lanes 6 and 7 flipped twice a node. With the held key it
flips only when the keys of lanes 4 and 5 move across it.

Prediction
----------

The script ends with these lines::

    BIN stopped: clock and tree in pass 1 0.1615, data and cones 0.6739, select 0.1491, enable gates -0.0080
    saving of BIN stopped: 0.9765 mW, of every stage stopped: 1.3901 mW

.. list-table:: Predicted saving against release-1.4e at TT on the workload (mW, toggles as new/old)
   :header-rows: 1

   * - Stage
     - Registers
     - Clock part
     - Tree
     - Data part
     - Logic cone
     - Register toggles
     - Cone toggles
     - Saving, BIN stopped
     - Further saving, stage stopped too
   * - BIN
     - 114
     - 0.1705
     - 0.1524
     - 0.0724
     - 0.0704
     - 0.438
     - 1.000
     - 0.2032
     -
   * - MUL1
     - 214
     - 0.3177
     - 0.1755
     - 0.1078
     - 0.4063
     - 0.406
     - 0.419
     - 0.2997
     - 0.2429
   * - MUL2
     - 84
     - 0.1228
     - 0.1158
     - 0.0751
     - 0.2238
     - 0.439
     - 0.419
     - 0.1727
     - 0.1156
   * - COST
     - 52
     - 0.0755
     - 0.0422
     - 0.1116
     - 0.1137
     - 0.257
     - 0.338
     - 0.1597
     - 0.0551
   * - Select cells fed by keys 6 and 7
     -
     -
     -
     -
     - 0.2467
     -
     - 0.395
     - 0.1491
     -
   * - Enable gates and new gates
     -
     -
     -
     -
     -
     -
     -
     - −0.0080
     - −0.0037 each
   * - Total
     - 464
     - 0.6865
     - 0.4859
     - 0.3669
     - 1.0609
     -
     -
     - 0.9765
     - 0.4137

The saving of BIN stopped is the BIN registers' clock part and tree in pass
1, the data and cone reductions of all four stages and of the select cells,
less four enable gates at 2 µW. It brings the total from 51.901 mW to about
50.92 mW. Stopping MUL1, MUL2 and COST too would save 0.414 mW more, to about
50.51 mW, and MUL1 gives most of that. Each of those stages would need a gate
of its own for lanes 6 and 7, split from the group's gate, and it gains only
its clock part and tree in pass 1, because its data already holds. The new
gate is taken at 1.7 µW and its enable at 2 µW.

What the saving must look like
------------------------------

The saving must show up in the next layout's ``make power-causes`` as less
internal and switching power in the registers and clock buffers of
``g_group[1]`` and in the logic of ``g_group[1]`` and ``u_select``. About
0.16 mW of it is clock power and about 0.82 mW is data and logic power. The
two BIN gates keep their internal power, because their enable now toggles
every cycle. The u_context gates, at 48.83% enable, draw 1.58 to 1.67 µW
internal against 1.23 to 1.54 µW for the lane gates at 97.65%. The spare
cells that the change needs for the two enables will add power. The 2 µW per
gate assumed for them is taken from release-1.4e's cells on the pass bits
(``u_select.stage_pass``), where an AND3x1 draws 2.6 µW and a NAND2x1 draws
1.38 µW.

Limits of the method
--------------------

- A cone is scaled with the toggles at its registers. Glitches inside it, and
  in the multipliers of MUL1 above all, need not scale the same way. The
  MUL1 cone (0.406 mW) carries most of that risk.
- The BIN data part is scaled with the output toggles, although the D pins of
  BIN still toggle in pass 1. This slightly overstates the BIN data saving
  (0.042 mW in all).
- The tree below a split gate is taken at its present share. A rebuilt tree
  can differ.
- The comparator toggles are sampled once a cycle, so their glitches are not
  counted.
- The layout of the change will move placement, repair and hold cells, which
  this prediction does not cover. Only TT and the workload were used, and the
  SRAM figures of the total are the estimates of the specification.
- The prediction has been checked on trial t16 only, not on the release run.

Measured on trial t16
---------------------

Trial t16 made the change as meco-3 on release-1.4e's database. The enable
of both BIN gates comes from one net, built on three spare cells
(``spare_c18_oai21``, ``spare_c18_nor2`` and ``spare_c18_inv``). Its sign-off
run reports 50.812 mW against 51.901 mW for release-1.4e, at TT on the same
workload.

The options ``--measured`` and ``--measured-netlist`` take the power of both
runs cell by cell, with the partition of the prediction. The partition is
found once, on the release's netlist and labels, and then applied to both
power tables by instance name. Both runs list the same 80,624 instances. A
tree cell counts toward a stage with the share of its registers in that stage,
and a gate with its switching power alone. What is left of every cell goes to
the rest of the block, grouped by unit. Two groups are kept apart: the spare
cells that the change connected, which form the enable gates row, and the
cells whose loads the change moved. The SRAM power of the specification is
then added as the sign-off adds it, and the script fails unless both totals
match the sign-off reports to 1 µW. Run it with::

    scripts/lane_stop_prediction.py \
        --instances <release-1.4e build>/signoff/full/power/instances.tsv \
        --netlist <release-1.4e build>/cabourg_cre/results/6_final.v \
        --labels <release-1.4e build>/cabourg_cre/objects/power_labels.tsv \
        --activity <release-1.4e build>/signoff/full/activity/activity.tcl \
        --old build/lane_toggles/ca6181d/toggles.txt --new build/lane_toggles/557b39e/toggles.txt \
        --measured <t16 build>/signoff/meco-3/power/instances.tsv \
        --measured-netlist <t16 layout>/meco/meco-3/results/6_final.v

The toggles were made again with ``scripts/lane_toggles.sh`` as above. The
prediction came out unchanged at 0.9765 mW, and the script ends with::

    lane_stop_prediction: parts add up to 51.901 mW, as the sign-off of .../signoff/full/power/instances.tsv reports
    lane_stop_prediction: parts add up to 50.812 mW, as the sign-off of .../signoff/meco-3/power/instances.tsv reports

.. list-table:: Measured against predicted saving, release-1.4e against trial t16 meco-3, TT, workload (mW)
   :header-rows: 1

   * - Part
     - Release-1.4e
     - Trial t16
     - Measured saving
     - Predicted saving
     - Measured / predicted
   * - BIN
     - 0.5027
     - 0.3092
     - 0.1935
     - 0.2032
     - 0.95
   * - MUL1
     - 1.0094
     - 0.6938
     - 0.3155
     - 0.2997
     - 1.05
   * - MUL2
     - 0.5379
     - 0.3587
     - 0.1792
     - 0.1727
     - 1.04
   * - COST
     - 0.3431
     - 0.1822
     - 0.1609
     - 0.1597
     - 1.01
   * - Select cells fed by keys 6 and 7
     - 0.2467
     - 0.0755
     - 0.1712
     - 0.1491
     - 1.15
   * - Enable gates
     - 0.0000
     - 0.0018
     - −0.0018
     - −0.0080
     - 0.22
   * - Lanes 6 and 7, select cells and enable
     - 2.6397
     - 1.6212
     - 1.0185
     - 0.9765
     - 1.04
   * - Rest of ``u_select``
     - 2.3674
     - 2.2993
     - 0.0681
     - 0
     -
   * - Clock tree outside the lane trees
     - 3.5115
     - 3.5122
     - −0.0007
     - 0
     -
   * - Cells whose loads the change moved
     - 0.0062
     - 0.0070
     - −0.0008
     - 0
     -
   * - Other units, spare cells and SRAM
     - 43.3761
     - 43.3721
     - 0.0040
     - 0
     -
   * - Block
     - 51.9010
     - 50.8117
     - 1.0893
     - 0.9765
     - 1.12

Every stage lands within 5% of its prediction. The BIN tree saves 0.0762 mW,
which is exactly half of its 0.1524 mW, so the stopped clock behaves as
predicted. The rest of the saving by part is shown below.

.. list-table:: Measured saving of each stage by part, trial t16 (mW)
   :header-rows: 1

   * - Stage
     - Registers
     - Tree
     - Own cone
     - Shared cone
   * - BIN
     - 0.1173
     - 0.0762
     - 0.0000
     - 0.0000
   * - MUL1
     - 0.0710
     - 0.0000
     - 0.2443
     - 0.0003
   * - MUL2
     - 0.0471
     - 0.0000
     - 0.1321
     - 0.0000
   * - COST
     - 0.0873
     - 0.0000
     - 0.0737
     - 0.0000

Outside the lanes, only the rest of ``u_select`` moved by more than 0.02 mW.
It saves 0.068 mW. Of that, 0.030 mW is in the ``g_group[1].minimum_key`` and
``minimum_index`` registers and the rest is in the logic that they feed. The
prediction does not count them, because the forward cone of the keys stops
at the first registers. With that, the select unit saves 0.239 mW against
0.149 mW predicted, and the block saves 12% more than predicted.

The enable gates cost 1.8 µW instead of 8 µW, because one net of three spare
cells enables both gates, where the prediction took four gates at 2 µW. The
clock tree outside the lane trees rose by 0.7 µW, which includes the internal
power of the two BIN gates. Besides the three spare cells, the change moved
the loads of six cells. The spare tie cell lost six loads, and ``wire5305``,
which drove the enable of three BIN gates, now drives one. Four drivers
gained one load each, the inputs of the new enable. None was left without a
load, and together the six rose by 0.8 µW. Every other unit moved by less
than 2 µW.

Only TT and the workload were measured, and the SRAM figures of both totals
are the estimates of the specification. Trial t16 is not the release run of
1.5, and that run has not been measured here.
