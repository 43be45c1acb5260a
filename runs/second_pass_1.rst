Second pass of revision A, to detailed routing
==============================================

This run took the synthesized netlist of the first pass (same RTL bbac2e5
and synthesis script) through the flow of commit e55f3b7 to detailed
routing, in a clean worktree: gaps between stacked memories, a buffer for
each memory clock pin, clock balance from both sides at the tree and again
at global route, the restitch stage, a tie cell for each cell that takes a
constant, and removal timed in repair. It stopped at detailed routing: the
ECO stage, fill, GDS and a sign-off run did not run in this session. Timing
below is the flow's own, on its extraction with the kit's via resistance
(``flow/eco_extract.tcl``), not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement
     - +3.9
     - +1.5
     - probe decision 65.8 ps
   * - Clock tree
     -
     -
     - one clock gate left without a clock by the tree builder, hung beside
       its nearest gate; 22 memory clock buffers; 939 balance changes,
       registers 482 to 577 ps on placement parasitics
   * - Restitch
     -
     -
     - steps into a later clock 2,312 before, 306 after; 41 to 89 mm of
       chain wire
   * - Post-tree repair
     - +1.7 (SS)
     - -21.8 (SS), -62.5 (FF)
     - 20 tie cells; probe decision 18.7 ps, behind three hold buffers
   * - Global routing and repair
     - +0.3 (SS), TNS 0
     - +15.5 (SS), +9.3 (FF)
     - 1,018 balance changes, registers 500.5 to 571.2 ps on global route
       parasitics; 23.1% usage, no overflow; probe decision 72.7 ps
   * - Detailed routing, 10 threads
     - -15.5 (SS), TNS -100.6
     - -3.4 (SS), -25.4 (FF)
     - 0 markers after 5 iterations, 1 h 28 min, peak 47.8 GB; 336 slew
       violations; probe decision 70.8 ps

The router's own words::

    [INFO DRT-0199]   Number of violations = 39517.
    [INFO DRT-0199]   Number of violations = 6027.
    [INFO DRT-0199]   Number of violations = 176.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

What it shows
-------------

The gaps between stacked memories cleared the 10 M4 markers that the first
pass kept, and the router finished clean in five iterations.

The worst hold misses after routing are the token input's registers
(``tok_in.entry_valid[1]``, -25.4 ps at FF), the same registers that the
clock skew check found latest in the first pass: their leaf buffers hang on
one long level-7 net. Global route parasitics placed the late end of the
tree elsewhere, so the balance pass at global route did not reach them.
Setup misses by 15.5 ps at SS on the variant output FIFO and the
serializer's packing registers. Both are for the ECO stage, which has not
yet finished a run (runs/first_pass_2).

The probe decision kept 70.8 ps, short of the 80 ps that revision B needs.
After the tree, three hold buffers stood on its data input, placed there by
hold repair for a short path into the same register.
