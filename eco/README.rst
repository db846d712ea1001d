Cabourg-CRE metal-only ECOs
===========================

A metal-only ECO rewires a released layout of Cabourg-CRE without touching
its cells. It starts from the results folder of a release (``6_final.odb``,
``6_final.gds`` and the rest), reconnects pins as a change file says, routes
the touched nets again and writes a complete set of final views into a
folder of its own. No cell is moved, added, removed or resized, and the fill
stays as it was, so the base layers are those of the release.

Spare cells, where a release has them, are named
``spare_<cluster>_<kind>`` (``spare_c07_bufx6f``, ``spare_c07_nand2``) and
carry dont-touch. Every input of a spare, the clock pins of the spare flop and
clock gate included, is held on the cluster's tie net
``spare_<cluster>_tie_low_net``, which the tie cell ``spare_<cluster>_tie_low``
drives. Release 1.3 has 82 such clusters (*Cabourg-CRE specification*,
section *Spare cells*). Release 1.2 has none, so a change to it can only move
pins between existing nets. ``eco/meco-1.txt`` is a change on release 1.3
that takes one spare buffer. Release 1.4 has the same 82 clusters, and
``eco/meco-2.txt`` is a change on it that puts sixteen spare buffers ahead of
its thinnest hold endpoints. ``eco/meco-3.txt`` is the change of release 1.5,
a change of the RTL: lanes 6 and 7 stop their BIN registers in pass 1, and
three spare gates on release 1.4 build the new enable of their two clock
gates. The ECO configuration freezes the release's
clock tree, so a change that touches the tree must name its cells under
``except`` in the frozen table of ``signoff/cabourg_cre_meco.toml``, with the
reason.

A change for hold can be written from the release's database with::

    make meco-hold-change MECO=meco-2 MECO_BASE=... MECO_PLATFORM=...

It times the database with the flow's final SPEF at the fast corner in
function mode and gives every hold endpoint under ``MECO_HOLD_BELOW`` ps
(3.2) the nearest spare BUFx2 or BUFx6f that no earlier endpoint took,
within ``MECO_HOLD_REACH`` µm (20), its input on the endpoint's net and its
output on the endpoint's pin. An endpoint with no spare in reach, or with
less than ``MECO_HOLD_SETUP_GUARD`` ps (200) of setup at the slow corner, is
named in the file as left out. The file says that it was generated, with its
settings, and is committed as written. The target fails when the database or
the SPEF is missing, when no spare buffer exists and when no endpoint lies
under the threshold; the first and the last were each run once on such an
input and failed.

A change of the function starts from the RTL. You change the RTL, let the
flow synthesize it (``make synth``) and write the change file with::

    make meco-function-change MECO=meco-3 MECO_BASE=... MECO_PLATFORM=...

``scripts/meco_function_change.py`` reads the Liberty of the platform files,
the release's synthesized netlist (``1_2_yosys.v`` in ``MECO_BASE``), the
new one (``MECO_NEW_NETLIST``, by default this checkout's) and the release's
``6_final.odb``. It evaluates every register, clock-gate and macro input and
every output port of both netlists on 2,048 random patterns, with the same
value on every register output, macro output and input port of the same
name, and takes each endpoint whose value differs. The endpoint's cone in the
new netlist, back to register outputs and ports, becomes a truth table of at
most eight leaves, which ABC maps onto the spare kinds (INV, NAND2, NOR2,
AOI21, OAI21 and XOR2), and the mapping is checked against the table.
Endpoints with the same function share one cone when they lie within the
reach of each other. Each gate takes the free spare of its kind nearest its
load, within ``MECO_FUNCTION_REACH`` µm (20). Each leaf is taken from the copy
of the register's net, through the layout's buffers and inverters, that lies
nearest the spare, and an inverter of a leaf is dropped where an inverted
copy exists. The file names the endpoints, the function and its leaves, and
the distance of every spare to its load and of every input net.

The generator fails when a file is missing, when an endpoint exists in only
one netlist (a register added or removed, which spares cannot follow), when
no endpoint differs, when a cone has more than eight leaves or starts at a
register the release lacks, and when no free spare of a kind lies within
reach. The missing netlist and a reach of 0.5 µm were each run once on
release-1.4e and failed::

    meco_function_change: FAIL /tmp/none.v is missing
    meco_function_change: FAIL the nearest free oai21 spare, spare_c18_oai21, stands 9.2 um from (36.2, 27.7), beyond the reach of 0.5 um

A change of the function also needs the new synthesized netlist in the
change's results folder, because sign-off proves the layout against it:
give it to ``make meco`` as ``MECO_SYNTH``.

Change files
------------

Each change has one file, ``eco/NAME.txt``, which is read from top to
bottom. Blank lines and lines that start with ``#`` are skipped. Every other
line holds a verb and its arguments, separated by spaces.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Effect
   * - ``spare INSTANCE``
     - Releases a spare by clearing its dont-touch. Its inputs stay on the
       tie net until later lines move them. The line must come before any
       line that uses the spare.
   * - ``net NAME``
     - Creates a new, empty net.
   * - ``disconnect INSTANCE/PIN``
     - Takes the pin off its net.
   * - ``connect INSTANCE/PIN NET``
     - Puts a free pin on a net.

For example, this file gives one load of net ``_23388_`` a spare buffer of
its own::

    # Drive _42131_/C from a spare buffer
    spare spare_c07_bufx6f
    net eco_1
    disconnect spare_c07_bufx6f/A
    connect spare_c07_bufx6f/A _23388_
    connect spare_c07_bufx6f/Y eco_1
    disconnect _42131_/C
    connect _42131_/C eco_1

The stage stops before it routes anything, with the file name and line
number, on a line that:

- has an unknown verb or the wrong number of arguments,
- names an instance, pin or net that does not exist, or a supply pin,
- connects a pin that is still connected, or disconnects one that is not,
- uses a spare without an earlier ``spare`` line, either as the pin's cell
  or as the driver of the net,
- gives a cell that is not a spare an input from a tie net,
- touches any other dont-touch cell or net,
- creates a net that exists already.

Once the last line is applied, it also stops if an input that the file
disconnected is still open, if a touched net with loads does not have
exactly one driver, or if a new net has no load.

Running a change
----------------

You run a change with::

    make meco MECO=meco-1

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Variable
     - Meaning
     - Default
   * - ``MECO``
     - Name of the change
     - none, must be given
   * - ``MECO_FILE``
     - Change file
     - ``eco/$(MECO).txt``
   * - ``MECO_BASE``
     - Results folder of the release
     - ``build/cabourg_cre/results``
   * - ``MECO_PLATFORM``
     - Folder that holds ``platform.tcl`` and ``backend_platform.tcl``
     - ``build/cabourg_cre/objects``
   * - ``MECO_BUILD``
     - Build folder of the change
     - ``build/meco/$(MECO)``
   * - ``MECO_SIGNOFF_OUT``
     - Output folder of the sign-off run
     - ``build/signoff/$(MECO)``
   * - ``MECO_CLONES``
     - Clone list of the release, read by the views
     - ``reports/4_2_clones.txt`` beside ``MECO_BASE``
   * - ``MECO_SYNTH``
     - Synthesized netlist that sign-off proves the layout against
     - ``1_2_yosys.v`` in ``MECO_BASE``
   * - ``THREADS``, ``SIGNOFF_JOBS``
     - OpenROAD threads and sign-off jobs
     - 8 and 4

The target runs these steps:

#. ``flow/scripts/8_meco.tcl`` reads the release's ``6_final.odb`` with the
   slow and fast Liberty, records the master and place of every instance and
   the wire of every net, and applies the change file. It destroys the wires
   of every touched net, routes them with an incremental global route and
   then in detail, on the flow's layers and with its iteration limit. The
   filler placement, run with the flow's ``FILLER_CELLS``, must add no cell.
   The stage then checks that every instance kept its master and place,
   connects the supplies and writes ``8_meco.odb``.
#. ``6_final.tcl`` reads ``8_meco.odb`` (``FINAL_INPUT_STAGE=8_meco``) and
   writes ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.sdc`` with the
   timing report, as in the main flow.
#. ``6_gds.tcl`` streams out ``6_final.gds``.
#. ``make base-layer-check`` compares the new GDS with the release's.
#. ``signoff run signoff/cabourg_cre_meco.toml`` judges the new layout
   against the release.
#. The project's own checks of a release then run on the new
   ``6_final.odb``, as ``make signoff`` runs them on a release:

   .. list-table::
      :header-rows: 1
      :widths: 30 70

      * - Target
        - Passes when
      * - ``check-floorplan-final``
        - the outline, utilization, keep-outs, pins, macros, chains, routing
          layers and spares meet the release's targets, with the spares of
          the change file judged as described below
      * - ``scan-shift``
        - a random bit stream, driven into every chain of the netlist
          written from the new database, leaves each ``scan_out`` one chain
          length later
      * - ``clock-check``
        - insertion delay and skew at SS and the clock-pin slew at TT are
          within the limits (run at SS, TT and FF)
      * - ``views``
        - the abstract LEF, the timing models of both modes at SS and FF,
          the stage table and the clone table are written from the new
          layout, and the view check finds them consistent with the
          netlist's ports
      * - ``hold-causes``
        - the hold buffers of the new layout are sorted by the cause of
          their paths at the fast corner
      * - ``power-causes``
        - the sign-off's power of the change splits by class, unit, clock
          gate and SRAM port, and the total is within the power target

The first step runs again only when the change file, the release database,
the platform files, the stage's scripts or the routing and fill settings
change, and it empties the results folder first. The base-layer check, the
sign-off run and the own checks always all run, and the target fails if any
of them fails. They only read the change's results and write into its build
folder, so the release's build and the checkout's ``build/scan`` stay as
they are.

Because the ECO stage clones no register, the clone table of the views is
built from the release's clone list, which ``MECO_CLONES`` names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Folder
     - Contents
   * - ``build/meco/NAME/results``
     - ``8_meco.odb``, the final views and the release's synthesized
       netlist ``1_2_yosys.v``, which sign-off reads
   * - ``build/meco/NAME/reports``
     - router violations, antennas, congestion, the timing report and the
       base-layer comparison
   * - ``build/meco/NAME/logs``
     - one log for each stage, ending with its run time, and one for each
       own check (``check_floorplan.log``, ``scan_shift.log``,
       ``clock_check_*.log``, ``views.log`` and the view sessions)
   * - ``build/meco/NAME/objects``
     - copies of the platform files, the KLayout technology file, the
       clock check's SPEF files and the view constraints
   * - ``build/meco/NAME/scan``
     - the netlist and work area of the scan shift simulation
   * - ``build/meco/NAME/views``
     - the hand-off views of the change
   * - ``build/signoff/NAME``
     - the sign-off run

Base layers of release 1.4
--------------------------

Release 1.5 is a metal-only change on a rebuilt copy of release 1.4's
layout, so the rebuilt layout must carry the base layers of run
release-1.4e. Because that run's GDS is not kept with the repository,
``eco/release-1.4-base-layers.txt`` holds a digest of its base layers,
written by ``scripts/base_layer_digest.py``. It covers the same 33 layer and
datatype pairs as the base-layer check. You hold a GDS to it with::

    make base-layer-digest BASE_DIGEST_GDS=build/cabourg_cre/results/6_final.gds

For each base layer, the script flattens the shapes into the top cell,
merges them and takes a SHA-256 over the sorted polygons and texts. The
file gives each layer's merged polygon count, text count and hash. The
digest therefore does not depend on shape order, cell names or hierarchy,
and it changes wherever an XOR with release-1.4e's GDS would find a
difference. The check fails with the names of the layers that differ. It
also fails on a missing GDS or digest file, a digest line that it cannot
parse and a base layer that the digest does not list. On release-1.4e's GDS
it takes about 90 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Effect
   * - ``base-layer-digest``
     - checks ``BASE_DIGEST_GDS`` against ``BASE_DIGEST``
       (``eco/release-1.4-base-layers.txt``) and writes its lines to
       ``reports/base_layer_digest.txt``
   * - ``write-base-layer-digest``
     - writes ``BASE_DIGEST`` from ``BASE_DIGEST_GDS``, with the run named
       by ``BASE_DIGEST_RUN`` in its first line
   * - ``test-base-layer-digest``
     - must pass the release GDS, an added M3 rectangle, and a copy with a
       renamed cell and a flattened instance, and must fail a cell moved by
       one site, an added Active rectangle and a broken digest file

On release-1.4e's GDS, the moved cell changed 15 of the 33 layers and the
Active rectangle changed Active alone. The SRAM models have no shapes in the
GDS, so their placement is not part of the digest and is held by the
sign-off's frozen table instead. The hash depends on how KLayout writes a
merged polygon, so the file records the KLayout version (0.30.12) and the
check notes a different one. A change in that output can only show up as a
difference, never hide one.

Sign-off
--------

``signoff/cabourg_cre_meco.toml`` includes the main configuration, so the
limits, modes, macros and goals are those of the block. Its ``[frozen]``
table compares the new layout with the release's ``6_final.odb`` and keeps
the base layers, placement, pins, pin order, outline and clock tree. It does
not keep the logic, because a change of the function gives the netlist new
gates and connections. ``equiv`` proves the layout against ``MECO_SYNTH``
and ``rtl`` against the checkout's RTL instead.
It also holds V7, M8, V8 and M9, which carry only the power grid, so wires
and vias may change on M1 to M7 only. Its own goals hold the added, removed,
resized and moved cells at zero and record the number of rerouted nets.

The clock tree is kept because a change of logic leaves it alone. A change
that clocks a spare flop or clock gate adds a sink to the tree and needs its
own configuration without ``clock_tree``, with the reason. A new enable on
an existing clock gate, as in meco-3, moves no clock cell or sink.

The ``record`` check compares the run's figures with the rows of
``cabourg_cre_meco`` in ``runs/signoff.csv``. The first run of a change
writes them with ``SIGNOFF_FLAGS=--record``, and they are committed with the
change file.

Spares in the floorplan check
-----------------------------

``make meco`` passes the change file to the floorplan check
(``FLOORPLAN_ECO``), and the spares are compared with the release's
placed database in ``MECO_BASE``. A spare that the change file releases
with a ``spare`` line must still be a spare of the layout, keep its cell,
place and orientation, and drive at least one load. Every other spare is
held to the rules of a release: don't-touch, every input on its cluster's
tie cell and every output open. A spare that the change uses without a
``spare`` line therefore fails the check, and so does one that it releases
but leaves idle.

The rule that every standard cell lies within 15 µm of a cluster of every
kind is a target of the placement, which a metal-only change keeps, so it is
judged on the clusters as placed. It cannot be held on the spares that are
still free, because a single change already breaks it there. In run meco-1b
on release 1.3, taking ``spare_c11_bufx6f`` left 47 of 36,309 cells farther
than 15 µm from a free BUFx6f, the worst at 17.31 µm. The check prints this
reach to the nearest free spare of each kind, without judging it, so that
you can see what the next change has left around the cells it needs.

Routing hazards
---------------

On a routed database the detailed router can stop with DRT-1231, a pin
without an access point, on a net that the change did not touch. It can also
rework the pin connection of such a net without a message. On release 1.2 it
moved the clock trunk's connection at ``clkbuf_trunk/Y`` and left the trunk
open, with no router violation, which sign-off then found as an open net in
``routing``, ``lvs`` and ``parasitics``. Routing the trunk again from scratch
cost 26 minutes and made the router rip up four neighbours.

After each detailed route the stage therefore compares the wire of every
untouched net with the release's. A net that changed gets its release wire
back when no new wire comes within 1 µm of it, because everything around it
is then as released. A changed net near a new wire, and a net that DRT-1231
names, loses its wire, and the router runs again, up to four attempts in
all. The stage log names the nets of each kind, and sign-off counts every net
with a new wire as rerouted.

The detailed router works on the whole block even for a change of a few
nets. For a change of two nets on release 1.2 at 4 threads, its pin access
took 8 minutes and its first two passes 11 minutes each, and the whole stage
34 minutes. The final views took 2 minutes, and sign-off at ``-j 4`` took
another 17 minutes. In run meco-1b on release 1.3, the own checks after
sign-off took 7 minutes. The incremental global route reports the demand of
the rerouted nets only, so it does not steer around crowded regions.

OpenROAD reads a stage script while it runs it. Do not edit
``8_meco.tcl`` or ``6_final.tcl`` while a change is being built.

Release 1.5
-----------

Release 1.5 is meco-3 on release 1.4, and it is built from a clean checkout
with::

    make release

The target extracts release 1.4's commit (``RELEASE_BASE_COMMIT``, ca6181d)
from the repository's history into ``build/release-base`` and builds it to
GDS there with release 1.4's own flow at its thread count (8). The base
layers of that GDS must match the digest of run release-1.4e in
``eco/release-1.4-base-layers.txt`` (``make base-layer-digest``). The target
then synthesizes this checkout's RTL, writes the change file again from the
rebuilt base and stops unless it equals ``eco/meco-3.txt``. ``make meco``
builds the change with the new synthesized netlist as ``MECO_SYNTH``, signs it
off and runs the own checks, and the last step is the sign-off's release run
of the change into ``build/signoff/release``. The base takes about 70
minutes at 8 threads, which is most of the run.

