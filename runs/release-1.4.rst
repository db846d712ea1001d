release-1.4: the clock tree by design
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -v"`` ran on a fresh clone
of commit ca6181d (RTL of 8ec0fb1, unchanged) with an empty build area (run
release-1.4e), from synthesis to GDS, then the whole sign-off, the project's
own checks, the views, the clock-tree table and picture, the worst setup
paths, the hold cells by cause and the power by cause. It took 98 minutes
on 8 threads beside other runs. Detailed routing took 1,738 s and reached 0
violations in 5 iterations. The sign-off command read the final layout and
wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 173 s
            pass setup/func/SS: 0.010083 ns (at least 0), g_group[0].g_lane[2].u_lane.lambda_bin[2]$_DFF_P_/QN
                 to g_group[0].g_lane[2].u_lane.product[42]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed, 172 s
            pass slew/func/SS: 0 pins over; worst _41816_/A 0.2558 ns (at most 0.32)
    FAIL  clocks       10 of 11 items passed, 489 s
            pass port_skew/func/SS/clk: 0.023428 ns (at most 0.042085), u_select.result_fields[77]$_SDFF_PN1_/CLK
                 at 0.2597, mean 0.2363; 0 of 477 port registers over
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row
                 cabourg_cre:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL cabourg_cre (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

Every item of the design passed. The one failure is the pending row that
release-1.4b's port-skew miss had left in ``signoff/pending``, which the
command fails once its item passes. Commit 018d4e2 removed the row and
changes no input of the flow, and ``signoff run signoff/cabourg_cre.toml
--release`` on the same build gave the verdict under *Release run* below.
The project's own checks in the same target passed::

    ok   final utilization from 52.5 under 53.5%: 52.63% (5022 um2 cells, 1685 um2 macros, 12745 um2 core)
    ok   spare cells take 1.5 to 3.0% of the standard-cell area: 135.1 um2 in 984 cells, 2.69% of 5022.0 um2
    ok   every standard cell within 15 um of a cluster of every kind: worst 14.39 um, 0 of 36128 cells farther
    PASS: floorplan, spare-cell and scan targets met
    scan_shift: PASS, 8 chains shifted in 84 s
    Clock check passed                  (slow, typical and fast)
    PASS SLVT share 13.9% is within 25.0%
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    xcheck: PASS in 27 s
    check_views: PASS
    hold_causes: 681 buffers, 681 path reports
    power_causes: PASS, total 51.90 mW, at most 58.60 mW
    left_column: PASS in 60 s
    depth_hold: PASS in 8 s

The function, the latency, the constraints and the spare cells are those of
release 1.3, and the bench and its vectors are the locked ones. The first
release run of this plan, release-1.4b on commit 379ae26, failed the port
skew at SS by 0.1 ps. Trial t15a below traced that to the gated-branch
balance, and ca6181d mends it.

The tree
--------

The tree follows the plan in the *Cabourg-CRE specification*, section
*Clocking*. The tree builder still builds the H-trees with BUFx16f, and the
tree stage then sizes every buffer but the trunk by its load, splits every
parent of more than eight leaves or 40 fF, gives the node buffer's port
registers leaves of their own one level higher, and balances the gated
branches against the free registers, the port branch 20 ps before them. The
clock-tree table (``make clock-tree``, power from this run) gives by level::

    level  kind                      cells leaves   fanout      max     load      max     slew    power
        1  BUFx16f_ASAP7_75t_L           1      0      2.0        2     20.0     20.0     21.2    0.021
        5  BUFx12f_ASAP7_75t_L          12      0      3.9        8     12.2     21.9     34.3    0.137
        6  BUFx12f_ASAP7_75t_L          54     16      7.7       17     13.0     25.4     35.8    0.606
        7  BUFx12f_ASAP7_75t_L          31      1      3.7       20      7.5     26.5     36.3    0.252
        7  BUFx6f_ASAP7_75t_L          197    195     15.3       20     11.3     18.2     43.2    1.295
        8  BUFx6f_ASAP7_75t_L           90     88      9.1       18      6.8     12.0     29.2    0.433
        9  BUFx6f_ASAP7_75t_L           65     65     16.7       26     11.5     25.8     59.1    0.655
        ...

against release 1.3's 212 BUFx16f at level 8 (2.278 mW) and 154 at level 9
(1.948 mW). No parent drives more than eight leaves. The insertion of each
branch, predicted, estimated at the tree stage and routed, is tabled in the
specification's section *Insertion by branch*. The picture of the routed
tree is runs/img/release-1.4-clock-tree.png, drawn by ``make clock-tree``
from this run's ``results/6_final.odb``.

The balance now settles 21 of the 25 gated branches within 10 ps of their
targets at the tree stage and leaves four 11.1 to 20.1 ps off, where both of
a gate's last two states were farther off (release-1.4b left the
select unit's output branch 43.0 ps late). The skew at the tree stage fell
from 75.4 to 54.6 ps and the latest register from 316.8 to 296.4 ps. The
worst clock-pin slew of the clock check at TT rose from 53.0 to 56.3 ps, on
the clock pin of ``g_group[1].g_lane[2]``'s bin gate, which the balance moved
two levels up onto a longer net. The sign-off command, which judges the
registers' clock pins, reads 50.5 ps.

Before and after
----------------

.. list-table:: Release 1.3 against release 1.4 (sign-off figures unless a check is named)
   :header-rows: 1

   * - Figure
     - release-1.3
     - release-1.4b (not signed off)
     - release-1.4e
   * - Sign-off command
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed, port skew at SS 42.19 ps (at most 42.085)
     - every item passed; the leftover pending row failed (see above)
   * - Die
     - 103.410 x 134.433 µm, 13,902 µm²
     - 102.870 x 133.731 µm, 13,757 µm²
     - 102.870 x 133.731 µm, 13,757 µm²
   * - Utilization, routed (floorplan check)
     - 52.80%
     - 52.73%
     - 52.63%
   * - Placed cells
     - 34,822
     - 34,774
     - 34,653
   * - Setup at SS, TT, FF (func)
     - +3.8, +139.9, +205.9 ps
     - +10.4, +142.7, +208.2 ps
     - +10.1, +148.5, +213.4 ps
   * - Hold at SS, TT, FF (func)
     - +13.1, +8.6, +2.1 ps
     - +7.4, +3.7, +1.4 ps
     - +9.8, +5.4, +2.1 ps
   * - Setup in shift mode at SS
     - +5.56 ns
     - +5.56 ns
     - +5.59 ns
   * - Worst data slew at SS
     - 259.7 ps
     - 261.3 ps
     - 255.8 ps
   * - Stage table, RD and HDR to RES
     - 70.2%, 94.4% to 99.5%
     - 73.8%, 96.0% to 98.8%
     - 77.7%, 89.4% to 98.8%
   * - Clock insertion at SS (clock check)
     - 252.2 to 321.2 ps
     - 236.6 to 309.9 ps
     - 229.6 to 289.1 ps
   * - Skew at SS, clock check and sign-off
     - 69.1 ps, 64.8 ps
     - 73.3 ps, 67.4 ps
     - 59.5 ps, 50.5 ps
   * - Clock-pin slew at TT, clock check and sign-off
     - 35.8 ps, 35.8 ps
     - 53.0 ps, 53.0 ps
     - 56.3 ps, 50.5 ps
   * - Port skew at SS (sign-off, at most 42.085 ps)
     - within the limit
     - 42.19 ps, three output registers over
     - 23.4 ps
   * - Clock buffers by kind (table of ``make clock-tree``)
     - 472 BUFx16f, 14 BUFx4
     - 1 BUFx16f, 131 BUFx12f, 354 BUFx6f, 12 BUFx4
     - 1 BUFx16f, 120 BUFx12f, 354 BUFx6f, 11 BUFx4
   * - Clock-buffer power at TT (``make power-causes``)
     - 5.674 mW
     - 3.914 mW
     - 3.800 mW
   * - Power at TT, sustained workload
     - 53.76 mW
     - 52.03 mW
     - 51.90 mW
   * - Hold cells (``make hold-causes``)
     - 872, 89.0 µm²
     - 802, 81.9 µm²
     - 681, 69.5 µm²
   * - Hold cells on input-port paths
     - 323
     - 309
     - 312
   * - Hold cells on SRAM inputs
     - 224
     - 380
     - 239
   * - SLVT share (``make vt-mix``)
     - 14.3%
     - 14.0%
     - 13.9%
   * - Static drop on VDD
     - 1.28% (8.95 mV)
     - 1.29% (9.01 mV)
     - 1.29% (9.00 mV)
   * - Detailed routing
     - 0 violations in 7 iterations, 1,734 s
     - 0 violations in 5 iterations, 2,148 s
     - 0 violations in 5 iterations, 1,738 s
   * - Global-route demand (``make congestion-map``)
     - worst gcell 98%, 5 above 90%
     - worst gcell 101%, 3 above 90%, 1 above 100%
     - worst gcell 98%, 4 above 90%

The sign-off command counts 477 port registers in release-1.4e and 480 in
release-1.4b. The difference lies in the ends of the scan chains (see *Port
registers* below).

Stage table and routing
-----------------------

The stage table of the views (``make views``, SS, function mode)::

    RD           21        187.4      654.3     77.7  ok
    HDR         161         89.1      752.6     89.4  ok
    NBR         383         24.0      817.7     97.1  ok
    CTX         511         58.0      783.7     93.1  ok
    BIN         456         17.5      824.2     97.9  ok
    MUL1        856         10.1      831.6     98.8  ok
    MUL2        336         23.2      818.5     97.2  ok
    COST        208         11.7      830.0     98.6  ok
    MIN          56         10.2      831.5     98.8  ok
    RES         186         28.1      813.6     96.7  ok

The demand map of the global route (runs/img/congestion.png)::

    congestion_map: worst gcell 98%, 4 gcells above 90%, 0 above 100%

and the detailed router's iterations::

    [INFO DRT-0199]   Number of violations = 7436.
    [INFO DRT-0199]   Number of violations = 872.
    [INFO DRT-0199]   Number of violations = 439.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Worst paths
-----------

Release 1.3's worst setup path launched from a leaf 55.3 ps late behind a
parent of ten leaves. That parent is now split. The ten worst setup paths at
SS, with the late clock arrival at the launching register and the early
arrival at the capturing one, derates included (``make worst-paths``)::

    release-1.3                                                  release-1.4e
      slack  launch capture  path                                   slack  launch capture  path
        3.8   302.1   263.6  g1 l1 product[25] -> rate_cost[14]      10.1   251.8   206.0  g0 l2 lambda_bin[2] -> product[42]
        4.9   302.1   263.3  g1 l1 product[25] -> rate_cost[16]      10.2   264.2   213.8  g1 l1 key[2] -> minimum_key[14]
        6.0   291.6   233.7  g0 l2 lambda_bin[4] -> product[42]      10.4   264.2   212.5  g1 l1 key[2] -> minimum_key[9]
        8.4   273.0   238.7  g0 l1 rate[9] -> product[63]            10.5   264.2   213.9  g1 l1 key[2] -> minimum_key[2]
        8.8   305.4   245.1  g1 l1 key[1] -> minimum_key[7]          10.6   258.1   203.6  g0 l3 lambda_bin[2] -> product[65]
        9.6   277.0   241.9  g0 l1 rate[2] -> product[19]            10.6   250.2   206.1  g0 l2 rate[1] -> product[19]
        9.8   277.0   238.4  g0 l1 rate[5] -> product[41]            11.5   264.2   214.3  g1 l1 key[2] -> minimum_key[11]
       10.9   305.4   245.4  g1 l1 key[1] -> minimum_key[5]          11.5   258.1   206.4  g0 l3 lambda_bin[2] -> product[63]
       11.8   308.4   263.3  g1 l3 product[12] -> rate_cost[15]      11.7   277.8   209.5  g0 l3 rate_cost[1] -> key[23]
       11.8   305.4   244.9  g1 l1 key[1] -> minimum_key[6]          11.8   250.8   204.9  g0 l2 rate[9] -> product[63]

(g1 l1 is ``g_group[1].g_lane[1]``; the select unit's registers are
``u_select.g_group[1].minimum_key``.) Every one of them launches 44 to
68 ps after its capture: the lanes' product registers against the lanes'
operands, and the select unit's ``clk_minimum`` branch about 50 ps before
the lanes' keys. The router left setup at SS at +0.7 ps, and the
routed ECO swapped 8 cells on paths under 10 ps (``ECO_SETUP_MARGIN``) and 33
for hold at FF, which ended setup at +10.1 ps and hold at FF at +2.1 ps, with
the SLVT share at 13.9%.

Hold
----

Hold cells by cause (``make hold-causes``)::

    path           cause                                                        buffers     um2  offset    OCV   hold    own   need
    input port     port budget of 0 ps                                              312    31.8    15.2    7.6    4.5   18.4   16.9
    SRAM input     SRAM hold time                                                   192    19.6     0.0   10.7   50.0   52.4   16.2
    function path  flow margin only (3 ps)                                           60     6.1    14.4    5.9    6.3   38.2   -3.6
    SRAM input     flow margin only (3 ps)                                           47     4.8   -16.2    7.8   50.0   57.0   -7.4
    function path  clock offset, gated branch against gated branch                   43     4.4    25.2    4.8    5.0   38.9    4.0
    ...
    total                                                                           681    69.5

The hold cells fell from 802 to 681, most of them on SRAM inputs (380 to
239), since the latest register came 20 ps earlier and the SRAM steps, which
stop 50 ps before it, clock the SRAMs at their writers' depth instead of
11.7 ps after them. The input ports still take 312 cells against the target
of 160. At SS the tree stage balanced the node buffer's port branch 23.1 ps
before the free registers, and in the routed layout it stands 18.8 ps before
them, but that branch is mostly wire from the west edge, which the fast
corner does not speed up, while most other branches are mostly cells. At FF
the port registers are clocked 2.0 to 9.7 ps after the mean arrival of all
registers (148.1 ps), which the port budgets count from (t14m below found
them 21.6 ps after it with the branch 33.8 ps early at SS). The total hold
area is within its target.

Power
-----

Power by cause (``make power-causes``)::

    class                                cells  internal switching  leakage    total
    SRAM clock pins                          6    20.535     0.000    0.000   20.535
    registers                             5120     6.683     0.858    0.022    7.563
    logic                                24709     2.276     2.040    0.053    4.368
    clock buffers                          486     1.567     2.231    0.001    3.800
    added cells                           2638     0.494     1.371    0.008    1.872
    SRAM data pins and leakage               6     0.017     0.140    0.773    0.931
    clock gates                             35     0.067     0.130    0.000    0.197
    hold cells                             681     0.068     0.065    0.000    0.132
    spare cells                            984     0.000     0.000    0.001    0.001
    SRAM power of the specification                                           12.500
    total                                                                     51.901

The clock buffers' internal power fell from 3.275 mW in release 1.3 to
1.567 mW and their switching power from 2.395 to 2.231 mW, since the leaves'
input pins are smaller.

Runs on the way
---------------

Every trial below ran the tree stage of the day on release 1.3's placed
database (``3_4_dplace.odb`` of release-1.3, the same placement that the
release run rebuilt), at 4 threads, and read the stage's own clock report,
which times the tree with placement estimates at SS.

.. list-table:: Trials of the tree stage (placement estimates at SS)
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Finding
   * - t14a
     - Builder with BUFx12 branches and BUFx8 leaves, then every buffer sized
       to 40 ps of output slew at SS; port registers one level up
     - 400.9 to 506.4
     - 105.5
     - Most buffers became BUFx4, whose delay on long wires added about
       15 ps a level. Stopped.
   * - t14b
     - As t14a, port registers two levels up
     - 338.9 to 537.3
     - 198.4
     - Stopped.
   * - t14c
     - Builder as in release 1.3, every buffer sized by delay against
       BUFx16f (BUFx6f to 14 fF, BUFx12f to 60 fF)
     - 282.0 to 396.9
     - 114.9
     - The upper levels took BUFx6f on wires of 20 to 60 µm. Stopped; from
       here on the upper levels keep BUFx12f or BUFx16f.
   * - t14e
     - Leaves alone sized; port leaves at their registers, fed one level up;
       split copies at their groups' centres
     - 269.7 to 347.6
     - 77.9
     - The free tree's root took seven port leaves over long wires (73.7 fF,
       69 ps of slew), and a port leaf's input read 170.1 ps.
   * - t14f
     - As t14e without the port lead
     - 278.5 to 338.7
     - 60.2
     - Split copies at their groups' centres hung long wires on the feed
       nets (104.7 ps at a copy's input). Copies now stand beside the parent.
   * - t14h
     - Copies beside their parent, port leaves beside the feed net's driver
     - 245.4 to 323.0
     - 77.6
     - 133.2 ps of clock slew at a depth-line port register.
   * - t14j
     - Port leaves beside the old parent, port registers out of the balance
     - 244.6 to 315.7
     - 71.1
     - The depth-line and luma port leaves stood 50 to 92 µm from their
       registers (93.3 ps of clock slew). A BUFx6f port leaf took 29.4 ps at
       FF, so the node-buffer port registers gained 1.2 ps. Global route:
       -15.3 ps (release 1.3: -34.6 ps).
   * - t14l
     - Port leaves only within 20 µm of their registers, as BUFx12f
     - 264.7 to 308.1
     - 43.4
     - The node-buffer port branch, left where the builder put it, was
       11.7 ps after the free registers. Global route: -24.9 ps. The tree's
       buffers summed to 62% of release 1.3's internal clock energy.
   * - t14m
     - After the release run: the port branch balanced at FF, 20 ps before
       the mean, behind an ICGx4
     - 228.1 to 288.9
     - 60.8
     - The branch came 33.8 ps early at SS but its registers were still
       21.6 ps after the mean at FF, and node_data kept its 192 hold cells
       after repair. Not adopted.

Runs t14d, t14i and t14k were stopped before their reports, because a later
trial had taken their place. Run t14g stopped with ``[ERROR STA-0341]
incomplete command at end of file`` because the stage script was edited while
it ran; trials have read a copy of the scripts of their own since. Four starts
of the release run (commits 02d0c2e, f193562, 4c992a7 and 0ee9254) were
stopped in synthesis or the tree stage when a trial changed the plan, the last
to size the upper levels to BUFx12f after t14l's energy sum.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - release-1.4a
     - 3f97889
     - SIGNOFF PASS (28 passed) on the outline of release 1.3, setup +6.8 ps at
       SS, clock buffers 3.915 mW, 51.99 mW, 689 hold cells (70.3 µm²), 355 of
       them on input ports. The floorplan check missed: 52.09% against the floor
       of 52.5%, since the cell area fell to 5,018 µm² and the outline counted
       the spare reserve twice. The outline was resized (growth 1.175) and the
       routed ECO aimed at 10 ps of setup.
   * - release-1.4b
     - 379ae26
     - The first release run of this plan. SIGNOFF FAIL, 27 passed: the port
       skew at SS read 42.19 ps on three output registers of the select unit
       (at most 42.085 ps). Every own check passed, and its figures stand in the
       table above. ``signoff run --release`` from commit b2be156, with the miss
       as a pending row: SIGNOFF FAIL, 28 passed, record 16 of 16. The first
       trial meco-2 ran on its database (runs/meco-2.rst).
   * - release-1.4c
     - 5300602
     - A second gated-branch balance after the SRAM steps took the SRAM port
       gates, which drive no register, for port branches and delayed them by
       300 ps (skew 367.2 ps at the tree stage). Stopped.
   * - release-1.4d
     - 4dbd2b8
     - With those gates left out, the second balance ended within 10 ps, but
       after the chains were ordered and the tree legalized four branches stood
       34 to 46 ps late (skew 86.1 ps at the tree stage). Stopped, and the second
       balance taken out again (8c80359). Trial t15a below points to the
       balance's settle rule rather than legalization as the cause; release-1.4d
       was not run again to show it.
   * - release-1.4e
     - ca6181d
     - The release run above, with the balance mended after trial t15a.

Trial t15a: the late output branch
----------------------------------

Trial t15a ran the tree stage of release-1.4b on that run's placement
(``3_4_dplace.odb``) at 4 threads, with a probe that timed the select unit's
output branch and printed the chain of buffers above its gate after each step
of the stage: the balance, the SRAM buffers, the SRAM steps, their clean-up,
the chain order and the legalization. Its passes matched release-1.4b's log
line for line. The branch stood 45.0 ps after the free registers right after
the balance, before any SRAM buffer existed, and 43.1 to 45.0 ps after them
at every later probe, so the SRAM steps, the chain order and the legalization
had not moved it. A second probe printed each gate's offset in every pass::

    DEBUG pass 3 u_select.u_gate_output.u_icg offset 5.2 (mean 271.1 free 266.0 target 0.0) settled 0 net delaynet_15_clk
    DEBUG pass 4 u_select.u_gate_output.u_icg offset -10.4 (mean 255.6 free 266.0 target 0.0) settled 0 net delaynet_15_clk
    Pass 4: u_select.u_gate_output.u_icg is 10.4 ps early, one delay buffer added
    DEBUG pass 5 u_select.u_gate_output.u_icg offset 40.2 (mean 306.2 free 266.0 target 0.0) settled 1 net clknet_delay_1

Between passes 3 and 4 the gate did not move; the steps of two other gates on
the same feed net carried its branch from +5.2 to -10.4 ps. The balance took
that change of sign for a step of the gate's own and settled it, and since
-10.4 ps was the worse of the two states it still added a BUFx4, which moved
the branch by 50.6 ps. A settled gate is never weighed again, so the branch
stayed 40 to 45 ps late, and the loop reported every branch within 10 ps
because no gate moved in its last pass.

The fix measures all branches at the start of each pass, settles a
gate only when its own step carries it past its target, takes back a step
that made it worse, removes the buffers that steps up leave without loads
after the last pass, and reports every branch left more than 10 ps from its
target. The same trial area then gave a skew of 54.6 ps at the tree stage
(release-1.4b: 75.4 ps), the latest register at 296.4 ps (316.8 ps) and the
output branch 14.4 ps after the free registers (43.0 ps)::

    Pass 4: u_select.u_gate_output.u_icg is -22.2 ps off after its step, 14.0 ps before it; step taken back
    Pass 5: g_group\[0\].u_gate_multiply_2.u_icg is -33.3 ps off after its step, 15.6 ps before it; step taken back
    Pass 5: u_depth_line.u_gate_left.u_icg is -11.9 ps off after its step, 10.7 ps before it; step taken back
    Gated branches settled after 5 passes, 18 tree buffers left without loads removed

That first run of the fix still had the stage's own ``net_load`` and two
loops that remove unloaded buffers. Commit ca6181d moves ``net_load`` into
the clock check's procedures and makes the two loops one procedure, and its
tree stage on the same placement (trial t15b) printed the same tree report
to the last digit.

Release run
-----------

``signoff run signoff/cabourg_cre.toml --release -v`` on the same build, from
a checkout of commit 018d4e2 (the pending row of the port skew removed, and
this run's ``runs/signoff.csv``), judged every check again with the release
bars and the record, and ended::

    PASS  clocks       10 of 10 items passed, 552 s
            pass port_skew/func/SS/clk: 0.023428 ns (at most 0.042085), u_select.result_fields[77]$_SDFF_PN1_/CLK
                 at 0.2597, mean 0.2363; 0 of 477 port registers over
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cabourg_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 is signed off at commit ca6181d. The pending list keeps one row
of the project's own, the input-port hold cells. The first release run's
``--release`` verdict (commit b2be156 on release-1.4b's build) was SIGNOFF
FAIL with 28 passed, on the port skew. The metal-only trial meco-2 on
release-1.4e's database is recorded in runs/meco-2.rst.

Port registers
--------------

The port-skew item of the clocks check counts 477 port registers in
release-1.4e and 480 in release-1.4b, at every corner. Both sets were rebuilt
from each run's own sign-off outputs for function mode, and nothing was timed
again. The ``port_register`` rows of ``timing/func/SS/audit.tsv`` are written
by the ``port_registers`` procedure of ``audit.tcl`` in the same folder. They
hold the clock pin that captures each path from an input port other than the
clock, and every startpoint in the fan-in of an output port with an output
delay. That gives 479 distinct pins in release-1.4e and 482 in release-1.4b.
The check counts only those that ``sta.tsv`` lists as ``sink`` rows, the
registers whose clock arrival it reads. This leaves out the clock pins of
``u_node_buffer.u_gate_port`` and ``u_select.u_gate_output``, whose enables
come from ``node_valid`` and ``rst_n``, so the counts are exactly 477 and 480.
The command's own counting code was not read, so this rule is inferred from
the match. Measured from the mean arrival of the 5,120 ``sink`` rows of each
corner, the same sets also give every corner's worst register and port skew
as the command printed them (23.428 ps at SS in release-1.4e, 42.190 ps in
release-1.4b), and in release-1.4b at SS the three registers over 42.085 ps
(``u_select.result_fields[51]``, ``[68]`` and ``[77]``).

.. list-table:: Port registers in function mode
   :header-rows: 1

   * - Registers
     - release-1.4e
     - release-1.4b
   * - Capturing from an input port
     - 315
     - 317
   * - Launching to an output port
     - 168
     - 168
   * - On both sides
     - 6
     - 5
   * - Port registers
     - 477
     - 480
   * - Counted only through ``scan_in`` or ``scan_out``
     - 12
     - 15

The two sets share 465 registers and differ only at the ends of the scan
chains. In function mode ``scan_en`` is held at 0, but the setup check at
each flop's SI pin is still timed, so the first flop of chain i captures from
``scan_in[i]`` and its last flop launches to ``scan_out[i]``. The tree stage
orders each chain by clock branch, the latest branch at the fast corner
first, and then from the flop nearest to the chain's current end. The mended
balance of release-1.4e moved the branches' arrivals, and
``reports/4_1_scan_order.txt`` of the two builds ranks them differently (chain
0 starts on the free registers at 149.5 ps instead of
``u_param.u_gate_param`` at 149.6 ps). Fifteen of the 16 chain ends changed.
In release-1.4e, four chain ends are port registers through a functional port
anyway (``u_luma_map.port_data[1]`` and ``[9]``, ``u_node_buffer.port_data[186]``
and ``u_select.result_fields[39]``), so only 12 are added by the scan ports,
against 15 in release-1.4b, where only ``u_select.result_fields[39]`` is.
None of these registers is among the three that failed release-1.4b.

.. list-table:: Chain ends, in bold where only the scan port makes them port registers
   :header-rows: 1

   * - Chain
     - First flop, release-1.4e
     - First flop, release-1.4b
     - Last flop, release-1.4e
     - Last flop, release-1.4b
   * - 0
     - ``u_luma_map.port_data[1]``
     - **u_param.lambda[0]**
     - ``u_node_buffer.port_data[186]``
     - **u_param.context_costs[104]**
   * - 1
     - **u_param.ctu_y[2]**
     - **g_group[0].g_lane[1].u_lane.distortion_multiply_1[5]**
     - **u_context.neighbour_distortion[163]**
     - **u_param.context_costs[42]**
   * - 2
     - **u_param.room_y[5]**
     - **g_group[0].g_lane[3].u_lane.distortion_bin[22]**
     - **u_context.neighbour_distortion[32]**
     - **u_param.context_costs[201]**
   * - 3
     - ``u_luma_map.port_data[9]``
     - **g_group[0].g_lane[3].u_lane.distortion_bin[23]**
     - **u_param.context_costs[321]**
     - **u_param.context_costs[576]**
   * - 4
     - **g_group[1].g_lane[1].u_lane.legal_bin**
     - **g_group[0].g_lane[3].u_lane.legal_bin**
     - **g_group[0].g_lane[0].u_lane.distortion_multiply_1[3]**
     - **g_group[0].g_lane[1].u_lane.rate[10]**
   * - 5
     - **g_group[0].g_lane[1].u_lane.rate_cost[7]**
     - **u_context.node_dm[6]**
     - **g_group[0].g_lane[3].u_lane.legal_multiply_1**
     - **g_group[0].g_lane[1].u_lane.legal_bin**
   * - 6
     - **g_group[0].g_lane[0].u_lane.lambda_bin[9]**
     - **g_group[0].g_lane[3].u_lane.lambda_bin[16]**
     - **g_group[0].g_lane[2].u_lane.rate[1]**
     - **g_group[1].g_lane[1].u_lane.product[39]**
   * - 7
     - ``u_select.result_fields[39]``
     - ``u_select.result_fields[39]``
     - **g_group[0].g_lane[3].u_lane.product[45]**
     - **g_group[1].g_lane[1].u_lane.product[9]**
