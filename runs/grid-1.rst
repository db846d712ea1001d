grid-1: static drop against the strap pitch
===========================================

Sign-off of route-3 read a static drop above the 2% limit on both rails::

    fail drop/VDD: 2.6111 % (at most 2), 18.3 mV at u_node_buffer.g_sram[1].u_sram.u_macro
    Percentage drop  : 2.48 %        (VSS)

The worst points were the three node-buffer SRAMs on the west edge, at 0.682
to 0.683 V, while the worst standard cell (a clock buffer next to them) was at
0.6895 V, which is 1.5%. The segment currents of the same analysis showed the
macros' supply coming down through the M8 straps into the single M7 strap at
x = 3.8 µm, with 4 to 6 mA in each M8 segment near the west edge. The M9
supply pins were 21.6 µm apart and the M7 straps 10.8 µm apart, so each
macro drew from one or two of them.

To choose the pitch without a full run, the supply nets of the route-3
database were stripped and the grid was rebuilt with the commands of the
power-grid stage at other pitches, and the drop was solved again by
OpenROAD's analyze_power_grid with the resistances, instance powers and M9
feed points that the sign-off run had used. The signal wires were left as
they were, so only the drop figures of this probe count, not its layout.

.. list-table::
   :header-rows: 1

   * - M5, M6 pitch
     - M7 pitch
     - M8, M9 pitch
     - Macro M5 pitch
     - VDD drop
     - VSS drop
   * - 5.4 µm
     - 10.8 µm
     - 21.6 µm
     - 2.16 µm
     - 2.61%
     - 2.48%
   * - 5.4 µm
     - 10.8 µm
     - 10.8 µm
     - 2.16 µm
     - 1.77%
     - 1.68%
   * - 5.4 µm
     - 5.4 µm
     - 10.8 µm
     - 2.16 µm
     - 1.29%
     - 1.26%
   * - 5.4 µm
     - 5.4 µm
     - 10.8 µm
     - 1.08 µm
     - 1.03%
     - 1.01%

The first row reproduces the sign-off figures, so the probe and sign-off
agree on the model. The third row became the grid of the flow (M7 at 5.4 µm,
M8 and M9 at 10.8 µm). Denser macro straps would gain another 0.26 points but
take M5 tracks over the macros, which the channel routes use, so they were
left at 2.16 µm. The grid's own figure comes from the sign-off run of the
next full pass, not from this probe.
