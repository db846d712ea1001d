Cabourg-CRE integration notes
=============================

Cabourg-CRE is a flat hard macro with one clock, one synchronous reset, three
input streams and one result stream. Each tile of the encoder has its own
instance. This page tells you what the block needs from the encoder around
it and what you receive to integrate it. The ports and packets are described
in *Cabourg-CRE interface*, and every limit is the specification's, in
*Cabourg-CRE specification*. Figures that need a routed run are marked "to be
measured". No such run has been made yet.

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
insertion delay that the block publishes with its views (to be measured). The
specification, section *Clocking*, gives the limits on insertion delay and
skew. Shift mode uses the same clock pin at 100 MHz.

Scan
----

Drive ``scan_en`` from your test controller, at 0 in function mode and 1 in
shift mode. The eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``
on the south edge and have equal length (to be measured). Every flop inverts
what it shifts, so a chain of odd length delivers its bits inverted. The
clock gates pass the clock in shift mode. The SRAMs are not scanned, and
their contents are lost in shift mode.

Physical
--------

The outline is a rectangle whose west and east edges are 1.3 times its north
and south edges (size to be measured, estimate in the specification, section
*Floorplan*). The node and luma pins are on the west edge, the result and
depth pins on the east edge, and the clock, reset and scan pins on the south
edge. The north edge has no pins. The block uses M1 to M7 for signals and M8
and M9 for power, so route nothing of your own across it.

VDD and VSS are pins on the block's M9 straps. Connect your grid to every
strap. The static drop limit of the specification covers the block from its
M9 pins down. The drop in your grid up to those pins adds to it, so budget
your own share accordingly. The block's power is to be measured. The
specification, section *Power grid*, gives the estimate.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - View
     - Content
     - Status
   * - GDS
     - Layout of the routed block
     - not built yet
   * - LEF
     - Abstract with outline, pins and obstructions
     - not built yet
   * - Liberty
     - Timing model of the block at the slow and fast corners, with its
       published clock insertion delay
     - not built yet
   * - Netlist
     - Verilog netlist with the scan chains stitched
     - not built yet
   * - SPEF
     - Parasitics of the routed block
     - not built yet
   * - SDC
     - Constraints of the function and shift modes
     - not built yet
