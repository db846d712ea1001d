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

The rules are those of the standard's clauses 6.4.1 (allowed quad split),
6.4.2 (allowed binary split) and 6.4.3 (allowed ternary split) for treeType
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

Which bins are coded follows the coding tree syntax of the standard's clause
7.3.11.4. Let the allowed flags be the split legality above.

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

The context increments follow the standard's clauses 9.3.4.2.2 and 9.3.4.2.3.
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
