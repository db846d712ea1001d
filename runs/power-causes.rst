power-causes: where release 1.1 spends its power
==================================================

``make power-causes`` splits the sign-off command's power of one run. It
labels every cell of the run's final database with its unit and its clock
gate (``scripts/power_units.tcl``, the same unit labels as the layout
pictures), then adds up the command's ``power/instances.tsv`` by class, by
unit and by clock gate (``scripts/power_causes.py``). Each SRAM clock pin is
priced from the energy that the macro's view charges per edge and the pin's
toggle rate in the command's activity file, and each port's access rate is
the share of time that its enable pin is high in the same activity. The
activity is that of the sign-off run's netlist simulation of the sustained
workload (``test=workload,seed=1``) at TT, so the split adds up to the
command's total exactly. The table below was made from the release-1.1 build
(``make signoff`` of commit d2b39a0) with::

    make power-causes POWER_RUN=<release-1.1 build>/signoff/full POWER_TITLE=release-1.1

It fails that run's total against the 58.6 mW target, as it must::

    power_causes: FAIL total power 65.19 mW is over 58.60 mW

Power by class
--------------

.. list-table:: Release 1.1 at TT on the sustained workload (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - SRAM clock pins (ten pins, view energy times toggle rate)
     - 6
     - 31.948
     - 0
     - 0
     - 31.948
   * - SRAM power of the specification
     - 6
     -
     -
     -
     - 12.500
   * - Registers, clock pins included
     - 5,113
     - 6.572
     - 0.865
     - 0.014
     - 7.451
   * - Clock buffers
     - 482
     - 3.285
     - 2.501
     - 0.003
     - 5.789
   * - Logic
     - 24,538
     - 2.246
     - 2.071
     - 0.052
     - 4.369
   * - Cells added by the flow (port, repair, scan and clone buffers)
     - 2,791
     - 0.535
     - 1.376
     - 0.010
     - 1.922
   * - SRAM data pins and leakage
     - 6
     - 0.017
     - 0.149
     - 0.773
     - 0.940
   * - Hold cells
     - 1,194
     - 0.106
     - 0.103
     - 0
     - 0.208
   * - Clock gates
     - 25
     - 0.029
     - 0.029
     - 0
     - 0.058
   * - Total
     -
     -
     -
     -
     - 65.185

By unit, the registers draw 1.95 and 1.99 mW in the two lane groups, 1.29 mW
in ``u_select`` and 1.18 mW in ``u_context``. The logic draws 1.52 and
1.40 mW in the lane groups and 0.76 mW in ``u_select``. The clock buffers
(5.85 mW with the gates) are all BUFx16f except 13 BUFx4 delay buffers.

SRAM ports
----------

.. list-table:: SRAM clock pins of release 1.1 and the saving predicted for a gate on each port
   :header-rows: 1

   * - Macro
     - Pin
     - Clock pin (mW)
     - Cycles accessed
     - Predicted saving (mW)
   * - ``u_depth_line`` fakeregfile_128x64
     - rclk
     - 3.195
     - 6.42%
     - 2.990
   * - ``u_depth_line`` fakeregfile_128x64
     - wclk
     - 3.195
     - 0.01%
     - 3.194
   * - ``u_luma_map`` bank 0, fakeram7_256x32
     - clk
     - 3.195
     - 25.17%
     - 2.391
   * - ``u_luma_map`` bank 1, fakeram7_256x32
     - clk
     - 3.195
     - 25.17%
     - 2.391
   * - ``u_node_buffer`` g_sram[0..2], fakeregfile_64x64, each
     - rclk
     - 3.195
     - 97.67%
     - 0.075
   * - ``u_node_buffer`` g_sram[0..2], fakeregfile_64x64, each
     - wclk
     - 3.195
     - 97.67%
     - 0.075
   * - All ten pins
     -
     - 31.948
     -
     - 11.413

The saving of a port is its clock-pin power times the share of cycles in
which its enable is low. At 16,704 cycles per CTU, the depth line is read in
about 1,070 cycles and written in about 2, each luma bank is accessed in
about 4,200, and the node buffer is read and written in about 16,300.

Registers by clock gate
-----------------------

.. list-table:: The largest register banks of release 1.1 (mW)
   :header-rows: 1

   * - Clock
     - Enable high
     - Registers
     - Power
   * - Ungated
     - always
     - 854
     - 1.527
   * - ``g_group[0..1].u_gate_multiply_1``, each
     - 97.65%
     - 428
     - 0.84
   * - ``u_context.u_gate_context``
     - 48.83%
     - 529
     - 0.538
   * - ``u_context.u_gate_neighbour``
     - 48.83%
     - 363
     - 0.431
   * - ``u_node_buffer.u_gate_port``
     - 97.67%
     - 192
     - 0.411
   * - ``g_group[0..1].g_lane[0..3].u_gate_bin``, each
     - 97.65%
     - 57
     - 0.11 to 0.12
   * - ``u_param.u_gate_costs``
     - 0.17%
     - 648
     - 0.003

Reading
-------

The SRAM clock pins are half of the total and the largest cause by far. No
SRAM port's clock is gated, so the depth line and the luma banks pay for
every edge while they are idle in 75% to almost 100% of the cycles. Gating
each port by its own access is predicted to save 11.41 mW, which brings the
total to about 53.8 mW against the target of 58.6 mW. The node buffer is
accessed in 97.7% of the cycles, so its six gates save only 0.45 mW. The ten
gates' own power is not predicted. The 25 clock gates of release 1.1 draw
0.058 mW together.

Banks whose enable is rarely high already cost almost nothing: the 648
context-cost registers of ``u_param`` draw 0.003 mW. The lane stages are
gated by the node's valid, which is high in 97.65% of the cycles, so the two
lanes that carry no candidate in pass 1 (lanes 6 and 7, ``g_group[1]``
lanes 2 and 3) are clocked in that pass too. Each of those lanes draws about
0.95 mW with its share of the group's MUL1, MUL2 and COST registers and
logic, so stopping them in their idle pass saves at most about 0.95 mW
(1.5%), and less, because the shared group gates would have to be split by
lane. That bound does not justify an RTL change to the lanes in this
release, and they are left as they are.

The clock tree draws 5.85 mW, 9% of the total. The tree builder picked
BUFx16f for all 469 of its buffers from the list BUFx12 and BUFx16f.
Smaller leaf buffers would save part of that, but they change the insertion
delay and skew that the SRAM clock steps and the hold repair are built on.
That change is left for a release that can judge it on its own. The hold
cells draw 0.21 mW and are not a cause of power.

Measured
--------

The first layout with the port gates, gates-1, read 53.89 mW on the same
workload and method. Its SRAM clock pins drew 20.535 mW, 11.413 mW less, as
predicted, and its ten ICGx8DC gates added 0.131 mW. The release record of
release 1.2 gives the table of the released layout beside this one.
