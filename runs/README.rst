Cabourg-CRE runs
================

Every run that decided something has a record in this folder. Placed timing is
read at the slow corner (SS, 0.63 V, 100 C) with the flow SDC (scan_en free),
an ideal clock, 5% derates, 25 ps setup uncertainty and wires estimated from
placement. Routed runs are read by the sign-off command itself, with extracted
parasitics at every corner.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 10 10 10 10 20

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - bench-1
     - 205619f
     - bench
     -
     -
     -
     -
     -
     - 3 of 15 bench runs failed, see `bench-1 <bench-1.rst>`_
   * - mutants-1
     - 7250e12
     - mutants, held depth-word proof
     -
     -
     -
     -
     -
     - 2 survivors, neither visible under the interface rules; see `mutants-1 <mutants-1.rst>`_
   * - place-1
     - 30af504
     - detailed placement
     - -127.5
     - -9,305.5
     - 11.9
     -
     -
     - 27,611 synthesized cells
   * - place-2
     - fe63d20
     - detailed placement
     - -332.4
     - -368,710
     -
     -
     -
     - scan-enable buffering, see `place-2 <place-2.rst>`_
   * - place-3
     - 0a249c7
     - detailed placement
     - -128.3
     - -19,472.5
     - 11.1
     -
     -
     - 29,586 placed cells, 49%
   * - place-4
     - 1bbf1b3
     - detailed placement
     - -80.6
     - -7,280.3
     - 9.0
     -
     -
     - 31,010 placed cells
   * - place-5
     - 7250e12
     - detailed placement
     - -75.8
     - -926.2
     - 10.6
     -
     -
     - 31,594 placed cells
   * - place-6
     - 7250e12
     - detailed placement, setup repaired
     - -4.3
     - -11.1
     - 10.6
     -
     -
     - 31,622 placed cells, 6,331 um2 with macros, 47%
   * - route-1
     - 7250e12
     - GDS, whole sign-off
     - -13.2
     - -21.4
     - -10.2 (FF)
     - 0
     - 0
     - 37,425 placed cells, 51.3%, see `route-1 <route-1.rst>`_
   * - route-3
     - 7250e12
     - GDS, whole sign-off
     - -2.4
     - -2.4
     - -2.4 (FF)
     - 0
     - 0
     - stitch and clone fixes; see `route-3 <route-3.rst>`_
   * - repair-1
     - 7250e12
     - repair stage alone on route-3's tree, margins 10 and 12 ps
     - -15.8
     - -242.8
     - +12.0 (flow)
     -
     -
     - 6,251 hold buffers; margins rejected, see `route-4 <route-4.rst>`_
   * - route-4
     - 7250e12
     - GDS, whole sign-off, from a clean checkout
     - +4.9
     - 0
     - -6.2 (FF)
     - 0
     - 0
     - 38,525 placed cells, 54.1%, IR 1.30%; see `route-4 <route-4.rst>`_
   * - eco-3
     - 7250e12
     - Vt-swap ECO on route-4, GDS, whole sign-off
     - +4.9
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 39 flops LVT to RVT, SIGNOFF PASS, 54.1%; see `eco-3 <eco-3.rst>`_
   * - clean-1
     - 7250e12
     - make signoff from a clean checkout of 9859e98, GDS, whole sign-off
     - +4.9
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - repeats eco-3 exactly, SIGNOFF PASS, 54.1%; see `clean-1 <clean-1.rst>`_
   * - route-5
     - 7250e12
     - make signoff from a clean checkout of 9078b9f, stopped at global route
     - -42.2 (grt)
     - -10,625.6 (grt)
     -
     - 0
     -
     - outline 104.490 x 135.837 um, GRT-0228 in buffer removal; see `route-5 <route-5.rst>`_
   * - grt-B
     - 7250e12
     - global-route stage alone on route-5's repaired database, buffer removal left out
     - -30.3
     - -359.6
     - +8.0 (FF, flow)
     - 0
     -
     - ran through where grt-C (unchanged) stopped with GRT-0228; see `route-5 <route-5.rst>`_
   * - cts-E1
     - 7250e12
     - tree stage alone on route-5's placement, BUFx2 balancing step, 5 ps tolerance
     -
     -
     -
     -
     -
     - skew 70.5 ps against 61.4 ps, not taken; see `route-5 <route-5.rst>`_
   * - route-6
     - 7250e12
     - make signoff from a clean checkout of b4b039b, GDS, whole sign-off
     - -7.1
     - -7.1
     - +2.0 (FF)
     - 0
     - 0
     - 39,006 placed cells, 53.2%, setup missed on one path; see `route-6 <route-6.rst>`_
   * - route-6b
     - 7250e12
     - ECO stage of e3ce6dd on the routed database of route-6, whole sign-off
     - +2.4
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - four launching flops LVT to SLVT; see `route-6 <route-6.rst>`_
   * - release-1.0
     - 7250e12
     - make signoff from a clean checkout of e3ce6dd, GDS, whole sign-off and --release
     - +2.4
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 39,006 placed cells, 53.21%, SIGNOFF PASS and --release PASS; see `release-1.0 <release-1.0.rst>`_
   * - hold-1
     - 7250e12
     - global route on the outline of release 1.0, scan order by clock branch, SRAM clock steps, delay cells for hold
     - -28.8
     - -497.7
     - +5.1 (FF)
     - 0
     -
     - 1,531 hold cells (156.2 µm²), 5,035 µm² of cells, growth 1.203; see `hold-causes <hold-causes.rst>`_
   * - hold-2
     - 7250e12
     - repair after the tree on hold-1's placement, SRAMs stepping in turn
     - -20.4
     - -46.9
     - +5.0 (FF)
     -
     -
     - 1,118 hold cells (114.0 µm²); found the long link to scan_out; see `hold-causes <hold-causes.rst>`_
   * - release-1.1a
     - 7250e12
     - make signoff from a clean checkout of 427c451, whole sign-off
     - +7.2
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 34,079 placed cells, 52.70%, clock slew 61.3 ps at TT and skew over the limit; see `release-1.1 <release-1.1.rst>`_
   * - release-1.1
     - 7250e12
     - make signoff from a clean checkout of d2b39a0, GDS, whole sign-off and --release
     - +5.9
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 34,143 placed cells, 52.74%, 1,194 hold cells (121.9 µm²), SIGNOFF PASS and --release PASS; see `release-1.1 <release-1.1.rst>`_
   * - eco-1
     - 7250e12
     - ECO on a routed database, stopped in detailed routing
     -
     -
     - -3.3 (FF, before)
     - 0
     - 496,608 at 60%
     - 21 hold buffers, 3,866 nets rerouted; see `eco-1 <eco-1.rst>`_
   * - eco-2
     - 7250e12
     - ECO on a routed database, whole sign-off
     - -0.5
     - -0.5
     - -1.8 (FF)
     -
     - 2 (Min_Area M4)
     - 366 hold buffers, clock trunk left open; see `eco-2 <eco-2.rst>`_
   * - grid-1
     - 7250e12
     - static drop of route-3 regridded
     -
     -
     -
     -
     -
     - 2.61% at M7 10.8 um and M8, M9 21.6 um; 1.29% at 5.4 and 10.8 um; see `grid-1 <grid-1.rst>`_
   * - grt-D
     - 7250e12
     - flow from the floorplan of release-1.1 to global route, node pins by slice, read-port keep-outs
     - -39.9 (grt)
     - -441.2 (grt)
     - +5.1 (FF, flow)
     - 0
     -
     - worst gcell 93% against 125%, 1 gcell above 90% against 38; see `grt-D <grt-D.rst>`_
   * - gates-1
     - 8ec0fb1
     - flow from synthesis to GDS with the SRAM port gates, in a clone, ECO run again with 40 setup passes
     - +3.2
     - 0
     - +3.3 (FF, flow)
     - 0
     - 0
     - skew 79.6 ps at the tree, 51.0 ps with one register moved; 0 route violations in 5 iterations; 53.89 mW; see `gates-1 <gates-1.rst>`_
   * - release-1.2a
     - 8ec0fb1
     - make signoff from a clean checkout of e205c10, stopped in detailed routing
     - -46.0 (grt)
     - -1,065.3 (grt)
     - +4.0 (FF, flow)
     - 0
     -
     - stages identical to release-1.2b up to routing; see `release-1.2 <release-1.2.rst>`_
   * - release-1.2b
     - 8ec0fb1
     - make signoff from a clean checkout of d213964, whole sign-off, stopped in the own checks
     - +2.1
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 53.86 mW; failed electrical, slew 327.3 ps at SS on one clone net; see `release-1.2 <release-1.2.rst>`_
   * - release-1.2
     - 8ec0fb1
     - make signoff from a clean checkout of 774b693, GDS, whole sign-off and --release
     - +2.3
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 34,077 placed cells, 52.69%, 1,121 hold cells (114.4 µm²), 53.86 mW, SIGNOFF PASS and --release PASS; see `release-1.2 <release-1.2.rst>`_
   * - formal-93
     - 8ec0fb1
     - SBY k-induction of the left column, and its test
     -
     -
     -
     -
     -
     - survivor 93 proved invisible at the ports in 53 s, the proof fails on mutant 90; see `formal-93 <formal-93.rst>`_
   * - probe-1
     - 8ec0fb1
     - one spare cluster added to release-1.2's final database, sign-off logic and timing checks
     -
     -
     -
     -
     -
     - tie net named like its cell broke the structure check; renamed, six checks pass; see `release-1.3 <release-1.3.rst>`_
   * - spares-1
     - 8ec0fb1
     - flow of 44d2b1c from the floorplan on release-1.2's netlist, GDS, whole sign-off
     - -4.1
     - -5.7
     - +2.4 (FF)
     - 0
     - 3
     - 78 clusters; worst slew 262.2 ps; 1,288 hold cells (131.5 µm²); failed slack and routing (trunk on M5); see `release-1.3 <release-1.3.rst>`_
   * - release-1.3a
     - 8ec0fb1
     - floorplan, stopped by PDN-0179
     -
     -
     -
     -
     -
     - spare reserve 2.7% widened the die to 103.680 µm; see `release-1.3 <release-1.3.rst>`_
   * - release-1.3b
     - 8ec0fb1
     - detailed route, stopped at iteration 21
     -
     -
     -
     - 0
     - 6
     - 82 clusters; the trunk's violations again; see `release-1.3 <release-1.3.rst>`_
   * - skew-1
     - 8ec0fb1
     - tree stage on release-1.3b's placement
     -
     -
     -
     -
     -
     - delay buffers on the rate registers: skew 90.1 ps at the estimate; taken out; see `release-1.3 <release-1.3.rst>`_
   * - release-1.3
     - 8ec0fb1
     - make signoff from a clean checkout of 1f9f405, GDS, whole sign-off and --release
     - +3.8
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 34,822 placed cells, 52.80%, 984 spare cells (135.1 µm²), worst slew 259.7 ps, 872 hold cells (89.0 µm²), 53.76 mW, SIGNOFF PASS; see `release-1.3 <release-1.3.rst>`_
   * - meco-trial
     - 8ec0fb1
     - metal-only ECO stage on release-1.2's database, one load moved between sibling buffers
     - +2.3
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - first run left the clock trunk open; with release wires restored, every check but record passed; see `meco-1 <meco-1.rst>`_
   * - meco-1
     - 8ec0fb1
     - make meco on release-1.3's database, base-layer check, sign-off of the ECO configuration
     - +3.8
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - spare_c11_bufx6f takes 11 loads of the worst slew net (259.7 to 157.5 ps); 33 base layers the same; SIGNOFF PASS; see `meco-1 <meco-1.rst>`_
   * - meco-1b
     - 8ec0fb1
     - make meco rerun from an empty build folder, with the floorplan, scan shift, clock and view checks on the ECO's layout
     - +3.8
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - same stage result; SIGNOFF PASS with record; every own check passes; free reach to a BUFx6f 17.31 µm, 47 cells beyond 15 µm (not judged); see `meco-1 <meco-1.rst>`_
   * - t14a to t14m
     - 8ec0fb1
     - tree stage on release-1.3's placement, some to global route
     -
     -
     -
     -
     -
     - trials of the tree plan, insertion 228 to 537 ps and skew 43 to 198 ps at the estimate; see `release-1.4 <release-1.4.rst>`_
   * - release-1.4a
     - 8ec0fb1
     - make signoff from a clean checkout of 3f97889, GDS and whole sign-off
     - +6.8
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS; own check missed utilization 52.09% (floor 52.5%); clock buffers 3.92 mW, 51.99 mW, 689 hold cells (70.3 µm²), 355 on input ports; see `release-1.4 <release-1.4.rst>`_
   * - release-1.4b
     - 8ec0fb1
     - make signoff from a clean checkout of 379ae26, GDS, whole sign-off and --release
     - +10.4
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 34,774 placed cells, 52.73%, clock buffers 3.91 mW, 52.03 mW, 802 hold cells (81.9 µm²), 309 on input ports; SIGNOFF FAIL on port skew at SS (42.19 ps, at most 42.085); see `release-1.4 <release-1.4.rst>`_
   * - release-1.4c, release-1.4d
     - 8ec0fb1
     - tree stage of a second gated-branch balance after the SRAM steps
     -
     -
     -
     -
     -
     - skew 367.2 ps (SRAM gates delayed) and 86.1 ps at the estimate; stopped and taken out; see `release-1.4 <release-1.4.rst>`_
   * - meco-2 on release-1.4b
     - 8ec0fb1
     - make meco on release-1.4b's database, base-layer check, sign-off of the ECO configuration
     - +10.4
     - 0
     - -3.0 (FF)
     - 0
     - 0
     - spare_c78_bufx6f clocks four output registers; port skew 41.95 ps (passes); 33 base layers the same; hold at FF -3.0 ps on one scan link; not signed off; see `meco-2 <meco-2.rst>`_
   * - t15a, t15b
     - 8ec0fb1
     - tree stage on release-1.4b's placement, with probes, then with the mended balance
     -
     -
     -
     -
     -
     - select output branch 45.0 ps late right after the balance (settled by other gates' steps); mended: skew 75.4 to 54.6 ps at the estimate; see `release-1.4 <release-1.4.rst>`_
   * - release-1.4
     - 8ec0fb1
     - make signoff from a clean checkout of ca6181d (run release-1.4e), GDS, whole sign-off and --release
     - +10.1
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 34,653 placed cells, 52.63%, port skew 23.4 ps, skew 50.5 ps, clock buffers 3.80 mW, 51.90 mW, 681 hold cells (69.5 µm²), 312 on input ports; every sign-off item passed, and --release from 018d4e2 gave SIGNOFF PASS (29 passed, record 16 of 16); see `release-1.4 <release-1.4.rst>`_
   * - meco-2
     - 8ec0fb1
     - make meco on release-1.4e's database (change from make meco-hold-change), base-layer check, sign-off of the ECO configuration, own checks
     - +10.2
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - sixteen spare buffers ahead of the hold endpoints under 3.2 ps at FF; hold at FF +2.1 to +3.1 ps; 43 nets rerouted, base layers the same; SIGNOFF PASS; every own check passes; see `meco-2 <meco-2.rst>`_
   * - formal-idle
     - 557b39e
     - make bench, make mutants, the idle-lane proofs against release 1.4 (structure check, lane keys of each top, repeated key of one lane, select miter) and their test
     -
     -
     -
     -
     -
     - bench passes unchanged; mutants 29 of 30 and 19 of 20, survivors 10 and 93 as before; the split proof passes in about 2 min and rejects five broken copies; the repeated key of lanes 6 and 7 is proven on one lane with ABC, and the equal keys of the other lanes are argued; see `formal-idle <formal-idle.rst>`_
   * - base-1.4a
     - 8ec0fb1
     - release 1.4's commit ca6181d extracted from the history, make final at 8 threads, base-layer digest
     -
     -
     -
     - 0
     - 0
     - DEF and final netlist byte for byte those of release-1.4e; digest PASS; the change file written from it equals eco/meco-3.txt; see `release-1.5 <release-1.5.rst>`_
   * - t16
     - 557b39e
     - make meco MECO=meco-3 on release-1.4e's database at 4 threads, sign-off of the ECO configuration, own checks
     - +10.1
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - first attempt stopped at line 18 (a net used before its line); second: every item but record (meco-2's rows) and every own check pass, 50.81 mW; DEF the same as release-1.5's; see `release-1.5 <release-1.5.rst>`_
   * - release-1.5
     - 557b39e
     - make release from a clean checkout of 56bc454: release 1.4 rebuilt, digest, change file written again, make meco, --release
     - +10.1
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 3 spares, 9 nets rerouted, masks M1 to M6 and V1 to V5 anew, base layers those of release 1.4; 50.81 mW (1.09 mW saved, 0.98 predicted); SIGNOFF PASS (29 passed), --release SIGNOFF PASS (30 passed, record 16 of 16); see `release-1.5 <release-1.5.rst>`_
   * - shift-mode-1
     - 557b39e
     - make release at ba41dad (shift-mode SDC with scan_en free): release 1.4 rebuilt, digest, change file written again, make meco with views, --release
     - +10.1
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - same layout as release-1.5; shift mode 0 unconstrained endpoints (7,294 with the earlier SDC), scan_en timed into 5,155 SE pins, setup +5.53 ns; SIGNOFF PASS (29 passed), --release SIGNOFF PASS (30 passed, record 16 of 16); see `shift-mode-1 <shift-mode-1.rst>`_

runs/signoff.csv holds the main figures of the last sign-off run made with
``--record``, as the sign-off command wrote them. It is now the sign-off of
the metal-only change in run shift-mode-1 (``make release
SIGNOFF_FLAGS="--record -v"``). Later runs are held within 2% of it.
The rows of the base configuration, ``cabourg_cre``, are still those of run
release-1.4e, read with the shift-mode constraints that held ``scan_en`` at
1 (21,720 timed endpoints, 2 exceptions). ``make flow-check`` at commit
decf2b1 reads 26,730 timed endpoints and 1 exception for that configuration,
so a ``make signoff`` without ``--record`` is expected to miss the record
item (not run) until a run with ``--record`` renews those rows.

For placement runs the hold column is the worst hold slack with an ideal
clock, which says nothing about hold after the tree.

Three records read a finished run rather than make one: hold-causes.rst counts
the hold cells of release-1.0 and release-1.1 by cause, power-causes.rst
splits the power of release-1.1 by cause, with the saving predicted for each
SRAM port before the port gates were built, and power-prediction-1.5.rst
predicts from release-1.4e what stopping lanes 6 and 7 in pass 1 saves and
measures it on trial t16 and run release-1.5.

runs/img/floorplan.png is a generated picture. ``make floorplan-image
FLOORPLAN_MARKED=eco/meco-3.txt`` drew it from the final database of release
1.5 (run release-1.5, ``meco/meco-3/results/6_final.odb``), and every
``make signoff`` draws it again as ``reports/6_final_floorplan.png`` in the
build area.

runs/img/release-1.3-clock-tree.png and runs/img/release-1.4-clock-tree.png are
also generated pictures. ``make clock-tree`` drew each from its release's
final database and SPEF, and writes it as ``reports/clock_tree.png`` in the
build area.
