eco-3: hold repair of route-4 by Vt swaps
=========================================

Sign-off of route-4 passed every check but hold, which missed at all three
corners on 15 endpoints at most::

    fail hold/func/FF: -0.006226 ns (at least 0), u_luma_map.port_data[29]$_DFF_P_/QN to
         g_group[1].g_lane[2].u_lane.rate_cost[7]$_DFF_P_/SI; 15 of 10649 endpoints miss

Every short path was a scan input fed straight from the QN of a flop on
another branch of the clock tree, with no cell between them. The worst
launching flop had 528.9 ps of setup slack on its functional paths. On the
routed database, the same flop as RVT (SDFHx1_ASAP7_75t_R) instead of LVT
gave that hold path +1.25 ps, and as SLVT -10.75 ps. The three flavours
share one footprint and pin layout, so such a swap leaves every wire in
place. eco-2 had shown that a routed ECO with new buffers disturbs nets
that it never touched, the clock trunk among them.

The ECO stage (flow/scripts/5_4_eco.tcl) therefore extracts the filled
layout with the same rules as sign-off, times it at SS, TT and FF, and for
every hold path under 2 ps swaps the first cell from the launch side that has
a slower Vt and keeps at least 30 ps of setup slack. It times again after
each pass, undoes any swap that a late path cannot afford, and lists the
swaps. Because extraction drops the router's patches, a second session
(flow/scripts/5_4_eco_apply.tcl) makes the listed swaps on a fresh copy of
the filled database. From the stage's log in the rebuild of commit
631a5f9::

    ==== Slack before the ECO
    Corner slow     setup     4.9 ps   hold    -2.8 ps
    Corner typical  setup    94.0 ps   hold    -5.7 ps
    Corner fast     setup   132.4 ps   hold    -6.2 ps
    Pass 1: 39 short hold paths, 39 cells swapped
    Pass 2: 1 short hold paths, 0 cells swapped
    ==== Slack after the ECO
    Corner slow     setup     4.9 ps   hold     7.5 ps
    Corner typical  setup    94.0 ps   hold     3.2 ps
    Corner fast     setup   132.4 ps   hold     1.3 ps

All 39 swaps are scan flops from LVT to RVT. The one path left under the
2 ps margin is the worst one above, at +1.3 ps, whose launching flop is
already RVT and which has no other cell. The two sessions took 117 s on 8
threads, against 43 minutes for the routed ECO of eco-2.

The chain then went on from the swapped database to the final views, and
``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off on them, which
wrote runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 132 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  drc          3 of 3 items passed, 598 s
    SIGNOFF PASS cabourg_cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run passed on the final database (scan
shift through all eight chains, clock check at every corner, 10.9% SLVT,
every stage from HDR to RES between 93.7% and 99.4% of the period, the
four-state simulation of the final netlist, and the hand-off views), except
the floorplan check, which reads 54.1% utilization against 53% within a
point.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - eco-3
   * - Hold slack at FF, TT, SS
     - -6.2, -5.7, -2.8 ps
     - +1.3, +3.2, +7.5 ps
   * - Setup slack at SS
     - +4.9 ps
     - +4.9 ps
   * - Cells changed
     -
     - 39 flops, LVT to RVT
   * - Wires changed
     -
     - none
   * - Sign-off
     - FAIL (hold, a stale pending row)
     - PASS

Worst paths
-----------

The worst setup path at SS runs through the MIN stage, from a lane's key to
the group minimum. Its capturing flop receives the clock 55.8 ps before the
launching one, which costs that much of the period (from the final report,
cells between the ends left out)::

    Startpoint: g_group[1].g_lane[1].u_lane.key[0]$_SDFF_PN1_
    Endpoint: u_select.g_group[1].minimum_key[9]$_DFF_P_
                          290.8  290.8   clock network delay (propagated)
       1    1.3   30.1   63.8  354.6 ^ g_group[1].g_lane[1].u_lane.key[0]$_SDFF_PN1_/QN (SDFHx1_ASAP7_75t_L)
       ...  20 cells  ...
                  58.4    1.4 1028.9 ^ u_select.g_group[1].minimum_key[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          235.0 1076.7   clock network delay (propagated)
                          -25.0 1051.7   clock uncertainty
                           17.0 1068.7   clock reconvergence pessimism
                          -34.8 1033.8   library setup time
                                 4.9   slack (MET)

The worst hold path at FF is the scan path of the first table, now launched
by an RVT flop::

    g_group[1].g_lane[2].u_lane.rate_cost[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  197.8  199.1    1.3 (MET)
