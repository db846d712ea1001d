release-1.2: SRAM port gates, 53.9 mW
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -v"`` ran on a fresh clone
of commit 774b693 (RTL of 8ec0fb1) with an empty build area, from synthesis
through the ECO stage to GDS, then the whole sign-off, the project's own
checks, the views, the hold cells by cause and the power by cause. It took
100 minutes on 8 threads, 33 of them in detailed routing, which reached
0 violations in its 7th iteration. Another run of the flow shared the
machine for most of that time. The sign-off command read the final layout
and wrote ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  power        3 of 3 items passed, 472 s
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

    ok   final utilization from 52.5 under 53.5%: 52.69% (4998 um2 cells, 1685 um2 macros, 12684 um2 core)
    PASS: floorplan and scan targets met
    scan_shift: PASS, 8 chains shifted in 76 s
    Clock check passed                  (slow, typical and fast)
    PASS SLVT share 15.0% is within 25.0%
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    xcheck: PASS in 23 s                (final netlist)
    check_views: PASS
    hold_causes: 1121 buffers, 1121 path reports
    power_causes: PASS, total 53.86 mW, at most 58.60 mW
    depth_hold: PASS in 8 s

The tests of the project's own checks that this release touched were run
on the same build: ``scripts/test_power_causes.sh`` saw the power split fail
a limit of 1 mW and a power table cut in a row, and
``scripts/test_clock_check.sh`` saw the clock check fail an insertion limit
of 1 ps on the database of the tree stage.

The function and the latency are those of release 1.1. The bench and the
vectors are the locked ones, unchanged, and the bench, coverage, mutants,
equivalence and both netlist simulations pass on the RTL with the port
gates.

What changed
------------

runs/power-causes.rst splits release-1.1's 65.2 mW by cause. Half of it,
32.0 mW, went to the ten SRAM clock pins, which the SRAM views charge at
every edge whether the port is used or not. Each SRAM port now has a clock
gate of its own, enabled by that port's access, sized to ICGx8DC by the
flow, placed at its clock pin and hung on that SRAM's clock steps. The other
changes of this release come from the runs on the way: the node pins by
slice and the read-port keep-outs (grt-D), the register move off upper tree
nets and the 40 ECO setup passes (gates-1), and the flop Vt swaps in setup
repair (release-1.2b, below). The outline is sized from release-1.1's growth
of 1.197 and stays at 102.600 x 133.380 µm.

Power by cause, from ``make power-causes`` on this run::

    class                                cells  internal switching  leakage    total
    SRAM clock pins                          6    20.535     0.000    0.000   20.535
    registers                             5113     6.647     0.842    0.022    7.510
    clock buffers                          498     3.352     2.399    0.003    5.754
    logic                                24709     2.288     2.059    0.056    4.403
    added cells                           2601     0.474     1.347    0.009    1.830
    SRAM data pins and leakage               6     0.017     0.144    0.773    0.935
    hold cells                            1121     0.103     0.096    0.000    0.200
    clock gates                             35     0.065     0.123    0.000    0.188
    SRAM power of the specification                                           12.500
    total                                                                     53.855

.. list-table:: SRAM ports, release 1.1 against release 1.2 (mW at TT)
   :header-rows: 1

   * - Port
     - Cycles accessed, 1.1 and 1.2
     - Clock pin, 1.1
     - Clock pin, 1.2
     - Predicted saving
     - Measured saving
   * - Depth line, read
     - 6.42%
     - 3.195
     - 0.205
     - 2.990
     - 2.990
   * - Depth line, write
     - 0.01%
     - 3.195
     - 0.000
     - 3.194
     - 3.194
   * - Luma bank 0
     - 25.17%
     - 3.195
     - 0.804
     - 2.391
     - 2.391
   * - Luma bank 1
     - 25.17%
     - 3.195
     - 0.804
     - 2.391
     - 2.391
   * - Node buffer, each of six ports
     - 97.67%
     - 3.195
     - 3.120
     - 0.075
     - 0.075
   * - All ten pins
     -
     - 31.948
     - 20.535
     - 11.413
     - 11.413

.. list-table:: Power by class (mW at TT, sustained workload)
   :header-rows: 1

   * - Class
     - release-1.1
     - release-1.2
   * - SRAM clock pins
     - 31.948
     - 20.535
   * - SRAM power of the specification
     - 12.500
     - 12.500
   * - Registers
     - 7.451
     - 7.510
   * - Clock buffers
     - 5.789
     - 5.754
   * - Logic
     - 4.369
     - 4.403
   * - Cells added by the flow
     - 1.922
     - 1.830
   * - SRAM data pins and leakage
     - 0.940
     - 0.935
   * - Hold cells
     - 0.208
     - 0.200
   * - Clock gates
     - 0.058
     - 0.188
   * - Total
     - 65.185
     - 53.855

The measured saving of each port equals the prediction, because a gated pin
toggles in exactly the cycles whose enable is high. The ten gates add
0.13 mW, and the 341 flops that setup repair made SLVT add about 0.06 mW to
the registers. The lanes' idle pass and the clock buffers were left as they
were (runs/power-causes.rst, *Reading*).

Each SRAM's gates were hung on a level of the register tree that gave its
inputs most of their hold while its clock pins stayed within 50 ps of the
latest register at the tree. With the gates' 36 ps at SS in the path, most
SRAMs now hang on the trunk's delay buffers::

    Clocked u_depth_line.u_sram.u_macro from delaynet_18_clk through 2 delay buffers
    Clocked u_luma_map.g_bank\[0\].u_sram.u_macro from clk_regs through 2 delay buffers
    Clocked u_luma_map.g_bank\[1\].u_sram.u_macro from clknet_0_clk_regs through 1 delay buffers
    Clocked u_node_buffer.g_sram\[0\].u_sram.u_macro from delaynet_19_clk through 2 delay buffers
    Clocked u_node_buffer.g_sram\[1\].u_sram.u_macro from delaynet_18_clk through 2 delay buffers
    Clocked u_node_buffer.g_sram\[2\].u_sram.u_macro from delaynet_18_clk through 2 delay buffers

The hold cells of this run by cause, from ``make hold-causes``::

    path           cause                                                        buffers     um2  offset    OCV   hold    own   need
    -------------------------------------------------------------------------------------------------------------------------------
    input port     port budget of 0 ps                                              392    40.0    22.0    8.9   -0.3   17.6   20.9
    function path  flow margin only (5 ps)                                          238    24.3    13.6    7.5    5.4   38.0   -3.6
    SRAM input     SRAM hold time                                                   220    22.5    -7.0   11.7   50.0   52.6   10.0
    function path  clock offset, gated branch against gated branch                  148    15.1    19.1    7.9    5.4   37.1    3.3
    scan link      flow margin only (5 ps)                                           71     7.2    13.8   -1.1    5.8   30.7   -4.3
    SRAM input     flow margin only (5 ps)                                           24     2.4    -2.7    5.1   50.0   62.0   -1.7
    scan link      clock offset, gated branch against gated branch                    9     0.9    18.1    6.6    5.0   29.9    7.8
    scan link      clock offset, leaf against leaf in one gated branch                8     0.8    20.0   -4.7    6.4   28.6    1.0
    scan link      clock offset, leaf against leaf                                    4     0.4    22.1    0.5    6.5   31.7    5.4
    function path  OCV on the divergent clock paths                                   3     0.3    14.0   14.6    6.3   40.6    2.4
    function path  clock offset, gated branch against free registers                  1     0.1    17.7   14.8    5.6   45.2    0.8
    input port     flow margin only (5 ps)                                            1     0.1    26.3    9.1    6.0   52.2   -2.8
    scan link      OCV on the divergent clock paths                                   1     0.1    13.9   14.0    7.9   34.3    9.5
    scan link      clock offset, gated branch against free registers                  1     0.1    18.6   14.3    5.3   31.7   14.4
    -------------------------------------------------------------------------------------------------------------------------------
    total                                                                          1121   114.4

No hold cell sits on a gate's enable, and the SRAM inputs hold 244 cells
(24.9 µm²) against 219 (22.3 µm²) in release 1.1. In all, hold repair takes
1,121 cells (114.4 µm²), 73 fewer than release 1.1.

Routing margin
--------------

grt-D read the crowding of release-1.1 at the node buffer's east face: the
192 node pins stood in 18.5 µm opposite ``g_sram[1]``, and their wires, port
buffers and hold cells filled the strip beside that macro's read-data pins.
This release puts each 64-bit slice opposite the register file that it
writes and holds the strip beside each read port to 30% during global
placement. Its demand map::

    congestion_map: 99th percentile 62% of the tracks
    congestion_map: worst gcell 105%, 4 gcells above 90%, 1 above 100%

against a worst gcell of 125% with 38 above 90% and 12 above 100% in
release-1.1. Detailed routing reached 0 violations in 7 iterations
(1,975 s), where release-1.1 needed 49 (3,042 s)::

    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The trial gates-1, without the floorplan change, reached 0 in 5 iterations,
so the count varies between layouts by more than this change can be shown
to move it. What the change does show is the demand map.

Lane groups
-----------

``g_group[1]`` is again placed in two parts, one north of the centre and one
between and below the macro columns. Its nets to and from ``u_context``,
``u_param`` and ``u_select`` add up to about 5.7 mm of half-perimeter wire,
whose drivers switch 0.25 mW in this run (0.13 mW into the group, lambda and
the context costs among them, and 0.12 mW of lane results out of it). A
region for each lane group would shorten part of that wire, so it could save
a part of 0.25 mW, under 0.5% of the total, while it would fix where the
placer may put 17,500 cells. No region was made.

Worst paths
-----------

The sign-off command read::

    pass setup/func/SS: 0.002315 ns (at least 0), g_group[1].g_lane[1].u_lane.product[5]$_DFF_P_/QN to
         g_group[1].g_lane[1].u_lane.rate_cost[16]$_DFF_P_/D
    pass hold/func/FF: 0.002147 ns (at least 0), u_luma_map.port_data[13]$_DFF_P_/QN to
         u_luma_map.g_bank[0].u_sram.u_macro/wd_in[13]
    pass hold/func/SS: 0.0196 ns (at least 0), u_context.header_distortion[85]$_DFF_P_/QN to
         u_context.neighbour_distortion[85]$_DFF_P_/D
    pass setup/shift/SS: 5.5641 ns (at least 0), node_valid to u_issue.node_ready$_SDFF_PN0_/D
    pass slew/func/SS: 0 pins over; worst _52483_/A 0.3179 ns (at most 0.32)

The worst setup path runs from a lane's product register to its rate
register, the path that release-1.2b and gates-1 also ended on. Setup repair
made 341 scan flops SLVT, most of them product and rate registers of the
lanes, and the ECO two more (from -3.2 ps at SS before the ECO). The
thinnest hold path at FF runs from a luma port register to a luma bank's
write data, as in release 1.1. The worst slew at SS is on a clone of
``u_select.bin_pass[1]`` that drives 26 loads, 2.1 ps under the limit.

The stage table of the views, at SS with the final SPEF and the
function-mode SDC::

    stage endpoints   slack (ps)  used (ps)   used %  verdict
    RD           21        250.0      591.7     70.3  ok
    HDR         161         76.4      765.3     90.9  ok
    NBR         383         42.4      799.3     95.0  ok
    CTX         511         23.1      818.6     97.3  ok
    BIN         456         13.4      828.3     98.4  ok
    MUL1        856         10.5      831.2     98.8  ok
    MUL2        336          2.3      839.4     99.7  ok
    COST        208         22.1      819.6     97.4  ok
    MIN          56          8.1      833.6     99.0  ok
    RES         186         21.8      819.9     97.4  ok

The floorplan picture (``runs/img/floorplan.png``), the routed plot
(``runs/img/routed.png``) and the demand map of the global routes
(``runs/img/congestion.png``) are those of this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
   * - Power at TT, sustained workload
     - 65.2 mW
     - 53.9 mW
   * - Die
     - 102.600 x 133.380 µm, 13,685 µm²
     - 102.600 x 133.380 µm, 13,685 µm²
   * - Utilization, routed
     - 52.74%
     - 52.69%
   * - Cell area (sign-off, taps left out)
     - 4,932.6 µm²
     - 4,926.8 µm²
   * - Synthesized cells, placed cells
     - 31,664, 34,143
     - 31,842, 34,077
   * - Hold cells
     - 1,194 HB4xp67 (121.9 µm²)
     - 1,121 HB4xp67 (114.4 µm²)
   * - of them on input ports
     - 367 (37.5 µm²)
     - 393 (40.1 µm²)
   * - on function paths
     - 512 (52.3 µm²)
     - 390 (39.8 µm²)
   * - on SRAM inputs
     - 219 (22.3 µm²)
     - 244 (24.9 µm²)
   * - on scan links
     - 96 (9.7 µm²)
     - 94 (9.5 µm²)
   * - on gate enables
     -
     - 0
   * - Setup at SS, TT, FF
     - +5.9, +139.6, +210.2 ps
     - +2.3, +144.3, +211.8 ps
   * - Hold at SS, TT, FF
     - +20.2, +9.0, +2.4 ps
     - +19.6, +11.6, +2.1 ps
   * - ECO swaps
     - 7 (hold)
     - 3 (1 hold, 2 setup)
   * - SLVT flops
     - 0
     - 343
   * - Stage table
     - RD 70.3%, HDR to RES 90.3% to 99.3%
     - RD 70.3%, HDR to RES 90.9% to 99.7%
   * - Clock insertion at SS (clock check)
     - 255.2 to 307.9 ps
     - 253.9 to 316.2 ps
   * - SRAM clock pins at SS (clock check)
     - 255.2 to 281.7 ps
     - 253.9 to 294.4 ps
   * - Clock skew at SS (sign-off, clock check)
     - 43.0 ps, 52.8 ps
     - 53.9 ps, 62.3 ps
   * - Clock-pin slew at TT (sign-off)
     - 28.8 ps
     - 26.6 ps
   * - Static drop, VDD
     - 1.31% (9.15 mV)
     - 1.28% (8.98 mV)
   * - Worst gcell at global route, gcells above 90%
     - 125%, 38
     - 105%, 4
   * - Detailed-route iterations to 0 violations
     - 49 (3,042 s)
     - 7 (1,975 s)
   * - Wire length (sign-off)
     - 163,737 µm
     - 161,326 µm
   * - SLVT share
     - 12.8%
     - 15.0%

Every power figure comes from the sign-off command on the same workload
(``test=workload``, seed 1, function mode, TT). The skew rose by about 10 ps
at both the clock check and sign-off, with the SRAM gates' pins among the
sinks; it stays 18 ps under the limit at the clock check.

Runs on the way
---------------

release-1.2a, a clean start of commit e205c10, was stopped in detailed
routing once gates-1 had shown that the ECO's ten setup passes fall short.
Its stages up to routing were those of release-1.2b, which read -46.0 ps of
setup at SS at global route.

release-1.2b, a clean ``make signoff`` of commit d213964 (the 40 ECO setup
passes, no flop swaps in setup repair), routed in 7 iterations and closed
setup at SS at +2.1 ps after 19 ECO passes, from -15.9 ps. It failed one
check of the sign-off command and was stopped during the project's own
checks::

    FAIL  electrical   11 of 13 items passed, 132 s
            fail slew/func/SS: 27 pins over; worst _52483_/A 0.3273 ns (at most 0.32), _52353_/A 0.3273 ns (at most 0.32)
    SIGNOFF FAIL cabourg_cre (not signed off): 27 passed; failed: electrical; ...

The worst pins are loads of one net, the output of the clone
``u_select.bin_pass[1]$_SDFF_PP0__clone2``, an LVT scan flop that drives 26
loads over 31 x 27 µm. Its power read 53.86 mW, as release-1.2's. Its setup at global
route was 16 ps worse than release-1.2's (-46.0 against -30.2 ps), because
setup repair could not speed a scan flop. In release-1.2 the same clone net
reads 317.9 ps. No change was made for that net, so it stays listed as open
in the README.

Not run or not judged here: the mutants' two survivors stay in the
command's count (mutants-1), and the power and drop rest on the SRAMs'
typical-only views.
