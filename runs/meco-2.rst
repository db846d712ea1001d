meco-2: a metal-only change on release 1.4
==========================================

meco-2 is a trial of the metal-only ECO stage on the routed database of
release 1.4 (run release-1.4e), not a release. It takes sixteen spare buffers
to delay the data at the sixteen thinnest hold endpoints at FF, keeps the
function, and moves, adds and swaps no cell.

``make meco MECO=meco-2 MECO_BASE=<release-1.4e results> MECO_PLATFORM=<its
objects> THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS="--record -v"`` ran on a
clean clone of commit 905ffe5, with the release's build (commit ca6181d) as
the base. It took 68 minutes beside other runs, 42 of them in the stage's own
session.

The change
----------

The thinnest item of release 1.4's sign-off is hold at FF, +2.1 ps on the
link from ``distortion_multiply_1[13]`` to ``distortion_multiply_2[13]`` in
lane 2 of ``g_group[1]``. Seventeen endpoints hold less than 3.2 ps there,
all with 410 ps or more of setup at SS: ten such links from the first to the
second distortion multiply stage in lanes 1 to 3 of ``g_group[1]``, whose
second stage's gate the tree clocks 27.7 ps after the first stage's at SS
(the clock check's branch means), four write-data
pins of luma bank 0, two scan links and one distortion input of lane 3.
``make meco-hold-change MECO=meco-2`` (``MECO_HOLD_BELOW`` 3.2 ps, reach
20 µm) read the release's database with the flow's final SPEF and gave each
of them the nearest free spare BUFx2 or BUFx6f, 2.3 to 19.9 µm from its pin.
It left out ``g_group[1].g_lane[2].u_lane.distortion_multiply_2[11]``
(3.2 ps), whose nearest free spare stands 22.2 µm away. The generated
``eco/meco-2.txt`` starts::

    # g_group\[1\].g_lane\[2\].u_lane.distortion_multiply_2\[13\]$_DFF_P_/D: hold 2.1 ps, setup 700.0 ps; spare_c10_bufx6f stands 8.0 um from the pin
    spare spare_c10_bufx6f
    net meco_2_hold_0
    disconnect spare_c10_bufx6f/A
    connect spare_c10_bufx6f/A g_group\[1\].g_lane\[2\].u_lane.distortion_multiply_1\[13\]
    connect spare_c10_bufx6f/Y meco_2_hold_0
    disconnect g_group\[1\].g_lane\[2\].u_lane.distortion_multiply_2\[13\]$_DFF_P_/D
    connect g_group\[1\].g_lane\[2\].u_lane.distortion_multiply_2\[13\]$_DFF_P_/D meco_2_hold_0

The change touches no clock net, so the ECO configuration's frozen table no
longer names an exception.

The stage
---------

The first detailed route reached 0 violations in its fourth iteration but
reworked one net that the change did not touch, whose release wires could
not be restored beside the new ones, so the stage routed it again with the
touched nets. Fill added nothing, every instance kept its master and place,
and the base layers are those of the release::

    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Attempt 1 reworked 1 nets that the change did not touch: _03027_
      restored the release wires of 0, routing 1 again
    Detailed route ended on attempt 2 after 2449 s, with new wires for 42 touched nets and 1 others, and release wires restored on 0 nets
    Filler placement added no cell
    Instances: 80624, each with its release master and place
    check_base_layers: PASS after 35 s

Result
------

The sign-off command judged the result with the ECO configuration::

    PASS  frozen       11 of 11 items passed, 139 s
            pass logic: 0 changes
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
    PASS  slack        36 of 36 items passed, 415 s
            pass setup/func/SS: 0.010232 ns (at least 0), g_group[1].g_lane[1].u_lane.key[2]$_SDFF_PN1_/QN
                 to u_select.g_group[1].minimum_key[14]$_DFF_P_/D
            pass hold/func/FF: 0.003134 ns (at least 0), g_group[1].g_lane[2].u_lane.distortion_multiply_1[11]$_DFF_P_/QN
                 to g_group[1].g_lane[2].u_lane.distortion_multiply_2[11]$_DFF_P_/D
    PASS  goals        7 of 7 items passed, 0 s
            pass cells_added: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            note: nets_rerouted = 43, with no bound
    SIGNOFF PASS cabourg_cre_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.4 against meco-2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - release-1.4e
     - meco-2
   * - Hold at SS, TT, FF (func)
     - +9.8, +5.4, +2.1 ps
     - +12.1, +8.0, +3.1 ps
   * - Setup at SS (func)
     - +10.1 ps
     - +10.2 ps
   * - Port skew at SS
     - 23.4 ps
     - 23.4 ps
   * - Worst data slew at SS
     - 255.8 ps
     - 255.8 ps
   * - Power at TT, sustained workload
     - 51.90 mW
     - 51.91 mW
   * - Wire length
     - 163,518 µm
     - 163,771 µm

The thinnest hold at FF is now the endpoint that the change left out, at
+3.1 ps. The layers that changed are M1 to M7 and the vias between them,
where the 43 nets were routed again; the base layers, V7 to M9, the cells and
their places are those of the release.

The project's own checks of ``make meco`` then passed on the change's
layout::

    PASS: floorplan, spare-cell and scan targets met
    scan_shift: PASS, 8 chains shifted in 47 s
    Clock check passed                  (slow, typical and fast; insertion 229.6 to 289.2 ps and skew 59.6 ps at SS,
                                         clock-pin slew 56.3 ps at TT)
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    check_views: PASS

The floorplan check also reports, without judging it, the reach from each
cell to a spare that is still free: after the change it is 29.29 µm at
worst, and 1,921 of 36,128 cells lie more than 15 µm from a free spare of
every kind, since the change used both buffers of several clusters in
``g_group[1]`` and beside luma bank 0. ``runs/signoff.csv`` takes this run's
``cabourg_cre_meco`` rows.

Earlier trial on release-1.4b
-----------------------------

The first meco-2 ran on the database of release-1.4b (commit 379ae26), the
first release run of this plan, whose port skew at SS failed by 0.1 ps on
three output registers of the select unit. It fed the BUFx6f of spare
cluster c78 from the root net of the select unit's output branch and moved
the clock pins of ``u_select.result_fields[77]``, ``[68]``, ``[51]`` and
``[150]`` to it, with those cells named as an exception in the frozen
table. The port skew passed (41.95 ps), the base layers were the same and
the own checks passed, but hold at FF failed by 3.0 ps on the scan link from
``[150]``, which the change clocked earlier, to ``[73]``, which stayed on the
late leaf::

    FAIL  slack        34 of 36 items passed, 508 s
            fail hold/func/FF: -0.002985 ns (at least 0), u_select.result_fields[150]$_DFF_P_/QN to
                 u_select.result_fields[73]$_SDFF_PN1_/SI; 2 of 10673 endpoints miss, by 0.003424 ns in all
    SIGNOFF FAIL cabourg_cre_meco (not signed off): 28 passed; failed: slack; not applicable: antenna,
                 rebuilt, levels, faults, record

Release 1.4 was rebuilt as release-1.4e with the balance mended, which closes
that port skew in the flow, so the trial was not repeated on release-1.4b.
Its change file and frozen exception stand in the history at commit
e7e71fb.
