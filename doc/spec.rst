Cabourg-CRE specification
=========================

Cabourg-CRE prices the candidates of one node of the dual-tree chroma
partition search in a VVC intra encoder. For each node it costs six split
candidates and eight chroma intra mode candidates, picks the cheapest of the
thirteen ranked candidates, and returns it with the six split rates. It sits in
an 8K60 10-bit 4:2:0 intra-only encoder that codes each picture as two tiles,
each tile on its own instance of this block, at 19,400 cycles per CTU. Chroma
runs one CTU behind luma, because each chroma block's derived mode reads the
finished luma modes.

The ports, packet layouts, flow control and reset are given in *Cabourg-CRE
interface*. This page gives the rules that decide each result, the pipeline
and the physical plan. The standard cited is ITU-T H.266, *Versatile video
coding* (04/2022).

Geometry
--------

The CTU is 128x128 luma samples, so it holds 64x64 chroma samples. In a dual
tree the CTU is split implicitly into four 64x64 luma regions, and each
region's chroma, a 32x32 block, is the root of the chroma tree
(cqtDepth 1, mttDepth 0). Every node lies inside one root.

For a node, let w and h be its chroma width and height (w = 4 << width_code,
h = 2 << height_code), xc = 4 x4 and yc = 2 y2 its chroma position inside the
CTU. In luma samples of the picture the node starts at x0 = 128 ctu_x + 2 xc
and y0 = 128 ctu_y + 2 yc, and is cbWidth = 2w wide and cbHeight = 2h tall.
The node crosses the right edge when x0 + cbWidth > pic_width and the bottom
edge when y0 + cbHeight > pic_height. It is inside the picture when it
crosses neither.

Split legality
--------------

The rules are those of the standard's clauses *Allowed quad split process*,
*Allowed binary split process* and *Allowed ternary split process* for treeType
DUAL_TREE_CHROMA, 4:2:0 and modeType MODE_TYPE_ALL, with MinQtSizeC,
MaxBtSizeC, MaxTtSizeC and MaxMttDepthC from PARAM. Sizes below are in luma
samples unless they are written w or h. Let maxMtt = MaxMttDepthC +
depth_offset, right and bottom the edge crossings, and tt_part the header
field.

QT is allowed unless one of these holds:

- mtt_depth is not 0;
- cbWidth <= MinQtSizeC;
- w <= 4.

BT_HOR is allowed unless one of these holds:

- cbHeight <= 4;
- cbWidth > MaxBtSizeC or cbHeight > MaxBtSizeC;
- mtt_depth >= maxMtt;
- w h <= 16;
- right and not bottom;
- right and bottom and cbWidth > MinQtSizeC;
- tt_part is 1 (the middle part of a TT_HOR split).

BT_VER is allowed unless one of these holds:

- cbWidth <= 4;
- cbWidth > MaxBtSizeC or cbHeight > MaxBtSizeC;
- mtt_depth >= maxMtt;
- w h <= 16;
- w = 4;
- bottom;
- right and bottom and cbWidth > MinQtSizeC;
- tt_part is 2 (the middle part of a TT_VER split).

TT_HOR is allowed unless one of these holds:

- cbHeight <= 8;
- cbWidth > min(64, MaxTtSizeC) or cbHeight > min(64, MaxTtSizeC);
- mtt_depth >= maxMtt;
- right or bottom;
- w h <= 32.

TT_VER is allowed unless one of these holds:

- cbWidth <= 8;
- cbWidth > min(64, MaxTtSizeC) or cbHeight > min(64, MaxTtSizeC);
- mtt_depth >= maxMtt;
- right or bottom;
- w h <= 32;
- w = 8.

The rule for the middle part of a ternary split needs tt_part, and the depth
offset needs depth_offset, because neither can be recovered from the node's
position, size and depths. Two nodes that differ only in these fields can
have different legal splits.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Index
     - Candidate
     - Legal when
   * - 0
     - NO_SPLIT
     - the node is inside the picture
   * - 1 to 5
     - QT, BT_HOR, BT_VER, TT_HOR, TT_VER
     - the split is allowed
   * - 6 to 9
     - planar (0), vertical (50), horizontal (18), DC (1), each replaced by
       mode 66 when it equals DM
     - the node is inside the picture
   * - 10
     - DM
     - the node is inside the picture
   * - 11 to 13
     - LM (81), MDLM_L (82), MDLM_T (83)
     - the node is inside the picture and CCLM is on

NO_SPLIT is priced but not ranked. A node that crosses the right or bottom
edge codes no split_cu_flag and must split, so NO_SPLIT and all eight chroma
modes are illegal for it.

Derived mode
~~~~~~~~~~~~

DM is the mode of the luma 4x4 block that holds the luma sample at the node's
centre, (2 xc + w, 2 yc + h) inside the CTU. That block's byte is byte
(x4L mod 4) of mode beat 8 y4L + x4L / 4, with x4L = (2 xc + w) / 4 and
y4L = (2 yc + h) / 4. A block coded with MIP gives planar (0). Otherwise DM is
the byte's bits 6:0. No 4:2:2 mode mapping applies.

CCLM restriction
~~~~~~~~~~~~~~~~

CCLM is on for a node when cclm_enable is 1 and both of these hold, which is
the standard's derivation of CclmEnabled for a dual tree with a 128x128 CTU:

- on the chroma side, root_split is 0 (the node is the 32x32 root), or
  root_split is QT, or root_split is BT_HOR and level2_split is 0 or BT_VER;
- on the luma side, the luma region r that holds the node ( r = 2 (yc >= 32)
  + (xc >= 32) ) is split by QT at the 64x64 level, or is not split and does
  not use ISP.

Rates
-----

A rate R is an unsigned Q8.8 number of bits. The cost of one context-coded bin
comes from the 128-entry table T in 1/256 bit, indexed by the top seven bits
of the 15-bit probability of the value that is coded:

- value 1 with probability p: T[p >> 8];
- value 0: T[127 - (p >> 8)].

T[i] = floor(0.5 - 256 log2((2i + 1) / 256)), so T[0] = 2048 and T[127] = 1.
A bypass bin costs 256. Write C(c, v) for the cost of value v in context c.

Which bins are coded follows the standard's clause *Coding tree syntax*. Let
the allowed flags be the split legality above.

- split_cu_flag is coded when the node is inside the picture and at least one
  split is allowed.
- split_qt_flag is coded when QT is allowed and at least one of the four
  multi-type splits is allowed.
- mtt_split_cu_vertical_flag is coded when (BT_HOR or TT_HOR) and (BT_VER or
  TT_VER) are allowed. It is 1 for a vertical split.
- mtt_split_cu_binary_flag is coded for a vertical split when BT_VER and TT_VER
  are both allowed, and for a horizontal split when BT_HOR and TT_HOR are both
  allowed. It is 1 for a binary split.

The rate of NO_SPLIT is C(split_cu, 0) when split_cu_flag is coded, and 0
otherwise. The rate of an allowed split is the sum of C(split_cu, 1) when
split_cu_flag is coded, C(split_qt, QT or not) when split_qt_flag is coded,
and for a multi-type split the costs of the vertical and binary flags where
they are coded.

A chroma mode candidate codes a leaf, so its rate starts with the rate of
NO_SPLIT, N. With CCLM on, cclm_mode_flag is coded before the mode.

.. list-table::
   :header-rows: 1

   * - Candidate
     - R
   * - 6 to 9
     - N + (CCLM on ? C(cclm_flag, 0) : 0) + C(chroma_mode, 1) + 512
   * - 10 (DM)
     - N + (CCLM on ? C(cclm_flag, 0) : 0) + C(chroma_mode, 0)
   * - 11 (LM)
     - N + C(cclm_flag, 1) + C(cclm_idx, 0)
   * - 12, 13
     - N + C(cclm_flag, 1) + C(cclm_idx, 1) + 256

The rate of an illegal candidate is 0xFFFF. No legal rate exceeds 8,192.

Contexts
~~~~~~~~

The context increments follow the standard's clauses *Derivation process of
ctxInc using left and above syntax elements* and *Derivation process of ctxInc
for the syntax element mtt_split_cu_vertical_flag*.
Sizes and depths of neighbours are taken from depth bytes, and a ratio of two
sizes is an integer division.

The left neighbour is the block left of the node's top-left sample. When x4 is
not 0 it is the header's left_depth. When x4 is 0 it is entry y2 of the
left-column register, and it is available only when ctu_x > tile_x0. The above
neighbour is the block above the top-left sample. When y2 is not 0 it is the
header's above_depth. When y2 is 0 it is byte 16 ctu_x + x4 of the depth line,
and it is available only when ctu_y > tile_y0. A neighbour inside the CTU is
always available.

- split_cu_flag: ctxInc = (left available and hL < h) + (above available and
  wA < w) + 3 ((n - 1) / 2), where n = 2 QT + BT_HOR + BT_VER + TT_HOR +
  TT_VER counts the allowed splits.
- split_qt_flag: ctxInc = (left available and qt_depth of left > qt_depth) +
  (above available and qt_depth of above > qt_depth) + 3 (qt_depth >= 1).
- mtt_split_cu_vertical_flag: with nV = BT_VER + TT_VER and nH = BT_HOR +
  TT_HOR, ctxInc is 4 when nV > nH and 3 when nV < nH. Otherwise, with dA =
  w / wA and dL = h / hL, it is 0 when either neighbour is unavailable or
  dA = dL, 1 when dA < dL, and 2 otherwise.
- mtt_split_cu_binary_flag: ctxInc = 2 (vertical) + (mtt_depth <= 1).

Costs
-----

For a legal candidate k, with lambda in unsigned Q10.8,

  J = Dk + floor((lambda R + 2^15) / 2^16)

which stays below 2^25 with 24-bit distortions. An illegal candidate gets
J = 0xFFFFFFFF, the 32-bit saturated value. The best candidate is the one of
indices 1 to 13 with the lowest J, and the lowest index among equal costs.
When all thirteen are illegal the best is 1 with J = 0xFFFFFFFF.

Pipeline
--------

A node moves through the block on a fixed schedule, and no stage ever holds
it. If its beat 0 is transferred in cycle a, its result is valid in cycle
a + 11 + P, where P = ceil(14 / NUM_LANES) is the number of passes through
the cost lanes.

.. list-table:: Schedule of one node
   :header-rows: 1
   :widths: 16 10 74

   * - Cycle
     - Stage
     - Work
   * - a
     -
     - Beat 0 is transferred at the node port.
   * - a + 1
     -
     - Beat 0 is in the port register and is written to the node buffer.
       Beat 1 is transferred.
   * - a + 2
     - RD
     - The buffer read address goes to the SRAMs.
   * - a + 3
     - HDR
     - Beat 0 comes out of the SRAMs and the header is decoded. The luma-map
       and depth-line read addresses go to their SRAMs.
   * - a + 4
     - NBR
     - The luma word and the depth byte come out of the SRAMs. DM, the border
       neighbours, split legality, the context indices and the CCLM
       restriction are formed.
   * - a + 5
     - CTX
     - The bin-cost vector, the rate N of NO_SPLIT and the candidate legality
       are registered, with copies toward the lanes.
   * - a + 6 + p
     - BIN
     - Pass p. Each lane binarizes its candidate and sums R.
   * - a + 7 + p
     - MUL1
     - lambda R, partial products.
   * - a + 8 + p
     - MUL2
     - lambda R, final sum.
   * - a + 9 + p
     - COST
     - J, or the illegal value.
   * - a + 10 + p
     - MIN
     - The minimum over each group of four lanes.
   * - a + 11 + p
     - RES
     - The minimum of the two group winners and the running minimum of the
       earlier passes. The last pass (p = P - 1, cycle a + 10 + P) loads the
       result register.
   * - a + 11 + P
     -
     - ``result_valid`` is high.

The latency is 13 cycles at seven and eight lanes and 14 cycles at five and
six, which is within the limit of 16 cycles (17 below seven lanes).

Passes
~~~~~~

Pass p enters BIN p cycles after pass 0, so the passes of a node follow each
other through BIN to RES one cycle apart. Lane l of pass p costs candidate
p NUM_LANES + l. A lane whose candidate number would be above 13 is idle in
that pass. Its BIN registers hold the candidate of the pass before, whose key
the minimum has already ranked and cannot take again (*Idle lanes*). Candidate 0 (NO_SPLIT) is priced in
lane 0 of pass 0 and never enters the minimum. Its rate N is formed once at
CTX, because the chroma-mode candidates of pass 0 need it in the same cycle as
lane 0.

.. list-table:: Candidates of each pass
   :header-rows: 1

   * - NUM_LANES
     - P
     - Pass 0
     - Pass 1
     - Pass 2
     - Latency
   * - 8
     - 2
     - 0 to 7
     - 8 to 13
     -
     - 13
   * - 7
     - 2
     - 0 to 6
     - 7 to 13
     -
     - 13
   * - 6
     - 3
     - 0 to 5
     - 6 to 11
     - 12, 13
     - 14
   * - 5
     - 3
     - 0 to 4
     - 5 to 9
     - 10 to 13
     - 14

A node holds the lanes for P cycles, so the next node can issue P cycles
later at the earliest. At seven and eight lanes the two beats of a node
already take two cycles, and the lanes never hold the stream back. At five
and six lanes ``node_ready`` leaves a gap of one cycle after each node.

Parameter and CTU packets
~~~~~~~~~~~~~~~~~~~~~~~~~

Every value that a PARAM or CTU packet replaces is read by a node at HDR, NBR
or CTX, and the node carries what it has read from there on. A packet is
therefore applied as soon as the last node ahead of it has left CTX. A CTU
packet first converts its 27 probabilities to bin-cost pairs, one context a
cycle through the 128-entry table. The block keeps to the following bounds,
counted from the cycle b in which the named beat is transferred, unless
another admission condition holds ``node_ready`` longer.

.. list-table:: Admission delays of the block
   :header-rows: 1
   :widths: 50 50

   * - Event in cycle b
     - ``node_ready`` is high again by cycle
   * - The beat of a PARAM packet
     - b + 4
   * - The beat of a reserved packet
     - b + 1
   * - The last beat of a CTU packet
     - b + 30
   * - The sixth beat of a depth return, for the first node of the CTU that
       waits for it
     - b + 4
   * - The 257th and last luma beat of a CTU, for the first node of that CTU
     - b + 2

Throughput
~~~~~~~~~~

A 7680x4320 picture has 60 × 34 CTUs, and each tile instance codes 1,020 of
them per picture, which is 61,200 CTUs a second at 60 pictures a second. At
1.188 GHz that gives 19,412 cycles, so the budget is 19,400 cycles per CTU.
The encoder sends at most 8,192 nodes per CTU when the block has seven or
eight lanes and at most 6,400 below that.

.. list-table:: Cycles per CTU
   :header-rows: 1

   * - NUM_LANES
     - P
     - Nodes per CTU
     - Issue cycles
     - Left for the CTU boundary
   * - 8, 7
     - 2
     - 8,192
     - 16,384
     - 3,016
   * - 6, 5
     - 3
     - 6,400
     - 19,200
     - 200

At a CTU boundary the stream carries the CTU packet, and the first node of
the new CTU also waits for the depth return of the previous CTU unless it
starts a row of a tile at least two CTUs wide (see *Admission*). Let the last
node of CTU n be transferred in cycle a, and let D be the encoder's
depth-return delay, counted from the cycle in which ``result_valid`` is high
for that node to the cycle in which the sixth beat of CTU n's return is
transferred. The return is complete in cycle a + 11 + P + D, and the first
node of CTU n + 1 can be transferred by cycle a + 15 + P + D. The CTU packet,
sent right behind the last node, occupies cycles a + P to a + P + 2 and
releases ``node_ready`` by a + P + 35. Against the P cycles that a node
normally takes, the boundary therefore costs at most max(35, 15 + D) cycles.

With 3,016 cycles left at seven and eight lanes, D may be up to 3,001 cycles.
With 200 left at five and six lanes, D may be up to 185 cycles. The
specification's limit on the depth-return delay is 3,000 cycles at seven or
eight lanes and 180 cycles at five or six. A CTU that starts a row of a tile
at least two CTUs wide costs at most 35 cycles at its boundary, and a PARAM
packet at the start of a picture adds at most 8 more.

Stage slack
~~~~~~~~~~~

The per-stage slack table covers the stages from RD to RES. At the slow
corner, the worst path of each stage must use between 60% and 100% of the
841.7 ps period, so its worst setup slack lies between 0 and 336.7 ps. RD is
judged at the read address and read enable pins of the three node-buffer
SRAMs, and every later stage at the D pins of the registers that its logic
loads. The port register and the buffer write are not in the table.
Because the latency is part of the interface, the number of stages is fixed.
A light stage takes logic over from its neighbour rather than staying short.
COST, for example, can take the final adder of the product from MUL2. No stage
is left empty. The stages are balanced at the first placed timing and then
frozen.

Admission
---------

The result stream has no ready, and the encoder aligns every result to the
fixed latency, so an accepted node can never wait. Every wait is taken at
``node_ready`` before beat 0 of a packet, under the conditions of *Cabourg-CRE
interface*, section *Admission of a node*. A wait after acceptance would also
never drain. At seven and eight lanes nodes arrive at the issue rate, so a
node held for a few cycles delays every node behind it by the same amount
until the sender pauses.

Depth line and left column
~~~~~~~~~~~~~~~~~~~~~~~~~~

The depth line has 128 words of eight bytes. Byte 16 ctu_x + x4 holds chroma
column x4 of CTU column ctu_x, so CTU column x owns words 2x and 2x + 1, and
a picture 7680 samples wide uses 120 words. The return of CTU (x, y) writes
those two words with its bottom row. The nodes of CTU (x, y + 1) with y2 = 0
read them. The nodes of CTU (x, y) itself read the same words before that,
while they still hold the bottom row of CTU (x, y - 1). The block writes a
bottom-row beat to the depth line at most four cycles after it is
transferred.

A depth-line write never meets a border read of the same word, for three
reasons.

- A return is accepted only after the last node of its CTU has read its
  neighbours, so the return of CTU (x, y) cannot overwrite words that CTU
  (x, y) still reads.
- Returns arrive in CTU order.
- CTU (x, y + 1) reads the words that the return of CTU (x, y) writes. If it
  does not start a row, its first node waits for the return of CTU
  (x - 1, y + 1), which comes after that of CTU (x, y). If it starts a row of
  a tile at least two CTUs wide, x is tile_x0 and the CTU ahead of it in the
  stream is (tile_x1, y). That CTU does not start a row, so its first node
  waited for the return of CTU (tile_x1 - 1, y), which is the return of CTU
  (tile_x0, y) or a later one. The row start therefore reads words written by
  a return that came before the previous CTU started.

The left-column register is replaced by every return and is read only by a
CTU with ctu_x above tile_x0. Such a CTU waited for the return of the CTU
before it, and the next return, its own, is accepted only after its last node
has read its neighbours.

At most three CTU returns are outstanding. Three occur when a row start R
follows CTU A = (tile_x1, y). R does not wait for the return of A, and the
packet of the CTU B after R can be applied before the returns of A and R have
arrived. The first node of B then waits for the return of R, which follows
that of A, so the packet of a fourth CTU is applied only after the returns of
A and R have both arrived. The block keeps the column of each
outstanding CTU to address the depth-line writes of its return.

In a tile one CTU wide, tile_x0 equals tile_x1 and every CTU starts a row. Its
first node reads the words that the return of the CTU just ahead of it in the
stream writes, so the row-start exception does not apply and every CTU but
the first after reset waits for the return of the previous one. No CTU of
such a tile reads the left-column register. At most two returns are
outstanding, and every boundary costs max(35, 15 + D) cycles.

Reset
-----

The block has one clock and one reset, so a reset always covers the whole
block. ``rst_n`` is registered once next to its pin, and that registered copy,
cloned where placement needs it, resets the control logic. The registers of
``node_ready``, ``luma_ready``, ``depth_ready`` and ``result_valid`` also
sample ``rst_n`` directly, so that they drop at the first edge at which
``rst_n`` is sampled low. While the copy is active it forces the enable of
every clock gate high, so the synchronous reset reaches every register behind
a gate.

.. list-table:: A reset of the minimum length
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Effect
   * - 1 (``rst_n`` low)
     - The ready outputs and ``result_valid`` go low and the copy becomes
       active. The control logic still sees the inactive copy, so whatever it
       takes in at this edge is cleared at the next.
   * - 2 (``rst_n`` low)
     - Every control register is cleared, including those behind clock
       gates, whose latches took the forced enable while the clock was low.
   * - 3 (``rst_n`` high)
     - The copy becomes inactive, and the control registers are cleared once
       more. ``node_ready`` and ``luma_ready`` are loaded high from the
       cleared state, and ``depth_ready`` low.
   * - 4
     - A PARAM beat or a luma region beat offered in the cycle before this
       edge is accepted.

``node_ready`` and ``luma_ready`` are computed from the control state and rise
at the first edge that samples ``rst_n`` high, as *Cabourg-CRE interface*,
section *Reset*, states. That state is clean only after edge 2, so the first
high edge must not come before edge 3, and ``rst_n`` must be low for at least
two rising edges.

.. list-table:: State after reset
   :header-rows: 1
   :widths: 50 50

   * - Reset
     - Keeps a stale value
   * - The valid bit of every stage, the node buffer pointers, the beat
       counters of the three ports, the issue slot counter, the pending PARAM
       and CTU flags, the CTU counter that selects the luma bank, the bank
       states and fill counters, the depth-return tracking and its beat
       counter, the first-CTU flag, the three ready outputs and
       ``result_valid``
     - The contents of the six SRAMs, the left-column register, lambda, the
       tree limits, the CCLM enable, the picture size and tile position, the
       bin-cost table, the data registers of every stage and ``result_data``

No node reads a stale value. The first node after a reset comes after a PARAM
packet and a CTU packet, and its luma bank is filled after the reset. It
belongs to the tile's first CTU, which has no available neighbour outside
itself. Every later read of the depth line or the left-column register
follows a return received after the reset, as shown under *Admission*.

Restart
~~~~~~~

The restart rule in *Cabourg-CRE interface*, section *Reset*, makes all three
streams restart together at the tile's first CTU, with the PARAM and CTU
packets ahead of any node and no depth return from before the reset. Any
other restart point fails. Nodes restarted at CTU 5 would need the right
column of CTU 4, which was returned before the reset. Waiting for it would
stall the block for good, and not waiting would read whatever the left-column
register last held. Luma restarted at CTU 6 while the nodes restart at CTU 5
would fill the bank that CTU 5 reads, because the k-th CTU after a reset uses
bank k mod 2, and DM would come from the wrong CTU. A PARAM or CTU packet
that was accepted but not yet applied is dropped by the reset, so the nodes
behind it would use stale values unless the packets are sent again.

Floorplan
---------

The data flows from west to east, and the floorplan follows it. The node and
luma pins are on the west edge. The node-buffer SRAMs and the luma and
depth-line SRAMs form two columns in the west part, with the buffer, issue,
header and context logic in the channel between them. The cost lanes fill the
east part in two rows of four, and the selection and result registers sit
along the east edge beside the result and depth pins.

Area
~~~~

The routed layout must lie at 53% utilization, at least 52.5% and under
53.5%, in a die whose west and east edges are 1.3 times its north and south
edges and whose area is at most 14,300 µm². Every figure that rests on
synthesis is an estimate and is replaced by the cell area of a routed run.
The outline is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7250e12. From then on an RTL change needs a
reason from a report, a review or a failing test. Release 1.1 made none.
Release 1.2 puts a clock gate on each SRAM port (commit 8ec0fb1). The reason
is the power of release 1.1 split by cause (power-causes in the runs
folder): the SRAM views charge 32.0 mW of the 65.2 mW to the ten clock pins
in every cycle, while the depth line is accessed in 6.4% and 0.01% of the
workload's cycles and each luma bank in 25.2%, so the gates were predicted to
save 11.4 mW. The gates add 11 µm² to the synthesized cells (4,191.1 µm²).
The first routed run of that RTL (route-1 in the runs folder) measured the
areas below, and the outline that 53% utilization and H = 1.3 W give follows
from them. Hold repair then grew the cells further than route-1 had, and
clean-1 ended at 54.1%. The floorplan therefore sizes the outline from the
synthesized cell area times a measured growth, with the die (not the core)
at H = 1.3 W. Release 1.0 used the growth that clean-1 measured from
synthesis to the filled layout. Release 1.1 orders the scan chains by clock
branch, clocks the SRAMs ahead of their registers and repairs hold with
delay cells, and uses the growth that hold-1 measured with that flow from
synthesis to global route. Release 1.2 uses the growth that release-1.1
measured from synthesis to global route, which keeps release 1.1's die with
the port gates' cells added. Release 1.3 changes no RTL. It keeps that growth
and adds a reserve of 2.5% of the expected cell area for the spare cells
(*Spare cells*), which widens the die by one step of 0.27 µm in x.
Release 1.4 changes no RTL. Release 1.5 stops the BIN registers of lanes 6
and 7 in pass 1 (*Idle lanes*), because release 1.4's power split by cause
(power-causes in the runs folder, section *Reading*) shows those lanes
clocked in a pass without a candidate. The change is made in metal on
release 1.4's spare cells, so the outline and every cell stay those of
release 1.4.

.. list-table:: Outline at RTL freeze and in each release
   :header-rows: 1

   * - Item
     - route-1, first outline
     - clean-1, outline of release 1.0
     - hold-1, outline of release 1.1
     - release-1.1, outline of release 1.2
     - release 1.3, with the spare reserve
   * - Standard-cell area, routed (fill and decap left out)
     - 5,146.7 µm² (taps left out)
     - 5,283 µm² (taps included)
     - 5,035 µm² at global route (taps included)
     - 5,004.2 µm² at global route (taps included)
     - as release 1.2, plus the spares
   * - Growth from synthesis (4,180.1 µm²) to routing
     - 1.23
     - 1.264
     - 1.203
     - 1.197, applied to 4,191.1 µm²
     - 1.197, applied to 4,191.1 µm²
   * - Spare reserve, 2.5% of the expected cell area
     - none
     - none
     - none
     - none
     - 125.4 µm² (the clusters take 135.1 µm²)
   * - Macro area
     - 1,685.4 µm²
     - 1,685.4 µm²
     - 1,685.4 µm²
     - 1,685.4 µm²
     - 1,685.4 µm²
   * - Core at 53%
     - 12,890.8 µm²
     - 13,149.2 µm²
     - 12,668.1 µm²
     - 12,645.4 µm²
     - 12,882.0 µm²
   * - Die, W x H with H = 1.3 W (width rounded up to 0.27 µm)
     - 103.410 x 134.433 µm
     - 104.490 x 135.837 µm, 14,194 µm²
     - 102.600 x 133.380 µm, 13,685 µm²
     - 102.600 x 133.380 µm, 13,685 µm²
     - 103.410 x 134.433 µm, 13,902 µm²
   * - Core, inset by 2.16 µm and cut to whole rows
     - 99.09 x 129.87 µm
     - 100.17 x 131.49 µm, 13,171 µm²
     - 98.28 x 129.06 µm, 12,684 µm²
     - 98.28 x 129.06 µm, 12,684 µm²
     - 99.09 x 129.87 µm, 12,869 µm²

The die area stays within the limit of 14,300 µm² given under *Area*.

The estimate below is the one the plan started from, before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Area
     - Basis
   * - Standard cells after synthesis
     - 50,000 × 0.12 = 6,000 µm²
     - estimate
   * - Standard cells in the final layout
     - 1.3 × 6,000 = 7,800 µm²
     - estimate
   * - Three fakeregfile_64x64
     - 3 × 8.36 × 28.0 = 702.2 µm²
     - LEF
   * - One fakeregfile_128x64
     - 8.36 × 33.6 = 280.9 µm²
     - LEF
   * - Two fakeram7_256x32
     - 2 × 8.36 × 42.0 = 702.2 µm²
     - LEF
   * - Core at 53%
     - (7,800 + 1,685.4) / 0.53 = 17,900 µm²
     - estimate

The factor 1.3 covers the scan flops, the clock tree, the hold buffers on the
SRAM inputs (about five on each, because the SRAMs ask for 55 ps of hold
after derating) and timing repair. The outline is W wide and 1.3 W tall, and
the core is inset by 1.08 µm (four rows) on every side. Solving
(W - 2.16)(1.3 W - 2.16) = 17,900 gives W = 119.2 µm and H = 155.0 µm, with a
core of 117.1 × 152.9 µm (566 rows of 0.27 µm).

Macros
~~~~~~

Every macro has all its signal pins on one long edge on M4 and blocks M1 to
M4, so signals cross it on M5 to M7. The macros stand upright in two columns,
2 µm apart within a column and with a halo of 2 µm.

.. list-table::
   :header-rows: 1
   :widths: 22 36 18 12 12

   * - Column
     - Macros, south to north
     - Height
     - Orientation
     - Pins face
   * - Node buffer, along the west side
     - three fakeregfile_64x64
     - 3 × 28.0 + 2 × 2 = 88.0 µm
     - MY
     - east
   * - Luma and depth line
     - fakeram7_256x32, fakeregfile_128x64, fakeram7_256x32
     - 2 × 42.0 + 33.6 + 2 × 2 = 121.6 µm
     - R0
     - west

Both columns are centred on the core's height. A strip 3 µm wide between the
west edge and the node-buffer column holds the node and luma port registers,
whose outputs cross the column on M5 and above.

The channel between the columns is sized from the macros' pins. The register
files have about 200 signal pins each (208 for the 64x64 and 210 for the
128x64, while the 256x32 has 75). Each pin leaves on M4 and turns onto an M5
track (0.048 µm pitch) to run along the channel, so two macros facing each
other need about 2 × 200 × 0.048 = 19.2 µm of M5. The channel's own logic
and the power straps take about 40% of M5, which makes the channel about
32 µm wide. From the
core's west edge, the strip, the first column with its halo, the channel and
the second column with both halos end at about 3 + 10.4 + 32 + 12.4 = 57.7 µm.

Lanes and selection
~~~~~~~~~~~~~~~~~~~

The eight lanes fill the 49 µm between the second column and a strip about
10 µm wide along the east edge. They form a north row and a south row of four,
each lane about 19 µm tall and running west to east from BIN to COST. The CTX
register copies sit at the west ends of the rows. MIN sits at the east end of
each row, and RES, the result register and the depth-return port registers
sit in the east strip. The depth-line writes are pipelined westward to the
second column, which adds no latency to any node.

Spare cells
~~~~~~~~~~~

The placed layout holds clusters of spare cells, so that a late fix can be
made in the metal layers alone once the base layers are frozen. Each cluster
holds one cell of each kind below, all in LVT so that a timing fix gets the
fast flavour, and a TIELOx1 of its own. The library has no multiplexer, so
the AO22x1 serves as one with the cluster's inverter on its select.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Kind
     - Cell
     - Changes that it serves
   * - ``inv``
     - INVx1
     - an inverted term, or the select of the AO22 multiplexer
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - a gated or forced term in control logic, such as a valid or an
       enable
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - a term added to a decode or a next-state condition
   * - ``xor2``
     - XOR2x2
     - an inverted polarity, a parity or a compare bit
   * - ``ao22``
     - AO22x1
     - a two-way multiplexer, for a changed operand or bypass
   * - ``bufx2``, ``bufx6f``
     - BUFx2, BUFx6f
     - a hold delay, or a load split off a net that is late or too slow
       in slew
   * - ``sdfh``
     - SDFHx1
     - a pipeline or retiming register, or a held flag
   * - ``icg``
     - ICGx2
     - a clock gate, for example on the lane slots that carry no
       candidate in pass 1 (*Power*)

Every input of a spare, the clock pins of the flop and the gate included, is
tied to the cluster's TIELOx1, and every output is left open. The spares
therefore never toggle, sit on no clock tree and in no scan chain, and add
only their leakage. The flop's clock is tied low, so it is not one of the
registers that *Scan* chains, and the scan check lists it as one of the only
flops outside the chains.

The clusters are placed after scan stitching, on two staggered patterns whose
centres lie a reach apart in y and two reaches apart in x, with alternate
rows offset by one reach, so that no point lies farther than the reach
(Manhattan) from a centre. The dense pattern (reach 10.8 µm) is kept where
the lanes, select and context hold at least half of the placed cell area
within the sparse reach, and the sparse pattern (11.34 µm) elsewhere. A
further cluster is added wherever a free place of the core, tested on a
1.08 µm grid outside the macros and their halos, is still beyond the sparse
reach. The cells of a cluster span about 3.6 x 0.54 µm, so every standard
cell lies within 15 µm of a cluster that holds every kind.

Spare instances are named ``spare_cNN_KIND`` (``spare_c07_bufx6f``), the tie
cell ``spare_cNN_tie_low`` and its net ``spare_cNN_tie_low_net``. Cells and
tie nets are marked don't-touch, so no resizing, buffer removal, hold or
setup repair, Vt swap or ECO reaches them, and the cells are held FIRM after
legalization, so that no later placement moves them. The tree stage clears
the mark of the spare flops and gates while the tree builder runs, which
stops on a don't-touch register, and sets it again. The outline reserves
2.5% of the expected cell area for them (*RTL freeze*).

A change takes a spare by clearing its don't-touch mark, moving its inputs
from the tie net to the nets that the change names and connecting its output,
with no cell moved, added or swapped. *Cabourg-CRE integration notes*,
section *Metal-only changes*, describe the stage that does this.

Pins
~~~~

Pins on the west and east edges are on M4, and pins on the south edge on M5.
The north edge has none. The pin counts are exact, and the edge lengths follow
the estimated outline.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 15 15

   * - Edge
     - Ports
     - Pins
     - Edge length
     - Mean pitch
   * - West
     - ``node_valid``, ``node_data``, ``node_ready``, ``luma_valid``,
       ``luma_data``, ``luma_ready``
     - 228
     - 155.0 µm
     - 0.68 µm
   * - East
     - ``depth_valid``, ``depth_data``, ``depth_ready``, ``result_valid``,
       ``result_data``
     - 259
     - 155.0 µm
     - 0.60 µm
   * - South
     - ``clk`` at the west end, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 19
     - 119.2 µm
     - 6.3 µm

Each 64-bit slice of ``node_data`` stands opposite the register file that it
writes, above that macro's read-data pins, in bit order and two M4 tracks
(0.096 µm) apart, and ``node_valid`` and ``node_ready`` follow the middle
slice. The floorplan also holds the strip of 6 µm beside each of those
read-data pins to 30% density during global placement. In release 1.1 all
node pins stood in 18.5 µm opposite the middle register file, and their wires
and port buffers crowded the strip beside its read-data pins, which read 125%
of the tracks at global route (grt-D in the runs folder). The luma pins lie
south of the node pins. The result pins face RES in the middle of the east edge, and
the depth pins lie south of them. Every pitch is many times the M4 pitch of
0.048 µm, so the pins leave room for their buffers and for routing.

Clocking
--------

``clk`` enters on the south edge at its west end, so the root is at the
southwest corner, while most lanes and macros are 60 to 160 µm of wire
away. At the slow corner the insertion delay must stay within 350 ps and the
skew within 80 ps, and at the typical corner every clock pin must see a slew
of 60 ps or less.

Topology
~~~~~~~~

A BUFx16f at the clock pin drives the trunk, one wire from the corner to the
centre of the sinks, where the tree builder's root stands. From there the
builder grows one H-tree over the 25 clock gates of the register tree
(clustered by four within 92 µm) and one over the 832 free registers, and
each gate then drives an H-tree of its own over its registers. A branch thus
runs from the trunk through two to five levels of H-tree to a gate or a free
leaf, and below a gate through one to four more levels to its leaves. The
table gives the branches by region. The spare flops' clock pins stay on their
tie cells and are not on the tree.

.. list-table:: Branches of the tree
   :header-rows: 1

   * - Region
     - Clock gates
     - Sinks
     - Levels from the port (release-1.4e)
   * - Lane group 0 and lane group 1, each
     - ``clk_multiply_1`` (428), ``clk_multiply_2`` (168), ``clk_cost`` (104),
       ``clk_bin`` of each lane (57)
     - 928
     - 7 to 9
   * - Select and issue
     - ``clk_result``, ``clk_output``, ``clk_minimum``, and free registers
     - 783
     - 8 to 9
   * - Context and parameters
     - ``clk_context``, ``clk_neighbour``, ``clk_header``, ``clk_param``,
       ``clk_costs``, and free registers
     - 1,852
     - 7 to 9
   * - Node buffer
     - ``clk_port`` (192), and six SRAM port gates
     - 212
     - 6 to 9
   * - Luma banks and depth line
     - ``clk_region``, ``clk_left``, free registers, and four SRAM port gates
     - 416
     - 8 to 9
   * - SRAM clock pins
     - one port gate for each of the ten pins
     - 10
     - 6 to 9

The floorplan places ``g_group[1]`` in two areas, northeast of the lanes of
``g_group[0]`` and southwest under the luma banks. Its gated branches span
both, so their H-trees reach about 60 µm further than those of
``g_group[0]``. In release 1.3 that made lane group 1 the latest region, with
301.8 ps of mean insertion at SS against 287.4 ps for lane group 0, and it set
the latest clock pin (321.2 ps). The gated-branch balance below brings the
group's mean back to the free registers', so the split costs wire and clock
power but not skew, and the groups keep their places. Placing both groups
apart from the luma banks would move the luma and depth pins, the SRAMs and
the node buffer with them, which a tree change does not justify.

Buffers and limits
~~~~~~~~~~~~~~~~~~

Clock wires are estimated on M5 until the tree is routed. The tree builder
clusters the registers into leaves of at most 20 sinks within 40 µm, and
builds every level of its H-trees with BUFx16f. The flow then sizes every
buffer but the trunk by its load, the deepest first, so that each parent sees
its resized children. The leaves, three quarters of the tree's buffers, take
BUFx6f where BUFx16f would waste power on a load of 10 fF. The levels above
them take BUFx12f or BUFx16f, never BUFx6f, because their loads are mostly
wires of 20 to 60 µm: in trial t14c, sizing them down to BUFx6f as well put
the insertion at 397 ps. The trunk buffer keeps BUFx16f, since its load is
the resistive wire from the clock pin.

.. list-table:: Buffer by load (SS Liberty, 25 ps at the input)
   :header-rows: 1

   * - Cell
     - Load
     - Kind
     - Against BUFx16f at that load
     - Energy of a clock cycle at TT
   * - Leaf
     - up to 20 fF
     - BUFx6f
     - at most 5 ps slower
     - 1.5 fJ, against 3.8 fJ
   * - Leaf
     - 20 to 50 fF
     - BUFx12f
     - up to 2 ps faster
     - 2.9 fJ
   * - Above the leaves
     - up to 30 fF
     - BUFx12f
     - output slew within 5 ps
     - 2.9 fJ
   * - Any
     - over 50 fF (leaf) or 30 fF
     - BUFx16f
     - 
     - 3.8 fJ

A parent may drive at most eight leaves. The builder's H-tree stops once a
branch holds 15 sinks or fewer, so a parent can drive up to 15 leaves, and in
release 1.3 one parent drove ten leaves (36.3 fF) with 38.6 ps of slew and
clocked its leaves 30 ps after their neighbours. It launched the worst setup
path of that release. The flow cuts every parent of more than eight leaves,
or of more than 40 fF, into groups along the longer side of its leaves'
spread, and gives each further group a copy of the parent placed beside it.
A copy at the centre of its group would hang a long wire on the net that
feeds the parent, which gave 104.7 ps of slew at a copy's input in trial
t14f. Each leaf stands at the
centre of its registers' clock pins when it is more than 10 µm from it, and
every register that the builder hangs on a net that also drives tree buffers
moves to the nearest leaf below it, since one such register alone set the
skew at 79.6 ps in the trial gates-1.

The trunk and the tree are routed from M4 to M7 at the default rule. A double
width and spacing on the trunk was tried in release 1.3 and left Rect Only
violations on M5 (the kit's rule that a wire there be a plain rectangle),
which the detailed router could not remove, so the default stands.

Clock gates and balance
~~~~~~~~~~~~~~~~~~~~~~~

Clock gating is coarse, with one ``cre_clock_gate`` for each lane stage group
and for each unit's enabled banks. The placer puts each gate among the
registers that it drives. The test enable of every gate is ``scan_en``, and
its enable is forced high during reset (see *Reset*). The tree builder
balances each gated branch on its own, so the flow balances them afterwards
against the free registers at placement estimates. A branch whose mean
arrives more than 10 ps before the free registers' mean gets a BUFx4 ahead of
its gate, and one more than 10 ps after them moves its gate's clock pin one
level up the tree. All branches are measured at the start of each pass, and
the passes end once none moves. A gate whose own step carries its branch past
the target settles on the nearer of its two states: a step that overshot is
taken back. The tree buffers that steps up leave without loads are removed
after the last pass. A step is 15 to 50 ps, so a branch can settle up to
about 25 ps from the mean, and the stage reports every branch left more than
10 ps off. The input-port registers below are early on purpose, so they count
in neither mean, and a gate that drives only port registers aims 20 ps before
the free registers.

The balance leaves one clock pin close to the slew limit. In release-1.4e
the clock check's worst clock-pin slew at TT is 56.3 ps, 3.7 ps under the
limit of 60 ps, at the clock pin of lane 6's BIN gate
(``g_group[1].g_lane[2].u_gate_bin``). That gate was 19.7 ps and then
12.2 ps late in the first two passes and moved up twice, which left its pin
on ``delaynet_15_clk``. That net's BUFx12f also clocks eight other gates
spread over a box of 76 x 51 µm, and lane 6's gate lies 45 µm from the
buffer at the net's far end, so its pin sees the net's slowest edge. The
registers, which the sign-off judges, stay at 50.5 ps. A metal-only change
leaves the tree as it is, so the clock check of each such change reports this
pin again. Release 1.5, which reroutes that gate's enable, reads 56.4 ps
there.

In the first run of release 1.4 (release-1.4b) a gate was settled as soon as
the steps of other gates carried its branch past the mean, without a step of
its own. The select unit's output gate was settled that way and then took one
more step, a BUFx4 of about 50 ps, that no later pass weighed: its branch ended
45.0 ps after the free registers right after the balance (trial t15a, which
ran the tree stage of that run's placement with a probe at each step), and
43.0 ps after them at the end of the stage. The rule above replaced it.

Idle lanes
~~~~~~~~~~

At eight lanes pass 1 carries candidates 8 to 13, so lanes 6 and 7
(``g_group[1]`` lanes 2 and 3) have no candidate in it. Release 1.5 stops
their BIN registers in that pass: their gate's enable is ``bin_valid`` with
``bin_pass`` not 1, where the other six lanes keep ``bin_valid``. In the
generic RTL a lane stops BIN in every pass below NUM_PASSES that gives it no
candidate (``lane_idle_passes`` in the package).

The BIN registers then keep pass 0's candidate, and MUL1, MUL2 and COST,
whose gates stay open, compute the same key again in pass 1. The select unit
has ranked that key in pass 0, and a later pass replaces the running minimum
only with a strictly lower key, so the repeated key can never be taken. It
also never hides a candidate of pass 1 that could win, because any key that
it beats in its group's minimum is at least the running minimum as well. An
idle candidate therefore never becomes legal in the result, the running
minimum and its index are those of release 1.4. Inside the block only the
pass-1 values of lanes 6 and 7 and of group 1's minimum registers differ.

Only BIN is stopped. The choice rests on the power of release 1.4 (run
release-1.4e at TT on the sustained workload) and on the clock tree of that
run. The saving of each stage was predicted before any layout of the change
(power-prediction-1.5 in the runs folder): the clock and tree power of a
stage's registers halves when they stop in pass 1, which is half of the
cycles in which the lane gates are open. The data and logic power of the
later stages and of the select cells fed by the two lanes' keys scale with
their toggles in an RTL simulation of both releases on the workload, because
a held BIN register toggles once a node where the idle candidate of pass 1
made it toggle twice.

.. list-table:: Stopping lanes 6 and 7 in pass 1, predicted from release-1.4e (mW)
   :header-rows: 1

   * - Stage
     - Registers in lanes 6 and 7
     - Clock and tree power
     - Saving with BIN stopped
     - Further saving if also stopped
     - What it takes in metal
   * - BIN
     - 114
     - 0.323
     - 0.203
     -
     - the two lanes' own gates get a new enable, a cone of three spare
       gates (OAI21, NOR2, INV). No clock cell or sink moves.
   * - MUL1
     - 214
     - 0.493
     - 0.300
     - 0.243
     - a spare ICGx2 ahead of the ten leaf buffers that drive only these
       lanes (196 sinks), with 18 sinks on three leaves shared with lanes 4
       and 5 left open, a second enable cone, and a named exception in the
       frozen clock tree. The gate adds 30 to 45 ps to these branches, which
       the MUL1 to MUL2 paths lose.
   * - MUL2
     - 84
     - 0.239
     - 0.173
     - 0.116
     - as MUL1, with all 84 sinks on eight leaves of their own
   * - COST
     - 52
     - 0.118
     - 0.160
     - 0.055
     - as MUL1, with 47 of the 52 sinks on four leaves of their own and 5
       on two leaves shared with lanes 4 and 5
   * - Select cells fed by the keys of lanes 6 and 7
     -
     -
     - 0.149
     -
     -
   * - New enable gates
     -
     -
     - -0.008
     - -0.004 each
     -
   * - Total
     - 464
     - 1.172
     - 0.977
     - 0.414
     -

Stopping BIN is predicted to save 0.98 mW, from 51.90 mW to about
50.92 mW. Most of it is data and logic power, which the later stages lose
without a gate of their own. Stopping them too would save another 0.41 mW,
for an exception in the frozen tree, three spare clock gates and 30 to 45 ps
on the MUL1 and MUL2 paths at a setup slack of +10.1 ps, so they are not
taken. Run release-1.5 measured a saving of 1.09 mW, from 51.90 to
50.81 mW, with the prediction's partition of the cells (runs folder,
release-1.5).

Input-port registers
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival of the registers, and the
minimum input delay is 0 ps, so a port register clocked after the mean needs
hold cells for the whole difference. In release 1.3 the 288 registers that a
data input reaches through its port buffer alone (``port_data`` of the node
buffer, the luma map and the depth line) were clocked about 26 ps after the
mean at FF and took 323 hold cells.

The flow gives the port registers of each leaf a BUFx12f leaf of their own,
fed from the net above their old leaf's parent and placed beside that parent,
so they are clocked one level earlier. The feed net already reaches the
parent, so the new leaf adds no wire to it, and the leaf's own wire runs where
the parent's did. This holds only where the parent stands within 20 µm of the
registers, which is the case for the 192 node-buffer port registers behind
``clk_port``. The 96 port registers of the depth line and the luma map hang
on free leaves whose parents stand 50 to 92 µm away, where a leaf beside the
parent gave 93.3 ps of clock slew at SS in trial t14j, so they keep their
leaves. Their setup has room for the earlier clock, since the budgets leave
501.7 ps (node stream), 421.7 ps (luma modes) and 461.7 ps (depth return) of
the period, before the setup uncertainty, to a path that is one port buffer
long. A gated branch that drives port registers alone, which is the node
buffer's, is balanced 20 ps before the free registers.

This does not yet reach its aim. The node buffer's port branch runs on long
wires from the west edge, and wire delay hardly changes from SS to FF, while
the mean arrival is mostly cell delay, which FF shortens. In release-1.4e the
branch stands 18.8 ps before the free registers at SS, yet its registers are
clocked 2.0 to 9.7 ps after the mean arrival of all registers at FF, where
hold is judged, and the input ports took 312 hold cells (309 in
release-1.4b) against the target of 160. A balance at FF behind a
stronger gate (trial t14m) left them 21.6 ps after the mean at FF. Clocking
them early at FF needs a branch whose delay scales like the rest of the tree,
with its gate beside the node buffer and shorter wires, which this release
does not have.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins hang on the register tree, with no separate macro tree.
Each SRAM has a buffer of its own at its clock pin, and it is clocked ahead of
the registers that write it by what its inputs' hold needs, because its 50 ps
of hold time would otherwise take about five hold cells on every input. The
flow first feeds the buffer from the parent of the nearest free leaf, which
clocks the SRAM at about the registers' depth. While its inputs have less
than 10 ps of hold slack at FF, it moves the feed one level up the tree at a
time, first through two delay buffers and then through one. A step is kept
only while the SRAM's inputs keep 60 ps of setup slack at SS, its outputs
keep 20 ps of hold slack at FF, and its clock stays within 50 ps of the latest
register, so that the skew limit, which counts the SRAM clock pins, keeps
30 ps in hand. The earlier clock also gives the paths that the SRAMs launch
(HDR and NBR) the same amount of time.

Each SRAM port is clocked through a ``cre_clock_gate`` of its own inside its
wrapper, enabled by that port's access: the read enable for ``rclk``, the
write enable for ``wclk`` and the chip enable for ``clk`` of a luma bank. Its
test enable is ``scan_en``, and it stays closed in reset, since the arrays
hold no reset state. A port whose clock stops must behave as it did with its
enable low at a running clock. The register-file models (``tb/models``) read
and write only at an edge with ``ren_in`` or ``wen_in`` high and otherwise
hold ``rdata_out`` and the array, so a stopped clock is the same to them, and
the enables still reach the macros' pins. The kit's model of
fakeram7_256x32 drives ``rd_out`` unknown at an edge with ``ce_in`` low, so
the luma word after an idle edge was unknown in release 1.1, and with the
clock stopped it now holds the last word read. The Liberty views state no
function for the read data, only its timing, and charge the clock-pin energy
at every edge whatever the enables, which is the power that the gates save.
Each gate drives a clock pin of about 25 fF, where ICGx1 would give 202 ps of
slew at TT, so the flow sizes the ten port gates to ICGx8DC (28 ps at TT and
43 ps at SS into 27 fF, 36 ps of delay at SS). It places each gate at the
clock pin that it drives and hangs the gates of one SRAM on that SRAM's
buffer, so the SRAM clock steps above move the gates. The step's setup guard
also counts the gates' enable pins, which are timed against the gate's
clock, one gate delay ahead of the macro's.

Insertion by branch
~~~~~~~~~~~~~~~~~~~

The plan predicted each branch's insertion at SS from trial t14l, which ran
the tree stage of this plan on the placement of release 1.3, before the port
branch was balanced, the upper levels took BUFx12f and the outline was
resized, and timed it with placement estimates (clock wires on M5). The
release run's own tree stage gives the second column with the same
estimates, and the routed layout of release-1.4e, with its extracted
parasitics, the third (``make clock-tree`` on ``4_1_cts.odb`` and on
``6_final.odb``).

.. list-table:: Insertion at SS by branch, min, mean and max (ps)
   :header-rows: 1

   * - Branch
     - Predicted (t14l)
     - Tree stage (release-1.4e)
     - Routed (release-1.4e)
   * - Lane group 0
     - 273.4, 284.9, 300.2
     - 250.3, 263.5, 285.2
     - 241.0, 255.4, 282.0
   * - Lane group 1
     - 272.6, 285.5, 302.7
     - 244.4, 269.1, 287.1
     - 236.2, 263.4, 289.1
   * - Select and issue
     - 270.2, 280.4, 302.4
     - 256.5, 271.4, 288.4
     - 245.7, 262.9, 283.6
   * - Context and parameters
     - 266.0, 283.3, 303.0
     - 241.8, 260.3, 296.4
     - 234.7, 252.8, 278.8
   * - Node buffer
     - 288.3, 297.9, 308.1
     - 244.9, 250.4, 277.8
     - 237.7, 243.5, 266.0
   * - Luma banks and depth line
     - 272.0, 288.6, 301.9
     - 261.3, 275.4, 292.9
     - 253.3, 265.1, 275.5
   * - SRAM clock pins
     - 264.7, 271.3, 280.2
     - 251.5, 262.9, 268.3
     - 229.6, 242.9, 257.8
   * - Whole tree, skew
     - 264.7 to 308.1, 43.4
     - 241.8 to 296.4, 54.6
     - 229.6 to 289.1, 59.5

BUFx12f on the upper levels made the tree 15 to 20 ps faster than the
prediction, and the balance of the port branch clocked the node buffer's port
registers about 45 ps under its prediction. The skew came out 11 to 16 ps
above the prediction, since the gated branches settle up to about 20 ps from
the free registers (section *Clock gates and balance*). In the routed layout
the latest branches are ``g_group[1]``'s second multiply stage, the bin stage
of its lane 3 and the select unit's output, 20.3 to 21.7 ps after the free
registers, and the earliest the parameter unit's cost registers, 13.7 ps
before them. The SRAM steps clock the
SRAMs up to 50 ps before the latest register, as planned. The routed tree is
7 to 10 ps faster than the estimates on every branch, and the select unit's
output registers, 20.3 ps after the free registers, stand 23.4 ps after the
mean arrival, within the sign-off command's port skew of 42.085 ps (5% of the
period). In release-1.4b, before the balance was mended, that branch ended
43.0 ps after the free registers and failed the port skew by 0.1 ps. At FF
the node buffer's port registers are still clocked after the mean (section
*Input-port registers*).

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. The cells are fed by
rails on M1 and M2 along every row. Straps run on M5 and M7 (vertical) and on
M6 and M8 (horizontal), and the M9 straps are the block's supply pins. M5
straps also run over every macro to reach its M4 supply pins.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails
     - 0.018 µm
     - 0.54 µm
   * - M5
     - straps
     - 0.12 µm
     - 5.4 µm
   * - M5 over the macros
     - macro straps to the M4 supply pins
     - 0.12 µm
     - 2.16 µm
   * - M6
     - straps
     - 0.288 µm
     - 5.4 µm
   * - M7
     - straps
     - 0.544 µm
     - 5.4 µm
   * - M8, M9
     - straps, supply pins on M9
     - 1.6 µm
     - 10.8 µm

.. list-table:: Power estimate
   :header-rows: 1
   :widths: 50 20 30

   * - Consumer
     - Power
     - Basis
   * - Three fakeregfile_64x64 at 2.0 mW
     - 6.0 mW
     - specification
   * - Two fakeram7_256x32 at 2.0 mW
     - 4.0 mW
     - specification
   * - One fakeregfile_128x64
     - 2.5 mW
     - specification
   * - Flops, clock tree and logic
     - 17.5 mW
     - estimate
   * - Total
     - about 30 mW
     - estimate

The logic figure assumes about 6,000 flops and a data activity of 15%, and
the power report of the routed run, with the activity of the sustained
workload, replaces it. About 30 mW on a core of 0.018 mm² is a high density
for a small block, and the SRAMs are about eight times denser than the logic
around them. The static drop must stay within 2% of the supply on each rail,
with the macros at the power above and the logic at the activity of the
sustained workload. Sign-off feeds each rail at the M9 supply pins and judges
the drop at the typical corner (0.7 V), where 2% is 14 mV.

The first full pass used M7 straps at 10.8 µm and M8 and M9 straps at
21.6 µm, and route-3 read 2.61% on VDD and 2.48% on VSS, both worst at the
node-buffer SRAMs on the west edge. The currents of that analysis showed
the macros' supply coming down through the few M8 and M7 straps near the west
edge, while the standard cells saw at most 1.5%. The same routed layout,
regridded with M7 at 5.4 µm and M8 and M9 at 10.8 µm, read 1.29% and 1.26%
with the same solver and resistances, so that grid is the one built. M7
carried only 1.4 mm of signal wire in route-3, so the denser straps cost
little routing. The full pass with that grid (route-4, and eco-3 after
the ECO) read 1.30% (9.1 mV) at a total power of 66.0 mW, of which the
macros take 45.4 mW. On the outline of release-1.0 the drop is 1.30%
(9.07 mV) at 66.3 mW, and on the smaller outline of release-1.1 it is 1.31%
(9.15 mV) at 65.2 mW, with the same 45.4 mW in the macros.

The macro figure is well above the 12.5 mW of the estimate table. Sign-off
adds the power that the table assigns to each SRAM to what the SRAM's
Liberty states, and the platform's SRAM views, which exist for the typical
corner only, charge 1.345 pJ on each edge of a clock pin, whatever the
enables. At 1.188 GHz that is 3.2 mW for a clock pin that runs in every
cycle, or 32.0 mW over the ten clock pins of release 1.1. With the port gates
of release 1.2 a pin's clock runs only in the cycles in which its port is
accessed, and the ten pins draw 20.5 mW on the sustained workload, of which
18.7 mW are the node buffer's six pins, accessed in 97.7% of the cycles.
Their leakage (0.8 mW) and the switching of their input pins (0.1 mW) make up
the rest. The drop is therefore computed with about 21 mW more SRAM current
than the table assigns, drawn at the SRAMs' own supply pins near the west
edge, where the worst drop lies. Release 1.2 reads 1.28% (8.98 mV) at
53.9 mW. The power and the drop both rest on the SRAMs' typical-only views,
so they are estimates, and for the SRAMs most likely high ones.

Test
----

Every flop is a scan flop (SDFHx1_ASAP7_75t_L, or its RVT flavour where the
ECO slowed a flop for hold, or its SLVT flavour where setup repair or the ECO sped one), and the flow stitches them into eight chains
from ``scan_in[i]`` to ``scan_out[i]`` on the south edge. The chains are of
equal length, within one flop. After global placement each chain takes the
flops of one vertical stripe of the core, which keeps its wires short. Once
the clock tree is built, each chain is ordered again, clock branch by clock
branch, the branch with the latest mean arrival first, and within a branch
from each flop to the nearest one. A link between two flops of one branch
then has little clock offset, and a link between branches runs to an earlier
clock, so that scan links need few hold cells. A link longer than 20 µm gets
a buffer beside its launching flop, so that the scan wire does not load a
function path. The registers cloned after the clock tree join the shortest
chains, after the nearest flop of their own clock branch.

SDFHx1 has only a QN output, so each flop inverts what it shifts, and a bit
that passes a chain of L flops comes out inverted when L is odd. It has no
asynchronous reset, which is one reason for the synchronous reset.

Shift runs at 100 MHz, and every port has 4.0 ns in shift mode, 40% of the
10 ns period. Every clock gate is transparent in shift, because its test
enable is ``scan_en``, so every flop shifts in every cycle. The function-mode
constraints hold ``scan_en`` at 0. The shift-mode constraints leave it free,
because a timer that takes ``scan_en`` as a constant 1 takes every gated clock
for a constant too and leaves the registers behind the gates unclocked. Free,
``scan_en`` is timed into the SE pins of the flops and of the gates, and the
function paths are timed at the shift period as well. The SRAM macros are not
scanned. Their enables see whatever the chains shift, so their contents are
lost in shift mode.

Timing budget
-------------

A stage gets the 841.7 ps period less the margins below, at the slow corner
(SS, 0.63 V, 100 C). The flop figures are read from the slow LVT Liberty view
of SDFHx1_ASAP7_75t_L. Its clock to QN is 91 ps with a 20 ps clock slew into
6 fF and 117 ps with a 40 ps clock slew into 10 fF. Its setup from D is 24 to
30 ps at a 20 ps clock slew and 23 ps at 40 ps, for data slews of 20 to 40 ps.
Clock to output and setup together are therefore 115 to 140 ps. The SRAMs
have only a typical view (0.7 V, 25 C), with a flat clock to output of 218 ps
and a setup and hold of 50 ps. They carry a 10% derate, which gives 240 ps and
55 ps. The 5% OCV derate applies to the data path and to the leaf tree on both
sides, about 550 ps and 2 × 270 ps, which is about 55 ps. Behind an SRAM it is
about 45 ps, because the SRAM's own derate already covers its clock to
output.

.. list-table:: Logic and wire left in a stage, in ps
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - Flop to flop
     - Behind an SRAM read (NBR)
     - Between two SRAMs (HDR)
   * - Period
     - 841.7
     - 841.7
     - 841.7
   * - Setup uncertainty
     - -25
     - -25
     - -25
   * - Skew
     - -80
     - -80
     - -80
   * - Clock to output and setup
     - -115 to -140
     - -240 - 23
     - -240 - 55
   * - OCV
     - -55
     - -45
     - -45
   * - Left
     - about 550
     - about 430
     - about 400

The block is one level and its layout is flat, so sign-off times every path
of it in one netlist with its own parasitics, and no timing across levels is
needed. A parent that places the block times it with the hand-off views
(see *Cabourg-CRE integration notes*, section *Hand-off views*).

Ports
~~~~~

Every function output comes from a register next to its pin, and every
function data input goes straight into a register next to its pin. The valid
inputs, the packet type and ``rst_n`` pass through logic first, within their
ports' budgets. The scan ports reach the flops as *Test* describes.

.. list-table:: Inputs with logic before their first register
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Logic and registers reached
   * - ``node_valid``
     - The enable of the node port's clock gate, the node buffer's port
       valid, and through the admission logic the packet beat counter, the
       pending and first-node flags, the issue gap counter and ``node_ready``
   * - ``node_data[191:190]``
     - The admission logic, into the same registers as ``node_valid`` except
       the gate and the port valid
   * - ``luma_valid``
     - The luma port valid, the bank flags, the bank being filled, and
       ``luma_ready``
   * - ``depth_valid``
     - The return's beat counter, its port valid and end flag, and
       ``depth_ready``
   * - ``rst_n``
     - The four handshake registers (see *Reset*)

Budgets count from the mean clock arrival at the registers,
because the encoder balances its own tree to the insertion delay that this
block publishes, and a port register's clock can be off the mean by half the
skew (40 ps). Every port is driven by BUFx2_ASAP7_75t_L, whose slow LVT view
gives about 45 ps into 10 fF, and loaded with 10 fF. Minimum delays are 0, so
the input paths at the fast corner get hold buffers where they need them. The
shift-mode budgets are under *Test*.

.. list-table:: Port budgets in function mode
   :header-rows: 1
   :widths: 30 40 12 18

   * - Interface
     - Ports
     - Budget
     - Left inside
   * - Node stream
     - ``node_valid``, ``node_data`` in
     - 340 ps
     - 369 ps
   * -
     - ``node_ready`` out
     - 340 ps
     - 343 ps
   * - Luma modes
     - ``luma_valid``, ``luma_data`` in
     - 420 ps
     - 289 ps
   * -
     - ``luma_ready`` out
     - 420 ps
     - 263 ps
   * - Depth return
     - ``depth_valid``, ``depth_data`` in
     - 380 ps
     - 329 ps
   * -
     - ``depth_ready`` out
     - 380 ps
     - 303 ps
   * - Results
     - ``result_valid``, ``result_data`` out
     - 340 ps
     - 343 ps
   * - Reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 340 ps
     - 369 ps in, 343 ps out

For an input, what is left is 841.7 - 25 - budget - 45 (driver) - 40 (clock
early) - 23 (setup). For an output it is 841.7 - 25 - budget - 40 (clock
late) - 94 (clock to QN). It covers the buffers and the wire between the pin
and its register.

Hold
~~~~

Hold is judged at SS, TT and FF with the 8 ps hold uncertainty. Its repair
after the clock tree and at global route works to 5 ps beyond that, which
covers 95% of the difference between the global-route estimate and the
extracted layout, and the ECO on the routed database mends the rest by
swapping Vt flavours. The repair may use the kit's delay cells HB1xp67 to
HB4xp67 in RVT, which the platform otherwise bars with its weak cells,
because HB4xp67 gives twice the delay per area of BUFx2 at FF.

Setup repair
~~~~~~~~~~~~

Setup is repaired after the clock tree and at global route with the scan
flop's three Vt flavours freed, which the platform bars with every scan
flop. The lanes' MUL2 and COST stages start at LVT product and rate
registers with 80 ps of clock to output at SS, so without the flops the
repair stopped at -14.9 ps on gates-1, and with them it reached +0.3 ps on
the same placement. Release 1.2 made 341 flops SLVT. The ECO then takes up
to 40 passes, each of which speeds one cell of each path that is still late,
because such an endpoint has dozens of launching flops.

Cloning and slew
~~~~~~~~~~~~~~~~

Registers that fan out to every lane (``u_select.bin_pass`` and the lanes'
``lambda_bin``) are cloned after the clock tree when they have 48 loads or
more and a failing path. Their loads are cut along the wider side of their
bounding box into equal groups of at most 20, and each copy is placed at the
centre of its group. Release 1.2 halved the loads until a group was under
48, which left 25 or 26 loads on each SDFHx1 copy over up to 31 x 27 µm.
The placement estimate put those nets at 289 to 301 ps of slew at SS, under
the limit of 320 ps, so repair left them, and routed they read up to
317.9 ps. Repair of slew and capacitance after the tree and at global route
now aims 15% under the limit (272 ps), because routed slews came out up to
6% above the placement estimate on the same nets, and every data pin must
stay within 288 ps (90% of the limit) at SS.

Minimum
~~~~~~~

A minimum over eight lanes in one stage would take three compare-and-select
levels in a row, about 880 ps of logic, which is more than the period. Two
levels in a row take about 720 ps, which is still more than a stage. MIN
therefore compares the four costs of a lane row all at once, with six
comparators whose outcomes select the winner through a one-hot multiplexer,
in about 500 ps. RES compares the two group winners and the running minimum
in the same way with three comparators, in about 400 ps. The lower index wins
every tie. The loop through the running-minimum register stays one compare
and one multiplexer. These delays come from a trial synthesis of the compare
trees alone, sized without placement on the slow LVT libraries, and are
estimates until the per-stage slack table replaces them.
