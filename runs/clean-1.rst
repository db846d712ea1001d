clean-1: make signoff from a clean checkout
===========================================

``make signoff THREADS=8`` ran on a fresh clone of commit 9859e98 with an
empty build area, from synthesis through the ECO stage to GDS, then the
whole sign-off and the project's own checks. It took 80 minutes, 64 of them
in the flow stages. At the same thread count it repeated route-4 and eco-3 in
every figure compared: the repair stage ended at the same slack and area, the
router at 0 violations, and the ECO chose the same 39 swaps. The sign-off
command read the final layout and the record of eco-3::

    PASS  slack        36 of 36 items passed, 93 s
    PASS  drc          3 of 3 items passed, 512 s
    PASS  ir           2 of 2 items passed, 522 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cabourg_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same target::

    MISS final utilization within 52 to 54%: 54.1% (5283 um2 cells, 1685 um2 macros, 12869 um2 core)
    scan_shift: PASS, 8 chains shifted in 53 s
    Clock check passed                  (slow, typical and fast)
    PASS SLVT share 10.9% is within 25.0%
    PASS: every stage from HDR to RES uses between 60.0% and 100% of the period
    xcheck: PASS in 35 s                (final netlist)
    check_views: PASS

The per-stage table of the final database, from ``make stage-slack``::

    stage endpoints   slack (ps)  used (ps)   used %  verdict
    HDR         161         34.9      806.8     95.9  ok
    NBR         383         19.4      822.3     97.7  ok
    CTX         511         52.9      788.8     93.7  ok
    BIN         456         15.2      826.5     98.2  ok
    MUL1        856          9.1      832.6     98.9  ok
    MUL2        336         12.5      829.2     98.5  ok
    COST        208         17.0      824.7     98.0  ok
    MIN          56          4.9      836.8     99.4  ok
    RES         186         15.8      825.9     98.1  ok

The worst paths are those of eco-3, and the demand map of the global routes
(``runs/img/congestion.png``) is that of route-4: its 50th, 90th and 99th
percentiles are 21%, 48% and 85% of the tracks, with the densest gcells east
of the node-buffer SRAM pins. The router reported no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
   * - Setup slack at SS
     - +4.9 ps
   * - Hold slack at FF, TT, SS
     - +1.3, +3.2, +7.5 ps
   * - Static drop
     - 1.30%
   * - Clock latency and skew (sign-off)
     - 260.9 ps, 51.1 ps
   * - Utilization
     - 54.1%, against 53% within a point
   * - Placed cells
     - 38,525
   * - Power at TT, sustained workload
     - 66.0 mW
   * - Mutants caught
     - 96.7%

The later commits change no flow stage. With them, the views, the
four-state simulation of the final netlist and the scan shift were run again
in the same build area (``make views``, ``make netlist-xcheck``, ``make
scan-shift``), and all three passed. The abstract LEF of that views run
covers the whole outline, which the one of clean-1 did not (its obstruction
stopped 2.4 µm short of the north edge).
