formal-idle: held BIN of the idle lanes against release 1.4
============================================================

Commit 557b39e stops the BIN clock of a lane in a pass that gives it no
candidate. At eight lanes these are lanes 6 and 7 (``g_group[1]`` lanes 2 and
3) in pass 1. Their BIN registers then keep candidate 6 or 7 of pass 0, MUL1 to
COST compute that key again, and the select unit ranks it a second time in
pass 1, where only a key strictly lower than the running minimum can replace
it. The outputs should therefore equal those of release 1.4 (commit ca6181d).

``make formal-idle`` now shows this in five parts, split at the select unit's
lane inputs (``lane_key`` and ``lane_rate``), so that no SMT proof compares
two copies of a lane datapath. Three parts are SBY proofs by k-induction, one
is an SBY bounded model check of a single lane with ABC, and one is a Yosys
equivalence check. One step between them rests on a written argument, given
below. The whole run takes about 2 min (106 s to 136 s in the runs below).
It reads release 1.4's RTL from the repository's history, which a checkout
for CI need not hold, so it stays out of ``make formal`` and CI and runs on
its own with ``make formal-idle`` and ``make test-formal-idle``.

A first attempt built a miter of both whole tops. It never decided, and it is
described at the end for comparison.

The parts
---------

``scripts/idle_lanes.sh`` copies ``rtl/`` into the run folder, extracts every
``.sv`` file of release 1.4 from the history with ``git show``, and renames
the release modules and package with a ``release_`` prefix. No copy of the
release is committed, so the check needs a checkout with its history. The
script fails when any unit before the context cut, ``cre_select``,
``cre_cost_lane`` or ``cre_clock_gate`` differs from release 1.4, so the
select unit in the miter below is the one of both releases.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Part
     - What it shows
     - Method
     - Result on 557b39e
   * - structure
     - Both flattened tops are the same net by net, except the BIN clock gate
       enables of lanes 6 and 7
     - Yosys ``equiv_make``, ``equiv_struct``, ``equiv_simple -seq 2``
     - 7,734 of 7,736 nets proven, the two enables unproven, as required
       (30 s)
   * - keys_release
     - In release 1.4, the keys of lanes 6 and 7 are all ones whenever MIN
       holds a valid pass 1
     - SBY, smtbmc yices, k-induction, 12 steps
     - PASS (12 s to 15 s)
   * - keys_new
     - In 557b39e, the BIN enable of lanes 6 and 7 is 1 when BIN holds a
       valid pass 0 and 0 when it holds a valid pass 1, and their BIN
       registers at MUL1 of a valid pass 1 equal their values one cycle
       before. When MIN holds a valid pass 1, their gates had the pattern
       that the repeat part assumes.
     - SBY, smtbmc yices, k-induction, 12 steps
     - PASS (11 s to 14 s)
   * - repeat
     - In one ``cre_cost_lane`` with its four clock gates, a BIN gate closed
       for one cycle while MUL1, MUL2 and COST tick twice gives a key equal
       to its value one cycle before
     - SBY, abc bmc3, 12 steps from a free lane state
     - PASS (1 s)
   * - select
     - Two copies of ``cre_select`` give equal ``result_valid`` and
       ``result_data`` when their lane inputs differ only as the three parts
       above allow
     - SBY, smtbmc yices, k-induction, 24 steps
     - PASS (58 s to 81 s)

Every SBY run uses Yosys 0.69 and SBY 0.68, with two solver steps for each
clock cycle (``formal/step_clock.v``), so 24 steps are 12 cycles. Every proof
of a top assumes that ``rst_n`` is low at the first two edges, as the specification's
section *Reset* requires, and that ``scan_en`` is 0. Every later input, a
reset included, is free, and each design starts from a free power-up state.

Structure
~~~~~~~~~

``formal/idle_structure.ys`` reads both tops with the macros and the clock
gate cell as black boxes, flattens them, maps the arrays to registers and
matches every net of the same name. ``equiv_simple`` proves each match from
the matched nets before it, and ``equiv_struct`` merges the black boxes whose
inputs match. The script passes only when the unproven nets are exactly
``g_group[1].g_lane[2].u_gate_bin.enable`` and
``g_group[1].g_lane[3].u_gate_bin.enable``::

    idle_lanes: structure of both tops
      Of those cells 7734 are proven and 2 are unproven.
    idle_lanes: structure PASS, only the BIN enables of lanes 6 and 7 differ

Lane keys
~~~~~~~~~

``formal/idle_keys.sv`` holds one top, release 1.4 with the define
``RELEASE_SIDE`` or the RTL under test without it, and ``formal/idle_keys.sby``
cuts it at the context stage as the first attempt did. The nets from
``cre_context`` to the lanes and the select unit are driven with ``connect
-set`` from free inputs, and the context stage and the units before it drop
out with their macros. The cut is sound only because no unit before it reads
the lanes or the select unit. The script checks this after ``memory_map``
(``select -assert-none`` on the input cone of those units), and checks that
the select unit's cone reaches ``u_context``, so that the check cannot pass by
matching nothing.

The release proof carries the idle candidate's illegal flag from
``legal_bin`` through ``legal_multiply_1`` and ``legal_multiply_2`` to the
key. The new proof records the four BIN registers of each held lane one cycle
back, and the ``ENA`` pins of its four clock gate cells four cycles back.
``ENA`` includes the gate's reset, so the pattern that it proves holds at the
cell. Both need only that a valid later pass follows its pass 0 one stage
behind, which is asserted with the rest.

Repeated key
~~~~~~~~~~~~

``formal/idle_repeat.sv`` holds one ``cre_cost_lane`` and four
``cre_clock_gate`` instances with the clock gate model, all on one clock,
with ``reset`` and ``scan_en`` of the gates tied to 0. The lane registers and
the gate latches start from a free state, and every lane input is free in
every step. A cycle counter starts at 0 and stops at 5. The gate enables are
free inputs except in the window below, which is the pattern that
``keys_new`` proves for lanes 6 and 7 whenever MIN holds a valid pass 1
(cycle 0 of the window is four cycles before).

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Gate
     - Cycles
     - Enable
   * - BIN
     - 0
     - 0 (BIN holds pass 1)
   * - MUL1
     - 0 and 1
     - 1 (pass 0, then pass 1)
   * - MUL2
     - 1 and 2
     - 1
   * - COST
     - 2 and 3
     - 1

The only assertion is that ``key`` in cycle 4 (MIN of pass 1) equals its
value in cycle 3 (MIN of pass 0). Because the lane starts from any state and
no other cycle asserts, a bounded check through cycle 4 covers every window
of the design, so the BMC result is a complete proof. Its 12 steps reach
cycle 5.

You must use ABC here. Its ``bmc3`` unrolls the lane with structural hashing.
With the BIN enable a constant 0 in cycle 0, the BIN registers of cycle 1 are
the same nodes as those of cycle 0, so both passes' multipliers and adders
become the same logic and only a few steps need the SAT solver::

    Running "bmc3". PI/PO/Reg = 441/1/546. And =   4899. Lev =    56. ObjNums =  4034.
    7 + : Var =    7437. Cla =    18958. Conf =     32. Learn =     19.    0 MB   4 MB     0.04 sec
    8 + : Var =    9543. Cla =    25105. Conf =     32. Learn =     19.    0 MB   5 MB     0.04 sec
    No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =     0.05 sec

The same model with ``smtbmc yices`` in prove mode was still waiting in
the base case at step 7 when it reached the 300 s time-out. ``abc pdr``
was stopped by hand at frame 8 after 30 s, and ABC's ``dprove`` on the same AIGER file
ended undecided at its 60 s PDR limit. The enables must be constants in the
window, not assumptions on free inputs, because ABC folds only constants.

Select miter
~~~~~~~~~~~~

``formal/idle_select.sv`` builds two copies of ``cre_select`` on shared node
fields, clock and reset. MIN holds a valid pass 1 when the release copy's
``stage_valid`` and ``stage_pass`` of that stage say so. The lane inputs are
driven as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Input and cycle
     - Release copy
     - New copy
   * - Keys of lanes 6 and 7, MIN holds a valid pass 1
     - all ones
     - the new copy's own key of the cycle before
   * - Every other key, MIN holds a valid pass
     - shared free key
     - the same shared free key
   * - Any key, MIN holds no valid pass
     - free
     - free, independent of the release copy
   * - Rates of lanes 0 to 5, MUL1 holds a valid pass 0
     - shared free rate
     - the same shared free rate
   * - Any other rate, lanes 6 and 7 included
     - free
     - free, independent of the release copy

Since the proof passes with independent rates for lanes 6 and 7, those rates
are shown to be unused. ``result_valid`` is compared from the first edge and
``result_data`` from the first result, since the interface leaves it
undefined before that. The induction needs these invariants, asserted with
the ports:

- the pass tokens, slots and ``next_slot`` are equal in both copies, and a
  later pass follows its pass 0 one stage behind in the same slot;
- the result fields of every slot that a valid token uses are equal, and its
  split rates once its pass 0 has left MUL1;
- at MIN of pass 1, group 1's minimum and ``best_key`` of pass 0 (then at
  RES) are no higher than the held keys;
- at RES, group 0's minimum is equal in both copies, group 1's minimum is
  equal in pass 0, and in pass 1 it is either equal or the new copy's winner
  is a held lane whose key is no lower than the running minimum and strictly
  lower than the release copy's winner. The running minimum is equal in
  pass 1.

The slot arrays are mapped to registers before ``prep``. Without
``memory_map`` the induction of the token and slot invariants alone was still
waiting at step 3 at the 300 s time-out, and with it the whole miter proves at
4 steps in 15 s. The committed 24 steps let the base case run through the
first results from reset (the first can appear at step 21).

What rests on argument
----------------------

The parts above are joined as follows. The repeated key of lanes 6 and 7 in
pass 1, which the select miter takes as the new copy's own key of the cycle
before, is proven by ``keys_new`` and ``repeat`` together. ``keys_new``
shows that the gates of those lanes follow the window of the repeat part
whenever MIN holds a valid pass 1, and ``repeat`` shows that the lane then
gives its previous key. The lane model connects to the design only through
the lane's own ports and gate enables, and it reads the same
``cre_cost_lane.sv`` and ``cre_clock_gate.sv`` as the top.

One step is argued, not proven. The keys of lanes 0 to 5, and of lanes 6 and
7 at MIN of pass 0, are the same function of the same cut inputs in both
tops. This rests on the structure check, on ``keys_new`` (the BIN enable of
lanes 6 and 7 is 1 in pass 0, where release 1.4's is ``bin_valid``), and on
the pass tokens being equal in both tops for every valid stage. These tokens
come from ``node_enter`` and the reset alone, which the select miter proves
for its two copies.

The select miter then covers every pair of key sequences that these facts
allow, so the ports of both tops are equal. ``node_ready``, ``luma_ready``,
``depth_ready`` and ``scan_out`` come from units whose files are identical in
both releases and which the structure check matches, so they are not compared
by a proof.

Test
----

``make test-formal-idle`` runs the script on five broken inputs, and each
must be rejected by the part named, the SBY parts with a counterexample (from
reset for the tops, from a free lane state for the repeat part). A changed
lane also fails the source comparison with release 1.4, which is reported
without stopping the script, so that the repeat part still runs. The test
then runs the script on ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Broken input
     - Rejected by
     - Failure
   * - Lanes 6 and 7 stop BIN in pass 0 instead of pass 1
       (``IDLE_PASSES[bin_pass + 2'd1]``)
     - keys_new
     - the BIN enable is 0 in pass 0 (``idle_keys.sv`` line 158, step 7)
   * - Both releases' select unit takes a key equal to the running minimum
       in pass 1 (``<=`` in ``first_beats_running`` and
       ``second_beats_running``)
     - select
     - ``result_data`` differs (``idle_select.sv`` line 185, step 21)
   * - The COST gates of 557b39e open on ``multiply_2_valid``
     - structure
     - five nets unproven: both BIN enables as always, ``u_select.stage_valid``
       bit 3 against bit 2, and two unnamed nets
   * - MUL2 adds the low bit of its own previous ``rate_cost`` to the sum
     - repeat
     - ``key`` differs from the cycle before (``idle_repeat.sv`` line 107,
       step 7)
   * - The BIN registers of the lane are clocked by ``clk_multiply_1``
     - repeat
     - ``key`` differs from the cycle before (``idle_repeat.sv`` line 107,
       step 7)

The copy with ties passes the structure check and both lane proofs, and only
the select miter rejects it, since the strict comparison is what the argument
needs::

    idle_lanes: keys_release PASS in 13 s
    idle_lanes: keys_new PASS in 13 s
    idle_lanes: repeat PASS in 2 s
    idle_lanes: select FAIL FAIL after 45 s, see .../select_ties_run/select.log
        failed assertion idle_select_miter._witness_.check_1370 at idle_select.sv:185.37-185.85 step 21

The two broken lanes are also rejected by the source comparison and the
structure check, and the lane whose BIN registers run on ``clk_multiply_1``
by ``keys_new`` as well. Only the repeat part looks at the lane on its own::

    idle_lanes: sources FAIL, cre_cost_lane.sv differs from release 1.4
    idle_lanes: repeat FAIL FAIL after 2 s, see .../rate_cost_feedback_run/repeat.log
    idle_lanes: select PASS in 77 s
    idle_lanes: FAIL after 149 s

The last run of ``make test-formal-idle``, with all five broken inputs,
passed in 12 min 34 s, and its run on ``rtl/`` in 133 s (structure 27 s,
keys 14 s each, repeat 1 s, select 77 s). An earlier run with three broken
inputs passed in 8 min 0 s. With the idle-lane proofs inside ``make formal``
and ``make test-formal``, as they were for that run, those took 2 min 40 s
(106 s of it the idle lanes) and 9 min 9 s.

The first attempt
-----------------

The first attempt (commit 6eb31f8) was a miter of both whole tops cut at the
context stage, with every lane register of both tops compared for the token
that it holds. Every run that compared the lane registers waited in the
solver, and the committed one ended undecided::

    idle_lanes: proving /work/h1/rtl against release 1.4
      Elapsed clock time [H:MM:SS (secs)]: 0:15:01 (901)
      engine_0 (smtbmc yices) did not return a status
    idle_lanes: FAIL TIMEOUT (sby exit 8) after 902 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - First attempt (6eb31f8)
     - Split proof
   * - Datapaths compared by SAT
     - eight lanes, two copies each
     - none
   * - Base case
     - 12 steps, ends before the first result
     - 24 steps for the select unit, through the first results
   * - Result
     - undecided at the 900 s time-out
     - PASS, with one step argued
   * - Time of ``make formal-idle``
     - 15 min
     - about 2 min

Its miter and script were replaced by the files above. The remaining runs of
the first attempt (ports only, abc pdr, abc bmc3, partial invariant sets)
were all undecided except the pass tokens and slots alone, which proved in
187 s.

What is not covered
-------------------

The argued step above has no proof. The repeat part covers the lane in
function mode with the clock gate model, not the gate cell of the netlist. The proofs cover eight lanes in
function mode. They do not cover other lane counts, the shift mode, or the
units before the cut, which are taken as unchanged from their source text.
``make bench`` on 557b39e passed before this work (lock 3 of 3, design 14 of
14, bench 15 of 15, latency 13 cycles, 16,704 cycles per CTU), and was not run
again, since no RTL changed.
