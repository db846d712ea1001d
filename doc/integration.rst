Cabourg-CRE integration notes
=============================

Cabourg-CRE is a flat hard macro with one clock, one synchronous reset, three
input streams and one result stream. Each tile of the encoder has its own
instance. This page tells you what the block needs from the encoder around
it and what you receive to integrate it. The ports and packets are described
in *Cabourg-CRE interface*, and every limit is the specification's, in
*Cabourg-CRE specification*. Release 1.5 is release 1.4 with a change made
in the metal layers alone, and what changed is listed under *Changes since
release 1.4*. Release 1.5.1 (commit ba41dad) is release 1.5's layout with
shift-mode constraints that leave ``scan_en`` free (*Shift-mode timing
models*). Release 1.4 is commit ca6181d, and the figures below come from
release-1.4e, the run of ``make signoff`` on a clean checkout of that commit,
unless they name release 1.5. In that run every sign-off target was met and
every check of the project's own passed, so release 1.4 is signed off. What
changed before is listed under *Changes since release 1.3*, *Changes since
release 1.2*, *Changes since release 1.1* and *Changes since release 1.0*.

Streams
-------

Your encoder drives three streams into the block and takes one out of it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stream
     - What you send, in order
   * - Node stream
     - A PARAM packet for the tile, then for each CTU of the tile in raster
       order a CTU packet followed by the nodes of that CTU. A new PARAM
       packet can go between any two packets and applies to the nodes behind
       it. Change the picture size and the tile fields only ahead of the CTU
       packet of a tile's first CTU.
   * - Luma modes
     - For each CTU, in the same order, its region beat and its 256 mode
       beats.
   * - Depth return
     - For each CTU, in the same order, its six beats, after its last
       result.
   * - Results
     - Nothing. You receive one beat per node and must take a beat in every
       cycle.

Send the CTU packet right behind the last node of the previous CTU, because
any gap there adds to the cycles of the CTU. Keep the luma stream ahead of
the nodes. The luma of a CTU can be sent as soon as the CTU two places back
has finished reading its bank, which is while the previous CTU is still
running.

PARAM tells each instance where its tile lies. Positions are counted from the
picture's top-left CTU in both instances.

.. list-table:: Tile fields for a picture 60 CTUs wide
   :header-rows: 1

   * - Split
     - Instance
     - tile_x0
     - tile_x1
     - tile_y0
   * - At CTU column 30
     - first
     - 0
     - 29
     - 0
   * -
     - second
     - 30
     - 59
     - 0
   * - At CTU row 17
     - first
     - 0
     - 59
     - 0
   * -
     - second
     - 0
     - 59
     - 17

Sender rules
------------

- Once you raise ``node_valid`` with beat 0 of a packet, send its beats in
  consecutive cycles and keep ``node_valid`` high until the last one has been
  taken.
- Never make the luma stream or the depth return wait for the node stream.
  The block may be waiting for one of them before it takes the next node, so
  holding them back would deadlock.
- After a reset, send a PARAM packet and then a CTU packet before any node.
- Send every node of a CTU after its CTU packet and before the next CTU
  packet, and set ``last`` on exactly the last one.
- Return the depths of each CTU after its last result, in CTU order.
- Set every reserved bit to 0.

Depth-return delay
------------------

Your own decision time sits inside the block's CTU budget. The specification,
section *Throughput*, defines the depth-return delay from the last result of
a CTU to the sixth beat of its return and gives its limit, which is much
tighter at five and six lanes than at seven and eight. A longer delay does
not break the results, but the CTUs then take more cycles than the budget.

Reset and restart
-----------------

``rst_n`` is synchronous and active low. Hold it low for at least two rising
edges of ``clk``, as *Cabourg-CRE interface*, section *Reset*, requires.
``node_ready``, ``luma_ready``, ``depth_ready`` and ``result_valid`` fall at
the first edge that samples ``rst_n`` low. ``node_ready`` and ``luma_ready``
are high in the cycle after the first edge that samples it high, so you can
start the node and luma streams in that cycle. While ``rst_n`` is low
the block forces every clock gate open, so the reset reaches the registers
behind the gates too.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cleared by reset
     - Kept
   * - The valid bit of every pipeline stage, the node-buffer pointers, the
       beat counters of the three input ports, the issue and CTU counters, the
       luma bank states, the depth-return tracking, the ready outputs and
       ``result_valid``
     - The contents of the six SRAMs, the left-column register, every PARAM
       field (lambda, tree limits, CCLM enable, picture size, tile position,
       bin costs), the
       data registers of the pipeline and ``result_data``

The block drops every packet in progress, every node in flight (no result is
sent for them) and both luma banks. Then restart all three streams together
at the first CTU of the tile.

#. Clear your own senders of everything from before the reset.
#. On the node stream, send a PARAM packet, the CTU packet of the tile's
   first CTU and that CTU's nodes.
#. On the luma stream, start with the region beat of the same CTU.
#. On the depth return, send nothing from before the reset. The first return
   is that of the tile's first CTU.

Do this after every reset of the block, even when only one of your senders
was reset. ``rst_n`` is timed like the node stream (340 ps of input budget), so
drive it from a register of your clock domain.

Pins
----

The block is a rectangle of 102.870 x 133.731 µm whose west and east edges are
1.3 times its north and south edges. Signal pins are on M4 along the west and
east edges and on M5 along the south edge, and the north edge has none. Each
bus runs in order of its bit index, from south to north on the west and east
edges and from west to east on the south edge, with the pins 0.096 µm apart.
The LEF of the views gives every pin's shape.

.. list-table:: Signal pins of release-1.4e
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins, in order
     - Centres (µm from the die's south-west corner)
   * - West
     - M4
     - ``luma_ready``, ``luma_valid``, ``luma_data[0]`` to ``luma_data[31]``
     - y = 15.564 to 18.732
   * - West
     - M4
     - ``node_data[0]`` to ``node_data[63]``
     - y = 42.732 to 48.780
   * - West
     - M4
     - ``node_data[64]`` to ``node_data[127]``, ``node_valid``,
       ``node_ready``
     - y = 62.412 to 68.652
   * - West
     - M4
     - ``node_data[128]`` to ``node_data[191]``
     - y = 94.476 to 100.524
   * - East
     - M4
     - ``result_data[0]`` to ``result_data[191]``, ``result_valid``
     - y = 59.820 to 78.252
   * - East
     - M4
     - ``depth_data[0]`` to ``depth_data[63]``, ``depth_valid``,
       ``depth_ready``
     - y = 95.916 to 102.156
   * - South
     - M5
     - ``clk``, ``rst_n``, ``scan_en``
     - x = 3.084, 6.060, 6.156
   * - South
     - M5
     - ``scan_in[i]`` and then ``scan_out[i]`` for i = 0 to 7, one pair about
       every 12 µm
     - x = 7.404 (``scan_in[0]``) to 96.012 (``scan_out[7]``)

Each signal pin is 0.024 µm wide and reaches 0.084 µm into the block.

The block uses M1 to M7 for signals and M8 and M9 for its power grid, and
its LEF covers the whole outline with an obstruction on every layer from M1
to M9, so route nothing of your own across it.

Clock
-----

``clk`` enters on the south edge at the west end. Next to the pin it drives one
trunk buffer (``clkbuf_trunk``, a BUFx16f routed at the default rule), which
feeds the block's own tree: a root buffer, 25 clock gates for the pipeline's
register groups, and leaf buffers. Each buffer below the trunk is sized by the
load that it drives. A leaf is a BUFx6f up to 20 fF, a BUFx12f up to 50 fF and
a BUFx16f above that, and a buffer of the upper levels is a BUFx12f up to 30 fF
and a BUFx16f above that. A parent of more than eight leaves or more than 40 fF
is split into copies, each driving a share of the leaves. In release-1.4e the
tree has 365 leaves (348 BUFx6f and 17 BUFx12f) and 103 BUFx12f above them.

The 192 input-port registers of the node buffer
(``u_node_buffer.port_data[0]`` and the like) are clocked from 16 BUFx12f
leaves of their own, fed one level above the leaves of the other registers,
and their gated branch is balanced to 20 ps before the free registers. Each
SRAM has a clock buffer of its own, fed from a level of the tree that clocks
it ahead of the registers that write it, by what its inputs' hold needs, and
the buffer drives a clock gate for each of the SRAM's ports, which passes the
clock only in cycles in which that port is accessed (specification, section
*Clocking*). Shift mode uses the same pin at 100 MHz, with every gate open.

The port budgets of the constraints count from the mean clock arrival at the
block's registers, not from ``clk``. Balance your tree so that your registers
that talk to the block are clocked at the same time as the block's registers,
which means that ``clk`` must reach the block's pin earlier than your
registers by the mean arrival below. If your tool balances on a macro's clock
pin, give it that figure as the pin's insertion delay.

.. list-table:: Clock arrival of release-1.4e
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean arrival at the registers, from which sign-off counts the port
       budgets
     - 236.3 ps
     - 148.1 ps
   * - Mean arrival in the timing-model sessions (no driving cell at
       ``clk``)
     - 225.1 ps
     - 142.2 ps
   * - Arrival at the register and SRAM clock pins, clock check
     - 229.6 to 289.1 ps
     - 137.1 to 178.0 ps

Sign-off holds every register on a port path to within 5% of the period
(42.09 ps) of the mean arrival at each corner. In release-1.4e all 477 port
registers meet this. The largest offset at SS is that of
``u_select.result_fields[77]``, which is clocked at 259.7 ps, 23.4 ps after
the mean of 236.3 ps. At TT the same register has the largest offset
(16.8 ps), and at FF ``u_luma_map.port_data[9]`` has it (15.5 ps). The setup
and hold checks of sign-off, which time every output against its budget with
the block's own clock arrival, passed at every corner.

The specification, section *Clocking*, gives the limits on insertion delay
and skew. ``make clock-tree`` lists the tree of the final layout by level,
kind and region and draws it, and ``make worst-paths`` lists the worst setup
paths at SS with the clock arrival at both registers. ``make signoff`` runs
both.

Scan
----

Drive ``scan_en`` from your test controller, at 0 in function mode and 1 in
shift mode, and shift at up to 100 MHz. Every flop is a scan flop, and the
eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on the south edge.
The flow orders each chain by clock branch and then by place, so the order
of the flops in a chain is that of the views' netlist, and a chain's first
flop is the one whose SI pin ``scan_in[i]`` drives. Every flop inverts what it shifts (SDFHx1 has only
a QN output), so a chain of odd length delivers its bits inverted. The SRAMs
are not scanned, and their contents are lost in shift mode. The 82 spare
flops (``spare_cNN_sdfh``) are in no chain, and their clock and SE pins are
tied low (*Spare cells*).

.. list-table:: Scan chains of release-1.4e
   :header-rows: 1
   :widths: 8 10 36 36 10

   * - Chain
     - Flops
     - First flop, driven by ``scan_in[i]``
     - Last flop, driving ``scan_out[i]``
     - At ``scan_out[i]``
   * - 0
     - 640
     - ``u_luma_map.port_data[1]``
     - ``u_node_buffer.port_data[186]``
     - true
   * - 1
     - 640
     - ``u_param.ctu_y[2]``
     - ``u_context.neighbour_distortion[163]``
     - true
   * - 2
     - 640
     - ``u_param.room_y[5]``
     - ``u_context.neighbour_distortion[32]``
     - true
   * - 3
     - 640
     - ``u_luma_map.port_data[9]``
     - ``u_param.context_costs[321]``
     - true
   * - 4
     - 640
     - ``g_group[1].g_lane[1].u_lane.legal_bin``
     - ``g_group[0].g_lane[0].u_lane.distortion_multiply_1[3]``
     - true
   * - 5
     - 640
     - ``g_group[0].g_lane[1].u_lane.rate_cost[7]``
     - ``g_group[0].g_lane[3].u_lane.legal_multiply_1``
     - true
   * - 6
     - 640
     - ``g_group[0].g_lane[0].u_lane.lambda_bin[9]``
     - ``g_group[0].g_lane[2].u_lane.rate[1]``
     - true
   * - 7
     - 640
     - ``u_select.result_fields[39]``
     - ``g_group[0].g_lane[3].u_lane.product[45]``
     - true

The flop names are those of the netlist without the suffix that synthesis
gives a register (``$_DFF_P_`` and the like).
``make scan-shift`` traces the chains on the final netlist and shifts a
pattern through each of them in Icarus at a 10 ns period.

Power
-----

VDD and VSS are pins on the block's nine VDD and nine VSS straps on M9, which
run north to south over the whole outline, 1.6 µm wide, a VDD and a VSS strap
every 10.8 µm. Connect your grid to every strap. The block's sign-off feeds
each rail at these pin shapes as ideal supplies and judges the static drop
from there down to the cells and SRAMs.

With the sustained workload at the typical corner the block draws 51.9 mW,
of which the SRAMs take 34.0 mW: 12.5 mW that the specification assigns to
them, 20.5 mW that their Liberty charges to their clock pins in the cycles in
which the port gates let the clock through, and about 0.9 mW of leakage and
pin switching. The registers draw 7.6 mW, the clock tree and its gates
4.0 mW, the logic 4.4 mW, the buffers that the flow added 2.0 mW
(hold buffers included) and the spare cells 1 µW of leakage. The
SRAM share follows the accesses, so a workload that reads the depth line or
the luma banks more often than the sustained one draws more. Sign-off reads a
static drop of 1.29% (9.00 mV) on VDD and 1.23% on VSS, worst at the
node-buffer SRAMs near the west edge. The specification's limit of 2% covers
the block from its M9 pins down. If your chip holds the same 2% from its
supply to the cells, 0.71% (5.0 mV at 0.7 V) is left for your grid up to
these pins. Both figures are
estimates, as described under *Estimates*.

Hand-off views
--------------

You receive the views from ``make views``, which builds them from the final
database (``VIEW_DB``, by default ``6_final.odb``) and the netlist, SPEF and
GDS written beside it into ``build/cabourg_cre/views``. The target starts no
flow stage, and ``make signoff`` runs it after its checks. It ends with a
check that the LEF, the four timing models and the SPEF hold every one of the
506 port bits of the netlist with its direction, that every port named in the
two SDC files exists, that the fast model of each mode is faster than the slow
one on every output, that both shift-mode models time ``scan_en`` and every
``scan_in`` and ``scan_out`` bit, and
that both tables are complete.

.. list-table::
   :header-rows: 1
   :widths: 20 36 14 30

   * - File
     - Content
     - Corner
     - How it is made
   * - ``cabourg_cre.gds``
     - Layout of the routed block
     - none
     - Copy of the GDS that ``make gds`` streams out
   * - ``cabourg_cre.lef``
     - Abstract of 102.87 x 133.731 µm with the signal pins on M4 and M5,
       VDD and VSS on the M9 straps, and an obstruction over the block on
       every layer from M1 to M9
     - none
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``cabourg_cre_func_slow.lib``
     - Timing model in function mode: setup and hold at each input, clock to
       output at each output, the clock tree path at ``clk``
     - SS, 0.63 V, 100 C
     - ``write_timing_model`` in a session that has read the slow Liberty
       only
   * - ``cabourg_cre_func_fast.lib``
     - As above
     - FF, 0.77 V, 0 C
     - ``write_timing_model`` in a session that has read the fast Liberty
       only
   * - ``cabourg_cre_shift_slow.lib``
     - Timing model in scan shift, described under *Shift-mode timing models*
     - SS, 0.63 V, 100 C
     - As the function-mode model, from the shift-mode constraints with
       ``scan_en`` left free
   * - ``cabourg_cre_shift_fast.lib``
     - As above
     - FF, 0.77 V, 0 C
     - As the function-mode model, from the shift-mode constraints with
       ``scan_en`` left free
   * - ``cabourg_cre.v``
     - Netlist with the scan chains stitched, without filler, decap and tap
       cells
     - none
     - The final netlist, with any instance that shares its name with a net
       renamed
   * - ``cabourg_cre.spef``
     - Parasitics of the routed block
     - both, since ASAP7 has one set of extraction rules
     - The final SPEF, with the same instances renamed in its name map
   * - ``cabourg_cre_func.sdc``, ``cabourg_cre_shift.sdc``
     - Constraints of function mode and of scan shift
     - both
     - Copies of the constraints of each mode
   * - ``cabourg_cre_stage_slack.txt``
     - Worst setup slack of each pipeline stage, described under *Stage and
       clone tables*
     - SS
     - ``stage_slack.tcl`` on the final database and its SPEF
   * - ``cabourg_cre_clones.txt``
     - Registers cloned from placed timing, with fanout and scan chain
     - none
     - ``clone_table.py`` on the final database

Each timing model is written from the netlist and SPEF of this folder and
from the constraints of its mode without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc.
Each mode and corner has an openroad session of its own, because with both
corners loaded the fast model takes the slow corner's clock-to-output, which
would hide hold misses at your level.

Note the following when you time the block with these models:

- The arcs do not contain the derates (5% on cells and wires, 10% on the
  SRAMs) or the clock uncertainty of the constraints, because
  ``write_timing_model`` leaves them out (*Shift-mode timing models*).
- Arcs that end at an SRAM rest on the SRAMs' typical-only view and are
  estimates.
- ``scan_en`` has setup and hold arcs in the shift-mode models only,
  because the function-mode constraints hold it at 0.
- The reserved bits ``result_data[191:175]`` are tied low and have no arc.

The views target renames any instance that shares its name with a net,
because Yosys and Icarus reject such a netlist and OpenSTA then misreads the
SPEF. The final database of release-1.4e has no such name, so its views are the
netlist and SPEF of the flow unchanged.

.. list-table:: Timing models of release-1.4e (rising data, clock to output at
   the smallest load)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean clock arrival at the registers
     - 225.1 ps
     - 142.2 ps
   * - Clock to output, 187 outputs
     - 381.8 to 473.8 ps
     - 221.2 to 270.9 ps
   * - Setup at the inputs, 300 inputs
     - -111.4 to 103.6 ps
     - -86.0 to 48.3 ps
   * - Hold at the inputs, 300 inputs
     - 21.0 to 151.2 ps
     - 51.1 to 106.1 ps

The hold values are large because the clock reaches the registers about
225 ps (slow) or 140 ps (fast) after it enters ``clk``. Balance your tree to
the mean arrival, as described under *Clock*.

Spare cells
-----------

The placed layout holds 82 clusters of spare cells, 984 cells in all
(135.1 µm², about 2.7% of the standard-cell area of the final layout), so
that a late fix can be made in the metal layers alone. Each cluster holds one
INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, AO22x1 (the library's
multiplexer stand-in), BUFx2, BUFx6f, SDFHx1 and ICGx2, all in LVT, and a
TIELOx1 that ties every input of the cluster, the clock pins of the flop
and the gate included. Every output is open. The clusters lie on a staggered
pattern, denser over the lanes, select and context, and every standard cell
of the layout is within 15 µm of a cluster that holds every kind
(*Cabourg-CRE specification*, section *Spare cells*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name in the netlist and the DEF
   * - Spare cell
     - ``spare_cNN_KIND``, for example ``spare_c07_bufx6f`` or
       ``spare_c31_sdfh``, with NN from 00 to 81
   * - Tie cell and its net
     - ``spare_cNN_tie_low`` driving ``spare_cNN_tie_low_net``

The spares are in the views' netlist and GDS like every other cell. They
never toggle, are in no scan chain and on no clock tree, and their leakage
is their whole power (about 1 µW at TT). Your scan pattern generation should
treat the spare flops as unscanned cells with a constant clock. Keep them in
any netlist that you derive from the views, since a metal-only change of
the block takes them.

Metal-only changes
------------------

A change after the base layers are frozen is made with ``make meco
MECO=NAME`` on a release's routed database, from a change file in the
repository that names the spares to use and the pins to disconnect and
connect. The stage moves, adds, removes and swaps no cell. It routes the
touched nets again, checks that the filler placement adds nothing, writes
the final views and the GDS into a folder of its own, compares every layer
under M1 of the new GDS with the release's, and runs the sign-off with a
configuration of its own whose frozen table holds the base layers,
placement, pins, outline and clock tree of the release. The logic is not
held, because a change of the function gives the netlist new gates, and the
sign-off then proves the layout against the synthesized netlist of the
changed RTL. It then runs the project's own checks of a release on the
change's layout (floorplan and spares, scan shift, clock tree, views, hold
and power causes), writing only into the change's folder. *Cabourg-CRE
metal-only ECOs* describes the file and the target.

A change that you ask for reaches you as the new GDS, netlist, SPEF and
timing models of the block, with the same LEF, pins and outline. Only the
masks from M1 up differ, and the change's record gives the layers that
changed. A change that clocks a spare flop or gate adds a sink to the clock
tree and is signed off with the tree left out of the frozen table, with its
reason.

Shift-mode timing models
------------------------

``cabourg_cre_shift_slow.lib`` and ``cabourg_cre_shift_fast.lib`` model the
block in scan shift at the SS and FF corners. Each is written in an openroad
session of its own from the netlist and SPEF of the views and from the
shift-mode constraints without ``set_driving_cell``. Use them to time the
scan paths between your test controller and the block at the 100 MHz shift
clock, and the switch of ``scan_en`` between shift and capture.

Every ``scan_in`` bit and ``scan_en`` have a setup and a hold arc to the
rising edge of ``clk``, and every ``scan_out`` bit has a clock-to-output arc
from it. The arcs are taken at the block's pins and include its clock tree,
as in function mode. The view check fails if either shift model lacks one of
these arcs.

The shift-mode constraints leave ``scan_en`` free, so OpenSTA passes the
clock through every gate as in function mode and times ``scan_en`` as a data
input. Its endpoints are the SE pins of the 5,120 chained scan flops and the
test enable (SE) of the 35 clock gates in use, 5,155 pins in all. The SE pins
of the spare flops and gates are tied low and are not among them. At a clock
gate, ``scan_en`` is checked against the rising edge of the gate's clock
input by the gate's own setup and hold. Each model session stops if any
endpoint is unconstrained, or if ``scan_en`` lacks a setup or a hold check at
one of these pins.

Leave ``scan_en`` free in your own shift-mode constraints too. Held at 1 by
case analysis, it reaches the test enable of every gate, OpenSTA takes each
gate's output for a constant, and the registers behind the gates lose their
clock (7,294 unconstrained endpoints at SS and FF on the layout of run
shift-mode-1).

.. list-table:: ``scan_en`` arcs from ``make views`` on the release 1.5
   database (run shift-mode-1, ps, to the rising edge of ``clk``)
   :header-rows: 1

   * - Arc
     - Edge at ``scan_en``
     - Slow
     - Fast
   * - Setup
     - rising (into shift)
     - 129.0
     - 107.5
   * - Setup
     - falling (into capture)
     - 164.1
     - 140.8
   * - Hold
     - rising (into shift)
     - 105.2
     - 60.2
   * - Hold
     - falling (into capture)
     - 100.6
     - 60.0

The arcs leave out the derates and the clock uncertainty of the
constraints, because ``write_timing_model`` does not apply them. Apply your
own derates and uncertainty at your level. With them, and with the 4.0 ns
input budget of the shift-mode constraints, the model sessions of run
shift-mode-1 read the following worst slack at the SE pins.

.. list-table:: Worst slack from ``scan_en`` in the model sessions of run
   shift-mode-1 (ps)
   :header-rows: 1

   * - SE pins
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - 35 clock gates
     - 5,617.6
     - 79.4
     - 5,750.2
     - 54.8
   * - 5,120 scan flops
     - 5,540.4
     - 76.5
     - 5,662.1
     - 50.3

In the sign-off of run shift-mode-1 the worst shift-mode setup path at every
corner runs from ``scan_en`` to the SE pin of
``g_group[0].g_lane[0].u_lane.distortion_multiply_1[12]`` (+5.53 ns at SS).

Apart from ``scan_en``, the shift models of run shift-mode-1 have the same
arcs as the function-mode models, with values equal to within 0.001 ps. The
scan flop checks D and SI against the clock whatever SE holds, and every
clock gate passes the clock in both modes, so the arcs are the same. The
10 ns period and the 4.0 ns port budgets of shift mode stand in the SDC, not
in the models.

Stage and clone tables
----------------------

``make views`` writes both tables from the final database, and fails if
either cannot be written or a stage misses its rule.

``cabourg_cre_stage_slack.txt`` gives the worst setup slack of each pipeline
stage from RD to RES, timed at the SS corner with the database's SPEF, the
function-mode SDC and the propagated clock tree. ``make stage-slack`` runs the
same script. A stage is judged at the pins that its logic loads, which are
the read address (``raddr_in``) and read enable (``ren_in``) of the three
node-buffer SRAMs for RD and the D pins of the stage's registers for the
others.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - stage
     - RD to RES, as in *Cabourg-CRE specification*, section *Pipeline*
   * - endpoints
     - Number of pins at which the stage is judged
   * - slack (ps)
     - Worst setup slack over these pins
   * - used (ps), used %
     - The clock period minus that slack, in picoseconds and as a share of
       the period
   * - verdict
     - ``ok`` when the stage meets the rule of *Cabourg-CRE specification*,
       section *Stage slack*, otherwise the part of the rule that it misses

A stage that matches no pin, or whose pins are all untimed, stands in the
table as a line that starts with ``MISS``. On the release-1.4e database RD uses
77.7% of the period (187.4 ps of slack). RD counts every path into its
pins, as the other stages do, and on release-1.1 its worst path ran from
the PARAM field counter (``u_param.field_index[2]``) to the read enable of
``u_node_buffer.g_sram[2]``. The other nine stages use 89.4% to 98.8%.

.. code-block:: text

   stage endpoints   slack (ps)  used (ps)   used %  verdict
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

``cabourg_cre_clones.txt`` lists the registers that timing repair cloned
after the clock tree, with a row for the original and one for each copy.
Instances carry their netlist names, without the escapes of the database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - register
     - The cloned register
   * - copy
     - ``original``, or ``cloneN`` for the copy named after the register
       with ``_cloneN`` appended
   * - before
     - Fanout of the register before cloning, from the list that the repair
       stage writes (original only)
   * - after
     - Loads of the instance in the final database, counted through buffers,
       with the SI pin of the next flop in its chain
   * - chain
     - Scan chain of the instance, traced on the netlist of the final
       database

.. list-table:: Cloned registers of the release-1.4e database
   :header-rows: 1

   * - Register
     - Fanout before
     - Instances after
     - Fanout after, each
     - Chains
   * - ``u_select.bin_pass[0]$_SDFF_PP0_``
     - 397
     - 20
     - 20 or 21
     - all eight
   * - ``u_select.bin_pass[1]$_SDFF_PP0_``
     - 202
     - 11
     - 19 or 20
     - all eight

Release 1.2 halved a register's loads until each group was under 48, which
left 25 or 26 loads on each copy. The copies now take the loads in equal
groups of at most 20 (*Cabourg-CRE specification*, section *Cloning and
slew*).

Changes since release 1.4
-------------------------

Release 1.5 is release 1.4 with one change of the RTL made in the metal
layers alone. Lanes 6 and 7 no longer clock their BIN registers in pass 1,
where they carry no candidate (*Cabourg-CRE specification*, section *Idle
lanes*). The function at the ports is that of release 1.4: the testbench and
its vectors pass unchanged, the outputs of both RTL versions are the same in
every cycle of the sustained workload, and ``make formal-idle`` proves the
change in parts, with one step argued in its record (formal-idle in the runs
folder). Every cell, its place, the
pins, the outline, the clock tree and the base layers under M1 are those of
release 1.4. Three spare cells of cluster 18 (``spare_c18_oai21``,
``spare_c18_nor2`` and ``spare_c18_inv``) now build the enable of the two
lanes' BIN clock gates, and nine nets were routed again.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.4
     - Release 1.5
   * - Sign-off
     - passed
     - passed
   * - Function at the ports
     - as specified
     - unchanged
   * - Masks made anew
     - all
     - M1 to M6 and V1 to V5, named by the base-layer check's comparison of
       the two GDS files. The layers under M1, V6, M7 and the grid layers V7
       to M9 are those of release 1.4.
   * - LEF and pins
     - as listed under *Pins*
     - the same file, byte for byte
   * - Netlist
     - as released
     - the enables of ``g_group[1].g_lane[2].u_gate_bin`` and
       ``g_group[1].g_lane[3].u_gate_bin`` come from three spare cells, and
       the buffer that drove them keeps its other loads
   * - Power at TT, sustained workload
     - 51.9 mW
     - 50.8 mW
   * - Setup and hold slack at SS and FF
     - +10.1 ps, +2.1 ps
     - +10.1 ps, +2.1 ps
   * - Timing models
     - as released
     - every arc within 0.6 ps of release 1.4's
   * - Clock tree, scan chains, function-mode SDC
     - as released
     - unchanged
   * - Shift-mode SDC
     - ``scan_en`` held at 1
     - ``scan_en`` free from release 1.5.1 on, so that the registers behind
       the clock gates keep their clock in shift mode

Replace the GDS, netlist, SPEF, timing models and shift-mode SDC of release
1.4 with those of release 1.5.1. Your LEF, abutment, clock tree and scan
patterns stay as they are, because the pins, the tree and the chains did not
change.

Changes since release 1.3
-------------------------

Release 1.4 has the function, the ports, the latency and the constraints of
release 1.3, and the testbench is unchanged. Its clock tree sizes each buffer
by its load, which lowers the clock power, and clocks the node buffer's
input-port registers from leaves of their own. The outline shrank with the
cell area. The shift-mode timing models now time ``scan_en``, and the routed
ECO speeds every setup path that has less than 10 ps of slack at SS. Like
release 1.3, release 1.4 is signed off. Take the views of release 1.4 as a
whole, and check the following where your design rests on release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.3
     - Release 1.4
   * - Sign-off
     - passed
     - passed
   * - Setup slack at SS
     - +3.8 ps
     - +10.1 ps
   * - Outline
     - 103.410 x 134.433 µm, 13,902 µm²
     - 102.870 x 133.731 µm, 13,757 µm²
   * - Pins
     - west slices from y = 15.852 (``luma_ready``), east pins at
       x = 103.368 µm
     - each west pin 0.29 µm further south, east pins at x = 102.828 µm with
       the result pins where they were and the depth pins 0.38 µm further
       south, ``clk``, ``rst_n`` and ``scan_en`` where they were, the scan pins
       up to 0.58 µm further west (table under *Pins*)
   * - Clock tree buffers
     - every buffer a BUFx16f but the BUFx4 delay buffers, 486 clock
       buffers
     - 348 BUFx6f and 17 BUFx12f leaves, 103 BUFx12f above them, 486 clock
       buffers in the tree
   * - Node-buffer port registers
     - on the leaves of the other registers
     - on 16 BUFx12f leaves of their own, one level up, balanced to 20 ps
       before the free registers
   * - Power at TT, sustained workload
     - 53.8 mW, 5.9 mW of it in the clock tree and its gates
     - 51.9 mW, 4.0 mW of it in the clock tree and its gates
   * - Static drop on VDD
     - 1.28% (8.94 mV)
     - 1.29% (9.00 mV)
   * - Mean clock arrival, sign-off (SS, FF)
     - 262.8 ps, 169.4 ps
     - 236.3 ps, 148.1 ps
   * - Mean clock arrival in the timing models (SS, FF)
     - 251.6 ps, 163.6 ps
     - 225.1 ps, 142.2 ps
   * - Timing models, clock to output (SS)
     - 396.2 to 500.5 ps
     - 381.8 to 473.8 ps
   * - Timing models, hold at the inputs (SS)
     - 55.0 to 168.2 ps
     - 21.0 to 151.2 ps
   * - ``scan_en`` in the shift-mode models
     - no arc, the SE pins held at 1
     - setup and hold arcs to ``clk`` (table under *Shift-mode timing
       models*)
   * - Scan chains
     - 640 flops in each of the eight, not inverted at ``scan_out``
     - 640 flops in each, not inverted, with other first and last flops (table
       under *Scan*)

Move your pins and your abutment to the new outline, rebalance your tree to
the new mean arrival, and rerun your scan pattern generation on the new
netlist with the spare flops as unscanned cells. Where you time the switch
between shift and capture, take the ``scan_en`` arcs from the shift-mode
models and leave ``scan_en`` free in your own constraints.

Changes since release 1.2
-------------------------

Release 1.3 has the function, the ports, the latency and the constraints of
release 1.2. It adds spare cells to the layout for changes in the metal
layers alone, and the flow clones and repairs so that every data pin's slew
at SS stays within 288 ps. Take the views of release 1.3 as a whole, and
check the following where your design rests on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.2
     - Release 1.3
   * - Outline
     - 102.600 x 133.380 µm
     - 103.410 x 134.433 µm, with the spares' area
   * - Pins
     - west slices from y = 15.468 (``luma_ready``), east pins at
       x = 102.558 µm
     - each west pin 0.38 to 0.48 µm further north, east pins at
       x = 103.368 µm and the depth pins 0.67 µm further north, the
       result pins where they were (table under *Pins*)
   * - Spare cells
     - none
     - 82 clusters, 984 cells, in the netlist, DEF and GDS
   * - Power at TT, sustained workload
     - 53.9 mW
     - 53.8 mW
   * - Mean clock arrival, sign-off (SS, FF)
     - 265.4 ps, 169.3 ps
     - 262.8 ps, 169.4 ps
   * - Mean clock arrival in the timing models (SS, FF)
     - 254.2 ps, 163.5 ps
     - 251.6 ps, 163.6 ps
   * - Timing models, clock to output (SS)
     - 386.6 to 502.6 ps
     - 396.2 to 500.5 ps
   * - Timing models, hold at the inputs (SS)
     - 13.6 to 177.7 ps
     - 55.0 to 168.2 ps
   * - Scan chains
     - 640 and 639 flops
     - 640 flops in each of the eight, not inverted at ``scan_out``, the
       spare flops in none (table under *Scan*)

Move your pins and your abutment to the new outline, rebalance your tree to
the new mean arrival, and rerun your scan pattern generation on the new
netlist with the spare flops as unscanned cells. Keep the spare cells in
every netlist that you derive from the views.

Changes since release 1.1
-------------------------

Release 1.2 has the function, the latency, the outline and the constraints
of release 1.1, and draws less power. Each SRAM port is now clocked through
a clock gate of its own, so the SRAMs' clock pins draw power only in the
cycles in which their ports are accessed. Take the views of release 1.2 as a
whole, and check the following where your design rests on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.1
     - Release 1.2
   * - Power at TT, sustained workload
     - 65.2 mW, 45.4 mW of it in the SRAMs
     - 53.9 mW, 34.0 mW of it in the SRAMs
   * - SRAM clock pins
     - 32.0 mW, every pin clocked in every cycle
     - 20.5 mW, each pin clocked in the cycles in which its port is
       accessed
   * - Static drop on VDD
     - 1.31% (9.15 mV)
     - 1.28% (8.98 mV)
   * - SRAM clocks
     - one buffer for each SRAM on the register tree
     - the same buffer, driving one ICGx8DC for each port, enabled by the
       port's read, write or chip enable and opened by ``scan_en``
   * - Node pins on the west edge
     - ``node_valid``, ``node_ready`` and ``node_data[191:0]`` at
       y = 55.692 to 74.220 µm
     - three slices of ``node_data`` at y = 42.540 to 48.588, 62.316 to
       68.556 (with ``node_valid`` and ``node_ready``) and 94.284 to
       100.332 µm
   * - Mean clock arrival, sign-off (SS, FF)
     - 258.5 ps, 165.9 ps
     - 265.4 ps, 169.3 ps
   * - Mean clock arrival in the timing models (SS, FF)
     - 247.3 ps, 160.1 ps
     - 254.2 ps, 163.5 ps
   * - Timing models, clock to output (SS)
     - 381.6 to 502.3 ps
     - 386.6 to 502.6 ps
   * - Timing models, hold at the inputs (SS)
     - 50.5 to 176.2 ps
     - 13.6 to 177.7 ps
   * - Scan chains
     - 640 and 639 flops
     - the same lengths and polarity, with other first and last flops
       (table under *Scan*)

Move your node stream's pins to the three slices, rebalance your tree to the
new mean arrival, and rerun your scan pattern generation on the new netlist.
The ports, their directions and the interface rules are unchanged. If your
power budget counts on the sustained workload, note that the SRAMs' share
now follows their accesses.

Changes since release 1.0
-------------------------

Release 1.1 has the function, the ports, the latency and the constraints of
release 1.0. Its flow recovers most of the area that hold repair took, so
the block is smaller, and its pins, clock and scan chains moved with it.
Take the views of release 1.1 as a whole, and check the following where your
design rests on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.0
     - Release 1.1
   * - Outline
     - 104.490 x 135.837 µm, 14,194 µm²
     - 102.600 x 133.380 µm, 13,685 µm²
   * - West pins (luma, node)
     - y = 16.716 to 19.884 and 56.940 to 75.468 µm
     - y = 15.468 to 18.636 and 55.692 to 74.220 µm
   * - East pins (result, depth)
     - x = 104.448, y = 59.820 to 78.252 and 97.068 to 103.308 µm
     - x = 102.558, y = 59.820 to 78.252 and 95.628 to 101.868 µm
   * - South pins
     - ``clk`` to ``scan_en`` at x = 3.084 to 6.156 µm, scan pins from
       x = 7.404 to 97.548 µm
     - ``clk`` to ``scan_en`` unchanged, scan pins from x = 7.404 to
       95.820 µm
   * - Mean clock arrival, sign-off (SS, FF)
     - 280.2 ps, 177.4 ps
     - 258.5 ps, 165.9 ps
   * - Mean clock arrival in the timing models (SS, FF)
     - 269.0 ps, 171.6 ps
     - 247.3 ps, 160.1 ps
   * - SRAM clocks
     - at the registers' depth
     - ahead of the registers that write them, and within 50 ps of the
       latest register at the tree
   * - Scan order
     - by place after global placement
     - by clock branch and then by place after the clock tree; first and
       last flops in the table under *Scan*
   * - Timing models, clock to output (SS)
     - 412.1 to 474.9 ps
     - 381.6 to 502.3 ps
   * - Timing models, hold at the inputs (SS)
     - 70.7 to 187.8 ps
     - 50.5 to 176.2 ps
   * - Power at TT, static drop on VDD
     - 66.3 mW, 1.30%
     - 65.2 mW, 1.31%

Rebalance your tree to the new mean arrival, and rerun your scan pattern
generation on the new netlist, since the chains hold the same flops in
another order. The chains keep their lengths (640 and 639 flops) and their
polarity at ``scan_out``.

Estimates
---------

Some figures rest on models that are abstract or typical-only, and you
should treat them as estimates:

- The SRAMs have a Liberty view at the typical corner only. The constraints
  derate it by 10% at every corner, and every arc of the timing models that
  starts or ends at an SRAM rests on that view.
- The SRAMs' power is the sum of what their Liberty states (1.345 pJ on each
  edge of a clock pin, whatever the enables, 20.5 mW over the ten gated
  clock pins on the sustained workload at 1.188 GHz) and the power that the
  specification assigns to each macro (12.5 mW in all). The static drop is
  computed with that current, so it is an estimate too, most likely a high one.
- The activity of the power figure comes from a simulation of the sustained
  workload without cell delays, so glitch power is left out.
- The SPEF and the timing models come from one set of extraction rules, the
  only one that the ASAP7 kit has, for every corner.
