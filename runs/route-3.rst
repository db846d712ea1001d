route-3 and signoff-2: second routed pass
=========================================

The RTL of commit 7250e12 was run again from synthesis with the stitch fix
(scan-enable buffers named apart from their nets), the clones chained after
their originals and the tuned back end. Detailed routing ended with 0
violations (2,864 s on 6 threads). The scan shift simulation passed on every
chain of the final database, and every flop is on a chain. The Vt count gave
11.6% SLVT.

The whole sign-off (``signoff run signoff/cabourg_cre.toml -D
results=...``) now read the final netlist: gatesim, equiv, rtl, structure,
crossings, power and parasitics passed, along with drc, lvs, routing, clocks
and the function checks. Three items stay open::

    fail setup/func/SS: -0.002442 ns ... g_bank[0].u_sram.u_macro/rd_out[7] to u_context.node_dm_equal[3]; 1 of 10649 endpoints miss
    fail hold/func/FF: -0.002376 ns ... slot_split_rate[1][35]/QN to result_fields[74]/SI; 15 of 10649 endpoints miss
    fail drop/VDD: 2.6111 % (at most 2), 18.3 mV at u_node_buffer.g_sram[1].u_sram.u_macro

and the run record, which follows the first passing run. Not run: the
per-stage slack table on this routed database.
