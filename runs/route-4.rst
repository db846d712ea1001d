route-4 and signoff-3: clean checkout to GDS with make signoff
==============================================================

The RTL of commit 7250e12 was rebuilt by ``make signoff`` from a clean clone
of commit 08d7e6e, with build/ empty. Against route-3 the flow changed in
four ways:

- the outline comes from the growth measured at RTL freeze (1.23), which
  gave a die of 103.410 x 134.433 µm,
- M7 straps at 5.4 µm and M8 and M9 straps at 10.8 µm, chosen in grid-1,
- register clones go into the shortest scan chains, so the chains are 640
  and 639 flops long,
- hold repair works to 8 ps instead of 5 ps, and setup repair to 0 ps.

The margins come from a trial of the repair stage alone on route-3's clock
tree, with the new chain stitching and margins of 10 ps for setup and 12 ps
for hold (repair-1 in the run table). Setup repair stopped short of its own
margin and far worse than the -1.0 ps it reached with none, and hold repair
needed 6,251 buffers against 4,458 at 5 ps::

        final |       0 |    1862 |      183 |      5 |    46 |    +0.3% |  -15.810 |     -242.8 |      -68.6 |    162 | ...rate_cost[14]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 6251 hold buffers.
    Scan chain lengths after cloning: 640 639 639 639 639 639 639 639

So setup repair went back to no margin and hold repair to 8 ps, the 2.4 ps
that sign-off read worse than the flow in route-3 plus a little.

The flow took 62 minutes on 8 threads (detailed routing 29 minutes, global
routing with its repair 18 minutes). Detailed routing ended with 0
violations. The sign-off command passed every check but slack, the stale
pending row of the IR drop, and the record::

    fail hold/func/FF: -0.006226 ns (at least 0), u_luma_map.port_data[29]$_DFF_P_/QN to
         g_group[1].g_lane[2].u_lane.rate_cost[7]$_DFF_P_/SI; 15 of 10649 endpoints miss
    fail hold/func/SS: -0.002776 ns (at least 0), ...; 1 of 10649 endpoints miss
    fail pending/*: nothing fails under the pending row cabourg_cre:ir: remove the row
    SIGNOFF FAIL cabourg_cre (not signed off): 26 passed; failed: ir; open: slack, record

The worst hold path is a scan input fed straight from the QN of a flop in
another branch of the tree, whose clock arrives 26 ps earlier at FF. Hold
repair ran on global routes, and the detailed routes moved the clock arrivals
by a few picoseconds, so 15 such endpoints end between 0 and -6.2 ps. They
are left to the ECO stage on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - Setup slack at SS (func)
     - -2.4 ps
     - +4.9 ps
   * - Hold slack at FF (func)
     - -2.4 ps, 15 endpoints
     - -6.2 ps, 15 endpoints
   * - Static drop, VDD
     - 2.61%
     - 1.30% (9.1 mV)
   * - Utilization (sign-off)
     - 51.5%
     - 54.1%
   * - Placed cells
     - 37,862
     - 38,525
   * - Scan chains
     - 636 to 658 flops
     - 639 to 640 flops
   * - Clock latency and skew (sign-off)
     - 260.8 ps, 58.7 ps
     - 260.9 ps, 51.1 ps
   * - Clock insertion and skew at SS (clock check)
     - not run
     - 197.7 to 258.1 ps, 60.4 ps
   * - SLVT share
     - 11.6%
     - 10.9%
   * - Power at TT, sustained workload
     - 66.0 mW
     - 66.0 mW, 45.4 mW of it in the macros

The project's own checks on the final database, run by the same ``make
signoff``: the scan shift simulation passed all eight chains, the clock check
passed at every corner (clock-pin slew 25.4 ps at TT against 60 ps, and
36.1 ps at SS),
the Vt count gave 10.9% SLVT, and the per-stage table put every stage from
HDR to RES at 93.7% to 99.4% of the period, with MIN the closest at 4.9 ps of
slack. The floorplan check of the routed database was run separately,
because that clone's make signoff predates it. It found 54.1% utilization
against 53% within a point, and everything else in place.

The demand map of the global routes (``runs/img/congestion.png``) shows the
densest gcells in the channel east of the node-buffer SRAMs' pins, as in
route-3. The router itself reported no overflow. The routed layout is in
``runs/img/routed.png``.

The four-state simulation of the final netlist and the hand-off views joined
make signoff after this clone was taken. Run afterwards in the same build
area (``make netlist-xcheck`` and ``make views``), both passed.
