Rebuild of release 1.0
======================

Release 1.0 must rebuild from a clean checkout with one ``make signoff``.
A clean rebuild of 775c741, the commit that README then named for the
release, did not give the released revision A. It matched the released
figures through placement and differed from the clock tree on, and its
swap session wrote a design with two slew violations that sign-off then
failed (``_168356_/A2`` and ``_168201_/A2``, 350.5 ps at SS against the
320 ps limit). The databases of release 1.0 were not kept, and no sums of
them were recorded, so the released design is known here only by the
stage figures of runs/closure_3 and runs/closure_4 and the sign-off run
of runs/closure_4.

Cause
-----

Revision A's stages ran with the flow of runs/closure_3 up to detailed
routing, its ECO repair and new route from 3492b8c and 595cb5c, and its
swap session from eb9bf32. Every one of those sessions read the clock
gates' sequential RVT library alone, and the swap session read the RVT
views after all the others. b4c39d8 and e7eb613 then made every session
read all RVT views among the others, for the pictures session, whose
registers behind RVT leaf buffers had no clock arrival. No stage was
rebuilt after that, and from the tree on the repairs came out otherwise.
Nothing else in the scripts of revision A's stages differs between those
commits and 775c741: every stage script up to detailed routing is the same
text as at d42a9fe, and the ECO scripts differ only in lines that revision
B alone runs.

Fix
---

a7b7a4a sets ``rvt_views`` by revision. Revision A's sessions from the
floorplan to the fill read the clock gates' library alone, and its swap
session reads the RVT views after the others, as when A was signed off.
Revision B's sessions and the views, pictures and swap test of either
revision read them all, as before. The same commit makes the swap session
fail, without writing a database, when it ends with a slew or
capacitance violation or a negative slack that it measured, so that a
rebuild whose history differs cannot hand such a design on.

Placement's congestion estimate (a global route after the database is
written) ran its first rip-up iteration for over 30 minutes in this
rebuild, where the whole stage had taken about 20 minutes in the closure
passes. It now takes no rip-up iterations (1c20cdc), and
``place.def`` came out byte for byte the same before and after.

Stages
------

Flow of a7b7a4a and later (only make, documents, checks and the
placement estimate changed after it), eight threads, from a clean build
folder, alone on the machine but for short simulations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Released (runs/closure_3, closure_4)
     - Clean rebuild of 775c741
     - This rebuild
   * - Synthesis
     - 101,823 cells, 101,713 LVT, 110 RVT
     - the same
     - the same
   * - Placement
     - setup +6.1 ps, hold +23.1 ps, probe decision 125.4 ps
     - the same
     - the same
   * - Post-tree repair
     - 4,770 hold buffers (2,443, 1,946, 322, 59); setup -7.9 ps, TNS
       -17.0 ps; hold +15.3 (SS), +7.6 (FF); probe decision 27.1 ps
     - 4,766 (port 318); setup -7.9 ps, hold +15.3 / +7.6 ps
     - 4,770 (2,443, 1,946, 322, 59); setup -7.9 ps, TNS -17.0 ps; hold
       +15.3 (SS), +7.6 (FF); probe decision 27.1 ps; 9.7 min, 2.2 GB
   * - Global routing and repair
     - setup +3.8 ps at SS, TNS 0; hold +13.8 (SS), +9.1 (FF); 5,226
       hold buffers (2,569, 2,210, 388, 59), 221 driving another; -37.9
       ps before repair; registers 496.2 to 553.2 ps; probe decision
       116.4 ps; 19.6 min
     - setup +1.5 ps; 5,222 hold buffers, 220 driving another
     - setup +3.8 ps at SS, TNS 0; hold +13.8 (SS), +9.1 (FF); 5,226
       (2,569, 2,210, 388, 59), 221 driving another; -37.9 ps before
       repair; registers 496.2 to 553.2 ps; probe decision 116.4 ps;
       35.7 min, 4.1 GB
   * - Detailed routing
     - 0 markers after 6 iterations, no antenna violation, 1,040,360 um,
       1,313,673 vias; 125.6 min, 43.9 GB
     - 113.9 min, 44.1 GB; setup -12.1 ps, hold -5.1 ps on the flow's
       extraction
     - 0 markers after 6 iterations (40,340, 5,588, 4,404, 169, 2, 0),
       no antenna violation, 1,040,360 um, 1,313,673 vias; 243.7 min,
       43.3 GB
   * - ECO repair, on the first route's extraction
     - routed: setup -12.4 ps at SS, TNS -21.3, hold -2.3 (SS), -5.7
       (FF), 3,321 slew violations; repaired: +11.0 ps at SS, hold +13.1
       (SS), +5.0 (FF); 12 balance buffers and 2 leaf copies, 325 data
       nets split, 276 nets by ``repair_design``, 772 cells new or
       resized; 5,442 hold buffers (2,594, 2,401, 388, 59), 326 driving
       another
     - 595 cells; +11.7 ps, +5.0 ps; 5,248 hold buffers
     - the same as released in every figure (14 clock drivers resized or
       copied); 8.6 min, 4.5 GB

Placement took 6.8 minutes to its database in this rebuild, and global
routing with its repair 35.7 minutes against 19.6 in the third closure
pass. Detailed routing took 243.7 minutes (peak 43.3 GB), where the
third pass's had taken 125.6, so the machine was slower than the one of
the closure passes. The rest of revision A and
all of revision B had not run when this record was written.

What is not shown
-----------------

* The released databases are gone, so equal figures, not equal files,
  are all that a stage can show. Placement's DEF was the same byte for
  byte in two sessions of this rebuild, so the flow is repeatable on one
  machine.
* The new route, the swap session and the sign-off run of revision A,
  and every stage of revision B, are still to be compared. The new route
  was stopped as it began, since it could not end inside the session
  (over two hours in every earlier run, and longer on this machine). The new route alone took over two hours in every earlier
  run, and a whole ``make signoff`` of both levels about ten, which is more
  than one working session on this machine.
