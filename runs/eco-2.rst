eco-2: hold repair on the routed database, routed clean with an open clock trunk
==================================================================================

A reworked ECO stage that inserts hold buffers and routes them was written
after eco-1 and run once, on its own, on the filled database of the build that eco-1 used. That
build's stitch stage predates the naming fix (its stamp holds the stitch
script of commit 60cabce), so it is not route-3. On it the stage's own
setup at the slow corner and hold at both corners equal sign-off's to
0.1 ps::

    ==== Slack before the ECO
    Corner slow      setup  7.4    hold -0.4
    Corner fast      setup 186.9   hold -3.3

Cause of eco-1's failure
------------------------

eco-1 extracted the routed wires in the same session before it edited them.
Extraction re-encodes every wire and drops the router's patches: the DEF of
5_3_fill.odb has 58,646 patch rectangles in its nets before
``extract_parasitics`` and none after. The router then started from damaged
wiring, on top of the 3,866 nets whose cells the unlocked legalizer had
moved.

Fix
---

The fill stage wrote its database first and then its SPEF, and the ECO
read that SPEF for both corners. Unchanged cells are LOCKED around
``detailed_placement`` and PLACED again after it. Wires are removed only on
nets of new or resized cells and on nets whose pin count changed, inside
``global_route -start_incremental`` and ``-end_incremental``. A route that
stops with DRT-1231 has the named nets' wires removed and starts again.
Fill, supply connection, the antenna loop, the violation count and the
extraction became procedures shared with the fill and final stages, and the
refactored fill stage wrote a byte-identical 5_3_fill.odb. That version of
the scripts was not kept.

The stage routed to 0 violations without DRT-1231::

    [INFO RSZ-0046] Found 377 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    Total cells:                     366
    max displacement           11.4 u
    ECO: 366 cells added, 0 resized or moved, 730 nets to route again
    [INFO DRT-0199]   Number of violations = 477.
    [INFO DRT-0199]   Number of violations = 32.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Antenna violations after the ECO: 0

The resizer's message undercounts its buffers: 366 cells named ``hold*``
are new in the database. The router also rewired at least 57 nets that the
stage had not touched, 10 of them clock nets, and left ``clknet_trunk`` in two
parts without a violation. Sign-off found it::

    fail opens: 1 of 38811 nets open: clknet_trunk (clkbuf_0_clk/A on M1 at 49.383 67.095 um does not reach delaybuf_17_clk/A)
    fail rules/Min_Area/M4: 2 ...: clknet_trunk at 14.013 14.028 um, clknet_trunk at 15.468 14.028 um

The M4 segment between those two points, present in 5_3_fill.odb, is
missing after the ECO. With the trunk open the extracted clock latencies
shift by 10 to 23 ps, so new misses appear on paths that the ECO did not
touch::

    fail setup/func/SS: -0.000504 ns ... rdata_out[54] to u_context.header_left_height_code[0]$_DFF_P_/D; 1 of 10649 endpoints miss
    fail hold/func/FF: -0.001846 ns ... product[25]$_DFF_P_/QN to u_select.slot_split_rate[1][72]$_DFFE_PP_/SI; 11 of 10649 endpoints miss

The stage now compares the drivers with partial parasitics before and after
the ECO, and stops, with the database renamed to 5_4_eco_failed.odb, when
the route has opened a net. That check was added after this run. Its
procedure, run on both databases in separate sessions, names exactly
``clkbuf_trunk/Y`` and ``clkbuf_0_clk/A`` as new, but it has not run inside
the stage.

Before and after
----------------

Timing is sign-off's (``signoff run --only timing`` on the input, the whole
run on the output). Counts and runtime are from the stage's log.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS (ps)
     - 7.4
     - -0.5 (1 endpoint)
   * - Hold WNS at SS (ps)
     - -0.4 (1 endpoint)
     - 17.8
   * - Setup WNS at FF (ps)
     - 223.0
     - 214.0
   * - Hold WNS at FF (ps)
     - -3.3 (18 endpoints)
     - -1.8 (11 endpoints)
   * - Cells added
     -
     - 366 hold buffers, area +0.4%
   * - Nets rerouted
     -
     - 730 by the stage, at least 57 more by the router
   * - Route violations
     - 0
     - 0
   * - Open nets
     - not checked
     - 1 (clknet_trunk)
   * - Stage runtime, 4 threads
     -
     - 2,599 s (pin access 390 s, detailed route 2,057 s)

Not done or not checked
-----------------------

- The stage stays out of the chain to the final views, because its only
  result has an open clock trunk. For the sign-off run, 6_final (pointed at
  5_4_eco.odb in the working copy only) and the stream-out were run by hand
  on it.
- No repair of the open net was tried. Candidates are removing the wires
  of every net that the router rewired and routing them again, or a full
  detailed route from the global route's guides.
- The whole sign-off on the result ended in SIGNOFF FAIL. drc, placement,
  grid, clocks, sdc, bench and mutants passed. lvs and routing failed on the
  open trunk. rtl, structure, crossings, equiv, power and gatesim stopped on
  the old scan-enable names (``Cannot add cell `\scan_enable_0'``).
- The database is not route-3, so route-3's SS setup miss on the luma SRAM
  path was not repaired here. Its scan-enable nets also keep the old names,
  which leave 224 nets with partial parasitics and stop sign-off's netlist
  checks, before and after the ECO.
- ``make final`` was not run. In this build area it would start again at
  the stitch stage, whose script has changed since the build, and the
  changed route and fill scripts rerun those stages in any build.

Outcome
-------

This stage was not taken into the flow. The hold misses of the routed runs
lie on short scan paths a few picoseconds short, which a slower Vt of the
launching flop covers without any routing, so the ECO stage of the flow
swaps Vt instead (eco-3). The finding on extraction stands: no stage
writes a database after extracting in the same session.
