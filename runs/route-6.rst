route-6: the new outline to GDS, and the setup ECO that closed it
==================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -v"`` ran on a clean clone
of commit b4b039b (RTL of 7250e12). Against route-5 the repair at global
route leaves buffer removal out, the ECO stage also speeds late paths, and
the depth-line proof runs with the own checks. Every stage up to the global
route repeated route-5 and its trial grt-B exactly: -30.3 ps of setup at SS
and +8.0 ps of hold at FF after the stage.

Detailed routing ended with 0 violations. The routed cells fill 53.21% of the
core, within the new band::

    ok   final utilization from 52.5 under 53.5%: 53.21% (5323 um2 cells, 1685 um2 macros, 13171 um2 core)

Before the ECO the extracted layout missed setup on one path and hold on a
few scan paths::

    Corner slow     setup    -7.1 ps   hold     6.6 ps
    Corner typical  setup   101.8 ps   hold     2.3 ps
    Corner fast     setup   154.5 ps   hold    -0.6 ps
    Pass 1: 21 short hold paths, 21 cells swapped
    Pass 2: 2 short hold paths, 2 cells swapped
    Setup pass 1: 1 late paths, 0 cells swapped

The hold half mended FF, but the setup half found nothing to swap, and the
sign-off command failed on that path alone::

    fail setup/func/SS: -0.007149 ns (at least 0), g_group[0].g_lane[3].u_lane.product[26]$_DFF_P_/QN to
         g_group[0].g_lane[3].u_lane.rate_cost[15]$_DFF_P_/D; 1 of 10649 endpoints miss
    SIGNOFF FAIL cabourg_cre (not signed off): 27 passed; failed: slack

Every gate on that path was SLVT already. The two flops were LVT, but the
path's points start at the launching flop's output, so the first version of
the ECO never weighed its clock-to-output. Swapped by hand on the ECO's own
extraction, an SLVT launching flop alone gave -4.2 ps, and an SLVT capturing
flop as well gave +1.1 ps. The ECO now ranks the launching flop first and the
capturing flop last, judges hold at every pin of a capturing flop, and can
speed a cell twice (commit e3ce6dd).

route-6b is that ECO stage run on the routed database of route-6 (the build
pulled to e3ce6dd, so that ``make signoff`` reran the ECO and every later
stage). It swapped four launching flops of the same lane to SLVT, in four
passes, and the whole sign-off passed::

    Setup pass 4: 1 late paths, 1 cells swapped
    Corner slow     setup     2.4 ps   hold     6.6 ps
    Corner typical  setup   101.8 ps   hold     2.3 ps
    Corner fast     setup   154.5 ps   hold     2.0 ps
    SIGNOFF PASS cabourg_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The stage table went from a negative MUL2 to every stage inside the rule::

    stage endpoints   slack (ps)  used (ps)   used %  verdict
    RD           21        220.4      621.3     73.8  ok
    MUL2        336          2.4      839.3     99.7  ok
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period

The thinnest hold path is now +2.0 ps at FF, from
``u_select.slot_split_rate[1][38]`` to the SI pin of
``u_select.result_fields[55]``, a scan link. The ECO lifts every hold path
under its 2 ps margin, so no path can end below it while a swap remains.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-6b
   * - Setup at SS (func and shift)
     - -7.1 ps, 1 endpoint
     - +2.4 ps
   * - Hold at FF, TT, SS
     - +2.0, +2.3, +6.6 ps
     - +2.0, +2.3, +6.6 ps
   * - ECO swaps
     - 23 (hold)
     - 27 (23 hold, 4 setup)
   * - SLVT share
     - 11.4%
     - 11.5%
   * - Static drop
     - 1.30% (9.07 mV)
     - 1.30% (9.07 mV)
