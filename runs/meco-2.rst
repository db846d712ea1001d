meco-2: a metal-only change on release 1.4
==========================================

meco-2 is a trial of the metal-only ECO stage on the routed database of
release-1.4, not a release. It takes one spare buffer to clock four output
registers of the select unit a level earlier, keeps the function (the
registers stay behind their own clock gate), and moves, adds and swaps no
cell.

``make meco MECO=meco-2 MECO_BASE=<release-1.4 results> MECO_PLATFORM=<its
objects> THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS="--record -v"`` ran on a
clean clone of commit ee182cd, with the release's build (commit 379ae26) as
the base. Before its sign-off step started, the clone was brought to commit
13468a3, which adds the exception below to the ECO configuration and changes
no input of the ECO stage.

The change
----------

The thinnest item of release-1.4 is the port skew at SS, which fails by
0.1 ps: ``u_select.result_fields[77]``, ``[68]`` and ``[51]`` are clocked
42.19 ps after the mean arrival (at most 42.085 ps), on the leaf
``clkbuf_4_14__f_u_select.clk_output``, whose fifteen registers all lie about
42 ps late. The BUFx6f of spare cluster c78 stands 2 µm from them.
``eco/meco-2.txt`` feeds it from the root net of the select unit's output
branch (``clknet_0_u_select.clk_output``), one level above the leaf's
parent, and moves the clock pins of ``[77]``, ``[68]``, ``[51]`` and
``[150]`` to it. At placement estimates this clocked them 22 ps earlier at SS
and the leaf's other eleven registers 3 ps earlier::

    released spare spare_c78_bufx6f, a BUFx6f_ASAP7_75t_L
    disconnected spare_c78_bufx6f/A from spare_c78_tie_low_net
    connected spare_c78_bufx6f/A to clknet_0_u_select.clk_output
    connected spare_c78_bufx6f/Y to meco2_result_clock
    disconnected u_select.result_fields\[77\]$_SDFF_PN1_/CLK from clknet_4_14__leaf_u_select.clk_output
    connected u_select.result_fields\[77\]$_SDFF_PN1_/CLK to meco2_result_clock
    ...

The hold check made for the choice read the FF hold slack on the pins that
each moved register drives with all seven late registers of the leaf moved,
where the scan links among them move together. With only four moved, the
link from ``[150]`` to ``[73]``, which stays on the leaf, loses the same
14 ps, and that was not read again.

The ECO configuration holds the release's clock tree in its frozen table,
so the change needs an exception. ``signoff/cabourg_cre_meco.toml`` now
names ``spare_c78_bufx6f`` and ``u_select.result_fields*`` under
``except``, with the reason.

The stage
---------

The detailed router left every untouched net as it was, fill added nothing,
every instance kept its master and place, and the base layers are those of
the release::

    Detailed route ended on attempt 1 after 1183 s, with new wires for 4 touched nets and 0 others, and release wires restored on 0 nets
    Filler placement added no cell
    Instances: 80672, each with its release master and place
    check_base_layers: PASS after 43 s

Result
------

The sign-off command judged the result with the ECO configuration::

    PASS  frozen       12 of 12 items passed, 170 s
            pass logic: 0 changes
            pass clock_tree: 0 changes
    PASS  clocks       10 of 10 items passed, 833 s
            pass port_skew/func/SS/clk: 0.041947 ns (at most 0.042085), u_select.result_fields[145]$_DFF_P_/CLK
                 at 0.2845, mean 0.2425; 0 of 480 port registers over
    PASS  electrical   13 of 13 items passed, 505 s
    FAIL  slack        34 of 36 items passed, 508 s
            fail hold/func/FF: -0.002985 ns (at least 0), u_select.result_fields[150]$_DFF_P_/QN to
                 u_select.result_fields[73]$_SDFF_PN1_/SI; 2 of 10673 endpoints miss, by 0.003424 ns in all
            fail hold/shift/FF: -0.002985 ns (at least 0), same path

The port skew is closed: the worst port register is now another register of
the same leaf at 41.95 ps, 0.14 ps inside the limit. The clock tree's frozen
item reads no change, because the exception names every cell that the change
touched. The change breaks hold at FF on the scan link from ``[150]``, which
it clocks earlier, to ``[73]``, which it leaves on the late leaf: the miss the
hold reading above did not look for. The trial therefore does not end with
SIGNOFF PASS. Leaving ``[150]`` on the leaf is not enough: a reading with
only ``[77]``, ``[68]`` and ``[51]`` moved put ``[51]``'s scan link at
-2.7 ps at placement estimates. Moving the leaf's registers together with
their scan neighbours is the next trial; it was not run.

The rest of the sign-off passed, and the command ended::

    SIGNOFF FAIL cabourg_cre_meco (not signed off): 28 passed; failed: slack; not applicable: antenna,
                 rebuilt, levels, faults, record

The project's own checks of ``make meco`` then passed on the change's
layout::

    PASS: floorplan, spare-cell and scan targets met
    scan_shift: PASS, 8 chains shifted in 69 s
    Clock check passed                  (slow, typical and fast; insertion 236.6 to 309.8 ps and skew 73.1 ps at SS,
                                         clock-pin slew 53.0 ps at TT)
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    check_views: PASS

``runs/signoff.csv`` keeps the ``cabourg_cre_meco`` rows of meco-1, the last
change that passed; this run's rows were not taken over.
