First placement of the whole design
===================================

This was the first run of ``make ci-flow`` on the complete RTL, with the
schema table at 16 entries. Every stage passed and the floorplan check
passed, but timing at placement and the run time are both missed.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 95,511 (95,401 LVT, 110 RVT clock gates, no SLVT)
   * - Cell area
     - 12,976 um2, 14,379 um2 with scan flops (19,206 flops)
   * - Core
     - 200.88 x 302.40 um at 51.5% utilization
   * - Channels A and B
     - 26.78 um each, input band 20.41 um, east band 43.30 um
   * - Channel between the column staging pairs
     - 50.40 um

The cell area is 1.8 times the plan's 7,300 um2, so the core grew from
176 x 264 um, and the formula in the floorplan script carried the channels
and bands along. The count lies under the ceiling of 104,000 cells.
Synthesis reported an inferred latch on the loop index ``k`` in
``vse_col_out`` that later optimization removed, and constant drivers
conflicting with registers in ``vse_dict_sort`` and ``vse_shredder``.

Placement
---------

The figures below use placement parasitics, ideal clocks, 5% derates and
30 ps of setup uncertainty at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - -466 ps, -1,186 ns
   * - Hold WNS
     - -7.6 ps (ideal clocks)
   * - Probe decision slack
     - 91 ps, against 80 ps kept for revision B
   * - Repair
     - 2,295 buffers for slew
   * - Global route estimate, clock nets aside
     - 12.11% usage, no overflow
   * - Static drop on VDD, default activity
     - 8.4 mV average, 31.1 mV worst (4.9%)
   * - Whole ``make ci-flow``
     - 25 min 51 s, of which placement about 20 min

The worst paths all start at ``serializer.close_header`` and end at the
serializer's input queue (``queue_id``, ``queue_kind``, ``in_keep``), so
the header close decides the next input in the same cycle. That is a logic
depth problem in the serializer, and no placement setting will remove it::

    -466.0 serializer.close_header[2]$_DFFE_PP_ -> serializer.queue_id[4][5]$_DFFE_PP_

Outputs and top-level registers come next at -377 ps. The crossings and
the reset inputs meet their 1,000 ps bound with more than 750 ps to spare.

Still open
----------

The run time is twice the 10 to 12 minutes aimed at. Timing-driven global
placement spends most of it in its virtual repair rounds on 95,000 cells.
The worst static drop still exceeds 3% of 0.63 V, and the analysis uses the
kit's signal-wire resistances, so it must be compared with sign-off's own
drop check before the straps change. No detailed routing or DRC was run.
