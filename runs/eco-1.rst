eco-1: hold repair on the routed database, stopped
===================================================

After route-1 the back end was tuned (cloning only registers that fan out
widely and fail timing, hold repair without allowing setup misses, a second
hold pass after the incremental global route). Its routed database, with the
stitch stage as it stood before the naming fix, timed as follows at
extraction::

    ==== Slack before the ECO
    Corner slow      setup  7.4    hold -0.4
    Corner fast      setup 186.9   hold -3.3

The ECO stage (flow/scripts/5_4_eco.tcl) found 377 hold endpoints and
inserted 21 hold buffers, but detailed placement then moved neighbours, and
3,866 nets lost their wires. The detailed router did not converge::

    ECO: 3866 nets to route again
        Completing 30% with 311152 violations.
        Completing 60% with 496608 violations.

The run was stopped after 13 minutes of routing. The stage stays in the flow
as ``make eco`` but no longer feeds the final views. A next attempt should
keep unchanged cells LOCKED around detailed placement, so that only new and
resized cells move, and keep the wires of untouched nets.
