mutants-1: the two surviving mutants
====================================

``make mutants`` on commit 9078b9f (RTL of commit 7250e12) drew 30 mutants
over all modules and 20 in control logic, and caught all but one of each in
82 s::

    PASS  mutants      2 of 2 items passed, 82 s
            note: survivor 10 (all): rtl/cre_sram_2p_128x64.sv:13: u_depth_line.u_sram.read_enable stuck at 1 at pin ren_in of u_depth_line.u_sram.u_macro
            note: survivor 93 (control): rtl/cre_depth_line.sv:144: '3'(line_beat - 3'd2) == 3'(e / 8)' stuck at 1, in the logic of u_depth_line.left_column

The two items in ``report.json`` read::

    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

These are the two survivors of bench-1. No port can show either of them while
the sender keeps the rules of *Cabourg-CRE interface*, so no test can kill
them. The command's own proof could not settle them either. It cuts the SRAM
macro out, which makes the ``ren_in`` pin of mutant 10 a differing output
(the miter of ``proofs/proof10.log`` fails in frame 0). It also allows any
inputs, under which mutant 93 can be seen, and ``proofs/proof93.log`` stopped
undecided after 8 frames.

Read enable stuck at 1 (mutant 10)
----------------------------------

With ``ren_in`` held high, the depth-line register file loads its output
register at every edge instead of holding the last word read. ``read_word``
has one reader, the NBR stage of ``cre_context``, which takes the above
neighbour from it when ``header_y2`` is 0. The HDR cycle that loads
``header_y2`` with 0 also asserts ``depth_read``, so every NBR edge that uses
the word follows a read, and the mutant's register holds the same word there. Only a
reset loads the NBR registers without a read, through the forced clock gates.

``make formal`` proves this with SBY (``formal/depth_hold.sby``, k-induction
over 12 steps or 6 cycles, smtbmc with Yices). Two copies of ``cre_context``
share every input. The held copy takes its depth word from a register that
loads when its ``depth_read`` is high, and the fresh copy from one that loads
at every edge. Both load the same free word, which stands for any memory
content. The proof assumes what the interface states about these inputs:
``scan_en`` is 0 in function mode, and ``rst_n`` is low for the first two
edges. Every later input, a reset included, is free. The outputs are
compared wherever the pipeline reads them: the addresses, read strobes,
``node_enter`` and ``neighbours_done`` in every cycle, the result fields when
``node_enter`` is high, and the registers toward the lanes from the edge at
which a node enters them until the next reset. ``make test-formal`` runs the
same proof on a copy of ``cre_context`` with ``depth_read`` stuck at 0, which
must fail::

    test_depth_hold: proof on rtl/cre_context.sv
    depth_hold: PASS in 9 s
    test_depth_hold: proof on a copy with depth_read stuck at 0
      failed assertion depth_hold_proof._witness_.check_895 at depth_hold.sv:229.9-229.56 step 11
    test_depth_hold: the broken copy fails as expected

The failed assertion is the one on the cost vector. The proof ends at the
registers toward the lanes. After them, every register that a node's result
reads was loaded for the same node one stage earlier:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Registers
     - Loaded for a node
     - Read for the node
   * - Lane BIN (rate, lambda, distortion, legal)
     - at each pass edge with ``bin_valid``
     - by MUL1 and the split-rate slots
   * - Lane MUL1, MUL2 and COST
     - at the next three edges of the same pass
     - by the next stage
   * - MIN (``minimum_key``, ``minimum_index``)
     - at the MIN edge of the pass
     - by RES
   * - RES (``running_key``, ``running_index``)
     - at the RES edge of pass 0
     - at pass 1, since pass 0 ignores the old value
   * - Result slots
     - at ``node_enter``, the split rates at MUL1 of each pass
     - by RES at the last pass
   * - ``result_fields``
     - at ``result_load`` with ``rst_n`` high
     - at the port

``bin_valid`` rises only at an edge at which ``node_enter`` is high outside
reset, which is where the proof starts comparing the registers toward the
lanes. A reset clears every stage valid, so a value that the forced gates
load during a reset is overwritten before a valid pass reaches it, as the
specification's section *Reset* requires. ``result_valid`` and
``result_data`` are therefore the same in both designs.

The first version of the proof clocked both copies from a wire marked as the
global clock. read_slang leaves that wire undriven, so the clock stood still
and the induction failed as undecided. The clock now comes from
``formal/step_clock.v``, which the Verilog frontend reads.

Left-column entry 30 written at every beat (mutant 93)
------------------------------------------------------

Mutants 90 and 93 change the same line, one entry of the loop each, and the
mutated netlist (``mutants/mutated.v``) shows that 93 is the condition of
entry 30. Stuck at 1, it writes entry 30 at each of beats 2 to 5 of a depth
return, with byte 6 of that beat. Beat 5 writes it last with its own byte 6,
which is the right value, so both left columns are equal after every complete
return. They differ only from the write of beat 2 to the write of beat 5 of
one return, or after a reset that cut a return short. No node reads entry 30
at such a time while the sender keeps the rules:

1. A node uses ``left_entry`` only when x4 is 0 and ``left_ctu_available``
   is high (ctu_x > tile_x0). Otherwise ``left_available`` is low, and the
   split_cu_flag, split_qt_flag and mtt_split_cu_vertical_flag contexts
   ignore the entry.
2. Such a CTU is not a row start, which needs ctu_x = tile_x0. The instance
   codes a single tile, so tile_x0 stays the same. By the restart rule the
   CTU is not the first after a reset either. Its first node is therefore
   held in ``cre_issue`` until ``previous_returned``, which is
   ``unreturned`` <= 1. ``unreturned`` counts each CTU packet at HDR and
   drops at ``return_done``. The CTU's own packet is counted before its
   first node is admitted, because ``node_ready`` stays low until the packet
   has been applied, so every earlier CTU has finished its return.
3. Let the sixth beat of that return be transferred at edge e.
   ``return_done`` lowers ``unreturned`` at edge e + 1, and beat 5 reaches
   the left column at edge e + 2. ``node_ready`` can rise at e + 2, so beat 0
   of the first node is transferred at e + 3 at the earliest. Its HDR loads
   ``left_entry`` three edges later (port register, buffer write, buffer
   read), at e + 6 or later.
4. No return can start while the CTU's nodes read. ``depth_ready`` needs a
   CTU whose last node has passed NBR and whose return is still due. Every
   earlier CTU has returned, and the CTU's own last node passes NBR one edge
   after its last read at HDR. The nodes after it belong to the next CTU
   packet, which is counted and waits again.
5. A reset leaves the left column stale. The first CTU after it is the
   tile's first, with no left neighbour, and every later reader follows a
   complete return received after the reset, as in steps 2 to 4.

The rules carry this argument. A sender that sends a node after the last
node of its CTU without a new CTU packet, or restarts after a reset at a CTU
with ctu_x > tile_x0, can make mutant 93 visible, which is why a proof over
any inputs cannot settle it.

Result
------

``make mutants`` on commit 4818a2b, which adds the proof and changes no RTL
or test, gave the same lines as before, and ``make bench`` still passes all
15 items (latency 13 cycles, 16,704 cycles per CTU)::

    PASS  mutants      2 of 2 items passed, 82 s
            note: survivor 10 (all): rtl/cre_sram_2p_128x64.sv:13: u_depth_line.u_sram.read_enable stuck at 1 at pin ren_in of u_depth_line.u_sram.u_macro
            note: survivor 93 (control): rtl/cre_depth_line.sv:144: '3'(line_beat - 3'd2) == 3'(e / 8)' stuck at 1, in the logic of u_depth_line.left_column

The two items in ``report.json`` read::

    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Survivors left unsettled
     - 2
     - 0
   * - ``make formal``
     - none
     - PASS in 9 s, broken copy fails at step 11

The command still counts both survivors, so its score does not move. The
proof covers ``cre_context`` alone, with the SRAM content left free. The
stages after it (the table above) and the whole of mutant 93 rest on written
arguments, which no tool has checked.

After the SRAM port gates
-------------------------

``make mutants`` on the RTL with the SRAM port gates (commit 8ec0fb1) drew
the same two survivors, with mutant 10 now on the net of the depth line's
read gate::

    PASS  mutants      2 of 2 items passed, 107 s
            note: survivor 10 (all): rtl/cre_sram_2p_128x64.sv:36: u_depth_line.u_sram.u_gate_read.enable stuck at 1 at pin ren_in of u_depth_line.u_sram.u_macro
            note: survivor 93 (control): rtl/cre_depth_line.sv:145: '3'(line_beat - 3'd2) == 3'(e / 8)' stuck at 1, in the logic of u_depth_line.left_column

The mutant holds the macro's ``ren_in`` high while its gate still follows the
real read enable, so the register file sees a clock edge only in cycles in
which it reads anyway, and its output register changes exactly as without
the mutant. The proof above covers a stronger case, a register that loads at
every edge, and ``make formal`` still passes (9 s). A mutant that holds a
gate's own enable at 1 was not drawn. It would run that port's clock in every
cycle as release 1.1 did, which no port can show either, and the depth-line
proof covers it for the read port of the depth line only.

Survivor 93 proved
------------------

Survivor 93 (left-column entry 30 written at every right-column beat) is
now proved invisible by ``make formal``: a k-induction miter of the real and
the mutated depth line with their context stages, which assumes that a node
reads only a complete right column, and a k-induction proof on the real
issue, node buffer, parameter, context and depth-line path that the
interface rules guarantee this. Like the held depth-word proof, it ends at
the registers toward the lanes. ``make test-formal`` sees it fail on
mutant 90 (entry 22), which the bench catches. runs/formal-93.rst gives the
property, the assumptions and the run. The sign-off command still counts
both survivors, so its score stays at 96.7%.

After the idle-lane BIN gating
------------------------------

``make mutants`` on commit 557b39e, which stops BIN of lanes 6 and 7 in
pass 1, drew the same two survivors at the same places, with the same
numbers::

    PASS  mutants      2 of 2 items passed, 145 s
            note: survivor 10 (all): rtl/cre_sram_2p_128x64.sv:36: u_depth_line.u_sram.u_gate_read.enable stuck at 1 at pin ren_in of u_depth_line.u_sram.u_macro
            note: survivor 93 (control): rtl/cre_depth_line.sv:145: '3'(line_beat - 3'd2) == 3'(e / 8)' stuck at 1, in the logic of u_depth_line.left_column

The scores are 29 of 30 (96.7%) and 19 of 20 (95%) as before. None of the
52 mutants in ``mutants/mutants.csv`` lies in ``bin_enable``,
``IDLE_PASSES`` or ``lane_idle_passes``, so there is no survivor of the new
gating logic to prove, and this run says nothing about that logic either. The
record *formal-idle: held BIN of the idle lanes against release 1.4* gives the
proofs that cover it.
