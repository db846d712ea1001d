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
that takes one spare buffer.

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

The first step runs again only when the change file, the release database,
the platform files, the stage's scripts or the routing and fill settings
change, and it empties the results folder first. The last two steps always
both run, and the target fails if either fails.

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
     - one log for each stage, ending with its run time
   * - ``build/meco/NAME/objects``
     - copies of the platform files and the KLayout technology file
   * - ``build/signoff/NAME``
     - the sign-off run

Sign-off
--------

``signoff/cabourg_cre_meco.toml`` includes the main configuration, so the
limits, modes, macros and goals are those of the block. Its ``[frozen]``
table compares the new layout with the release's ``6_final.odb`` and keeps
the logic, base layers, placement, pins, pin order, outline and clock tree.
It also holds V7, M8, V8 and M9, which carry only the power grid, so wires
and vias may change on M1 to M7 only. Its own goals hold the added, removed,
resized and moved cells at zero and record the number of rerouted nets.

The clock tree is kept because a change of logic leaves it alone. A change
that clocks a spare flop or clock gate adds a sink to the tree and needs its
own configuration without ``clock_tree``, with the reason. Equivalence is
proved against the release's synthesized netlist, so a change that alters the
function fails ``equiv`` until the netlist of the changed RTL takes its place
in the results folder.

The ``record`` check compares the run's figures with the rows of
``cabourg_cre_meco`` in ``runs/signoff.csv``. The first run of a change
writes them with ``SIGNOFF_FLAGS=--record``, and they are committed with the
change file.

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
another 17 minutes. The incremental global route reports the demand of the
rerouted nets only, so it does not steer around crowded regions.

OpenROAD reads a stage script while it runs it. Do not edit
``8_meco.tcl`` or ``6_final.tcl`` while a change is being built.
