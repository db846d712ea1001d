release-1.3: spare cells, slew margin and the metal-only ECO stage
=================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -v"`` ran on a fresh clone
of commit 1f9f405 (RTL of 8ec0fb1, unchanged since release 1.2) with an empty
build area, from synthesis to GDS, then the whole sign-off, the project's
own checks, the views, the hold cells by cause and the power by cause. It
took 89 minutes on 8 threads beside other runs, 29 of them in detailed
routing, which reached 0 violations in 7 iterations. The sign-off command
read the final layout and wrote ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 105 s
            pass slew/func/SS: 0 pins over; worst u_select.bin_pass[0]$_SDFF_PP0__clone6/SI 0.2597 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 107 s
            pass setup/func/SS: 0.003832 ns (at least 0), g_group[1].g_lane[1].u_lane.product[25]$_DFF_P_/QN to
                 g_group[1].g_lane[1].u_lane.rate_cost[14]$_DFF_P_/D
            pass hold/func/FF: 0.002116 ns (at least 0), g_group[1].g_lane[0].u_lane.distortion_multiply_1[18]$_DFF_P_/QN
                 to g_group[1].g_lane[0].u_lane.distortion_multiply_2[18]$_DFF_P_/D
    PASS  routing      5 of 5 items passed, 405 s
    PASS  power        3 of 3 items passed, 447 s
    PASS  goals        3 of 3 items passed, 0 s
            pass die_area_um2: 13902 (at most 14300)
    SIGNOFF PASS cabourg_cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same target all passed, and
``signoff/pending`` is empty::

    ok   final utilization from 52.5 under 53.5%: 52.80% (5110 um2 cells, 1685 um2 macros, 12869 um2 core)
    ok   spare cells take 1.5 to 3.0% of the standard-cell area: 135.1 um2 in 984 cells, 2.64% of 5109.6 um2
    ok   every standard cell within 15 um of a cluster of every kind: worst 13.53 um, 0 of 36309 cells farther
    ok   no stage changed, moved or removed a spare: 984 spares as in .../results/3_4_dplace.odb
    ok   the spare flops are the only scan flops outside the chains: 5120 of 5202 on chains, 82 spares outside
    PASS: floorplan, spare-cell and scan targets met
    scan_shift: PASS, 8 chains shifted in 54 s
    Clock check passed                  (slow, typical and fast)
    PASS SLVT share 14.3% is within 25.0%
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    xcheck: PASS in 18 s                (final netlist)
    check_views: PASS
    hold_causes: 872 buffers, 872 path reports
    power_causes: PASS, total 53.76 mW, at most 58.60 mW
    left_column: PASS in 60 s
    depth_hold: PASS in 10 s

``signoff run signoff/cabourg_cre.toml --release -v`` on the same build then
judged the record against that file::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cabourg_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The function and the latency are those of release 1.2. The bench and the
vectors are the locked ones, unchanged.

Before and after
----------------

.. list-table:: Release 1.2 against release 1.3 (sign-off figures unless a check is named)
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - Die
     - 102.600 x 133.380 µm, 13,685 µm²
     - 103.410 x 134.433 µm, 13,902 µm²
   * - Utilization, routed (floorplan check)
     - 52.69%
     - 52.80%
   * - Standard-cell area, routed (fill and decap left out)
     - 4,998 µm²
     - 5,110 µm²
   * - Spare cells
     - none
     - 82 clusters, 984 cells, 135.1 µm² (2.64%)
   * - Placed cells
     - 34,077
     - 34,822
   * - Setup at SS, TT, FF (func)
     - +2.3, +144.3, +211.8 ps
     - +3.8, +139.9, +205.9 ps
   * - Hold at SS, TT, FF (func)
     - +19.6, +11.6, +2.1 ps
     - +13.1, +8.6, +2.1 ps
   * - Setup in shift mode at SS
     - +5.56 ns
     - +5.56 ns
   * - Worst data slew at SS
     - 317.9 ps (a clone of ``bin_pass[1]``, 26 loads)
     - 259.7 ps (a clone of ``bin_pass[0]``, 21 loads)
   * - Stage table, RD and HDR to RES
     - 70.3%, 90.9% to 99.7%
     - 70.2%, 94.4% to 99.5%
   * - Clock insertion at SS (clock check)
     - 253.9 to 316.2 ps
     - 252.2 to 321.2 ps
   * - Skew at SS, clock check and sign-off
     - 62.3 ps, 53.9 ps
     - 69.1 ps, 64.8 ps
   * - Clock-pin slew at TT, clock check and sign-off
     - 26.8 ps, 26.6 ps
     - 35.8 ps, 35.8 ps
   * - Static drop on VDD
     - 1.28% (8.98 mV)
     - 1.28% (8.95 mV)
   * - Power at TT, sustained workload
     - 53.86 mW
     - 53.76 mW, of which the spares 0.001 mW
   * - Hold cells (``make hold-causes``)
     - 1,121, 114.4 µm²
     - 872, 89.0 µm²
   * - SLVT share (``make vt-mix``)
     - 15.0%
     - 14.3%
   * - Detailed routing
     - 0 violations in 7 iterations, 1,975 s
     - 0 violations in 7 iterations, 1,734 s
   * - Global-route demand (``make congestion-map``)
     - worst gcell 105%, 4 above 90%
     - worst gcell 98%, 5 above 90%, none above 100%

Spare cells
-----------

The detailed-placement stage places the clusters after scan stitching
(*Cabourg-CRE specification*, section *Spare cells*). In this run 49 came
from the dense pattern, 9 from the sparse one and 24 from the coverage pass,
which adds a cluster wherever a free place of the core is beyond the sparse
reach of 11.34 µm, mostly along the core's edges and beside the macros.
Each holds one INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, AO22x1,
BUFx2, BUFx6f, SDFHx1 and ICGx2 in LVT and a TIELOx1, 82 of each. The
floorplan picture draws them in cyan. They take 135.1 µm², 2.64% of the
routed standard-cell area, against the 125.4 µm² that the outline reserves
(2.5% of the expected cell area), so the routed utilization rose from
52.69% to 52.80%. The die grew by one step of 0.27 µm in width, to
13,902 µm², within the 14,300 µm² of the specification.

Their power is leakage alone, 1 µW at TT. Every spare kept its cell, place
and orientation from the placed database to the final one, and every input
stayed on its cluster's tie cell.

Slew at its cause
-----------------

The clone of ``u_select.bin_pass[1]`` that read 317.9 ps at SS in release 1.2
was one of eight copies made by halving the register's 202 loads until each
group was under the limit of 48. Halving overshoots, so every copy drove
25 or 26 loads. Each copy is an SDFHx1, the weakest scan flop, placed at the
centre of its loads, and the loads of that copy spread over 31 x 27 µm.
Repair after the tree saw these nets with placement estimates and left
them, since none was over the limit. Measured on release 1.2's databases::

    net                                         loads  estimate at placement  routed (sign-off)
    u_select.bin_pass[1]$_SDFF_PP0__clone2_qn      26                300.95 ps          317.9 ps
    u_select.bin_pass[0]$_SDFF_PP0__clone0_qn      26                296.64 ps          294.5 ps
    u_select.bin_pass[0]$_SDFF_PP0__clone2_qn      26                294.89 ps          293.7 ps
    u_select.bin_pass[0]$_SDFF_PP0__clone11_qn     25                293.05 ps          297.7 ps
    u_select.bin_pass[0]$_SDFF_PP0__clone7_qn      25                288.57 ps          289.6 ps
    _07799_ (NAND2x1)                               8                281.20 ps          284.9 ps
    _06510_ (AND2x2)                               16                265.94 ps          271.6 ps

Five clone nets were above 288 ps once routed, and two other nets, a NAND2x1
and an AND2x2 with long loads, were within 4% of it. Those are the nets of
the same kind: the repair left every net whose estimate was under 320 ps
alone, and the routed wire added up to 6%. The cloning now cuts the loads
into as many equal groups as a limit of 20 loads needs
(``CLONE_LOADS``), and the repair of slew and capacitance after the tree
and at global route aims 15% under the limit (``SLEW_MARGIN``, 272 ps).
The registers' table of the views (``make views``) gives::

    register                          instances  fanout before  fanout after, each
    u_select.bin_pass[0]$_SDFF_PP0_          20            397  20 or 21
    u_select.bin_pass[1]$_SDFF_PP0_          11            202  19 or 20

The worst data slew at SS is now 259.7 ps, on a copy of ``bin_pass[0]``
with 21 loads, 28.3 ps under the target of 288 ps.

Worst paths
-----------

The worst setup path at SS is again a lane's product register to its rate
register, at +3.8 ps. Its launch clock comes through the leaf
``clkbuf_leaf_11_g_group[1].clk_multiply_1``, which takes 55.3 ps, against
about 20 ps for the capture leaf, because its parent buffer drives ten leaves
(36.3 fF) with 38.6 ps of slew. The capture register is clocked 38.5 ps before
the launch register, of which 18.1 ps come back as reconvergence::

    0.0553    0.2995 ^ clkbuf_leaf_11_g_group[1].clk_multiply_1/Y (BUFx16f_ASAP7_75t_L)
    0.0026    0.3021 ^ g_group[1].g_lane[1].u_lane.product[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    ...
    0.0008    1.1053 ^ g_group[1].g_lane[1].u_lane.rate_cost[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0181    1.0984   clock reconvergence pessimism
                        0.0038   slack (MET)

In release 1.2 the path closed by 2.3 ps after setup repair had made 341
flops SLVT, most of them on it. It could not gain its margin more cheaply
from the place or the drive of the product and rate registers: the product register's QN
drives four loads (3.0 fF) in 61 ps at SS in SLVT, and the logic after it
is SLVT already. The clock is the cheaper
place. Splitting the overloaded parent of the launch leaf would give the
path about 20 ps, and the product registers' leaf would then match its
neighbours. A delay buffer in front of the rate registers was tried
instead (skew-1 below) and raised the skew over its limit, so the tree was
left as it is.

Hold
----

The hold repair after the tree and at global route now works to a margin
of 3 ps instead of 5 ps, and the routed ECO swapped Vt on the 30 hold paths
that came out short (``Pass 1: 30 short hold paths, 30 cells swapped``).
Hold cells by cause, from ``make hold-causes``::

    path           cause                                                        buffers     um2  offset    OCV   hold    own   need
    -------------------------------------------------------------------------------------------------------------------------------
    input port     port budget of 0 ps                                              323    33.0    25.9    9.1    3.0   18.4   27.6
    SRAM input     SRAM hold time                                                   221    22.6    -4.7   12.1   50.0   51.9   13.5
    function path  flow margin only (3 ps)                                          150    15.3    14.7    6.5    5.4   39.6   -5.0
    function path  clock offset, gated branch against gated branch                  104    10.6    23.2    5.7    5.3   37.8    4.4
    scan link      flow margin only (3 ps)                                           35     3.6    15.7   -1.8    6.0   32.0   -4.2
    ...
    -------------------------------------------------------------------------------------------------------------------------------
    total                                                                           872    89.0

against 1,121 cells (114.4 µm²) in release 1.2. The hold at FF ends at
+2.1 ps as in release 1.2.

Power
-----

Power by cause, from ``make power-causes`` on this run::

    class                                cells  internal switching  leakage    total
    SRAM clock pins                          6    20.535     0.000    0.000   20.535
    registers                             5120     6.657     0.854    0.021    7.532
    clock buffers                          486     3.275     2.395    0.003    5.674
    logic                                24709     2.285     2.050    0.054    4.389
    added cells                           2616     0.474     1.357    0.009    1.840
    SRAM data pins and leakage               6     0.017     0.143    0.773    0.933
    clock gates                             35     0.065     0.125    0.000    0.190
    hold cells                             872     0.085     0.078    0.000    0.163
    spare cells                            984     0.000     0.000    0.001    0.001
    SRAM power of the specification                                           12.500
    total                                                                     53.758

Clock and routing
-----------------

The clock trunk now routes at the default rule (spares-1 below), which
raised the clock-pin slew at TT from 26.8 to 35.8 ps and the skew at SS
from 62.3 to 69.1 ps (clock check), both within their limits of 60 and
80 ps. The demand map of the global route (runs/img/congestion.png, now
with axes, the macros and a legend of demand bins) reads::

    congestion_map: worst gcell 98%, 5 gcells above 90%, 0 above 100%

The picture of the routed clock tree (runs/img/release-1.3-clock-tree.png)
was drawn by ``make clock-tree`` from this run's ``results/6_final.odb`` and
``results/6_final.spef``.

Runs on the way
---------------

probe-1 added one spare cluster (INVx1, NAND2x1, XOR2x2, AO22x1, BUFx6f,
SDFHx1, ICGx2 and a TIELOx1) to release-1.2's final database, with every
input on the tie cell, and ran the sign-off command's logic and timing
checks on it. The first attempt named the tie net like its cell, and the
structure check could not read the netlist::

    ERROR structure    0 of 1 items passed, 12 s
        error run: yosys exited with 1: .../layout/final.v:137048: ERROR: Cannot add cell `\spare_c00_tie_low'
        because a signal with the same name was already created ...

With the net renamed, structure, equivalence, electrical, slack,
constrained and clocks all passed, so a spare flop with a tied clock needs
no entry in the configuration::

    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  constrained  19 of 19 items passed, 595 s
    PASS  clocks       10 of 10 items passed, 595 s

spares-1 ran the flow of commit 44d2b1c (the first pattern, the clone limit
and the slew margin) from the floorplan to sign-off on release-1.2's
synthesized netlist, at 8 threads beside other runs. It placed 78 clusters.
The slew target was met (worst data pin 262.2 ps at SS), the power was
53.85 mW with 0.001 mW in the spares, and the sign-off failed two checks::

    FAIL  slack        35 of 36 items passed, 158 s
        fail setup/func/SS: -0.004094 ns (at least 0), g_group[1].g_lane[1].u_lane.product[24]$_DFF_P_/QN to
             g_group[1].g_lane[1].u_lane.rate_cost[16]$_DFF_P_/D; 2 of 10673 endpoints miss, by 0.005706 ns in all
    FAIL  routing      4 of 5 items passed, 1072 s
        fail rules/Rect_Only/M5: 3 in .../routing/violations.txt: clknet_trunk at 35.430 49.604 um, ...

The routing miss sat on the clock trunk, which ran at twice the width and
spacing, where it passes the gap between the two luma banks on M5. Detailed
routing ended its 64 iterations with those 3 violations. The trunk now
routes at the default rule like the rest of the tree, which added about
12 ps of insertion at the placement estimate and leaves skew and slack
alone, since the trunk is common to every sink.

The setup miss is the path of release 1.2's worst setup path, with every
cell on it SLVT, so the routed ECO had nothing left to swap::

    Setup pass 1: 2 late paths, 2 cells swapped
    Setup pass 2: 2 late paths, 0 cells swapped
    Corner slow     setup    -4.1 ps   hold    17.1 ps

spares-1 also had 1,288 hold cells (131.5 µm², release 1.2: 114.4), and
``make hold-causes`` put the growth on paths that lacked no delay at
sign-off, placed for the 5 ps margin alone::

    function path  flow margin only (5 ps)                                          392    40.0    11.9    7.9    5.4   38.5   -5.2
    input port     port budget of 0 ps                                              364    37.1    22.4    8.7    1.0   18.0   22.1
    SRAM input     SRAM hold time                                                   234    23.9    -1.4   11.0   50.0   52.2   15.5

against 238 such cells in release 1.2, so the hold margin of the repair
after the tree and at global route is now 3 ps, and the routed ECO swaps Vt
on the paths that end up short.

The own checks of spares-1 found three faults of their own with the spares:
the scan trace counted the 78 spare flops as flops on no chain, the
shift-mode timing model set a case value of 1 on their tied SE pins (a
warning, which fails the views), and the floorplan check read only the first
line of a setting that continues over two. All three were mended (commits
0fe3ef7 and 3a7d302) and rerun on spares-1: 8 chains shifted with no
mismatch, and the shift model at SS was written without a warning.

release-1.3a, with a spare reserve of 2.7%, widened the die to
103.680 x 134.784 µm, and the power grid stopped at the floorplan::

    [WARNING PDN-0178] Remaining channel (34.9920, 132.2000) - (51.3120, 132.5790) on M5 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The reserve is 2.5%, which gives the die of spares-1 (103.410 x
134.433 µm), whose grid built.

release-1.3b (commit 3c42bb4) placed 82 clusters and showed the same trunk
violations in detailed routing (6 after 21 iterations), and was stopped once
spares-1 had shown the setup miss.

skew-1 ran the tree stage on release-1.3b's placement with a BUFx4 in front
of each leaf net's rate registers, to clock them after the product
registers. At the placement estimate it read::

    Insertion delay: min 258.4 ps, max 348.5 ps, mean 293.4 ps (limit 350.0 ps)
    Skew: 90.1 ps (limit 80.0 ps)

The buffer adds about 30 ps where some 15 ps would serve, and the skew
limit leaves no room for it, so the change was taken out again (commit
1f9f405). The first run of skew-1 stopped at the scan order on a bracket
that the change left open (``invalid character "]"``), after the 22 delay
buffers had been placed; commit dd7136e closed it. Two starts of the release
run on the commits of that change were stopped during synthesis and
placement and decided nothing.
