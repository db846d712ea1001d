formal-93: left-column entry 30 written at every beat
=====================================================

Mutant 93 holds the write condition of left-column entry 30 at 1, so the
entry is written with byte 6 of each of beats 2 to 5 of a depth return
instead of beat 5 alone. The record *mutants-1: the two surviving mutants*
argues in five steps that no port can show this while the sender keeps the
interface rules. ``make formal`` now proves it with SBY, next to the held
depth-word proof. The proof has two tasks in ``formal/left_column.sby``, run by
``scripts/left_column.sh``.

Property
--------

The ``miter`` task builds two copies of ``cre_depth_line`` and of the
``cre_context`` stage that reads it. One copy has the real RTL. The other has
the mutated line, which the script makes with ``sed`` from
``rtl/cre_depth_line.sv`` in the run folder. Both copies share every input,
including one free depth-line word, and the task compares what the pipeline
reads, as the held depth-word proof does:

* ``depth_ready``, ``previous_returned`` and the SRAM write port, in every cycle;
* the luma and depth-line addresses and strobes, ``left_index``,
  ``neighbours_done`` and ``node_enter``, in every cycle;
* the result fields whenever ``node_enter`` is high;
* the registers toward the lanes from the first node after a reset.

The miter assumes one fact about its environment: a node that uses the left
entry (``header_x4`` is 0 and ``left_ctu_available`` is high at NBR) read it
from a complete right column, which means that the last four left-column
writes were beats 2 to 5 of one return, in order. Without this assumption the
miter fails at step 11 on the cost vector, so the mutant can be seen under
free inputs, which the command's own proof allows.

The ``control`` task proves that fact on the real RTL. It builds
``cre_issue``, ``cre_node_buffer``, ``cre_param``, ``cre_context`` and
``cre_depth_line`` as the top connects them, drives them from the node and
depth ports, and asserts that every node that uses the left entry saw a
complete right column. The five steps of the written argument, with the
invariants that the induction needs besides, make 87 assertions that are
checked together. The walk along the words in flight from the port to NBR is
the largest part of them.

Assumptions
-----------

The ``control`` task states the rules as assumptions on ``rst_n``,
``node_valid`` and ``node_data``, through a monitor of the packets at the node
port that follows ``node_ready``. Its other inputs are free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Assumption
     - Rule in *Cabourg-CRE interface*
   * - ``rst_n`` is low at the first two edges, and every later reset lasts
       two edges
     - *Reset*, minimum length of two rising edges
   * - ``scan_en`` is 0
     - *Ports*, held at 0 in function mode
   * - ``node_valid`` stays high until the last beat of a packet
     - *Node stream*, beats of one packet in consecutive cycles
   * - A PARAM packet comes before the first CTU packet after reset, and a CTU
       packet before the first node
     - *Sender rules* and *Reset*, restart with a PARAM and then a CTU packet
   * - Every PARAM packet after reset carries the same tile_x0 and tile_x1
     - *PARAM packet*, the tile that this instance codes
   * - The CTU columns follow raster order inside the tile, starting at
       tile_x0
     - *Sender rules*, raster order from the tile's first CTU
   * - No node follows a node with ``last`` set until the next CTU packet, and
       every CTU packet after the first follows such a node
     - *Sender rules*, nodes between their CTU packet and the next, ``last``
       on exactly the last one

The luma stream, the depth-return data and its timing, and every data field
beside the packet type, x4, y2, ``last``, ctu_x and the tile columns are left
free. Both tasks read ``cre_pkg`` with eight lanes.

Engine and depth
----------------

Both tasks are k-induction with smtbmc and Yices. ``formal/step_clock.v``
gives two solver steps for each clock cycle. The ``miter`` task runs 32 steps,
deep enough for the base case to see a complete return after the reset. The
``control`` task runs 12 steps. ``memory_map`` turns the left column into
flip-flops. On a first miter of the two depth lines alone, this took the base
case at 20 steps from 9 min 48 s to a few seconds.

The ``control`` task replaces the node buffer's 64-word register files by
``formal/buffer_window.v``, which keeps the four words that the two low
address bits select. It asserts that no word is written while three are
unread and that the buffer is never read empty, so the window returns
exactly what the full register file would. Both assertions are proved with
the rest.

A first version put both depth lines behind the full node path in one model
for ``abc pdr``, with the 64-word buffer and then with the window. Neither
finished: the first was stopped after 7 min, and the second was still open at
frame 96 when its 10 min time-out stopped it. Splitting the control argument from the
miter and proving both by induction gave these runs:

::

    left_column: running miter
      Elapsed clock time [H:MM:SS (secs)]: 0:00:46 (46)
      successful proof by k-induction.
    left_column: running control
      Elapsed clock time [H:MM:SS (secs)]: 0:00:05 (5)
      successful proof by k-induction.
    left_column: PASS in 53 s

``make formal`` takes about a minute, 7 s of it for the held depth-word proof.

Tests
-----

``make test-formal`` runs ``scripts/test_left_column.sh`` after the held
depth-word test, in 114 s. It proves mutant 93 again, then runs the ``miter``
task on a copy with the condition of entry 22 held at 1, which is mutant 90 of
the same line. Beat 5 then overwrites entry 22 with the byte of entry 30, and
the base case fails::

    test_left_column: miter on mutant 90, entry 22 written at every right-column beat
      failed assertion left_column_miter._witness_.check_1884 at left_column_miter.sv:267.70-267.128 step 25
    test_left_column: mutant 90 fails as expected

The failed assertion is the comparison of the left-column entries once a
right column is complete. ``make mutants`` lists mutant 90 as caught by the
``cclm`` test with seed 6. The testbench was also built with the same Verilator
command on that copy, outside the checkout, and failed::

    [2107] node 811 (phase 0, CTU 5, x4 0, y2 22, 32x8): best_cost expected 0x0000cdba actual 0x0000ce45; split_rate[0] expected 0x0040 actual 0x02a4; split_rate[3] expected 0x02a4 actual 0x0040;
    BENCH FAIL

The test then runs the ``reach`` task, a bounded run with ``abc bmc3`` in
which the left-column read is asserted never to happen. It fails at step 153,
which shows that the sender rules leave such a read reachable and the
``control`` proof is not empty. A trial on a copy of ``cre_issue`` whose first
node waits only for its luma bank failed the ``control`` assertions at step
145 in the same way. That trial is not part of the test.

What is left out
----------------

The proof ends at the registers toward the lanes, as the held depth-word
proof does. From there to ``result_data`` it rests on the table in the record
*mutants-1: the two surviving mutants*, section *Read enable stuck at 1
(mutant 10)*, which no tool has checked. Lane counts other than eight, the
shift mode and the hold of the interface rules by a real sender are not
covered. ``make mutants`` was not run again, and the command still counts
survivor 93, so its score does not move.
