route-5: the outline from the measured growth, stopped at global route
======================================================================

``make signoff THREADS=8`` ran on a clean clone of commit 9078b9f (RTL of
7250e12). Against clean-1 one input changed: the outline is sized from the
growth that clean-1 measured from synthesis to the filled layout (5,283 µm²
of cells, taps included, over 4,180 µm² synthesized, 1.264) instead of
route-1's 1.23. The floorplan stage read::

    standard cell area (um2)   4180.1
    Core target 13149.2 um2, die 104.490 x 135.837 um

The placed design lay at 48.1% (4,654 µm² of cells in a core of 13,171 µm²),
and its placed timing at SS was -5.6 ps against clean-1's -2.8 ps.

Global routing ended without overflow, but the repair that follows it stopped
the run in its first iteration::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -42.230 |    -4839.0 |   -10625.6 |   1115 | ...rate_cost\[15\]$_DFF_P_/D
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (83, 140) usage=65535 limit=3300
    Error: 5_1_grt.tcl, 47 GRT-0228

A usage of 65535 is a count that went below zero in the incremental router.
The stage was run again by hand on the repaired database of route-5, three
ways, each at 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - grt-C
     - none
     - GRT-0228 at the same gcell, so the fault repeats at 4 and 8 threads
   * - grt-B
     - ``repair_timing -setup ... -skip_buffer_removal``
     - ran through; setup -28.5 ps after repair, -30.3 ps and hold +8.0 ps at
       FF after the whole stage
   * - grt-A
     - no setup repair at global route
     - ran through; setup -44.0 ps, hold +7.3 ps at FF

Only buffer removal differs between grt-C and grt-B, so the repair at global
route now leaves it out (commit 0f6c445). Removal still runs in the repair
after the tree, which uses placement parasitics and no router.

The clock tree of route-5 is 22 ps deeper than clean-1's (mean insertion
309.2 ps against 286.8 ps in the tree stage's own report) and its gated
branches end up to 18 ps from the free registers (clean-1: 12 ps). The worst
path runs from ``product[26]`` to ``rate_cost[15]`` of lane 3 of group 0,
whose launching flops sit late in the branch of
``g_group[0].u_gate_multiply_1`` (304.6 ps) and whose capturing flop sits
early in ``g_group[0].u_gate_multiply_2`` (246.4 ps), 12.4 ps before the free
registers after the balancing step moved that gate up one level. A trial
with a finer balancing step (BUFx2 delay buffers, 5 ps tolerance, cts-E1)
gave 70.5 ps of skew and branches up to 37.5 ps off after legalization, so
the stock balancing was kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
     - route-5
   * - Die
     - 103.410 x 134.433 µm, 13,902 µm²
     - 104.490 x 135.837 µm, 14,194 µm²
   * - Placed utilization
     - 49.3%
     - 48.1%
   * - Mean insertion, tree stage (estimated)
     - 286.8 ps
     - 309.2 ps
   * - Setup at SS after the repair stage
     - -3.3 ps
     - -19.2 ps
   * - Hold buffers after the repair stage
     - 5,419
     - 5,627
   * - Setup at SS after global-route repair
     - -11.4 ps
     - stopped (grt-B: -30.3 ps)
