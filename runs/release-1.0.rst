release-1.0: clean make signoff and the release bars
====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -v"`` ran on a fresh clone
of commit e3ce6dd (RTL of 7250e12) with an empty build area, from synthesis
through the ECO stage to GDS, then the whole sign-off, the project's own
checks and the views. It took 82 minutes on 8 threads, 32 of them in
detailed routing and 16 in global routing with its repair, while a second
8-thread run shared the machine for the first half hour. Every stage
repeated route-6, and the ECO stage repeated route-6b. The sign-off command
read the final layout and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 103 s
    SIGNOFF PASS cabourg_cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/cabourg_cre.toml --release -v`` on the same build then
took 9 minutes and judged the record against that file::

    PASS  goals        3 of 3 items passed, 0 s
            pass bench_ctu_cycles: 16704 (at most 19400)
            pass bench_latency_cycles: 13 (at most 16)
            pass die_area_um2: 14194 (at most 14300)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cabourg_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same target all passed, and
``signoff/pending`` is empty::

    ok   final utilization from 52.5 under 53.5%: 53.21% (5323 um2 cells, 1685 um2 macros, 13171 um2 core)
    PASS: floorplan and scan targets met
    scan_shift: PASS, 8 chains shifted in 50 s
    Clock check passed                  (slow, typical and fast)
    PASS SLVT share 11.5% is within 25.0%
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    xcheck: PASS in 19 s                (final netlist)
    check_views: PASS
    depth_hold: PASS in 9 s

Utilization
-----------

clean-1 ended at 54.1% because its outline came from route-1's growth
(1.23), and hold repair then added more than route-1 had. Before choosing a
fix, the cells that clean-1 added after synthesis were read by name and by
what they drive:

.. list-table:: Hold buffers of clean-1 by what they drive
   :header-rows: 1

   * - Loads
     - Buffers
     - Area
   * - Scan inputs only
     - 1,860
     - 135.6 µm²
   * - Logic only
     - 1,830
     - 133.4 µm²
   * - Scan inputs and logic
     - 1,084
     - 79.0 µm²
   * - SRAM write data, addresses and enables
     - 562
     - 41.0 µm²
   * - D pins
     - 399
     - 29.0 µm²

Half of the 5,735 hold buffers sit on scan links, most of them between flops
whose clocks come from different clock gates (route-5 shows one with 52 ps
between the branches). The scan-enable tree, built for the function clock by
the flow SDC, holds 227 buffers (28.2 µm², 0.5% of the cell area), and the
repair made only 16 of them SLVT. It is a fanout tree of 24 loads a buffer,
which shift mode needs as well, so there was little to recover there.
Re-ordering the chains by clock gate could save part of the scan-link
buffers, but it would change the cell area again by an amount that only a
full pass would show. The outline was therefore sized from clean-1's own
growth (1.264), and the band of the check was narrowed to what rounds to 53%
(52.5% to under 53.5%), with a test that grows copies of the placed design to
53.9%, 53.55% and 52.45% and sees each fail. The new outline landed at
53.21%.

The first pass on it (route-5) stopped at global route with GRT-0228 inside
buffer removal, and the second (route-6) missed setup by 7.1 ps on one path,
which a better ranking in the ECO closed (route-6b). Both are recorded.

Worst paths
-----------

Setup at SS, from the ECO stage's report (flow SDC, extracted layout)::

    g_group[0].g_lane[3].u_lane.rate_cost[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1050.8 1048.4    2.4 (MET)
    u_select.slot_split_rate[0][12]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  990.2  986.3    3.8 (MET)

The SE endpoints are timed only by the flow SDC, which leaves ``scan_en``
free at the function clock. Sign-off holds it at 0 in function mode and gives
shift mode 10 ns, where its worst setup slack is 5.57 ns. The sign-off
command read the same worst path::

    pass setup/func/SS: 0.002404 ns (at least 0), g_group[0].g_lane[3].u_lane.product[9]$_DFF_P_/QN to
         g_group[0].g_lane[3].u_lane.rate_cost[15]$_DFF_P_/D
    pass hold/func/FF: 0.002027 ns (at least 0), u_select.slot_split_rate[1][38]$_DFFE_PP_/QN to
         u_select.result_fields[55]$_SDFF_PN1_/SI

The thinnest hold paths are scan links at FF, held at the ECO's 2 ps margin
or above. The worst setup path is the MUL2 path of route-5 and route-6, from
the late branch of ``g_group[0].u_gate_multiply_1`` to the early branch of
``g_group[0].u_gate_multiply_2``. Its four launching flops are SLVT now.

The stage table of the views, at SS with the final SPEF and the
function-mode SDC::

    stage endpoints   slack (ps)  used (ps)   used %  verdict
    RD           21        220.4      621.3     73.8  ok
    HDR         161         23.6      818.1     97.2  ok
    NBR         383         12.3      829.4     98.5  ok
    CTX         511         37.9      803.8     95.5  ok
    BIN         456          8.0      833.7     99.0  ok
    MUL1        856          8.4      833.3     99.0  ok
    MUL2        336          2.4      839.3     99.7  ok
    COST        208         16.2      825.5     98.1  ok
    MIN          56          4.8      836.9     99.4  ok
    RES         186         24.8      816.9     97.1  ok

The floorplan picture (``runs/img/floorplan.png``), the routed plot
(``runs/img/routed.png``) and the demand map of the global routes
(``runs/img/congestion.png``) are those of this run. Global routing reported
no overflow, and detailed routing ended with 0 violations. The demand map
counts route guides per gcell, so it reads high over dense pins and macros::

    congestion_map: 183 x 238 gcells
    congestion_map: 50th percentile 20% of the tracks
    congestion_map: 90th percentile 48% of the tracks
    congestion_map: 99th percentile 89% of the tracks
    congestion_map: worst gcell 142%, 397 gcells above 90%, 196 above 100%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
     - release-1.0
   * - Die
     - 103.410 x 134.433 µm, 13,902 µm²
     - 104.490 x 135.837 µm, 14,194 µm²
   * - Utilization, routed
     - 54.1%
     - 53.21%
   * - Cell area (sign-off, taps left out)
     - 5,210.5 µm²
     - 5,249.9 µm²
   * - Placed cells
     - 38,525
     - 39,006
   * - Hold buffers
     - 5,735 (418.1 µm²)
     - 6,164 (449.4 µm²)
   * - Setup at SS, TT, FF
     - +4.9, +153.5, +220.8 ps
     - +2.4, +148.9, +217.3 ps
   * - Hold at SS, TT, FF
     - +7.5, +3.2, +1.3 ps
     - +6.6, +2.3, +2.0 ps
   * - ECO swaps
     - 39 (hold)
     - 27 (23 hold, 4 setup)
   * - Stage table
     - HDR to RES, 93.7% to 99.4%
     - RD 73.8%, HDR to RES 95.5% to 99.7%
   * - Clock skew at SS (sign-off, clock check)
     - 51.1 ps, 60.4 ps
     - 54.5 ps, 64.0 ps
   * - Static drop, VDD
     - 1.30% (9.11 mV)
     - 1.30% (9.07 mV)
   * - Power at TT, sustained workload
     - 66.0 mW
     - 66.3 mW
   * - SLVT share
     - 10.9%
     - 11.5%

Not run or not judged here: the mutants' two survivors stay in the
command's count (mutants-1 gives the proof and the argument), and the power
and drop rest on the SRAMs' typical-only views.

Correction
----------

The clock check of this record read the routed database without the wires'
parasitics: it extracted them but never annotated the timer, so its
insertion, skew and slew figures above are those of the cells and pins
alone. The check now annotates the timer through a SPEF of its own
extraction. Run again on the final database of release-1.0, it reads
277.6 to 344.5 ps of insertion and 66.9 ps of skew at SS, 171.9 to 229.8 ps
and 57.9 ps at FF, and 35.8 ps of clock-pin slew at TT, the figure that
sign-off reads. Release 1.0 meets its limits on these figures too, with
5.5 ps of insertion to spare at SS.
