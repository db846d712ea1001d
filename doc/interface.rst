Cabourg-CRE interface
=====================

Cabourg-CRE has one clock (``clk``) and one synchronous, active-low reset
(``rst_n``). Every stream uses a valid/ready handshake: a beat is transferred
at a rising edge of ``clk`` at which both valid and ready are high. The result
stream has no ready. Bit 0 is the least significant bit of every field, and a
field written ``[a:b]`` lies at bits a down to b of the beat.

This page gives everything that can be seen at the ports. The rules that
decide a result (legality, contexts, rates and costs) are in the
specification, *Cabourg-CRE specification*, sections *Candidates*, *Rates* and
*Costs*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 1.188 GHz in function mode, 100 MHz in shift mode.
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low.
   * - ``node_valid``
     - in
     - 1
     - west
     - Node stream beat valid.
   * - ``node_data``
     - in
     - 192
     - west
     - Node stream beat.
   * - ``node_ready``
     - out
     - 1
     - west
     - Node stream ready. Registered.
   * - ``luma_valid``
     - in
     - 1
     - west
     - Luma mode stream beat valid.
   * - ``luma_data``
     - in
     - 32
     - west
     - Luma mode stream beat.
   * - ``luma_ready``
     - out
     - 1
     - west
     - Luma mode stream ready. Registered.
   * - ``depth_valid``
     - in
     - 1
     - east
     - Depth return beat valid.
   * - ``depth_data``
     - in
     - 64
     - east
     - Depth return beat.
   * - ``depth_ready``
     - out
     - 1
     - east
     - Depth return ready. Registered.
   * - ``result_valid``
     - out
     - 1
     - east
     - Result beat valid, high for one cycle for each node. Registered.
   * - ``result_data``
     - out
     - 192
     - east
     - Result beat. Registered.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Held at 0 in function mode and at 1 in shift mode.
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs, one for each chain.
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs. Tied low in the RTL; the flow stitches the chains.

Every output is driven by a register, so no path runs from an input port to
an output port.

Node stream
-----------

The node stream carries packets. Beat 0 of every packet holds the packet type
in bits ``[191:190]``. The beats of one packet must be sent in consecutive
cycles: once you have raised ``node_valid`` with beat 0, keep it high until
the last beat has been transferred. The block keeps ``node_ready`` high from
the cycle after it accepts beat 0 until the last beat of that packet has been
transferred.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Beats
     - Content
   * - 0
     - NODE
     - 2
     - One node of the chroma partition search
   * - 1
     - PARAM
     - 1
     - Lambda, tree limits, CCLM enable, picture size and tile position
   * - 2
     - CTU
     - 3
     - Start of a CTU, with its position and context probabilities
   * - 3
     - reserved
     - 1
     - Accepted and dropped. No result is produced.

NODE packet
~~~~~~~~~~~

Beat 0 holds the 48-bit header in ``[191:144]`` and distortions D0 to D5.
Beat 1 holds distortions D6 to D13. Distortion Dk belongs to candidate k and
is an unsigned 24-bit integer. D0 (NO_SPLIT) is carried but never used.

.. list-table:: NODE beat 0
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - ``[191:190]``
     - type
     - 0
   * - ``[189:186]``
     - x4
     - Horizontal position of the node's top-left chroma sample inside its
       CTU, in units of 4 chroma samples (0 to 15)
   * - ``[185:181]``
     - y2
     - Vertical position inside the CTU, in units of 2 chroma rows (0 to 31)
   * - ``[180:179]``
     - width_code
     - log2 of the chroma width minus 2 (width 4 to 32)
   * - ``[178:176]``
     - height_code
     - log2 of the chroma height minus 1 (height 2 to 32); codes 5 to 7 are
       not used
   * - ``[175:174]``
     - qt_depth
     - Quadtree depth below the 32x32 chroma root (0 to 3). The standard's
       cqtDepth is qt_depth + 1.
   * - ``[173:171]``
     - mtt_depth
     - Multi-type tree depth (mttDepth)
   * - ``[170:168]``
     - root_split
     - Split applied to the node's 32x32 chroma root (split code, 0 when the
       node is the root)
   * - ``[167:165]``
     - level2_split
     - Split applied to the child of the root that contains the node (split
       code, 0 when the node is the root or a child of it)
   * - ``[164:157]``
     - left_depth
     - Depth byte of the block left of the node's top-left sample. Used only
       when x4 is not 0.
   * - ``[156:149]``
     - above_depth
     - Depth byte of the block above the node's top-left sample. Used only
       when y2 is not 0.
   * - ``[148]``
     - last
     - 1 on the last node of its CTU
   * - ``[147:146]``
     - tt_part
     - 0 when the node is not the middle part of a ternary split, 1 when it
       is the middle part of a TT_HOR split, 2 when it is the middle part of a
       TT_VER split
   * - ``[145:144]``
     - depth_offset
     - The standard's depthOffset, added to MaxMttDepthC for binary splits
       forced at the picture edge (0 to 3)
   * - ``[143:0]``
     - D0 to D5
     - Dk at ``[24k+23:24k]``

.. list-table:: NODE beat 1
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - ``[191:0]``
     - D6 to D13
     - D(6+k) at ``[24k+23:24k]``

Split codes are used in the header, the luma region beat and the candidate
list.

.. list-table:: Split codes
   :header-rows: 1

   * - Code
     - Split
   * - 0
     - none (NO_SPLIT)
   * - 1
     - QT
   * - 2
     - BT_HOR
   * - 3
     - BT_VER
   * - 4
     - TT_HOR
   * - 5
     - TT_VER

Codes 6 and 7 are not used.

A depth byte describes one chroma block as the split contexts need it.

.. list-table:: Depth byte
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7]``
     - 0
   * - ``[6:5]``
     - qt_depth of the block
   * - ``[4:3]``
     - width_code of the block
   * - ``[2:0]``
     - height_code of the block

PARAM packet
~~~~~~~~~~~~

.. list-table:: PARAM beat 0
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - ``[191:190]``
     - type
     - 1
   * - ``[17:0]``
     - lambda
     - Unsigned Q10.8
   * - ``[20:18]``
     - log2_min_qt
     - log2 of MinQtSizeC, in luma samples
   * - ``[23:21]``
     - log2_max_bt
     - log2 of MaxBtSizeC, in luma samples
   * - ``[26:24]``
     - log2_max_tt
     - log2 of MaxTtSizeC, in luma samples
   * - ``[29:27]``
     - max_mtt_depth
     - MaxMttDepthC
   * - ``[30]``
     - cclm_enable
     - sps_cclm_enabled_flag
   * - ``[47:32]``
     - pic_width
     - Picture width in luma samples, at most 8,192
   * - ``[63:48]``
     - pic_height
     - Picture height in luma samples, at most 8,192
   * - ``[69:64]``
     - tile_x0
     - First CTU column of the tile that this instance codes
   * - ``[75:70]``
     - tile_x1
     - Last CTU column of the tile
   * - ``[81:76]``
     - tile_y0
     - First CTU row of the tile

All other bits are reserved and must be 0. CTU positions are counted from the
picture's top-left CTU, not from the tile's.

CTU packet
~~~~~~~~~~

The CTU packet opens a CTU and gives the probability that each context codes a
1, as an unsigned 15-bit value (32768 stands for 1.0). Beat b carries the
contexts 9b to 9b+8, context 9b+j at ``[15j+14:15j]``.

.. list-table:: CTU beat 0 fields beside the probabilities
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[191:190]``
     - type
     - 2
   * - ``[140:135]``
     - ctu_x
     - CTU column in the picture
   * - ``[146:141]``
     - ctu_y
     - CTU row in the picture

All other bits of the three beats are reserved and must be 0.

.. list-table:: Context numbers
   :header-rows: 1

   * - Context
     - Syntax element
     - ctxInc
   * - 0 to 8
     - split_cu_flag
     - 0 to 8
   * - 9 to 14
     - split_qt_flag
     - 0 to 5
   * - 15 to 19
     - mtt_split_cu_vertical_flag
     - 0 to 4
   * - 20 to 23
     - mtt_split_cu_binary_flag
     - 0 to 3
   * - 24
     - cclm_mode_flag
     - 0
   * - 25
     - cclm_mode_idx (first bin)
     - 0
   * - 26
     - intra_chroma_pred_mode (first bin)
     - 0

Luma mode stream
----------------

The luma stream carries one CTU as 257 beats: a region beat followed by 256
mode beats. Send the CTUs in the same order as the CTU packets of the node
stream.

.. list-table:: Luma region beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[4r+2:4r]``
     - Split code of the 64x64 luma region r at the 64x64 level
   * - ``[4r+3]``
     - ISP flag of region r, meaningful when the region is not split
   * - ``[31:16]``
     - reserved, 0

Region r is 0 for the top-left, 1 for the top-right, 2 for the bottom-left and
3 for the bottom-right 64x64 luma region of the CTU.

Mode beat m (0 to 255) holds the modes of four horizontally adjacent 4x4 luma
blocks. Byte k (bits ``[8k+7:8k]``) belongs to the 4x4 block in row m / 8
(integer division) and column 4 (m mod 8) + k, counted in 4x4 blocks from the
CTU's top-left corner. Bit 7 of the byte is set when the block uses MIP, and
bits 6:0 hold its intra prediction mode.

Depth return
------------

For every CTU, in CTU order, you return the decided depth bytes of its bottom
row and right column in six 64-bit beats. Byte k of a beat lies in bits
``[8k+7:8k]``.

.. list-table:: Depth return beats
   :header-rows: 1

   * - Beat
     - Byte k holds
   * - 0
     - Bottom row, chroma 4-sample column k
   * - 1
     - Bottom row, chroma 4-sample column 8 + k
   * - 2 to 5
     - Right column, entry 8 (beat - 2) + k. Entry e describes the block
       that covers the CTU's last chroma column in chroma rows 2e and 2e + 1.

Result stream
-------------

The block sends one result beat for each NODE packet, in node order. A result
is valid for the single cycle in which ``result_valid`` is high. You must be
able to take a result in every cycle.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - best
     - Index of the cheapest ranked candidate (1 to 13). Ties go to the lowest
       index.
   * - ``[35:4]``
     - best_cost
     - J of that candidate
   * - ``[131:36]``
     - split_rate
     - R of candidates 0 to 5, candidate k at ``[16k+51:16k+36]``
   * - ``[135:132]``
     - x4
     - From the header
   * - ``[140:136]``
     - y2
     - From the header
   * - ``[142:141]``
     - width_code
     - From the header
   * - ``[145:143]``
     - height_code
     - From the header
   * - ``[152:146]``
     - dm
     - The derived chroma mode DM
   * - ``[166:153]``
     - legal
     - Bit k is set when candidate k is legal
   * - ``[167]``
     - last
     - From the header
   * - ``[174:168]``
     - mode
     - Intra chroma mode number of the best candidate (0 to 83), or 127 when
       the best candidate is a split
   * - ``[191:175]``
     - 0
     -

While ``result_valid`` is low, ``result_data`` keeps the last result sent.
Reset does not clear it, so its value is not defined before the first result
after power-up.

Flow control
------------

Admission of a node
~~~~~~~~~~~~~~~~~~~

The block never stalls a node that it has accepted, so every node takes the
same number of cycles from the cycle in which its beat 0 is transferred to the
cycle in which its result is valid. That latency is 11 + P cycles, where P =
ceil(14 / NUM_LANES) is the number of passes (13 cycles at eight lanes).

To keep it fixed, all waiting is done by ``node_ready`` before beat 0 of a
packet. ``node_ready`` is high for beat 0 of the next packet only when all of
the following hold, whatever that packet's type turns out to be:

- at least P cycles will lie between the buffer read of the previous node and
  the read of this one (at seven and eight lanes this always holds);
- no PARAM or CTU packet that has been accepted is still waiting to be
  applied;
- when the next node is the first node of its CTU, that CTU's luma bank has
  been filled;
- when the next node is the first node of its CTU and that CTU must wait for
  the depth return of the previous CTU, that return has been received;
- the node buffer has room for two more beats. Under the sender rules the
  buffer never fills, because it is read as fast as the stream writes it
  except while a CTU packet is converted, when ``node_ready`` is already
  low. This condition therefore never holds ``node_ready`` low.

A CTU must wait for the return of the previous CTU unless it is the first CTU
after reset, or it starts a row of a tile that is at least two CTUs wide
(ctu_x equal to tile_x0 and tile_x1 greater than tile_x0).

Parameter and CTU packets
~~~~~~~~~~~~~~~~~~~~~~~~~

A PARAM or CTU packet applies to exactly the nodes behind it in the stream.
After beat 0 of such a packet has been accepted, ``node_ready`` stays low from
its last beat on until the packet has been applied. The packet passes through
the node buffer in order, and its values take effect only after the last node
ahead of it has passed every stage that reads the value being replaced. Each
node carries the lambda and the costs that it has read with it down the
pipeline, so no later update can reach a node that has already read them.

A CTU packet converts its 27 probabilities to bin costs before it is applied,
which takes a fixed number of cycles given in the specification.

Luma banks
~~~~~~~~~~

The block has two luma banks, each holding one CTU. The k-th CTU after reset
uses bank k mod 2 for both the luma stream and the node stream.
``luma_ready`` is high while the bank being filled is free. A bank becomes
free when the last node of its CTU has read its luma word, and ``luma_ready``
rises for that bank in cycle a + 5, where a is the cycle in which beat 0 of
that node is transferred.

Depth return
~~~~~~~~~~~~

``depth_ready`` is high for the return of a CTU once the last node of that CTU
has read its neighbours, and stays high until the sixth beat has been
transferred. The bottom row is written to the depth line at the CTU's columns,
and the right column replaces the left-column register.

Sender rules
~~~~~~~~~~~~

- Do not hold the luma stream or the depth return behind the node stream. The
  block can wait for either before it takes the next node.
- Send a PARAM packet and then a CTU packet before the first node after reset.
- A PARAM packet can stand between any two packets. Change the picture size
  and the tile fields only in a PARAM packet ahead of the CTU packet of a
  tile's first CTU.
- Send the CTUs of the tile in raster order inside the tile, starting at its
  first CTU (tile_x0, tile_y0).
- Send every node of a CTU after that CTU's packet and before the next CTU's
  packet, and set ``last`` on exactly the last one.
- Return the depths of each CTU after its last result.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Depth-line write from a return against a border read of the same word
     - Cannot happen. A return is taken only after every node of its CTU has
       read its neighbours, and the CTU in the next row that reads those
       columns starts only after the return, as shown in the specification,
       section *Admission*. Reads and writes of different words in the same
       cycle both take effect.
   * - Left-column register write against a read by a node
     - The nodes that read the register belong to a CTU that waited for this
       return, so no node reads it while it is written. A row-start CTU that
       runs while the return of the previous row's last CTU is written never
       reads the register.
   * - Luma bank write against a DM read or a bank release
     - The luma stream writes only a free bank, and nodes read only a filled
       bank, so a write and a read never meet on one bank. A bank freed in the
       same cycle as the luma stream's next beat arrives takes that beat.
   * - PARAM or CTU packet against nodes in flight
     - Nodes ahead of the packet use the old values and nodes behind it the
       new ones, as described under *Parameter and CTU packets*.
   * - Reset against a transfer in progress
     - See *Reset*.

Reset
-----

The reset is synchronous. The block is in reset from the first rising edge at
which it samples ``rst_n`` low. ``rst_n`` must be held low for at least two
rising edges.

- ``node_ready``, ``luma_ready``, ``depth_ready`` and ``result_valid`` are low
  from the first rising edge at which ``rst_n`` is sampled low until the edge
  at which it is first sampled high. No transfer is accepted while the block
  is in reset.
- A transfer completed in the cycle before reset (at the last edge at which
  ``rst_n`` was sampled high) is lost with everything else in flight.
- Reset drops every packet in progress on every stream, every node in the
  pipeline (no result is sent for them), every buffered beat, both luma banks
  and the depth-return tracking. The probabilities, parameters, depth line and
  left-column register keep stale values, which no node reads before they are
  written again.
- ``node_ready`` and ``luma_ready`` are high in the first cycle after the edge
  at which ``rst_n`` is sampled high, and a PARAM beat or a luma region beat
  offered in that cycle is accepted. ``depth_ready`` stays low until the last
  node of the first CTU has read its neighbours.

After a reset you must restart all three streams together at the first CTU
of the tile: the node stream with a PARAM packet and then a CTU packet, the
luma stream with that CTU's region beat, and the depth return with nothing
from before the reset.
