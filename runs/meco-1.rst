meco-1: a metal-only change on release 1.3
==========================================

meco-1 is a trial of the metal-only ECO stage on the routed database of
release-1.3, not a release. It takes one spare buffer to split the net with
the worst data slew of that release, keeps the function, and moves, adds and
swaps no cell.

``make meco MECO=meco-1 MECO_BASE=<release-1.3 results> MECO_PLATFORM=<its
objects> THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS="--record -v"`` ran on a
clean clone of commit 6ed0b38, with the release's build (commit 1f9f405) as
the base. It took 21 minutes to the GDS, 19 of them in the stage's own
session, and 17 more for the base-layer check and the sign-off run, beside
other runs.

The change
----------

The thinnest items of release-1.3's sign-off are the worst setup path
(+3.8 ps at SS) and the worst slew net (259.7 ps at SS against the
project's 288 ps). The cells of the worst setup path lie 7 to 10 µm from the
nearest spare buffers, so moving side loads of its nets behind a spare would
add about as much wire as it takes off, and its cells are SLVT already. The
slew net is a copy of ``u_select.bin_pass[0]`` (SDFHx1) whose 21 loads run
from 46.7 to 60.8 µm in y at x = 20 to 28 µm, all with about 475 ps of setup
slack, and the BUFx6f of cluster c11 stands 2 to 6 µm from its eleven
northern loads. ``eco/meco-1.txt`` releases that spare, puts its input on
the copy's net and moves the eleven loads to its output::

    released spare spare_c11_bufx6f, a BUFx6f_ASAP7_75t_L
    created net meco1_bin_pass0_north
    disconnected spare_c11_bufx6f/A from spare_c11_tie_low_net
    connected spare_c11_bufx6f/A to u_select.bin_pass\[0\]$_SDFF_PP0__clone1_qn
    connected spare_c11_bufx6f/Y to meco1_bin_pass0_north
    disconnected _41991_/A from u_select.bin_pass\[0\]$_SDFF_PP0__clone1_qn
    connected _41991_/A to meco1_bin_pass0_north
    ...

The stage
---------

The detailed router reached 0 violations in its second iteration and left
every untouched net as it was. Fill added nothing, and every instance kept
its master and place::

    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Detailed route ended on attempt 1 after 1113 s, with new wires for 3 touched nets and 0 others, and release wires restored on 0 nets
    Filler placement added no cell
    Instances: 80694, each with its release master and place

The base-layer check compared the 33 layer and datatype pairs under M1 of
the new GDS with the release's and found them all the same::

    check_base_layers: 33 base layers, because the cells' pins are on M1, so a metal-only change may alter M1 and every metal and via above it, ...
    fin drawing            2/0       807000     807000  same (2.2 s)
    Gate drawing           7/0       711632     711632  same (2.0 s)
    Active drawing        11/0       180630     180630  same (2.1 s)
    V0 drawing            18/0      1992574    1992574  same (2.2 s)
    check_base_layers: PASS after 37 s

An XOR of every other layer of the two GDS files (a KLayout script run by
hand for this record) shows the layers that the change altered: M1 (five
pin-access shapes, 0.0006 µm²), V1, M2, V2, M3, V3, M4, V4 and M5. V5 to M9
are unchanged.

Result
------

.. list-table:: Release-1.3 against meco-1 (SS, extracted parasitics)
   :header-rows: 1

   * - Figure
     - release-1.3
     - meco-1
   * - Worst slew on the copy's net
     - 259.7 ps, 21 loads
     - 157.5 ps, 10 loads and the spare buffer
   * - Worst slew on the buffer's net
     -
     - 32.3 ps, 11 loads
   * - Worst setup slack of the copy's loads
     - 473.2 ps
     - 495.5 ps
   * - Worst data slew of the block (sign-off)
     - 259.7 ps, ``bin_pass[0]`` copy 1
     - 259.5 ps, ``bin_pass[0]`` copy 7
   * - Setup at SS (sign-off)
     - +3.8 ps
     - +3.8 ps

The first three rows come from an OpenSTA session on each final database
with its SPEF, the others from the sign-off command. The block's worst slew
moves to the next copy of ``bin_pass[0]``, which this change leaves alone.

The sign-off command judged the result with its own configuration, whose
frozen table compares it with the release::

    PASS  frozen       11 of 11 items passed, 113 s
            pass logic: 0 changes
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass layer/M8: 0 changes
    PASS  electrical   13 of 13 items passed, 268 s
            pass slew/func/SS: 0 pins over; worst _41713_/A 0.2595 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 270 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cabourg_cre_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 3 among its goals. The record
check had nothing to compare, because this run wrote the
``cabourg_cre_meco`` rows of ``runs/signoff.csv`` with ``--record``; a
later run of the same change is held to them. The trial therefore ends with
SIGNOFF PASS and the base-layer check passing. The project's other own
checks (scan shift, clock check, views) were not run on that layout. The
rerun below covers them.

Rerun with the project's own checks
-----------------------------------

``make meco`` now also runs the floorplan check, the scan shift simulation,
the clock check and the views on the change's layout, each into the
change's own build folder. meco-1 had not been built again since the ECO
stage last changed (the shared route-violation count and the spare prefix
setting), so the whole change was rerun with the new target (run meco-1b
in the table of runs)::

    make meco MECO=meco-1 THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=-v \
        MECO_BASE=<release-1.3 results> MECO_PLATFORM=<its objects>

It ran from a clone with the files of commit 85c0474, an empty build folder
and the same release build as the base, and took 75 minutes beside other
runs. The ECO stage took 43 of them on 4 threads (its detailed route 2,506 s
against 1,113 s on 8 threads in the first run), the final views and GDS 4,
the base-layer check 1, sign-off 21 and the own checks 7. The stage gave
the same result as before::

    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Detailed route ended on attempt 1 after 2506 s, with new wires for 3 touched nets and 0 others, and release wires restored on 0 nets
    Filler placement added no cell
    Instances: 80694, each with its release master and place
    check_base_layers: PASS after 72 s

The sign-off command passed every check, and ``record`` now held the run to
the rows that the first run wrote::

    PASS  frozen       11 of 11 items passed, 232 s
    PASS  electrical   13 of 13 items passed, 292 s
            pass slew/func/SS: 0 pins over; worst _41713_/A 0.2595 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 296 s
            pass setup/func/SS: 0.003832 ns (at least 0), ...
            pass hold/func/FF: 0.002116 ns (at least 0), ...
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cabourg_cre_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks all passed::

    ok   every spare that the change releases is a spare of the layout: 1 released
    ok   every spare that the change releases drives a load: spare_c11_bufx6f
    ok   every standard cell within 15 um of a cluster of every kind: worst 13.53 um, 0 of 36309 cells farther
         reach to a free spare of every kind: worst 17.31 um, 47 of 36309 cells farther than 15 um (not judged)
    PASS: floorplan, spare-cell and scan targets met
    scan_shift: PASS, 8 chains shifted in 50 s
    Clock check passed                  (slow, typical and fast)
    PASS: every stage from RD to RES uses between 60.0% and 100% of the period
    check_views: PASS

.. list-table:: Own checks on release-1.3 and on meco-1
   :header-rows: 1

   * - Check
     - release-1.3 (``make signoff``)
     - meco-1 (``make meco``)
   * - Spares, reach to a complete cluster
     - 13.53 µm, 0 cells beyond 15 µm
     - 13.53 µm, 0 cells beyond 15 µm
   * - Scan shift
     - 8 chains of 640 flops
     - 8 chains of 640 flops
   * - Clock insertion and skew at SS
     - 252.2 to 321.2 ps, 69.1 ps
     - 252.2 to 321.2 ps, 69.1 ps
   * - Clock-pin slew at TT
     - 35.8 ps
     - 35.8 ps
   * - Stage table, RD and HDR to RES
     - 70.2%, 94.4% to 99.5%
     - 70.2%, 94.4% to 99.5%
   * - Clone table
     - 2 registers, 29 copies
     - 2 registers, 29 copies

The abstract LEF is the release's byte for byte. The free reach shows that
taking the one BUFx6f of cluster c11 already leaves 47 cells more than 15 µm
from a free BUFx6f, so the floorplan check judges the reach on the clusters
as placed and only prints the free reach. Given ``eco/meco-1.txt`` with
release-1.3's own ``6_final.odb``, where ``spare_c11_bufx6f`` drives
nothing, the same check failed as it should::

    MISS every spare that the change releases drives a load: 1 drive none, first ['spare_c11_bufx6f']
    FAIL: 1 misses

Nothing was written into the release's build. ``make test-scan-shift`` on
meco-1's ``6_final.odb``, with a work area of its own, passed the layout and
failed both broken netlists (a swapped scan input and a scan enable tied
low). ``make signoff`` was not run after the change to the paths. A dry run
of ``check-floorplan-final``, ``scan-shift``, ``clock-check`` and ``views`` on
a release build expands to the same commands as before, apart from the
floorplan check's new test for missing files and the scan work area, which
is passed explicitly with its old path.

Mechanics trial on release 1.2
------------------------------

Before release 1.3 had spares, the stage was tried on release-1.2's
database with a change that moves one load of a net from one repair buffer
to its sibling on the same net (``_42131_/C`` from ``place3852`` to
``place3851``). In its first run the detailed router reworked the clock
trunk's connection at ``clkbuf_trunk/Y`` without reporting a violation and
left the trunk open, which sign-off found in ``routing``, ``lvs`` and
``parasitics``. Destroying the trunk's wire and routing it again took
25 minutes and ripped up four neighbouring nets, one of them a clock leaf.
The stage now compares the wire of every untouched net with the release's
after each detailed route, puts back the release wire where no new wire
comes within 1 µm, and routes the others again, up to four attempts. With
that, the trial on release 1.2 ran through::

    Attempt 1 reworked 1 nets that the change did not touch: clknet_trunk
      restored the release wires of 1, routing 0 again
    Filler placement added no cell
    Instances: 79888, each with its release master and place

and passed every sign-off check but ``record``, which had no rows for the
ECO's configuration then, with setup and hold as in release 1.2. On
release 1.3, whose trunk routes at the default rule, no untouched net was
reworked.

