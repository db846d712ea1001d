bench-1: result_data changed in reset
======================================

The first run of the testbench on the full RTL (commit 205619f) passed 12 of
15 items. Three reset runs failed on the rule that ``result_data`` keeps the
last result while ``result_valid`` is low::

    fail run/test=reset_burst,seed=11: BENCH FAIL, after: [1319] result_data changed while
    result_valid is low: expected 0x0000157f8254188ffffffffffffffffffff00000001f687a
    actual 0x0000120f82003b4ffffffffffffffffffff00000001bcf88

The output clock gate of ``cre_select`` had its enable forced high in reset, like
every gate, so a reset loaded whatever the RES stage held. Only control
registers are reset, and nothing behind that gate is, so it now stays shut in
reset. A second failure then remained: at the first edge that samples
``rst_n`` low the pipeline's own reset, one register later, has not yet acted,
and a node at RES still loaded the result register while ``result_valid`` was
already cleared. The gate's enable now includes ``rst_n``.

After commit 30af504 all 15 items pass (latency 13 cycles, 16,703 cycles per
CTU). Mutants (84 s, 2 survivors) and coverage (90% lines and branches) pass.

The surviving mutants were a depth-line read enable stuck at 1, which reads
the same word again, and the beat comparison of one left-column entry stuck at
1. If that entry is one of entries 24 to 31, the sixth beat rewrites it before
any node can read it, and no test can tell the difference. This is an argument,
not a proof, and the survivor stays listed.
Both survivors are settled in `mutants-1 <mutants-1.rst>`_, the first by a
proof and the second by a complete argument from the interface rules.
