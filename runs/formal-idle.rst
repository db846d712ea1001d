formal-idle: held BIN of the idle lanes against release 1.4
============================================================

Commit 557b39e stops the BIN clock of a lane in a pass that gives it no
candidate. At eight lanes these are lanes 6 and 7 (``g_group[1]`` lanes 2 and
3) in pass 1. Their BIN registers then keep candidate 6 or 7 of pass 0, MUL1 to
COST compute that key again, and the select unit ranks it a second time in
pass 1, where only a key strictly lower than the running minimum can replace
it. The outputs should therefore equal those of release 1.4 (commit ca6181d).
``make formal-idle`` runs an SBY miter of the two tops to show this. The miter
is built and runs, but its proof is not decided, so the change has no proof
yet. This record gives what was run.

The miter
---------

``scripts/idle_lanes.sh`` copies ``rtl/`` into the run folder, extracts every
``.sv`` file of release 1.4 from the history with ``git show``, and renames its
modules and package with a ``release_`` prefix. No copy of the release is
committed. ``formal/idle_lanes.sv`` builds both tops on the same ports, and
``formal/idle_lanes.sby`` cuts them at the context stage. The nets from
``cre_context`` to the lanes and the select unit (``node_enter``, the result
fields, ``cost_vector``, ``candidate_legal``, ``distortion`` and
``node_lambda``) of both tops are driven with ``connect -set`` from one set of
free inputs of the miter. The context stage and the units before it then drive
nothing that is compared and drop out, together with their macros.

The cut is sound only because no unit before it reads the lanes or the select
unit. The SBY script checks this in both tops after ``memory_map``: the input
cone of every wire of ``u_issue``, ``u_node_buffer``, ``u_param``,
``u_luma_map``, ``u_depth_line`` and ``u_context`` must contain no wire of
``u_select`` or of the lanes (``select -assert-none``), and the cone of
``u_select`` must reach ``u_context``, so that the selection cannot pass by
matching nothing. The script also fails when any of those units' files differs
from release 1.4. ``node_ready``, ``luma_ready`` and ``depth_ready`` come from
these units alone, so they are not compared.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Checked
   * - ``result_valid`` and ``scan_out`` equal
     - from the first edge
   * - ``result_data`` equal
     - from the first result after power-up, in every cycle, since the
       interface leaves it undefined before that and holds it through a reset
   * - ``running_key`` and ``running_index`` equal
     - whenever RES holds a pass other than pass 0, which is where the select
       unit compares with them
   * - ``best_index`` below 14 in the new top
     - whenever RES holds a valid pass
   * - No pass taken through group 1 when a held lane wins it
     - in pass 1 at RES

The induction also needs invariants of its own, which are asserted with the
rest. The pass tokens, slots, split rates and group 0 minimum are equal in both
tops wherever a valid token uses them. Every lane register is equal for the
token that it holds, except in pass 1 of a held lane. There the new lane's
MUL1, MUL2 and COST registers are the function of the stage before (it
computes the same key again), release 1.4's lane carries the illegal flag, and
the group 1 minimum of pass 0 and the pass 0 winner are no higher than the
kept key. At RES in pass 1 the group 1 winners are either equal, or the new
top's winner is a held lane whose key is no lower than the running minimum
and strictly lower than release 1.4's winner.

The miter assumes that ``rst_n`` is low at the first two edges, as the
specification's section *Reset* requires, and that ``scan_en`` is 0. Every
later input, a reset included, is free, and so are the cut nets at every
solver step. Both tops start from their own free power-up states.

Runs
----

Every run used Yosys 0.69 and SBY 0.68, with two solver steps for each clock
cycle (``formal/step_clock.v``). A step count below is in solver steps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Properties
     - Engine
     - Steps
     - Result
   * - Ports only
     - smtbmc yices
     - 24
     - Undecided. The induction failed at step 0 after 64 s (a start state
       with unequal pipelines), and the base case waited at step 19 until
       the 30 min time-out
   * - Ports only
     - abc pdr
     - none
     - Undecided, stopped after 27 min at frame 19
   * - All, base case and induction
     - smtbmc yices
     - 6
     - Base case passed in 66 s. The induction waited at step 3 until it
       was stopped at 20 min
   * - Pass tokens and slots only
     - smtbmc yices
     - 6
     - Passed (k-induction) in 187 s
   * - Pass tokens, slots and lane registers
     - smtbmc yices
     - 6
     - Undecided, induction waiting at step 3 at the 400 s time-out
   * - All but the ports
     - smtbmc yices
     - 6
     - Undecided, induction waiting at step 3 at the 600 s time-out
   * - All
     - abc bmc3
     - 24
     - Stopped by hand at frame 11, about 3 min after the start
   * - All, with both tops started from one power-up state and the
       untouched registers asserted equal in every cycle
     - smtbmc yices
     - 6
     - Undecided at the 900 s time-out, induction at step 3. This variant
       is not committed
   * - All, as committed (``make formal-idle``)
     - smtbmc yices
     - 12
     - Undecided at the 900 s time-out. The base case waits from step 11,
       the first step that compares MUL1 registers, and the induction from
       step 9

The committed run ends as follows::

    idle_lanes: proving /work/h1/rtl against release 1.4
      Elapsed clock time [H:MM:SS (secs)]: 0:15:01 (901)
      engine_0 (smtbmc yices) did not return a status
      engine_0 did not produce any traces
    idle_lanes: FAIL TIMEOUT (sby exit 8) after 902 s, see /var/cache/cabourg-h1/formal/idle_lanes/sby.log

The runs that pass or fail quickly have no lane registers in the comparison.
Every run that compares them waits in the solver, and the pass tokens and
slots alone prove in about three minutes. The likely cause is that two copies
of the same multipliers and adders (MUL1, MUL2) must be shown equal under
equal inputs that the hypothesis gives only inside an implication, which Yices
does not solve by substitution. This was not confirmed further.

The committed base case reaches only step 12 (six cycles), which ends before
the first node can reach RES, so not even a bounded proof of the ports from
reset comes out of it. After the two reset edges, the first token can enter
BIN at step 7, so the first result can appear at step 21, and a bounded
proof of the ports would need at least 22 steps.

Test
----

``make test-formal-idle`` runs the miter on a copy of the RTL whose held lanes
stop BIN in pass 0 instead of pass 1 (``IDLE_PASSES[bin_pass + 2'd1]``). Its
base case fails in 65 s::

    idle_lanes: proving /var/cache/cabourg-h1/formal/manual against release 1.4
      engine_0 (smtbmc yices) returned FAIL for basecase
        failed assertion idle_lanes_miter._witness_.check_6564 at idle_lanes.sv:218.11-218.131 step 9
    idle_lanes: FAIL FAIL (sby exit 2) after 65 s, see /var/cache/cabourg-h1/formal/stop_first/sby.log

The failed assertion is the lane invariant on ``legal_bin`` of a held lane in
pass 0, not a port. The test then runs the miter on ``rtl/`` and fails, since
that proof is undecided. A copy whose select unit takes ties in pass 1 was
planned as a second broken input. It was not run, because its difference
first shows at RES, beyond the depth that the base case reaches.

Both targets stay out of ``make formal`` and ``make test-formal``, and so out
of CI, because an undecided proof fails and each run takes 15 min. Add them
there once the proof passes.

Other checks on 557b39e
-----------------------

``make bench`` passed (lock 3 of 3, design 14 of 14, bench 15 of 15 in 35 s)
with latency 13 cycles and 16,704 cycles per CTU, as before. ``make
test-formal`` passed in 3 min 29 s: the held depth-word proof passed in 10 s
and failed its broken copy at step 11, and the left-column proof passed in 91 s
and failed mutant 90 at step 25. ``make mutants`` is recorded in *mutants-1:
the two surviving mutants*, section *After the idle-lane BIN gating*.

What is not covered
-------------------

No tool has shown that the outputs of 557b39e equal those of release 1.4. The
written argument in the RTL comment and the locked bench, which passes
unchanged (``make bench``: latency 13 cycles, 16,704 cycles per CTU), are all
that support the change. The proof, once decided, would cover eight lanes in
function mode. It would not cover other lane counts, the shift mode, or the
units before the cut, which it takes as unchanged from their source text.
