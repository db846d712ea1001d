Design review
=============

The plan of Cabourg-CRE, with its pipeline, admission rules, reset,
floorplan, clock tree and power grid, was reviewed before any design work by
reviewers who had no part in it. They worked concrete cases through the plan
and recomputed its budgets, and reported only faults that they could show.
The plan and the specification were then fixed. A second review of the fixed
plan found three more cases.

Each row gives the failing case, the fix and the test or run that covers it.
Tests are named by their testbench run (``+test=NAME``), and runs by their
record in the runs folder. The status gives the latest result and the commit
or run it comes from.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An 8x8 node with every split legal, p(split_cu_flag = 1) = 0.8 and
       lambda 58. DM (D = 10,000, 1 bit) scored 10,058 and beat QT at 10,077,
       but a leaf also codes split_cu_flag = 0, about 2.3 bits or 135 in J,
       so QT should have won by 116.
     - serious
     - The rate of NO_SPLIT is added to every chroma-mode candidate. NO_SPLIT
       is priced but not ranked.
     - ``+test=no_split_rate``
     - passes (commit 3a4ef56)
   * - R2
     - A picture 4,320 rows high ends 96 rows into the last CTU row, so the
       lower 32x32 chroma roots there cross the edge, where the standard
       forces a split. A cheap chroma mode made the block return a leaf that
       cannot be coded.
     - serious
     - A node that crosses the right or bottom edge has NO_SPLIT and all
       eight chroma modes illegal, and no split_cu_flag in its split rates.
     - ``+test=edges``, with a picture size that is not a multiple of 128
     - passes (commit 3a4ef56)
   * - R3
     - At eight lanes nodes arrive as fast as they issue. Holding the first
       node of a CTU for about 15 cycles for the right column left a backlog
       that never drained, and the latency grew to 28 and then about 77
       cycles. At five lanes the fourth node of a burst took 18 cycles,
       over 17.
     - serious
     - Every wait happens before acceptance. ``node_ready`` admits beat 0
       only when the node's issue slot is certain, and the beats of a packet
       are consecutive.
     - ``+test=workload`` and ``+test=random``, which check the latency of
       every node against 11 + P at every lane count
     - passes, latency 13 in every run (commit 3a4ef56)
   * - R4
     - A PARAM packet right behind a picture's last node loaded the new
       lambda before that node reached MUL1 in either pass. With R = 3 bits
       and lambda going from 58 to 73, its J came out 45 too high.
     - serious
     - A packet is applied only after the last node ahead of it has passed
       every stage that reads the old value. Each node carries its lambda
       and costs from CTX on.
     - ``+test=param_behind`` at 8, 7 and 5 lanes
     - passes at 8 lanes; 5 to 7 lanes not run
   * - R5
     - Reset in mid-traffic with the write pointer at 37 and the read pointer
       at 20. The gates of the pointer registers stayed closed, so the clear
       never clocked in, and 17 stale beats gave eight phantom results.
     - serious
     - The enable of every clock gate is forced high during reset.
     - ``+test=reset`` (every output checked after a mid-traffic reset, and
       an access in the first cycle after it), and the four-state Icarus run
       ``tb/xcheck.sh``
     - passes, with the four-state run (commit 3a4ef56)
   * - R6
     - A reset between the two beats of a NODE left beat 1 to be taken as a
       new beat 0 and decoded as a PARAM. A reset inside a luma CTU shifted
       every later bank. No beat carries a marker to resynchronize on.
     - serious
     - A reset drops every packet in progress, and the streams restart at a
       packet boundary. The second review tightened this to the restart rule
       of case S3.
     - ``+test=reset``, with resets between NODE beats, inside a luma CTU
       and inside a depth return
     - passes (commit 3a4ef56)
   * - R7
     - RD reached only about 36% of the period, RES about 50%, and a minimum
       over eight lanes in one stage needed about 870 ps, over the 841.7 ps
       period.
     - serious
     - The slack table starts at RD. MIN works on groups of four lanes, RES
       joins the two winners and the running minimum, and light stages take
       logic from their neighbours.
     - Placed timing and the per-stage slack table
     - routed: RD 70.3%, HDR to RES 90.3% to 99.3% of the period, none
       negative (release-1.1)
   * - R8
     - A hand-built trunk with a gate on every bank, about 57 gates. The tree
       builder does not balance gated branches, and this arrangement gave
       84 ps of skew against a limit of 80 ps.
     - serious
     - Coarse gates near the trunk taps, every gated net listed to the tree
       builder, gated branches balanced afterwards, and skew measured for
       each gate.
     - The clock insertion and skew script on the first clock-tree run and
       on every routed run
     - passes: insertion 255.2 to 307.9 ps, skew 52.8 ps at SS
       (release-1.1). The script read the routed design without the wires'
       parasitics until release 1.1; with them, release-1.0 reads 277.6 to
       344.5 ps and 66.9 ps.
   * - R9
     - Scan (11 to 13%), growth up to routing (8 to 24%) and about 2,300 hold
       buffers on SRAM inputs take 6,000 µm² of synthesized cells to 7,300
       to 8,300 µm², so a core of 14,500 µm² would end at 62 to 69%.
     - serious
     - The estimate takes 1.3 times the synthesized area, and the outline is
       set from the first routed run.
     - The floorplan check of utilization, in CI and on the routed run
     - routed at 52.74% against 52.5% to under 53.5%, with the outline from
       hold-1's growth (release-1.1); release-1.0 ended at 53.21% and
       route-4 at 54.1%. Hold repair takes 1,194 delay cells (121.9 µm²) in
       release-1.1, against 6,164 buffers (449.4 µm²) in release-1.0
   * - R10
     - TT_HOR of an 8x8 at the right edge of a CTU gives blocks 2, 4 and 2
       rows high. A left column with one entry per four rows gave the next
       CTU's border nodes the wrong condL and height ratio.
     - minor
     - The right column is returned per two rows (32 bytes), and the
       left-column register has 32 entries.
     - ``+test=borders``
     - passes (commit 3a4ef56)
   * - R11
     - The stage budget ignored the scan flop's 110 to 140 ps of clock to
       output and setup and about 55 ps of OCV, so it was 60 to 90 ps too
       generous.
     - minor
     - The timing budget of the specification counts these margins and gives
       the logic left between flops, behind an SRAM read and between two
       SRAMs.
     - Placed timing at the slow corner and the per-stage slack table
     - routed setup slack +5.9 ps at SS (release-1.1)

Two decisions were recorded with the first review. Latency is counted from
the cycle in which a node's beat 0 is accepted, and it stays identical
because a node is admitted only when its issue slot is certain. The split
distortions give the cost of each split, so the five splits rank with the
eight chroma modes, and the best candidate is the best of thirteen.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The block did not know where its tile starts. The first CTU of a
       second tile (x = 30) waited for a right column that never came and
       took the column of CTU 59 in the row above as its left neighbour. A
       tile that starts at CTU row 17 read stale depth-line bytes.
     - serious
     - PARAM carries tile_x0, tile_x1 and tile_y0. Positions stay relative to
       the picture, neighbours before the tile's first column or row are
       unavailable, and the tile's first column decides which CTU starts a
       row.
     - ``+test=borders``
     - passes (commit 3a4ef56)
   * - S2
     - The header could not decide split legality. Two 4x8 nodes at (0, 4)
       with the same position, size and depths, one the middle part of a
       TT_HOR and one not, differ in whether BT_HOR is allowed. The header
       also lacked the depth offset of binary splits forced at the picture
       edge.
     - serious
     - The header carries tt_part and depth_offset.
     - ``+test=tt_part``
     - passes (commit 3a4ef56)
   * - S3
     - The restart rule after a reset could stall for good (nodes restarted
       at CTU 5 wait for the right column of CTU 4, returned before the
       reset) or give wrong luma modes (luma restarted at CTU 6 fills the
       bank that CTU 5 reads). A PARAM or CTU packet accepted but not yet
       applied was lost.
     - serious
     - After any reset all three streams restart together at the tile's first
       CTU, with a PARAM and a CTU packet before any node and no depth return
       from before the reset.
     - ``+test=reset``
     - passes (commit 3a4ef56)

SRAM port gates
---------------

Release 1.2 clocks each SRAM port through a clock gate of its own, which
changes the clock structure, so the change was worked through the same way
before its first run. The cases below were found in it, and each has a fix
and a cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The project's ICGx1 driving a macro clock pin of about 25 fF gives
       202 ps of slew at TT, against the limit of 60 ps.
     - serious
     - The scan stage sizes the ten port gates to ICGx8DC (28 ps at TT,
       43 ps at SS into 27 fF) and the tree stage places each at its clock
       pin.
     - clock check and sign-off ``clocks`` in release-1.2
     - passes (release-1.2: 26.6 ps at TT, 33.4 ps at SS)
   * - G2
     - The gate's delay (36 ps at SS) sits in the SRAM clock path, so an
       SRAM hung where release 1.1 hung it is clocked later and its inputs
       need more hold delay.
     - moderate
     - The gates of an SRAM hang on that SRAM's buffer, so the clock steps
       move them, and the skew guard still counts the macro pins.
     - ``make hold-causes`` in release-1.2
     - passes (release-1.2: 244 hold cells on SRAM inputs against 219)
   * - G3
     - The gate's enable is timed against the gate's clock, one gate delay
       ahead of the macro's, so a step that keeps the macro's input setup
       can break the enable's.
     - moderate
     - The steps' setup guard counts the gates' enable pins with the macro's
       inputs.
     - sign-off ``slack`` (setup and gating) in release-1.2
     - passes (release-1.2)
   * - G4
     - A port whose clock stops must hold its read data as it did with its
       enable low. The kit's model of fakeram7_256x32 drives the read data
       unknown at an idle edge, unlike the register-file models.
     - minor
     - None needed. The register-file models hold with the enable low, and
       the luma word that was unknown after an idle edge now holds.
     - every bench run, netlist simulation and ``make xcheck``
     - passes (commit 8ec0fb1)
   * - G5
     - The gates add 11 µm² to the synthesized cells, and the outline sized
       with hold-1's growth (1.203) would have widened the die by one step to
       13,757 µm², above release 1.1's 13,685 µm².
     - moderate
     - The outline uses the growth that release-1.1 measured, 1.197.
     - floorplan check in release-1.2
     - passes (release-1.2: 13,685 µm², 52.69%)
   * - G6
     - A mutant that holds a gate's enable at 1 runs a clock that could stop,
       which no port can show.
     - minor
     - None for the design. Mutant 10 of the draw now sits on the depth-line
       read gate's enable at the macro's ``ren_in`` and is covered by the
       depth-line proof (mutants-1 in the runs folder).
     - ``make mutants`` and ``make formal``
     - passes (commit 8ec0fb1)

Spare cells and metal-only changes
----------------------------------

Release 1.3 adds spare-cell clusters to the placed layout and a stage that
changes the routed layout in the metal layers alone. Both were worked
through in the same way before the release run. S2 and S3 were met in a
probe run that added a cluster to release-1.2's layout (probe-1 in
runs/release-1.3.rst), and S8 in the first build with spares (trial
spares-1). S4 was not met, because the tree stage clears the mark before
the tree builder runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A spare flop created before stitching joins a chain, and one whose
       clock pin is on the tree toggles and loads a leaf. A later change
       that takes it would then alter a chain or the tree.
     - serious
     - The spares are created after stitching, with every input, the clock
       pins included, on the cluster's tie cell.
     - floorplan and scan check (spare flops the only flops off the chains,
       every spare input on its tie cell), scan shift, clock check
     - passes (release-1.3)
   * - S2
     - A tie cell named like its net: Yosys rejects the netlist ("Cannot
       add cell ... a signal with the same name"), so the sign-off
       command's structure check cannot read it.
     - serious
     - The tie net is named ``spare_cNN_tie_low_net``.
     - sign-off ``structure``, ``equiv`` and ``lvs``
     - passes (probe-1 and release-1.3)
   * - S3
     - No pin of a don't-touch cell can be connected (ODB-0369), so the
       supply connection after marking fails, and so would any change that
       takes a spare without clearing the mark.
     - moderate
     - Supplies are connected before the mark is set. The ECO stage's
       ``spare`` line clears the mark of each spare that a change takes.
     - every build with spares, trial meco-1
     - passes (release-1.3, meco-1)
   * - S4
     - The tree builder stops on a don't-touch register (ODB-0370).
     - moderate
     - The tree stage clears the mark of the spare flops and gates while it
       runs and sets it again.
     - floorplan check on the routed layout (every spare don't-touch and
       held in place)
     - passes (release-1.3)
   * - S5
     - Legalization after the tree and after repair moves a spare, and
       repair or the Vt-swap ECO resizes one, so the spares of the routed
       layout are not those that the pattern placed.
     - moderate
     - Spares are don't-touch and FIRM after the placed legalization, and
       the routed ECO skips don't-touch cells.
     - floorplan check with the placed database as reference (kind, place
       and orientation of every spare)
     - passes (release-1.3)
   * - S6
     - The spares take about 130 µm², which at the outline of release 1.2
       would raise the routed utilization by about one point, above 53.5%.
     - moderate
     - The outline reserves 2.5% of the expected cell area, which widens
       the die to 103.410 x 134.433 µm (13,902 µm², under 14,300 µm²).
       A reserve of 2.7% rounded the width up to 103.680 µm, where the
       power grid stopped with PDN-0179 at the depth line's north end.
     - floorplan check on the routed layout
     - passes (release-1.3: 52.80%, 13,902 µm²)
   * - S7
     - A metal-only change reroutes its nets and can move neighbouring
       wires, and a change that moved or swapped a cell would not be
       metal-only.
     - serious
     - The ECO stage records every instance's master and place and stops
       if either changed, and the base-layer check compares every layer
       under M1 of the new GDS with the release's.
     - ``make meco``, ``make test-base-layer-check``, sign-off ``frozen``
     - passes (meco-1: 33 base layers the same, frozen 11 of 11)
   * - S8
     - Port buffers that are added after the spares were placed can lie
       beyond the reach of every cluster (16.58 µm in trial spares-1), and
       so can later tree and hold buffers.
     - moderate
     - The pattern covers every free place of the core on a 1.08 µm grid,
       not only the cells placed at the time.
     - floorplan check on the routed layout (reach of every cell)
     - passes (release-1.3: worst 13.53 µm)
