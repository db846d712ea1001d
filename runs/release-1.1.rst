release-1.1: smaller outline with the hold cells recovered
==========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -v"`` ran on a fresh clone
of commit d2b39a0 (RTL of 7250e12) with an empty build area, from synthesis
through the ECO stage to GDS, then the whole sign-off, the project's own
checks, the views and the hold-cell count. It took 119 minutes on 8 threads,
51 of them in detailed routing, whose violations fell to 0 only in the 49th
of its 64 iterations. The sign-off command read the final layout and wrote
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 114 s
    PASS  clocks       10 of 10 items passed, 475 s
    SIGNOFF PASS cabourg_cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/cabourg_cre.toml --release -v`` on the same build then
judged the record against that file::

    PASS  goals        3 of 3 items passed, 0 s
            pass bench_ctu_cycles: 16704 (at most 19400)
            pass bench_latency_cycles: 13 (at most 16)
            pass die_area_um2: 13685 (at most 14300)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cabourg_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same target all passed, and
``signoff/pending`` is empty::

    ok   final utilization from 52.5 under 53.5%: 52.74% (5004 um2 cells, 1685 um2 macros, 12684 um2 core)
    PASS: floorplan and scan targets met
    scan_shift: PASS, 8 chains shifted in 92 s
    Clock check passed                  (slow, typical and fast)
    PASS SLVT share 12.8% is within 25.0%
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    xcheck: PASS in 32 s                (final netlist)
    check_views: PASS
    hold_causes: 1194 buffers, 1194 path reports
    depth_hold: PASS in 12 s

The function and the latency are those of release 1.0: the RTL, the bench
and the vectors are unchanged, and the bench, coverage, mutants,
equivalence and both netlist simulations pass as they are.

What changed
------------

runs/hold-causes.rst reads the 6,164 hold buffers of release 1.0 by cause
and describes the fixes. The flow of this release orders the scan chains by
clock branch once the tree is built, clocks each SRAM ahead of the
registers that write it, moves leaf buffers to the centre of their
registers, repairs hold with HB4xp67 delay cells to a 5 ps margin, and sizes
the outline from hold-1's growth of 1.203. Hold repair now takes 1,194
cells, 121.9 µm², 27% of release 1.0's 449.4 µm². The hold cells of this
run by cause, from ``make hold-causes``::

    path           cause                                                        buffers     um2  offset    OCV   hold    own   need
    -------------------------------------------------------------------------------------------------------------------------------
    input port     port budget of 0 ps                                              366    37.4    26.6    8.9    0.5   19.4   24.6
    function path  clock offset, gated branch against gated branch                  281    28.7    28.0    7.0    5.3   37.9   10.5
    function path  flow margin only (5 ps)                                          226    23.1    14.4    6.6    5.3   39.2   -4.9
    SRAM input     SRAM hold time                                                   208    21.2    -6.1   11.9   50.0   53.2   10.6
    scan link      flow margin only (5 ps)                                           62     6.3    15.4   -1.7    5.7   31.4   -4.0
    scan link      clock offset, leaf against leaf                                   13     1.3    24.6   -0.3    6.1   31.3    7.0
    SRAM input     flow margin only (5 ps)                                           11     1.1    -8.4    6.5   50.0   58.3   -2.1
    scan link      clock offset, gated branch against gated branch                   10     1.0    14.4    6.6    4.9   31.8    2.1
    scan link      clock offset, leaf against leaf in one gated branch                8     0.8    24.4   -4.3    6.0   29.5    4.7
    function path  clock offset, gated branch against free registers                  5     0.5    16.8   13.5    5.9   41.6    2.6
    scan link      OCV on the divergent clock paths                                   3     0.3     7.6   14.0    6.3   30.9    5.1
    input port     flow margin only (5 ps)                                            1     0.1    27.7    9.0    6.1   59.0   -8.2
    -------------------------------------------------------------------------------------------------------------------------------
    total                                                                          1194   121.9

Scan links, which held 198 µm² in release 1.0, now hold 9.7 µm², and the
SRAM inputs 22.3 µm² where they held 124.6. The input ports (37.5 µm²) and
the function paths (52.3 µm²) are now the largest classes, as
runs/hold-causes.rst expected, since their fixes were left out.

Each SRAM was fed from a level of the register tree that gave its inputs
most of their hold while it stayed within 50 ps of the latest register at
the tree::

    Clocked u_depth_line.u_sram.u_macro from delaynet_21_clk through 2 delay buffers
    Clocked u_luma_map.g_bank\[0\].u_sram.u_macro from clk_regs through 2 delay buffers
    Clocked u_luma_map.g_bank\[1\].u_sram.u_macro from clknet_2_2_0_clk_regs through 0 delay buffers
    Clocked u_node_buffer.g_sram\[0\].u_sram.u_macro from delaynet_22_clk through 2 delay buffers
    Clocked u_node_buffer.g_sram\[1\].u_sram.u_macro from delaynet_22_clk through 2 delay buffers
    Clocked u_node_buffer.g_sram\[2\].u_sram.u_macro from delaynet_21_clk through 2 delay buffers

The earlier SRAM clock also gives the paths that the SRAMs launch more time:
HDR, which used 97.2% of the period in release 1.0, uses 91.2%. RD, whose
paths end at the SRAMs, uses 70.3% (73.8% in release 1.0). NBR and MUL1 are
now the fullest stages, at 99.3%.

Worst paths
-----------

The sign-off command read::

    pass setup/func/SS: 0.00595 ns (at least 0), g_group[0].g_lane[2].u_lane.rate[9]$_DFF_P_/QN to
         g_group[0].g_lane[2].u_lane.product[63]$_DFF_P_/D
    pass hold/func/FF: 0.002399 ns (at least 0), u_luma_map.port_data[0]$_DFF_P_/QN to
         u_luma_map.g_bank[0].u_sram.u_macro/wd_in[0]
    pass hold/func/SS: 0.020217 ns (at least 0), u_param.lambda[16]$_DFF_P_/QN to
         u_context.neighbour_distortion[136]$_DFF_P_/SI
    pass setup/shift/SS: 5.553 ns (at least 0), node_valid to u_issue.node_ready$_SDFF_PN0_/D

The worst setup path is a MUL1 path inside lane 2 of g_group[0]. The thinnest
hold path at FF runs from a luma port register to the write data of a luma
bank, which the ECO held at its 2 ps margin by making six luma port registers
and one port buffer RVT. Before the ECO the extracted layout read
-1.3 ps of hold at FF and +5.9 ps of setup at SS.

The stage table of the views, at SS with the final SPEF and the
function-mode SDC::

    stage endpoints   slack (ps)  used (ps)   used %  verdict
    RD           21        250.0      591.7     70.3  ok
    HDR         161         73.8      767.9     91.2  ok
    NBR         383          6.1      835.6     99.3  ok
    CTX         511         82.0      759.7     90.3  ok
    BIN         456         16.3      825.4     98.1  ok
    MUL1        856          5.9      835.8     99.3  ok
    MUL2        336         15.2      826.5     98.2  ok
    COST        208         16.8      824.9     98.0  ok
    MIN          56          9.9      831.8     98.8  ok
    RES         186         20.3      821.4     97.6  ok

The floorplan picture (``runs/img/floorplan.png``), the routed plot
(``runs/img/routed.png``) and the demand map of the global routes
(``runs/img/congestion.png``) are those of this run. Global routing reported
no overflow, and detailed routing ended with 0 violations::

    congestion_map: 180 x 234 gcells
    congestion_map: 50th percentile 20% of the tracks
    congestion_map: 90th percentile 44% of the tracks
    congestion_map: 99th percentile 66% of the tracks
    congestion_map: worst gcell 125%, 38 gcells above 90%, 12 above 100%

Before and after
----------------

The clock figures of release 1.0 in this table come from the corrected clock
check (runs/release-1.0.rst, *Correction*), run on its final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Die
     - 104.490 x 135.837 µm, 14,194 µm²
     - 102.600 x 133.380 µm, 13,685 µm²
   * - Utilization, routed
     - 53.21%
     - 52.74%
   * - Cell area (sign-off, taps left out)
     - 5,249.9 µm²
     - 4,932.6 µm²
   * - Placed cells
     - 39,006
     - 34,143
   * - Hold cells
     - 6,164 BUFx2 (449.4 µm²)
     - 1,194 HB4xp67 (121.9 µm²)
   * - of them on scan links
     - 2,720 (198.3 µm²)
     - 96 (9.7 µm²)
   * - on SRAM inputs
     - 1,710 (124.6 µm²)
     - 219 (22.3 µm²)
   * - on input ports
     - 1,025 (74.7 µm²)
     - 367 (37.5 µm²)
   * - on function paths
     - 709 (51.7 µm²)
     - 512 (52.3 µm²)
   * - Setup at SS, TT, FF
     - +2.4, +148.9, +217.3 ps
     - +5.9, +139.6, +210.2 ps
   * - Hold at SS, TT, FF
     - +6.6, +2.3, +2.0 ps
     - +20.2, +9.0, +2.4 ps
   * - ECO swaps
     - 27 (23 hold, 4 setup)
     - 7 (hold)
   * - Stage table
     - RD 73.8%, HDR to RES 95.5% to 99.7%
     - RD 70.3%, HDR to RES 90.3% to 99.3%
   * - Clock insertion at SS (clock check)
     - 277.6 to 344.5 ps
     - 255.2 to 307.9 ps
   * - Clock skew at SS (sign-off, clock check)
     - 54.5 ps, 66.9 ps
     - 43.0 ps, 52.8 ps
   * - Clock-pin slew at TT (sign-off)
     - 35.8 ps
     - 28.8 ps
   * - Static drop, VDD
     - 1.30% (9.07 mV)
     - 1.31% (9.15 mV)
   * - Power at TT, sustained workload
     - 66.3 mW
     - 65.2 mW
   * - Wire length (sign-off)
     - 179,867 µm
     - 163,737 µm
   * - SLVT share
     - 11.5%
     - 12.8%

Both power figures come from the sign-off command on the same workload
(``test=workload``, seed 1, function mode, TT). The SRAMs take 45.4 mW of
each, so the logic, clock and hold cells went from 20.9 to 19.8 mW. The drop
rose by 0.08 mV because the same SRAM current now flows on a smaller grid.

Runs on the way
---------------

Three starts of this release were stopped early. Two were stopped in the
clock-tree stage when a shorter run on the same database found a fault of
the script: the link from a chain's last flop to its port buffer was left
unbuffered (hold-2), and the first version of the leaf move also moved data
buffers that drive only register inputs (312 buffers moved where 47 clock
buffers were meant). The third was stopped when the clock check was found to
time the routed design without the wires' parasitics (below). The one run
in between that went through, release-1.1a, failed two checks.
release-1.1a: the first clean pass
----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -v"`` ran on a clean
checkout of 427c451 with an empty build area. The outline came out at
102.600 x 133.380 µm (13,685 µm²), and the flow closed with 1,170 HB4xp67
hold cells (119.4 µm²), setup +7.2 ps at SS and hold +3.8 ps at FF after an
ECO of three swaps. Every check of the sign-off command passed but one, and
every own check passed but one::

    FAIL  clocks       8 of 10 items passed, 353 s
            fail slew/func/TT: 61.327 ps (at most 60), g_group[1].g_lane[2].u_lane.rate_cost[6]$_DFF_P_/CLK; 7 of 5113 pins over
    SIGNOFF FAIL cabourg_cre (not signed off): 27 passed; failed: clocks; ...
    Skew: 81.5 ps (limit 80.0 ps)
    FAIL skew 81.5 ps is over 80.0 ps

The seven pins hang on one leaf of ``g_group[1].u_gate_multiply_2``. Its
buffer stood where the tree builder had put the tap of its H-tree, 28 µm from
the centre of its 21 registers, and the extracted leaf net had 3.1 kΩ of
wire. Counted by cell origins, the tree of release-1.1a held 49 leaf buffers
more than 10 µm from the centre of their registers, and that of release 1.0
held 59, so this was a matter of where the taps fell. The CTS stage now moves every buffer whose loads are all register clock
pins to the centre of those pins when it stands more than 10 µm away, before
the branches are balanced.

The skew came from the SRAM clocks. The depth-line SRAM was clocked at
157.8 ps, 81.5 ps before the latest register (``g_group[1].u_gate_cost`` at
239.3 ps). At the tree, the flow had kept each SRAM within 72 ps of the
latest register, but once routed the gated branches ended 5 to 29 ps after
the free registers, where the tree had balanced them within 10 ps. The guard
was raised to 20 ps, and to 30 ps once the clock check had been corrected
(below).

Nothing else of release-1.1a was changed for the next pass. Its hold cells by
cause, from ``make hold-causes`` on its final database::

    path           cause                                                        buffers     um2  offset    OCV   hold    own   need
    -------------------------------------------------------------------------------------------------------------------------------
    input port     port budget of 0 ps                                              367    37.5    26.7    9.0    0.6   19.5   24.8
    function path  clock offset, gated branch against gated branch                  316    32.3    26.0    7.0    5.8   38.0    8.8
    function path  flow margin only (5 ps)                                          213    21.7    15.2    6.9    5.5   38.9   -3.3
    SRAM input     flow margin only (5 ps)                                          168    17.1   -26.7   12.0   50.0   53.1   -9.7
    scan link      flow margin only (5 ps)                                           63     6.4    15.7   -1.8    6.2   32.0   -3.8
    scan link      clock offset, leaf against leaf                                   15     1.5    23.6   -0.3    6.1   30.7    6.7
    scan link      clock offset, leaf against leaf in one gated branch               12     1.2    24.4   -5.0    6.0   29.8    3.6
    scan link      clock offset, gated branch against gated branch                   10     1.0    16.5    6.5    5.6   31.9    4.7
    function path  clock offset, gated branch against free registers                  4     0.4    17.2   13.7    6.4   41.0    4.2
    input port     flow margin only (5 ps)                                            1     0.1    24.2    8.9    5.6   58.7  -11.9
    scan link      OCV on the divergent clock paths                                   1     0.1     6.2    7.8    4.5   25.8    0.7
    -------------------------------------------------------------------------------------------------------------------------------
    total                                                                          1170   119.4

The clock check that release-1.1a ran read the routed design without the
wires' parasitics, and so did release-1.0's. With the wires it reads 92.5 ps
of skew on release-1.1a, because its SRAMs stood up to 92.5 ps before the
latest register once routed, where the tree had kept them within 72 ps.
The check now annotates the timer, and the guard is 30 ps, which kept the
SRAMs of release-1.1 within 50 ps at the tree and gave 52.8 ps of skew once
routed.

Not run or not judged here: the mutants' two survivors stay in the
command's count (mutants-1 gives the proof and the argument), and the power
and drop rest on the SRAMs' typical-only views.
