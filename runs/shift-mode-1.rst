shift-mode-1: shift-mode constraints with scan_en free
=======================================================

Until commit ba41dad the shift-mode SDC held ``scan_en`` at 1 with
``set_case_analysis``. The port drives the test enable of every clock gate as
well as the SE pins of the flops, and OpenSTA takes the output of an ICG whose
SE is held at 1 for a constant. In shift mode the registers behind the 35
gates in use therefore had no clock. The sign-off passed, because function
mode times those registers, but the shift figures of the README covered only
the free registers and the ports, and ``scan_en`` itself was timed in neither
mode. The timing-model script already removed the case analysis for the same
reason.

The fix removes the case analysis from the shift-mode SDC, with the reason
beside it. ``scan_en`` is now timed into the SE pins of the flops and the
gates, and the function paths are timed at the 10 ns shift period as well.
No cell or wire changed. Each timing-model session now stops on an
unconstrained endpoint, and in shift mode also when ``scan_en`` reaches no SE
pin or lacks a setup or hold check at one.

The run
-------

The run began in an empty build area. ``make release-base`` built release 1.4
from its own commit (started at commit 0d638d7, whose rule is the same), and
``make synth`` synthesized the RTL at commit ba41dad. ``make release
SIGNOFF_FLAGS="--record -v"`` then ran at ba41dad in the same build area on
8 threads. It found the base up to date and its base layers equal to the
committed digest, wrote the change file again (equal to ``eco/meco-3.txt``),
made release 1.5's metal-only change, signed it off with the change's
configuration, ran the project's own checks and ``make views`` on it, and
ended with the sign-off's release run. The whole took 2 h 45 min.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Time
     - Result
   * - Release 1.4 built to GDS in ``build/release-base``
     - 80 min
     - base-layer digest PASS
   * - Digest again, change file written again, ``make meco MECO=meco-3``:
       the ECO stage, final views and GDS
     - 26 min
     - the same change file, 9 nets routed again, 0 violations
   * - Base-layer check, sign-off, own checks and views
     - 35 min
     - all pass
   * - ``signoff run signoff/cabourg_cre_meco.toml --release``
     - 21 min
     - SIGNOFF PASS, 30 passed, record 16 of 16

The sign-off of the change and its release run ended::

    SIGNOFF PASS cabourg_cre_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabourg_cre_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and its timing and constraint checks read, in shift mode::

    pass endpoints/shift: 0 endpoints are unconstrained
    pass clock/shift: 0 register clock pins have no clock
    pass setup/shift/SS: 5.5338 ns (at least 0), scan_en to g_group[0].g_lane[0].u_lane.distortion_multiply_1[12]$_DFF_P_/SE
    pass hold/shift/SS: 0.009858 ns (at least 0), g_group[1].g_lane[1].u_lane.distortion_multiply_1[18]$_DFF_P_/QN to g_group[1].g_lane[1].u_lane.distortion_multiply_2[18]$_DFF_P_/D
    pass setup/shift/FF: 5.6581 ns (at least 0), scan_en to g_group[0].g_lane[0].u_lane.distortion_multiply_1[12]$_DFF_P_/SE
    pass hold/shift/FF: 0.002094 ns (at least 0), u_luma_map.port_data[7]$_DFF_P_/QN to u_luma_map.g_bank[0].u_sram.u_macro/wd_in[7]
    pass port_skew/shift/SS/clk: 0.029592 ns (at most 0.5), g_group[1].g_lane[2].u_lane.rate_cost[8]$_DFF_P_/CLK at 0.266, mean 0.2364; 0 of 5120 port registers over

With ``scan_en`` a timed input in shift mode, every scan flop is on a path
from a port, so the port-skew item of shift mode now covers all 5,120 flops
against its 0.5 ns limit. The function-mode items and figures are those of
release 1.5.

Unconstrained endpoints
-----------------------

The view sessions on the change's database read, with the SDC of each
commit, without ``set_driving_cell``::

    before (the shift-mode SDC of commit f502b90), slow and fast:
    Warning: There are 7294 unconstrained endpoints.
    Error: 7_timing_model.tcl, 46 unconstrained endpoints in shift mode at the slow corner

    after (commit ba41dad), slow:
    No unconstrained endpoints in shift mode at the slow corner
    scan_en reaches 35 gate SE pins, worst setup slack 5617.6 ps, worst hold slack 79.4 ps
    scan_en reaches 5120 flop SE pins, worst setup slack 5540.4 ps, worst hold slack 76.5 ps

    after, fast:
    No unconstrained endpoints in shift mode at the fast corner
    scan_en reaches 35 gate SE pins, worst setup slack 5750.2 ps, worst hold slack 54.8 ps
    scan_en reaches 5120 flop SE pins, worst setup slack 5662.1 ps, worst hold slack 50.3 ps

The "before" sessions were run by hand with the earlier SDC, which the
script now rejects. ``make test-view-constraints`` on the change's views then
showed both new stops: the SDC with ``set_case_analysis 1`` appended stopped
with 7,591 unconstrained endpoints (more than 7,294, because the port
delays' reference pin was then chosen with every register clocked), and the
one with ``set_case_analysis 0`` appended stopped with no SE pin reached.

.. list-table:: Before and after, on release 1.5's layout
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unconstrained endpoints in shift mode, OpenSTA with the hand-off SDC
     - 7,294 at SS and FF
     - 0
   * - SE pins with a timed ``scan_en`` path
     - 0
     - 5,155 (35 gates, 5,120 flops)
   * - Endpoints timed by the sign-off (``timed_endpoints``)
     - 21,720
     - 26,875
   * - Worst setup slack in shift mode at SS
     - +5.59 ns
     - +5.53 ns, from ``scan_en``
   * - Worst hold slack in shift mode at FF
     - +2.1 ps
     - +2.1 ps
   * - Exceptions in the SDC
     - 2
     - 1
   * - Shift-mode models apart from ``scan_en``
     - as the function-mode models
     - as the function-mode models, within 0.001 ps

The timing models themselves did not change in substance, because the model
sessions had removed the case analysis before. Their ``scan_en`` arcs are in
*Cabourg-CRE integration notes*, section *Shift-mode timing models*.

Not checked
-----------

``make signoff`` on release 1.4's flow was not run again, since the layout
and the function-mode constraints are unchanged; the rebuilt base matched the
committed digest of its base layers. The crossing check still takes
``scan_en`` as 0 and does not search the scan chains, as before.
