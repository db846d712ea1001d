Cabourg-CRE integration notes
=============================

Cabourg-CRE is a flat hard macro with one clock, one synchronous reset, three
input streams and one result stream. Each tile of the encoder has its own
instance. This page tells you what the block needs from the encoder around
it and what you receive to integrate it. The ports and packets are described
in *Cabourg-CRE interface*, and every limit is the specification's, in
*Cabourg-CRE specification*. The figures come from the routed run eco-3, which
passed the whole sign-off.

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
       order a CTU packet followed by the nodes of that CTU. Send a new PARAM
       packet ahead of the CTU packet whenever lambda or a limit changes.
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

Hold ``rst_n`` low for at least the minimum length given in *Cabourg-CRE
interface*, section *Reset*. The block drops every packet in progress, every
node in flight (no result is sent for them) and both luma banks. Then restart
all three streams together at the first CTU of the tile.

#. Clear your own senders of everything from before the reset.
#. On the node stream, send a PARAM packet, the CTU packet of the tile's
   first CTU and that CTU's nodes.
#. On the luma stream, start with the region beat of the same CTU.
#. On the depth return, send nothing from before the reset. The first return
   is that of the tile's first CTU.

Do this after every reset of the block, even when only one of your senders
was reset.

Clock
-----

``clk`` enters on the south edge at the west end. The port budgets count from
the mean clock arrival at the block's registers, so balance your tree to the
insertion delay that the block publishes with its views (249.7 ps at the slow
corner and 160.6 ps at the fast corner). The
specification, section *Clocking*, gives the limits on insertion delay and
skew. Shift mode uses the same clock pin at 100 MHz.

Scan
----

Drive ``scan_en`` from your test controller, at 0 in function mode and 1 in
shift mode. The eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``
on the south edge and hold 640 flops (chain 0) or 639 flops. Every flop inverts
what it shifts, so a chain of odd length delivers its bits inverted. The
clock gates pass the clock in shift mode. The SRAMs are not scanned, and
their contents are lost in shift mode.

Physical
--------

The outline is a rectangle whose west and east edges are 1.3 times its north
and south edges, 103.410 x 134.433 µm. The node and luma pins are on the west edge, the result and
depth pins on the east edge, and the clock, reset and scan pins on the south
edge. The north edge has no pins. The block uses M1 to M7 for signals and M8
and M9 for power, so route nothing of your own across it.

VDD and VSS are pins on the block's M9 straps. Connect your grid to every
strap. The static drop limit of the specification covers the block from its
M9 pins down. The drop in your grid up to those pins adds to it, so budget
your own share accordingly. With the sustained workload at the typical
corner the block draws 66.0 mW, of which the SRAMs take 45.4 mW at the
powers that the specification assigns them, and its static drop is 1.30%.

Hand-off views
--------------

You receive the views from ``make views``, which builds them from the final
database (``VIEW_DB``, by default ``6_final.odb``) and the netlist, SPEF and
GDS written beside it into ``build/cabourg_cre/views``. The target starts no
flow stage, and ``make signoff`` runs it after its checks. It ends with a
check that the LEF, the four timing models and the SPEF hold every one of the
506 port bits of the netlist with its direction, that every port named in the
two SDC files exists, that the fast model of each mode is faster than the slow
one on every output, that both shift-mode models time every scan port, and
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
     - Abstract of 103.41 x 134.433 um with the signal pins on M4 and M5,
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
     - As the function-mode model, from the shift-mode constraints
   * - ``cabourg_cre_shift_fast.lib``
     - As above
     - FF, 0.77 V, 0 C
     - As the function-mode model, from the shift-mode constraints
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

- The arcs already contain the derates of the function-mode constraints (5%
  on cells and wires, 10% on the SRAMs), so a cell derate that you apply to
  every instance counts twice on the block.
- Arcs that end at an SRAM rest on the SRAMs' typical-only view and are
  estimates.
- ``scan_en`` has no arc in either mode, because each mode holds it
  constant. The reserved bits ``result_data[191:175]`` are tied low and have
  no arc either.

The views target renames any instance that shares its name with a net,
because Yosys and Icarus reject such a netlist and OpenSTA then misreads the
SPEF. The final database of eco-3 has no such name, so its views are the
netlist and SPEF of the flow unchanged.

.. list-table:: Timing models of eco-3 (rising data, clock to output at the
   smallest load)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean clock arrival at the registers
     - 249.7 ps
     - 160.6 ps
   * - Clock tree path at ``clk``, min and max
     - 219.6 and 286.9 ps
     - 139.3 and 190.0 ps
   * - Clock to output, 187 outputs
     - 391.7 to 526.9 ps
     - 231.8 to 311.4 ps
   * - Setup at the inputs, 300 inputs
     - -129.1 to 93.2 ps
     - -97.1 to 11.8 ps
   * - Hold at the inputs, 300 inputs
     - 72.6 to 165.1 ps
     - 73.6 to 116.3 ps

The hold values are large because the clock reaches the registers about
250 ps (slow) or 160 ps (fast) after it enters ``clk``. Balance your tree to
the mean arrival, as described under *Clock*.

Shift-mode timing models
------------------------

``cabourg_cre_shift_slow.lib`` and ``cabourg_cre_shift_fast.lib`` model the
block in scan shift at the SS and FF corners. Each is written in an openroad
session of its own from the netlist and SPEF of the views and from the
shift-mode constraints without ``set_driving_cell``. Use them to time the
scan paths between your test controller and the block at the 100 MHz shift
clock.

Every ``scan_in`` bit has a setup and a hold arc to the rising edge of
``clk``, and every ``scan_out`` bit has a clock-to-output arc from it. The
arcs are taken at the block's pins and include its clock tree, as in function
mode. The view check fails if either shift model lacks one of these arcs.
``scan_en`` has no arc, so the switch between shift and capture is covered by
neither model.

Note that OpenSTA, given ``scan_en`` held at 1, takes the clock output of
every ICG for a constant and leaves the flops behind the gates without a
clock edge. The shift-mode sessions therefore hold the SE pin of every scan
flop at 1 instead and do not time ``scan_en``. The gates pass the clock in
shift mode either way. If you time shift mode in OpenSTA from the netlist and
the shift-mode SDC, make the same change, or most of the block is left
untimed.

On the clean-1 database the shift models agree with the function-mode models
to within 0.001 ps. The scan flop checks D and SI against the clock whatever
SE holds, and every clock gate passes the clock in both modes, so the arcs are
the same. The 10 ns period and the 4.0 ns port budgets of shift mode stand in
the SDC, not in the models.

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
table as a line that starts with ``MISS``. On the clean-1 database RD uses
68.9% of the period (262.1 ps of slack), and its worst path runs from the
read data of one node-buffer SRAM to the read enable of another. The other
nine stages use 93.7% to 99.4%.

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

.. list-table:: Cloned registers of the clean-1 database
   :header-rows: 1

   * - Register
     - Fanout before
     - Instances after
     - Fanout after, each
     - Chains
   * - ``u_select.bin_pass[0]$_SDFF_PP0_``
     - 407
     - 16
     - 26 or 27
     - all eight
   * - ``u_select.bin_pass[1]$_SDFF_PP0_``
     - 207
     - 8
     - 26 or 27
     - 0 and 2 to 7
