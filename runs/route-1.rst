route-1 and signoff-1: the first routed pass
============================================

The first pass through the clock tree, repair, routing and GDS used the RTL of
commit 7250e12 and the flow of commit 3a4ef56 with the back-end stages as they
stood then. The tree builder met the clock limits with its own tree and the
M5 clock-wire estimate, so no hand-built trunk was needed::

    Insertion delay: min 262.3 ps, max 329.8 ps, mean 288.3 ps (limit 350.0 ps)
    Skew: 67.5 ps (limit 80.0 ps)

Global routing had no overflow (14.7% of the M2 to M7 resources used), and
detailed routing ended with 0 violations and 0 antenna violations in 32
minutes on 8 threads.

The whole sign-off (``signoff run signoff/cabourg_cre.toml``, 15 minutes on
6 threads) passed 19 checks, among them drc, lvs, routing, clocks, grid,
macros, electrical, sdc, constrained, exceptions, bench, coverage and
mutants. It failed on two causes and a small timing miss::

    ERROR rtl  ... final.v:146716: ERROR: Cannot add cell `\scan_enable_0' because a signal
               with the same name was already created at final.v:31830.7-31830.20!
    FAIL  slack  setup/func/SS: -0.013218 ns ... lambda_bin[1] to product[41]; 4 of 10775 endpoints miss
                 hold/func/FF: -0.010231 ns ... node_bank to g_bank[0].u_sram.u_macro/ce_in; 107 of 10775 endpoints miss

The stitch stage named each scan-enable buffer like its output net, which no
Verilog reader accepts, so gatesim, equiv, rtl, structure, crossings, power,
ir and parasitics could not run on the final netlist. The scan shift
simulation on the same database found 85 register clones on no chain, because
the cloning copied the original's scan input. Both are fixed in the flow
(commit after this record) and need a second routed run.

.. list-table:: Figures of signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 105.570 x 137.241 um, 101.25 x 132.84 um
   * - Placed cells, utilization
     - 37,425, 51.3%
   * - Setup slack, SS / TT / FF (func)
     - -13.2 / +140.6 / +214.0 ps
   * - Hold slack, SS / TT / FF (func)
     - +3.2 / -1.9 / -10.2 ps
   * - Clock latency and skew at SS
     - 261 ps, 60 ps
   * - Clock-pin slew at TT
     - 41.2 ps
   * - Port skew
     - 31.9 ps
   * - DRC, router violations
     - 0, 0
   * - Wire length
     - 173,780 um
   * - Lines and branches covered, mutants caught
     - 99.8%, 99.7%, 96.7% (control 95%)

Not run or not read: the IR drop and power (blocked by the netlist), the
per-stage slack table on the routed database, and the Vt count beyond the
final netlist's 12.1% SLVT.
