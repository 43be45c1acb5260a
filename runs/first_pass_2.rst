First full pass of revision A: routed, and the whole sign-off run
==================================================================

This record continues :doc:`first_pass_1`. Detailed routing started again
from the same global route with a limit of 20 iterations (the detailed
routing script of commit 123e7f2, the rest of the flow and the sign-off
configuration as at commit 20255a7, RTL bbac2e5), then fill, the GDS, the
hand-off views and one whole ``signoff run signoff/vse.toml --record`` in
the same worktree, on 8 cores. The own checks ran on the routed database
and its netlist with the scripts of the commit that adds this record. It
is the first routed revision A design and it is not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Detailed routing, 12 threads, at most 20 iterations
     - 10 markers left (M4 spacing), no antenna violation; 989,254 um of
       signal wire, 1,310,807 vias; peak 47.8 GB
     - 1 h 54 min
   * - Fill, DEF, netlist, GDS (KLayout)
     - 871,790 filler cells in both flavours; GDS 220 MB
     - 2 min
   * - Hand-off views
     - LEF abstract, SPEF, SDC, netlist; Liberty at SS, TT and FF, one
       session a corner
     - 7 min
   * - ``signoff run``, every group, both modes, every corner
     - SIGNOFF FAIL (below)
     - 85 min

The router's own words::

    [INFO DRT-0199]   Number of violations = 10.      (every iteration from the 8th to the 20th)
    [INFO DRT-0267] cpu time = 19:55:35, elapsed time = 01:53:40, memory = 42146.58 (MB), peak = 47804.36 (MB)
    [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

The run's groups, as the command printed them::

    SIGNOFF FAIL vse (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure,
    crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics,
    record; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults

Every group in the failed list failed only on its pending row: "nothing
fails under the pending row: remove the row". Those rows had been written
before the design was routed, and signoff/pending no longer holds them. So
gate simulation (22 items), equivalence of the netlist to the RTL and of
the layout to the netlist, structure, crossings (86), placement, macros,
the grid, antennas (the kit has no antenna rules), power, drop, DRC, LVS,
corners and parasitics pass on this design. What misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
     - Fix
   * - setup/func/SS
     - -27.4 ps, 41 of 41,697 endpoints, -464 ps in all; from ``_180299_``
       to ``serializer.rmq_slot[1][3]``
     - The launch register's leaf buffer took 80 ps where the capture's took
       32: its parent net also fed a memory clock pin (25 fF). Repair had
       seen +50 ps on its own extraction, which counted every via as a
       short.
     - Memories on a buffer of their own (0691dea); extraction with the
       kit's via resistance and an ECO stage on the routed database
       (0d36799)
   * - hold/func and hold/shift at SS, TT and FF
     - -26.2 ps at SS (27 endpoints), -12.8 ps at TT, -12.4 ps at FF (133)
     - Scan inputs of the first register of each chain, from ``scan_in``
       with no minimum delay, and neighbouring scan inputs on leaves that
       arrive apart
     - ECO stage (hold repair on extracted parasitics)
   * - removal/shift at SS, TT and FF
     - -57.3 ps at SS, from ``rst_n`` to ``core_reset.stage1`` (4 endpoints)
     - The shift constraints time the reset ports' removal, which the
       functional ones that the flow read leave out
     - Repair stages time it too (dfcec1d)
   * - electrical: slew at every corner and mode
     - 194 pins over 320 ps at SS; four at 2.35 ns
     - The four are register inputs on the design's single low tie cell,
       whose net also fed 72 memory write-data pins across the die. The rest
       reach 399 ps, where repair estimated less.
     - One tie cell for each cell that takes a constant (e8bb892); slew
       repair in the ECO stage
   * - electrical: capacitance
     - 1 pin, 26.9 fF over 23.04 fF at SS
     - as above
     - ECO stage
   * - clocks: slew/TT in both modes
     - 73.5 ps, limit 60 ps, 11 of 19,893 clock pins
     - Leaf nets that the balance buffers and the memory pins lengthened
     - not yet addressed
   * - routing: rules/Metal_Spacing/M4
     - 10 markers
     - Stacked memories abut: each one's lowest signal pin lies 0.048 um
       above its edge, and the neighbour's M4 obstruction is wide metal,
       which wants 0.072 um
     - 0.192 um between stacked memories (3fdb09a)

Figures of the run (runs/signoff.csv holds the 14 that ``--record``
wrote):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack, worst
     - -27.4 ps (func SS), -57.3 ps (removal, shift SS)
   * - Power, workload at 1 GHz (TT)
     - 195.2 mW, of which 146.5 mW in the memories and 18.6 mW in the clock
   * - Static drop
     - 1.97% (12.4 mV)
   * - DRC
     - 0 judged markers on 135 of 672 windows; 106,342 markers in 18 rules
       that stock blocks break too, not judged
   * - Wire
     - 989,254 um, 1,310,807 vias, 10 router markers
   * - Clock
     - mean arrival 425.4 ps at SS; skew 69.0 ps; port registers to 37.4 ps
       from the mean
   * - Cells placed, utilization
     - 122,082; 54.8% by the command's count

Own checks on the routed design
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through all 17 chains, routed netlist (``make scan-shift``)
     - PASS, 116 s
   * - Four-state reset run of the RTL (``make four-state``)
     - PASS
   * - SLVT share, utilization, outline (``make layout-checks``)
     - PASS: 0% SLVT; 54.4% (cells and memories over the core); die
       209.52 x 313.20 um
   * - Clock skew and port registers, routed and extracted, SS
     - FAIL: registers 404.1 to 473.1 ps (69.0 ps, own limit 60); port
       registers -17.6 to +37.4 ps about the mean (limit 30), latest
       ``tok_in.entry_valid[0]``
   * - Same, FF
     - FAIL: 60.1 ps; port registers -13.9 to +37.0 ps

The sign-off command's own port register item passed with the same 37.4 ps,
under its ASAP7 rule; the plan's 30 ps is tighter, and the own check holds
the design to it.

The clock skew check had not read its extraction: on a routed database it
extracted parasitics but never handed them to the timer, and its first run
on this database gave exactly the figures of global route (69.7 ps, port
registers to +32.9 ps). It now writes the extraction out and reads it back,
which gave the figures above; at global route, where it estimates from
placement, it was not affected. The late
registers at SS are the token input's on ``clkbuf_leaf_*`` buffers fed by
one long level-7 net; global route parasitics had put other registers last,
and placement parasitics agreed with the extraction here.

Detailed routing in an ECO
--------------------------

A trial of the ECO stage on this routed database read the extraction of the
time (no via resistance): setup +50.3 ps and hold -50.7 ps at SS, -30.6 ps at
FF, 1,648 hold misses on scan inputs. Hold repair added or changed 781 cells
and 1,557 nets were to be routed again. Global routing of the database read
back reported congestion (GRT-0116) and now lets it pass; the detailed
router then assigned tracks to all 574,240 vertical wires of the design, not
only the changed nets, and the kernel killed the process for memory
(34 GB resident) 38 minutes in, in its first iteration, with global routing
and the sign-off run beside it. So the ECO stage has not yet finished a run.
