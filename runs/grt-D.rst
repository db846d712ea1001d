grt-D: node pins and read ports of the node buffer, through global route
========================================================================

Detailed routing of release-1.1 reached 0 violations only in its 49th
optimization iteration. Its demand map put the worst gcells on the east face
of the node buffer, at x 12.5 to 20 um and y 50 to 65 um, beside the read-data
pins of ``g_sram[1]``::

    congestion_map: 99th percentile 66% of the tracks
    congestion_map: worst gcell 125%, 38 gcells above 90%, 12 above 100%

Cause
-----

The 38 gcells above 90% were read from the global-route guides of
``5_1_grt.odb`` and the routed wires of ``6_final.def`` of release-1.1. A net is
classed by its end pins, and the buffers after a port or a macro pin count
with it. Guide and wire counts are gcell-layer crossings.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Guides M2/M3/M4/M5/M6/M7
     - Wires M2/M3/M4/M5/M6/M7
     - Other ends
   * - node port, to the port registers
     - 224
     - 229/244/148/142/37/5
     - 142/294/221/174/62/7
     - u_node_buffer, u_issue
   * - g_sram[1] read data
     - 62
     - 42/65/125/52/14/0
     - 36/87/155/89/40/0
     - u_context (152 pins), u_param (18)
   * - other
     - 125
     - 179/179/27/53/0/0
     - 175/243/62/58/0/0
     - u_context and u_param read logic, u_node_buffer
   * - scan and reset
     - 39
     - 53/58/11/9/0/0
     - 58/88/32/17/4/1
     - u_node_buffer, u_context, u_select
   * - clock
     - 12
     - 19/26/4/5/1/0
     - 20/35/4/6/1/0
     - u_context, u_node_buffer
   * - g_sram[0..2] write, address and enables
     - 29
     - 24/16/12/2/9/0
     - 21/23/20/4/7/0
     - u_node_buffer
   * - g_sram[0] and g_sram[2] read data
     - 8
     - 3/7/6/5/2/0
     - 6/10/6/6/2/0
     - u_context, u_param
   * - all
     - 499
     - 549/595/333/268/63/5
     - 458/780/500/354/116/8
     -

Those gcells held 123 cells, 10.7 um2 on 12.35 um2 (87%, against a placement
density of 60%): 33 input buffers and 23 HB4xp67 hold cells of the node
ports, 22 cells of u_context, 19 of u_node_buffer, 15 of u_param, one of
u_select and 10 tap cells.

The pin placer kept ``node_data`` as one ordered group and put all 194 node
pins in 18.5 um (y 55.7 to 74.2 um) opposite ``g_sram[1]``. Their wires crossed
the macro on M5 and M6, came down at its east face, and ran north and south
along it to the 192 port registers at y 27.7 to 98.1 um. The input and hold
buffers of these ports stood in the same strip as the 64 read-data pins of
``g_sram[1]``, which lie within 6.1 um of the macro's face (y 52.8 to 58.8 um),
and as the read logic of u_context and u_param that those pins feed.

Change
------

``2_1_floorplan.tcl`` constrains each 64-bit slice of ``node_data`` to the
west edge opposite the register file that it writes, above that macro's
read-data pins, and keeps each slice in bit order. ``node_valid`` and
``node_ready`` go with the middle slice. The slices were placed at y 42.5 to
48.6, 62.3 to 68.4 and 94.3 to 100.3 um.

The floorplan also puts a placement blockage of 30% maximum density over
6.0 um beside the read-data pins of each 64x64 register file, with a halo
above and below them. Global placement left 15% density in the blockage at
``g_sram[1]``, against 59% in release-1.1. The legalizer took the partial
blockage as a full one and stopped on the end cells inside it::

    [WARNING DPL-0004] Placed in rows check failed (115).
    [ERROR DPL-0033] detailed placement checks failed.

so ``3_4_dplace.tcl`` turns the blockages soft before it legalizes. After
legalization the strip at ``g_sram[1]`` is at 17% (67% in release-1.1).

Result
------

``make build/cabourg_cre/results/5_1_grt.odb THREADS=4`` ran from the floorplan
on the synthesized netlist of release-1.1::

    congestion_map: 99th percentile 62% of the tracks
    congestion_map: worst gcell 93%, 1 gcells above 90%, 0 above 100%

The one gcell above 90% is at x 65.0 um, y 42.8 um, among the lanes. In the 38
gcells of release-1.1 the guide crossings fell from 1,813 to 567, the node
port nets from 805 crossings to 20, and the cells from 123 (87%) to 26 (19%).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - grt-D
   * - Worst gcell
     - 125% (x 12.5 um, y 51.9 um)
     - 93% (x 65.0 um, y 42.8 um)
   * - Gcells above 90% and 100%
     - 38, 12
     - 1, 0
   * - 99th percentile
     - 66%
     - 62%
   * - Overflow
     - 0
     - 0
   * - Wire length at global route
     - 215,488 um
     - 211,844 um
   * - Setup and hold at SS after the repair
     - -15.6 ps, +21.3 ps
     - -39.9 ps, +23.1 ps
   * - Setup and hold at FF after the repair
     - +183.7 ps, +5.0 ps
     - +157.7 ps, +5.1 ps
   * - Setup TNS after the repair
     - -500.4 ps
     - -441.2 ps
   * - Clock insertion and skew at the tree
     - 264.2 to 311.4 ps, 47.2 ps
     - 278.0 to 333.5 ps, 55.4 ps

The worst setup path moved to a lane multiplier
(``g_group[1].g_lane[1].u_lane.product[7]`` to ``rate_cost[15]``), whose
launching clock arrives 74 ps after its capturing clock. The tree of this run
is 22 ps deeper at its latest sink, so that path is a result of the new tree
and not of the node-buffer face, but it is 24.3 ps worse than release-1.1 at
the same stage.

Detailed routing was started at 4 threads and stopped by hand in its third
optimization iteration, so the iteration at which it reaches 0 violations is
not known. The ECO and sign-off were not run. The first iterations left about
as many violations as release-1.1 at 8 threads::

    iteration    release-1.1    grt-D
    0            7483           8034
    1            797            747
    2            435            700 at 50% of the iteration
