gates-1: first layout with the SRAM port gates
==============================================

gates-1 ran the flow of release 1.1 on the RTL with a clock gate on each SRAM
port (commit 8ec0fb1), with the gates sized to ICGx8DC in the scan stage and
hung on the SRAM clock steps in the tree stage (commit 07f5f1c), and the
outline sized with release-1.1's growth of 1.197 (commit 0bc3d88). It ran
in a clone of the repository at 8 threads, from synthesis to GDS, without
the floorplan change of grt-D. It was not a clean checkout of one commit, so
it is a trial and not a release.

Synthesis
---------

The port gates add ten ICGx1 to the netlist, and the mapping of the rest moved
too: 31,842 cells of 4,191.1 µm² (release-1.1: 31,664 cells of 4,180.1 µm²),
with 17.0% SLVT against 15.4%. Its first floorplan, with hold-1's growth of
1.203, widened the die by one step (102.870 x 133.731 µm, 13,757 µm²), so it
was stopped and sized again with 1.197, which gave release-1.1's outline.

Clock tree
----------

The first tree of gates-1 read 79.6 ps of skew at the tree stage, against
47.2 ps in release-1.1::

    Insertion delay: min 243.3 ps, max 322.9 ps, mean 289.2 ps (limit 350.0 ps)
    Skew: 79.6 ps (limit 80.0 ps)

One register set the minimum. The tree builder had hung
``u_select.stage_valid[3]`` on a level-2 net beside eight leaf buffers, so it
was clocked at 243.3 ps, 24 ps before the next register. The tree stage now
moves every register that hangs on a net that also drives tree buffers to the
nearest leaf net below it (commit 218737f). It moved that one register, and
the tree read 51.0 ps::

    Moved u_select.stage_valid\[3\]$_SDFF_PN0_/CLK from clknet_2_0_0_clk_regs to the leaf net clknet_leaf_27_clk_regs
    Insertion delay: min 260.7 ps, max 311.7 ps, mean 288.5 ps (limit 350.0 ps)
    Skew: 51.0 ps (limit 80.0 ps)

With the gates' 36 ps at SS in their clock paths, the SRAM steps ended one
level higher than in release-1.1 for most macros, from the trunk's delay
buffers (``delaynet_20_clk`` and ``delaynet_21_clk``) through one or two
delay buffers, and the SRAM clock pins read 262.7 to 308.0 ps at the tree.
The worst clock-pin slew at SS was 34.3 ps, at the depth line's ``rclk``.

A first start of the register move also took data nets, because it did not
check the net type or the pin. It moved ten ``lambda_bin`` D pins and was
stopped in the same stage. The move now takes only clock nets and ``CLK``
pins.

Repair, routing and ECO
-----------------------

Hold repair after the tree inserted 1,060 hold cells (release-1.1: 1,119)
and 114 more at global route. Global routing had no overflow. Setup at SS
read -14.9 ps after the repair of the tree stage and -38.8 ps after the repair
at global route (release-1.1: -4.0 and -15.6 ps). The worst paths run from the
``product`` registers of the lanes' MUL2 stage to their ``rate_cost``
registers.

The platform bars every scan flop, so these repairs could not speed a
launching flop. An openroad session on gates-1's repaired placement
(``4_2_repair.odb``) ran the setup repair again with the three Vt flavours of
SDFHx1 freed. It resized 45 cells, 34 of them flops, and took setup at SS
from -14.9 to +0.3 ps with hold at FF at +2.9 ps, so the setup repair of
both stages now frees them (commit 774b693).

Detailed routing reached 0 violations in its fifth iteration (2,065 s),
where release-1.1 needed 49 iterations (3,042 s)::

    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The ECO read -12.6 ps of setup at SS on the routed layout. Its ten setup
passes each still found a late path and sped one flop of it, and they ended
at -1.1 ps. The stage's endpoints have dozens of launching ``product`` flops,
and a pass speeds one cell of each late path, so the ECO now takes up to 40
passes (commit d213964). Run again on the same routed database, it settled
in its 16th pass::

    Setup pass 15: 1 late paths, 1 cells swapped
    Setup pass 16: 0 late paths, 0 cells swapped

    ==== Slack after the ECO
    Corner slow     setup     3.2 ps   hold    19.6 ps
    Corner typical  setup   104.2 ps   hold    11.5 ps
    Corner fast     setup   154.5 ps   hold     3.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - gates-1
   * - Synthesized cells, area, SLVT
     - 31,664, 4,180.1 µm², 15.4%
     - 31,842, 4,191.1 µm², 17.0%
   * - Skew at the tree stage
     - 47.2 ps
     - 79.6 ps, then 51.0 ps with the register moved
   * - Setup at SS after the tree's repair and at global route
     - -4.0 ps, -15.6 ps
     - -14.9 ps, -38.8 ps
   * - Hold cells after the tree's repair
     - 1,119
     - 1,060
   * - Detailed-route iterations to 0 violations
     - 49 (3,042 s)
     - 5 (2,065 s)
   * - Setup and hold at SS after the ECO
     - +5.9 ps, +20.2 ps
     - -1.1 ps with 10 passes, +3.2 ps with 40; +19.6 ps
   * - Hold at FF after the ECO
     - +2.2 ps
     - +3.3 ps

gates-1 was not signed off as a whole. Its layout gave the first measured
power of the port gates (below).

Power
-----

``signoff run signoff/cabourg_cre.toml --only power`` on the final database
of gates-1 (the ECO with ten passes) read 53.89 mW at TT on the sustained
workload, against 65.19 mW for release-1.1 and a prediction of about
53.8 mW. ``make power-causes`` on that run::

    class                                cells  internal switching  leakage    total
    SRAM clock pins                          6    20.535     0.000    0.000   20.535
    registers                             5113     6.576     0.848    0.014    7.438
    clock buffers                          483     3.288     2.395    0.003    5.686
    logic                                24709     2.299     2.070    0.060    4.429
    added cells                           3011     0.563     1.404    0.011    1.978
    SRAM data pins and leakage               6     0.017     0.143    0.773    0.934
    hold cells                            1174     0.101     0.100    0.000    0.202
    clock gates                             35     0.065     0.124    0.000    0.189
    SRAM power of the specification                                           12.500
    total                                                                     53.890

The SRAM clock pins fell by 11.413 mW, exactly the predicted saving, since a
gated pin toggles in the cycles whose enable is high and in no others. The
ten ICGx8DC gates add 0.131 mW, and the rest of the block moved by less than
0.1 mW in each class.
