place-2: scan-enable buffering
==============================

With the full RTL (commit fe63d20) the placer's timing-driven repair buffered
the 4,600 scan-enable pins as one chain of about 40 buffers, and the flow SDC,
which leaves scan_en free, timed that chain into every flop. A later try with
``set_max_fanout 24`` and ``repair_design`` built chains of BUFx2 on the pass
select too. The scan-enable net is now kept from the placer and its tree is
built at stitching, one BUFx12f for each chain and a BUFx4f for every 24
consecutive flops (192 leaf buffers).

.. list-table::
   :header-rows: 1

   * - Scan-enable buffering (same RTL)
     - WNS (ps)
     - TNS (ps)
   * - Placer's timing-driven repair
     - -1,238.9
     - -2,520,923
   * - set_max_fanout 24 and repair_design
     - -332.4
     - -368,710
   * - Own tree built at stitching
     - -75.0
     - -2,296
