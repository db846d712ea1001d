place-1: ports and the bin-cost lookup
======================================

The first synthesis of the full RTL (commit 30af504) gave 27,611 cells, of
which 4,588 were flops, and 5,330 um2 with the macros (SLVT 18.7% of cells).
Placed at SS, the worst paths started at input ports::

    -127.5 ps  luma_valid -> u_luma_map.beat[8]
     -90.4 ps  depth_valid -> u_depth_line.queue[0][3]
     -55.9 ps  u_node_buffer.g_sram[0].u_sram.u_macro (rdata_out) -> u_param.u_rom_one.cost[4]

``luma_valid`` and ``depth_valid`` enabled the 32-bit and 64-bit port registers
and the beat counters, and synthesis put the valid at the head of the
counter's increment chain, so the 420 ps and 380 ps input budgets had 40 to 45
buffers and a ripple chain behind them. The third path ran from the buffer
SRAM's output through the probability select and the 128-entry table, because
synthesis folds the register in front of a table into it.

The port registers now load every cycle with no enable, the luma beat counter
counts beats already in the port register, the depth-return queue pops a cycle
after the sixth beat, and the probability is registered twice (commits fe63d20
and 0a249c7). The left-column read moved from NBR to HDR, where it left a
59 ps miss ahead of the split_cu and vertical contexts. A CTU packet now
releases ``node_ready`` in cycle b + 30 instead of b + 29.

.. list-table::
   :header-rows: 1

   * - Path
     - place-1 (ps)
     - place-3 (ps)
   * - luma_valid to the beat counter
     - -127.5
     - not among the worst
   * - depth_valid to the return queue
     - -90.4
     - not among the worst
   * - buffer SRAM to the bin-cost table
     - -55.9
     - not among the worst
