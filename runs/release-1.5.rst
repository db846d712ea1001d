release-1.5: lanes 6 and 7 stopped in pass 1, in metal
=======================================================

Release 1.5 is release 1.4 with one change of the RTL made in the metal
layers alone: lanes 6 and 7 stop their BIN registers in pass 1, where they
carry no candidate (*Cabourg-CRE specification*, section *Idle lanes*).
``make release SIGNOFF_FLAGS="--record -v"`` ran on a fresh clone of commit
56bc454 with an empty build area (run release-1.5), on 8 threads beside other
runs. It took 2 h 15 min in all:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Time
     - Result
   * - Release 1.4 (commit ca6181d) extracted from the history into
       ``build/release-base`` and built to GDS there with its own flow
     - 66 min
     - detailed routing 1,633 s
   * - ``make base-layer-digest`` on the rebuilt GDS
     - 61 s
     - PASS, all 33 base layers as in release-1.4e
   * - Synthesis of this checkout's RTL
     - 106 s
     - 31,841 cells
   * - ``make meco-function-change`` on the rebuilt base, compared with
       ``eco/meco-3.txt``
     - 23 s
     - the same file
   * - ``make meco MECO=meco-3``: the ECO stage, final views and GDS
     - 20 min
     - 9 nets routed again, 0 violations
   * - Base-layer check, sign-off, own checks
     - 28 min
     - all pass
   * - ``signoff run signoff/cabourg_cre_meco.toml --release``
     - 18 min
     - SIGNOFF PASS, 30 passed

The rebuilt base is release-1.4e's layout exactly: its DEF is the same file
byte for byte, and so is the change file written from it. Trial t16 below
made the same change on release-1.4e's own database first.

The change
----------

Commit 557b39e gives each lane with an idle pass the BIN enable
``bin_valid && !IDLE_PASSES[bin_pass]``, which is ``bin_valid`` with
``bin_pass`` not 1 for lanes 6 and 7 and leaves the other six lanes on
``bin_valid``. The synthesized netlist of the new RTL differs from release
1.4's at two endpoints, and ``scripts/meco_function_change.py`` maps their
common cone onto three spares of cluster 18, next to the two clock gates::

    meco_function_change: 2 of 11155 endpoints differ on 2048 random patterns
    meco_function_change: g_group[1].g_lane[2].u_gate_bin.u_icg/ENA: 23 cells, leaves reset_n_registered$_DFF_P_/QN,
        u_select.bin_pass[0]$_SDFF_PP0_/QN, u_select.bin_pass[1]$_SDFF_PP0_/QN, u_select.stage_valid[0]$_SDFFE_PN0P_/QN, table 0xaaef
    meco_function_change: read .../release-base/build/cabourg_cre/results/6_final.odb: 902 free spares
    meco_function_change: table 0xaaef of 4 leaves maps onto 4 gates ($_NOR_, $_NOT_, $_NOT_, $_OAI3_)
    meco_function_change: 2 endpoints in 1 functions on 3 spares, 3 new nets, written to .../meco-3/change.txt

One of ABC's two inverters is dropped because the layout already carries an
inverted copy of ``reset_n_registered``'s output (``net4668``, behind an
INVx4 of the flow). The change file ``eco/meco-3.txt`` takes
``spare_c18_oai21`` (8.3 µm from the two gates), ``spare_c18_nor2`` and
``spare_c18_inv``, feeds them from the nearest copies of the leaves, 12.5 to
68.4 µm away, and moves both ``ENA`` pins onto the new net. No spare register or clock gate is
used, so no scan chain and no clock sink changes, and meco-2's hold buffers
were not needed (hold at FF stays +2.1 ps). The generator fails on a missing
netlist and on a cone that the spares within reach cannot build, each run
once on release-1.4e (*Cabourg-CRE metal-only ECOs*).

The ECO stage
-------------

::

    Detailed route ended on attempt 1 after 1028 s, with new wires for 9 touched nets and 0 others, and release wires restored on 0 nets
    Nets with new wires: meco_3_function_1 meco_3_function_2 meco_3_function_3 spare_c18_tie_low_net _00388_ net4668 net5282 net5279 net5276
    Detailed route violations: 0
    Filler placement added no cell
    Instances: 80624, each with its release master and place
    check_base_layers: changed metal, via and flow layers: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0,
        M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0
    check_base_layers: PASS after 177 s

``net5276``, the output of the buffer ``wire5305`` that gave three BIN gates
their enable, now drives one, and the tie net of cluster 18 lost the three
spares' inputs. The masks made anew are M1 to M6 and V1 to V5.
Every layer under M1, and V6, M7 and the grid layers V7 to M9, are those of
release 1.4. The LEF of the views is release 1.4's file byte for byte.

Sign-off
--------

The ECO configuration holds the base layers, placement, pins, pin order,
outline and clock tree of the rebuilt base, and no longer the logic. Its
``equiv`` proves the layout against the synthesized netlist of the new RTL,
and ``rtl`` against the new RTL::

    PASS  frozen       10 of 10 items passed, 148 s
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
    PASS  equiv        6 of 6 items passed, 444 s
            pass outputs: 196 of 196 outputs proved equal to the synthesised netlist
            pass registers: 5130 of 5130 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed, 844 s
            pass outputs: 196 of 196 outputs proved equal to the RTL
    PASS  slack        36 of 36 items passed
            pass setup/func/SS: 0.010071 ns (at least 0), g_group[0].g_lane[2].u_lane.lambda_bin[2]$_DFF_P_/QN
                 to g_group[0].g_lane[2].u_lane.product[42]$_DFF_P_/D
            pass hold/func/FF: 0.002094 ns (at least 0), u_luma_map.port_data[7]$_DFF_P_/QN to u_luma_map.g_bank[0].u_sram.u_macro/wd_in[7]
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cabourg_cre_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` with
``--record``. The new enable paths have +311.8 ps of setup at SS and
+108.4 ps of hold at FF. The project's own checks passed on the new
layout::

    PASS: floorplan, spare-cell and scan targets met
    scan_shift: PASS, 8 chains shifted
    Clock check passed                  (slow, typical and fast)
    check_views: PASS
    hold_causes: 681 buffers, 681 path reports
    power_causes: PASS, total 50.81 mW, at most 58.60 mW

Equivalence of the RTL
----------------------

``make formal-idle`` proves in five parts that the new RTL keeps release
1.4's outputs (runs/formal-idle.rst). A Yosys check finds both flattened
tops identical net by net except the two BIN enables. Two k-induction proofs
give the keys of lanes 6 and 7 in pass 1 (all ones in release 1.4, and in
the new RTL the BIN registers held with the gate pattern that a bounded
proof from a free lane state turns into the key of the cycle before). A
k-induction miter of two select units then shows equal ``result_valid`` and
``result_data`` under those keys. It passed in 119 s on commit 11e15db,
whose RTL differs from 56bc454's in comments only. One step rests on a
written argument and the structure check: that lanes 0 to 5, and lanes 6
and 7 in pass 0, give the same keys in both tops. On the sustained workload
the outputs of both RTL versions are the same in every cycle
(power-prediction-1.5). The locked bench, coverage (99.8% of lines,
99.7% of branches) and the mutants (29 of 30 and 19 of 20 caught, survivors
10 and 93 as before) pass on the new RTL in the sign-off, and no mutant was
drawn in the new enable.

Power against the prediction
----------------------------

The prediction by stage was made from release-1.4e before any layout of the
change (power-prediction-1.5). ``scripts/lane_stop_prediction.py
--measured`` applies its partition of cells to both runs' power, at TT on the
sustained workload:

.. list-table:: Saving of release-1.5 against release-1.4e by stage (mW)
   :header-rows: 1

   * - Part
     - release-1.4e
     - release-1.5
     - Measured saving
     - Predicted
     - Measured / predicted
   * - BIN of lanes 6 and 7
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
   * - Select cells fed by the keys of lanes 6 and 7
     - 0.2467
     - 0.0755
     - 0.1712
     - 0.1491
     - 1.15
   * - New enable gates
     - 0
     - 0.0018
     - -0.0018
     - -0.0080
     -
   * - Rest of ``u_select``
     - 2.3674
     - 2.2993
     - 0.0681
     - not predicted
     -
   * - Block
     - 51.9010
     - 50.8117
     - 1.0893
     - 0.9765
     - 1.12

The block saves 1.09 mW, 12% more than predicted. The prediction stopped at
the first select registers, and group 1's minimum registers and the logic
behind them save another 0.068 mW. Every other unit and the clock tree moved
by less than 0.002 mW. The BIN gates' trees save exactly half of their power,
as a clock stopped in half of the open cycles should.

Before and after
----------------

.. list-table:: Release 1.4 against release 1.5 (sign-off figures unless a check is named)
   :header-rows: 1

   * - Figure
     - release-1.4e
     - release-1.5
   * - Sign-off command
     - every item passed (release run SIGNOFF PASS, 29 passed)
     - SIGNOFF PASS, 29 passed
   * - Cells, die, utilization
     - 80,624 instances, 102.870 x 133.731 µm, 52.63%
     - the same cells in the same places
   * - Setup at SS, TT, FF (func)
     - +10.1, +148.5, +213.4 ps
     - +10.1, +148.8, +213.3 ps
   * - Hold at SS, TT, FF (func)
     - +9.8, +5.4, +2.1 ps
     - +9.9, +5.4, +2.1 ps
   * - Setup in shift mode at SS
     - +5.59 ns
     - +5.59 ns
   * - Worst data slew at SS
     - 255.8 ps
     - 255.8 ps
   * - Port skew at SS
     - 23.4 ps, 477 port registers
     - 23.5 ps, 477 port registers
   * - Stage table, RD and HDR to RES
     - 77.7%, 89.4% to 98.8%
     - 77.7%, 89.4% to 98.8%
   * - Clock insertion and skew at SS (clock check)
     - 229.6 to 289.1 ps, 59.5 ps
     - 229.6 to 289.2 ps, 59.6 ps
   * - Clock-pin slew at TT (clock check, sign-off)
     - 56.3 ps, 50.5 ps
     - 56.4 ps, 50.5 ps
   * - Power at TT, sustained workload
     - 51.90 mW
     - 50.81 mW
   * - Clock power (sign-off)
     - 4.00 mW
     - 3.92 mW
   * - Static drop, VDD
     - 1.29%
     - 1.29%
   * - Wire length
     - 163,518 µm
     - 163,635 µm
   * - Hold cells (hold causes)
     - 681, 69.5 µm², 312 on input ports
     - the same cells
   * - Free spares, worst reach to a free spare of every kind
     - 984, 14.39 µm
     - 981, 15.26 µm (13 of 36,128 cells beyond 15 µm, not judged)
   * - Latency, cycles per CTU
     - 13, 16,704
     - 13, 16,704

The stage table of the views (``cabourg_cre_stage_slack.txt``) moved by at
most 0.3 ps::

    stage endpoints   slack (ps)  used (ps)   used %  verdict
    RD           21        187.6      654.1     77.7  ok
    BIN         456         17.4      824.3     97.9  ok
    MUL1        856         10.1      831.6     98.8  ok
    COST        208         11.7      830.0     98.6  ok
    MIN          56         10.2      831.5     98.8  ok

The global route and its demand map are release 1.4's (runs/release-1.4.rst
and runs/img/congestion.png), because the ECO stage routes only the touched
nets again, incrementally.

The worst setup paths at SS (``make worst-paths`` on this run's database)
are release 1.4's, within 0.1 ps of launch time::

      slack  launch capture  startpoint                                                   endpoint
       10.1   251.9   206.0  g_group[0].g_lane[2].u_lane.lambda_bin[2]$_DFF_P_/QN         g_group[0].g_lane[2].u_lane.product[42]$_DFF_P_/D
       10.2   264.3   213.8  g_group[1].g_lane[1].u_lane.key[2]$_SDFF_PN1_/QN             u_select.g_group[1].minimum_key[14]$_DFF_P_/D
       10.4   264.3   212.5  g_group[1].g_lane[1].u_lane.key[2]$_SDFF_PN1_/QN             u_select.g_group[1].minimum_key[9]$_DFF_P_/D
       10.4   258.3   203.7  g_group[0].g_lane[3].u_lane.lambda_bin[2]$_DFF_P_/QN         g_group[0].g_lane[3].u_lane.product[65]$_DFF_P_/D

None of them passes through the change. The worst clock-pin slew at TT stays on lane 6's BIN
gate (*Cabourg-CRE specification*, section *Clock gates and balance*), and
the rerouted enable of that gate raised it by 0.1 ps.

The floorplan picture runs/img/floorplan.png is drawn from this run's
database with ``make floorplan-image FLOORPLAN_MARKED=eco/meco-3.txt``, which
rings the three spares of the change (south-west of the lanes, beside the
two gates).

Release run
-----------

The last step of ``make release`` ran the sign-off's release bars on the same
build, against the rows that the first sign-off had just written into
``runs/signoff.csv``::

    PASS  frozen       10 of 10 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 663 s
    PASS  rtl          6 of 6 items passed, 891 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cabourg_cre_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` at 56bc454 holds only the project's own row for the
input-port hold cells, which release 1.4 left open. The renewed
``runs/signoff.csv`` is committed after the release commit, with these
records.

Runs on the way
---------------

Run base-1.4a extracted commit ca6181d into a scratch folder and ran its
``make final THREADS=8`` (75 minutes). Its DEF and final netlist are
release-1.4e's byte for byte, and the base-layer digest passed on its GDS.
The change file that the generator wrote from it equals ``eco/meco-3.txt``.

Trial t16 made meco-3 on release-1.4e's database with 4 threads on commit
600a642. It stopped at line 18 of the change file, which used a new net
before the line that made it, so commit 58c085c writes every ``net`` line
first. The second attempt (commit f73de04) passed every item of the
sign-off but ``record``, whose rows were meco-2's, and every own check. Its
DEF is the same file as release-1.5's, though the ECO stage ran on 4
threads there and on 8 here.

What was not checked
--------------------

- Power was measured at TT on the sustained workload only, and rests on the
  SRAMs' typical-only views, as in release 1.4.
- MUL1, MUL2 and COST of lanes 6 and 7 are still clocked in pass 1 (0.41 mW
  predicted), because stopping them takes spare clock gates and a change of
  the frozen tree.
- The generator compares the netlists on 2,048 random patterns. A difference
  that they miss would leave an endpoint unchanged, and sign-off's ``equiv``
  against the new netlist would then fail.
- One step of the RTL proof is argued, not proved (runs/formal-idle.rst).
