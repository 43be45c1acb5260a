First full pass of revision A
=============================

This run took the frozen RTL of commit bbac2e5 through scan insertion, the
clock tree, hold repair, global routing and detailed routing with the flow
of commit 35fb210 (``make drt`` in a clean worktree). It is the first run
with scan flops, a clock tree, hold repair and routing, so it shows what the
next work is rather than a signed-off design. Detailed routing had not
finished when this record was written, so no GDS, hand-off view or whole
sign-off run exists yet for it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Synthesis
     - 102,782 cells (102,650 LVT, 110 RVT clock gates, 22 memories)
     -
     -
     - 0% SLVT
   * - Scan swap and stitch
     - 19,889 SDFHx1 flops, 16 chains of 1,237 to 1,240 on clk, 89 on pclk
     -
     -
     - about 2.5 mm of chain wire per clk chain
   * - Placement
     - repair_design and setup repair, ideal clocks
     - +0.9
     - +1.5
     - probe decision 105.9 ps
   * - Clock tree
     - BUFx12 root, memories hung on the register leaves, 743 balance buffers
     - -461 (before repair)
     - -526 (before repair)
     - registers 458 to 525 ps after balancing
   * - Post-tree repair
     - constraints read again against the tree, setup and hold at SS and FF
     - +0.6 (SS)
     - -8.1 (SS), -39.1 (FF)
     - 14,142 hold buffers, probe decision 88.9 ps
   * - Global routing and repair
     - M2 to M7, 0.25 held back on every layer
     - -4.3 (SS), TNS -7.8
     - +10.1 (SS), -3.6 (FF)
     - 22.4% usage, no overflow; 1,679 more hold buffers; probe decision 79.7 ps

What the runs showed
--------------------

The first post-tree repair, in an earlier trial of the same scripts, freed
the scan enable so that the shift paths get hold repair, and with it the
enable's own paths. These run from a port with a 450 ps budget through a
buffer tree of 19,889 loads, so 19,188 endpoints missed setup on their SE
pins and repair drew 13,360 hold buffers. The enable is static in
functional use and slow in shift, so the repair sessions now leave its own
paths out with a false path that lives in the session only and never
reaches the sign-off constraints.

The tree builder left about 110 ps between the earliest and the latest
register of ``clk`` (446 to 557 ps), with clock gates between 112 and 254 ps.
Port budgets count from the mean arrival, so the early registers on port
paths fell up to 71 ps ahead of it. The clock tree stage now gives each
group of early registers on one clock net a BUFx4 of its own at their
centre, a round at a time, which closed the spread to 458 to 525 ps in six
rounds and 743 buffers::

    cts: balance round 0, 19802 registers, mean 465.8 ps, from 408.2 to 525.1 ps, 367 buffers added
    cts: balance round 5, 19802 registers, mean 474.1 ps, from 458.3 to 525.1 ps, 6 buffers added

Hold repair then inserted 14,142 buffers after the tree and 1,679 more at
global routing. Of the 15,818 hold buffers in the routed database, 5,928
drive a scan input directly and 9,295 drive another hold buffer, most of
them in chains that end on a scan input. The chains were stitched by
placement before the tree, so neighbours on a chain often sit on different
leaves that arrive up to 67 ps apart, more than the SDFHx1's clock-to-output
at the fast corner. Stitching the chains again after the tree is the next
fix. A restitch stage between the tree and its repair (flow/restitch.tcl)
now keeps each chain's course but orders it, inside windows 10.8 um tall,
from the latest clock arrival at FF to the earliest. On the tree of the
trial run it cut the steps into a later clock by more than 2 ps from 2,359
to 311, for 85 mm of chain wire in place of 41 mm, and the shift simulation
passed on all 17 chains of the result. Windows of 43.2 um left 86 steps but
needed 167 mm of wire. The stage has not yet run in a full pass, so its
effect on the hold buffer count is not measured::

    restitch: scan steps into a later clock, before 2359, after 311
    restitch: wire between registers, before 41277 um, after 85229 um

Detailed routing at 12 threads grew to 47 GB on this 48 GB machine in its
second iteration and went on only because a 24 GB swap file was added by
hand. It then converged quickly to a handful of markers and stalled there::

    [INFO DRT-0199]   Number of violations = 38020.   (0th iteration, 25 min)
    [INFO DRT-0199]   Number of violations = 5361.    (1st, 27 min)
    [INFO DRT-0199]   Number of violations = 3984.    (2nd, 16 min)
    [INFO DRT-0199]   Number of violations = 121.     (3rd, 11 min)
    [INFO DRT-0199]   Number of violations = 11.      (5th)
    [INFO DRT-0199]   Number of violations = 10.      (8th)

With up to 64 iterations allowed, and a stubborn-tiles iteration taking
about 6 minutes, the last markers would have held the router for about three
more hours, so the run was stopped at its 16th iteration without a
database. Routing started again from the same global route with a limit of
20 iterations (commit 123e7f2). What the router leaves is to be cleared by a
scripted repair on the routed database, and the next run should route with
fewer threads.

RTL changes
-----------

Two RTL changes came from this pass, both before the layout run:

- The four-state run found ``var_tlast``, ``var_tuser`` and ``var_tkeep``
  unknown for 3 cycles after reset. They now reset to 0 (commit 107347d).
- The structure check found ``apb_penable`` unread. The APB side now
  completes an access phase held through an APB reset with
  ``apb_pslverr`` and no effect, as the Specification's reset section
  requires, and the register unit test covers it (commit bbac2e5).

Checks on the stitched and globally routed database
---------------------------------------------------

The project's own checks ran on this run's databases where they could:

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - Scan shift, 17 chains
     - netlist of the stitched database
     - pass: all 17 chains shift in their listed length (1,237 to 1,240 on clk, 89 on pclk), scan_out stays 0 with scan_en low, 131 s
   * - SLVT share
     - global route
     - pass: 0 of 122,082 cells SLVT (limit 35%)
   * - Utilization and outline
     - global route
     - pass: 54.4% (17,574 um2 of cells and 16,894 um2 of macros over 63,382 um2 of core), die 209.52 x 313.20 um
   * - Clock skew at SS and FF
     - global route, placement parasitics
     - fail at SS: clk registers 244.2 to 313.9 ps (69.7 ps of skew, own limit 60), port registers -22.1 to +32.9 ps about the mean (limit 30), latest tok_in.entry1_keep[3]; pass at FF (41.2 ps, -14.7 to +17.6 ps)
   * - Four-state reset run
     - RTL of bbac2e5
     - pass, no control output unknown after reset

The late end of the clock tree at SS is the token input's entry registers
behind their clock gate, 2.9 ps past the 30 ps rule. The balancing pass
only delays early registers, so it cannot pull them in; a clock gate placed
higher in the tree, or a cap on the late side, is the fix to try with the
re-stitched chains.

Not run
-------

Detailed routing had not finished, so fill, the GDS, the hand-off views and
the sign-off command's whole run (timing on extracted parasitics, DRC, LVS,
power and drop, equivalence and gate simulation of the final netlist) did
not run on this design. The scan shift simulation ran on the stitched
netlist, without the clock tree or the hold buffers.
