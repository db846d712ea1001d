place-3 to place-6: lambda fan-out and the lane multipliers
===========================================================

place-3 (commit 0a249c7) missed by 128.3 ps in MUL1::

    -128.3 ps  g_group[1].group_lambda[4] -> g_group[1].g_lane[1].u_lane.product_low[22]

About 150 ps went into three buffers that fanned one lambda register for each
group of four lanes into the multipliers, and about 700 ps into half of an
18 x 14 multiply whose carry-propagate sum closed in the same stage. Each lane
now registers its own lambda at BIN and forms four 18 x 4 products in MUL1,
which MUL2 adds with the rounding constant (commit 1bbf1b3).

place-4 showed that synthesis had merged the eight lambda copies back into two
registers, one for each group, because lanes of one group shared the BIN clock
gate. Each lane now has its own BIN gate (commit 7250e12), which adds six
clock gates (25 in all).

place-5 still missed by 75.8 ps on the multiplier inputs of lane 0, behind
x1 flops that drove seven loads at a 218 ps slew. ``repair_timing -setup`` at
the detailed-placement stage sized them up (29 buffers, 31 resized cells, 21
pin swaps) and gave place-6.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - place-3
     - -128.3
     - -19,472.5
     - group lambda to MUL1
   * - place-4
     - -80.6
     - -7,280.3
     - merged lambda copy to MUL1
   * - place-5
     - -75.8
     - -926.2
     - lane 0 rate to MUL1
   * - place-6
     - -4.3
     - -11.1
     - MUL1 product to MUL2

Stage table of place-6, from ``make stage-slack`` on the placed database
(ideal clock, estimated wires)::

    stage endpoints   slack (ps)  used (ps)   used %  verdict
    HDR         161         72.4      769.3     91.4  ok
    NBR         383         15.1      826.6     98.2  ok
    CTX         511        118.1      723.6     86.0  ok
    BIN         456          0.2      841.5    100.0  ok
    MUL1        856         -3.4      845.1    100.4  negative slack
    MUL2        336         -4.3      846.0    100.5  negative slack
    COST        208         42.7      799.0     94.9  ok
    MIN          56          3.4      838.3     99.6  ok
    RES         186          3.1      838.6     99.6  ok

Every stage uses more than 60% of the period, and MUL1 and MUL2 miss by
under 5 ps. The table counts from the register clock pins with an ideal
clock, so it must be read again after the tree and from the routed database.

Not run: the clock tree, routing, hold repair and any corner but SS.
