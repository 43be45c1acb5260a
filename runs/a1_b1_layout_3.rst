Revisions A1 and B1: schema writes between records, third layout
================================================================

One more fault of revisions A1 and B1 was mended at its cause, and both
levels were laid out again from synthesis with the mend in place and the
``rst_n`` pin moved.

Mend and its checks
-------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Checks, before and after
   * - A write that changes the kind of an entry whose array or object is open gives column entries that no token boundary gives
     - matching and the null rule read an active copy of the table that is loaded only between records (``75_schema_record``)
     - bench ``schema_kind`` and the shredding run: 3 of 4 records outside every allowed outcome; after: each record gives the old table's outcome. Shredder unit bench: 8 of 599 trials outside their allowed outcomes; after: none

The shredder fixed an open container's state from the key's kind when the
container opened (``top_leaf_array``, ``top_type``, ``top_matched``,
``top_nulls``), while the null rule read the closure rows, which a write of
an entry's first word rebuilt at once. A leaf array whose entry became an
array of objects kept sending its values to its column (4 and 7, no null),
an array of objects turned into a leaf array gave two nulls at repetition 1
for the column's first entries, and an object turned into a leaf gave a
null at definition 1 at the object's close. Taking each open container's
state from the new table at the write would need every state on the
context stack to be derived again, so the mend keeps the table unchanged
inside a record instead. A write reaches the written table at once, for
read-back, and the active copy (51 flops an entry, one clock gate each)
takes it while no record is open. The settle hold and the closure sweep
now follow the load.

The bench section holds each record to every outcome of a token boundary
no earlier than the write, typed from the Shredding rules. Its fourth case
(a leaf entry turned into an object while an object is open under it)
showed that the reference model counted an entry below a leaf entry as a
leaf column below the root, where every RTL revision gives it no entry.
Such an entry can never match, so the Interface now says that only objects
and arrays of objects hold fields, and the model's chain of parents stops
at a leaf (5004c34). No expected stream of any level changes.

``signoff run --only lock,design,bench,coverage,mutants`` of ``vse_a1`` and
``vse_b1`` on the tree of c246505 (without its unit bench patch, which
sign-off does not read): bench 16 of 16 items each, 98.08% of lines,
97.43% of branches, mutants 28 of 30 and 18 of 20 control, each. The
survivors are those of runs/a1_b1_layout_2 (4, 18, 93, and the schema
address compare, now numbered 107). The new ``format_pending`` register
was drawn as mutant 105 and is caught. CI from a clean clone of 78900f4
with an empty HOME passed in 2,458 s with the same figures.

``make test-erratum``: ``vse_a1`` 19 of 19, ``vse_b1`` 20 of 20, ``vse`` and
``vse_b`` fail 15 of 19 and 16 of 20, ``schema_kind`` among them. The
four-state run of both synthesized netlists passes, and ``signoff run
--early`` passes on both.

Layout
------

runs/a1_b1_layout_2 left B1's ``tok_tready`` 8.7 ps short after global
routing, on a path that ran 226 um of Manhattan wire from the ``rst_n`` pin
at x = 66.2 um on the south edge to the port at y = 160.3 um on the west
edge. The floorplan of A1 and B1 now puts ``rst_n`` at the west end of the
south edge (78900f4). In A1 it stands at x = 7.9 um, 156 um from
``tok_tready`` (y = 147.8 um). The path to ``var_tvalid`` on the east edge
grows by about 60 um, and A1 keeps 47.7 ps on it.

Both chains ran from synthesis to global routing on 78900f4 (RTL of
c246505), eight threads each and side by side, partly beside a CI run.

.. list-table::
   :header-rows: 1

   * - Stage
     - A1
     - B1
     - Time (A1)
   * - Synthesis
     - 111,706 cells (before the mend: 110,053)
     - 111,754 cells
     -
   * - Floorplan
     - 53.0% in the frozen core (21,959 flops)
     - 53.0% (21,971 flops)
     - 0.4 min
   * - Global placement
     - placed
     - placed
     - 31.5 min, 1.3 GB
   * - Placement
     - setup -8.6 ps (``tok_tready`` from ``rst_n``), TNS -8.6 ps, hold +23.1 ps; probe decision 97.1 ps
     - setup -4.3 ps (``tok_tready``), TNS -4.3 ps, hold +23.0 ps; probe decision 95.9 ps
     - 6.9 min, 2.8 GB
   * - Clock tree
     - setup -425.5 ps and hold -526.1 ps before repair
     - -389.1 ps, -529.0 ps
     - 10.4 min, 1.5 GB
   * - Post-tree repair
     - setup -9.5 ps (``tok_tready``), TNS -30.8 ps, +35.4 ps at FF; hold +17.7 ps at SS, -13.6 ps at FF (a name bank address and ``tok_in.write_pointer``); shift hold +29.4 and -1.6 ps; 6,104 hold buffers; probe decision 65.2 ps
     - setup -4.6 ps (``tok_tready``), TNS -4.6 ps, +41.0 ps at FF; hold +17.2 and +8.0 ps; shift hold +28.2 and +10.0 ps; 5,637 hold buffers; probe decision 99.3 ps
     - 13.9 min, 3.3 GB
   * - Global route and repair
     - no overflow, 1,313,144 um; setup +6.5 ps (``tok_tvalid`` to ``tok_in.write_pointer``), TNS 0, +55.0 ps at FF; ``tok_tready`` from ``rst_n`` +8.3 ps, ``var_tvalid`` +47.7 ps; hold +23.8 ps at SS, +5.7 ps at FF; shift hold +26.9 and +10.1 ps; 6,330 hold buffers; probe decision 109.4 ps
     - no overflow, 1,306,082 um; setup +5.9 ps (``tok_tvalid`` to ``tok_in.ready_reg``), TNS 0, +69.0 ps at FF; ``tok_tready`` from ``rst_n`` +24.5 ps; hold +19.0 and +9.7 ps; shift hold +30.5 and +9.7 ps; 5,989 hold buffers; probe decision 41.8 ps
     - 49.8 min, 5.2 GB

Both levels meet setup and hold in both modes at global routing, for the
first time. The hold misses that the post-tree repair left on A1 at FF
(-13.6 ps into a name bank's address, -12.2 ps on ``tok_tvalid`` to
``tok_in.write_pointer``) were repaired at global routing. B1's probe
decision has 41.8 ps against A1's 109.4 ps, and 71.5 ps in the previous
layout. It is positive, and it was not studied further.

Global route of A1 (``grt_setup.txt``, slow corner)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: tok_tready (output port clocked by clk)
         2   23.8   63.5   41.3  241.3 v rst_n (in)
         1   17.6   20.1   35.9  277.2 v wire1683/Y (BUFx16f_ASAP7_75t_SL)
         1    2.3   13.1   43.3  320.5 v _195627_/Y (AND2x4_ASAP7_75t_SL)
         1    5.6   13.2   20.2  340.8 v output13976/Y (BUFx6f_ASAP7_75t_SL)
                                   8.3   slack (MET)

Global route usage is 24.3% over M2 to M7 on A1 (M3 44.7%, the highest),
with no overflow on any layer.

.. figure:: ../doc/images/units_a1_grt.png

   Revision A1 after global routing: cells by unit, memories outlined.
   Made with ``REVISION=A1 PICTURE_DB=build/flow_a1/grt.odb
   PICTURE_DIR=build/flow_a1/pictures_grt openroad -exit flow/pictures.tcl``
   and ``PICTURES=units PICTURE_DIR=build/flow_a1/pictures_grt
   QT_QPA_PLATFORM=offscreen klayout -z -r flow/pictures.py``.

Not run
-------

Detailed routing, the ECO repair and route, flavour swaps, fill, GDS,
views, the sign-off command's whole run and the own layout checks of
either level. Detailed routing alone took about four hours a level at
eight threads and about 44 GB in earlier runs, so the two levels cannot
route side by side, and neither can reach sign-off within this session.
The ECO stages' reading of the shift mode has still run only once, on an
estimated SPEF (runs/a1_b1_layout_2). The crossing check of the pin-gated
reset ports runs only on a final netlist and has not run.
