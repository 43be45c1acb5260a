Revisions A1 and B1: the close window, fourth layout
====================================================

A nested close that brings a record to exactly 8,192 bytes hung revisions
A, B, A1 and B1. Revisions A1 and B1 now mend it, and both levels were laid
out again from synthesis with the mend in place.

Mend and its checks
-------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Checks, before and after
   * - A nested close whose header ends on a 16-byte line counts one line too many against the staging ring's free line, so a close that brings its record to exactly 8,192 bytes never goes ahead
     - the close window is taken at the header's last byte for every close (``78_nested_close``), as it was for the root's close alone
     - bench ``close_limit`` and the limits run (``79_bench``): on A and B the block hangs at the first such record (watchdog, nothing moved for 200,000 cycles); after: each of the six records at 8,192 bytes and the 8,191-byte neighbour is dropped with reason 4 and the records after it come out

``vse_serializer`` lets a close go ahead when ``jump_ok`` is set, the sign
of ``jump_win = jump_sum[13:4] - free_line - last_back``, where
``jump_sum`` is the position after the header's last byte. ``last_back``
took the window back to the last byte's line only for the root's close, so
a nested close whose sum fell on a line boundary was measured one line too
far. At 8,192 bytes from the record's first line that reads 512 lines, the
free line is the record's own first line once every earlier record has
left, and it moves only when the record leaves. ``last_back`` is now
``jump_sum[3:0] == 0`` for every close. The change takes one gate off the
input of the registered ``jump_ok`` and adds no flop.

The other two checks against the free line already measure the line of
their last byte: a value crosses into the next line when
``pos[3:0] + len`` exceeds 16 (``p_gap17``), and a string hole when
``pos[3:0] + hole_len`` does. The header accumulator of the output side
compares its fill with its own 48 bytes, not with the ring.

The section writes seven records after a core reset: an array of an
8,177-byte string and the integer 1 at the root (100 small records after
it), the same one byte short, the integer first, an object of the two with
two-byte field IDs, the array inside an object, two scalar fields ahead of
the array, and, after a batch end that takes one-byte IDs, the object
again. The generator holds each length to the reference model: the values
staged when the inner container closes must add up to 8,192 bytes (8,191
for the neighbour), and the model must give an error frame with reason 4.
A length one byte too long fails the generator.

``make test-erratum`` on fc1b4f6: ``vse`` fails 16 of 20 cases and
``vse_b`` 17 of 21, ``close_limit`` among them, by the bench's watchdog;
``vse_a1`` passes 20 of 20 and ``vse_b1`` 21 of 21. ``signoff run --only
lock,design,bench,coverage,mutants`` of both levels on that tree: bench 16
of 16 items, 98.08% of lines, 97.43% of branches, mutants 28 of 30 and 18
of 20 control, each, with the survivors of runs/a1_b1_layout_3. The
four-state run of both synthesized netlists passes.

Layout
------

Both chains ran from synthesis to global routing on 97a2620 (RTL of
fc1b4f6, the same RTL files), eight threads each and side by side. A1 then
went on to detailed routing alone, since one detailed route takes most of
the machine's memory.

.. list-table::
   :header-rows: 1

   * - Stage
     - A1
     - B1
     - Time (A1)
   * - Synthesis
     - 111,581 cells (runs/a1_b1_layout_3: 111,706)
     - 111,924 cells (111,754)
     -
   * - Floorplan
     - 53.0% in the frozen core (21,959 flops)
     - 53.1% (21,971 flops)
     - 0.3 min
   * - Global placement
     - placed
     - placed
     - 25.8 min, 1.3 GB
   * - Placement
     - setup -0.5 ps (``tok_tready`` from ``rst_n``), TNS -0.5 ps, hold +22.6 ps; probe decision 98.6 ps
     - setup -27.1 ps (``tok_tready``), TNS -27.1 ps, hold +21.3 ps; probe decision 92.1 ps
     - 3.9 min, 2.8 GB
   * - Clock tree
     - setup -409.2 ps and hold -509.0 ps before repair
     - -413.0 ps, -497.4 ps
     - 6.4 min, 1.5 GB
   * - Post-tree repair
     - setup -1.7 ps, TNS -5.9 ps, +41.6 ps at FF; hold +10.6 ps at SS, -12.0 ps at FF; shift hold +29.3 and +7.3 ps; 6,261 hold buffers; probe decision 34.2 ps
     - setup -26.8 ps, TNS -185.4 ps, +24.9 ps at FF; hold +14.0 and +8.1 ps; shift hold +29.2 and +10.0 ps; 5,684 hold buffers; probe decision 95.2 ps
     - 8.8 min, 3.2 GB
   * - Global route and repair
     - no overflow, 1,310,529 um; setup -4.5 ps (``tok_tready`` from ``rst_n``), TNS -4.5 ps, +38.1 ps at FF; ``var_tvalid`` from ``rst_n`` +41.7 ps; the worst register path +12.1 ps (``tok_tvalid`` to ``tok_in.ready_reg``); hold +17.6 ps at SS, +10.0 ps at FF; shift hold +29.6 and +10.1 ps; 6,459 hold buffers; probe decision 112.0 ps
     - no overflow, 1,318,220 um; setup -28.7 ps (``tok_tready`` from ``rst_n``) and -16.1 ps (``tok_tvalid`` to ``tok_in.ready_reg``), TNS -44.8 ps, +21.9 ps at FF; hold +22.1 and +9.4 ps; shift hold +27.7 and +10.0 ps; 5,908 hold buffers; probe decision 111.8 ps
     - 28.0 min, 5.1 GB
   * - Detailed routing
     - 0 markers after 7 iterations (40,611, 5,575, 3,886, 91, 2, 2, 0), no antenna violation; 1,073,086 um, 1,452,466 vias
     - not run
     - 152.5 min, 46.1 GB
   * - ECO repair, on the detailed route's extraction
     - routed: setup -31.5 ps at SS, TNS -337.5 ps, +49.2 ps at FF; hold +3.7 ps at SS, -1.5 ps at FF; shift hold +27.3 and -1.2 ps; 9 slew violations. Repaired: setup +10.2 ps at SS, TNS 0, +81.9 ps at FF; hold +12.6 and +5.0 ps; shift hold +27.3 and +5.3 ps; no slew or capacitance violation; 60 clock drivers resized or copied, 231 data nets split, 39 nets by ``repair_design``, 407 cells new or resized; 6,497 hold buffers
     - not run
     - 2.3 min extraction, 9.4 min repair, 6.6 GB

Both levels miss the bound of ``rst_n`` to ``tok_tready`` at global
routing, which both met in runs/a1_b1_layout_3 with the same floorplan and
flow. The path runs about 165 um of wire from the pin at the south-west
corner to the port on the west edge, through the input buffer, one or two
repeaters, the port's AND gate and its output buffer, and has 150 ps. In
B1 the first repeater stands 70 um up the west edge and also drives the
branch to the east edge's gates (``var_tvalid``, ``col_tvalid``), 17.6 fF
and 58.0 ps (``grt_setup.txt``)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: tok_tready (output port clocked by clk)
         1    7.8   27.1   12.1  212.1 v rst_n (in)
         2   16.4   13.2   22.0  234.2 v input13269/Y (BUFx12f_ASAP7_75t_SL)
         2   17.6   19.7   58.0  292.2 v wire6770/Y (BUFx16f_ASAP7_75t_SL)
         1    2.7   13.3   44.1  336.3 v max_length1691/Y (BUFx16f_ASAP7_75t_SL)
         1    2.4   12.4   21.5  357.9 v _196045_/Y (AND2x4_ASAP7_75t_SL)
         1    5.5   13.0   20.1  377.9 v output13637/Y (BUFx6f_ASAP7_75t_SL)
                                 -28.7   slack (VIOLATED)

Cells (B1's ``grt.odb``): the pin at (7.9, 0.0) um, the input buffer at
(7.9, 2.2), ``wire6770`` at (11.5, 72.9), ``max_length1691`` at (11.8,
155.0), the AND gate at (5.7, 156.9), the output buffer at (2.5, 160.4)
and the port at (0.0, 160.3). B1's misses began at placement (-27.1 ps),
and the repairs of every later stage kept the shared repeater. A1 misses
by 4.5 ps with one repeater (46.0 ps) ahead of the AND gate. The path
depends on how the repairs happen to buffer a net of four distant loads,
and a small change of the netlist moves it by tens of ps. A branch for
``tok_tready`` of its own from the input buffer, built by the flow rather
than left to the repairs, is the likely cure, and was not tried here.
B1 also misses ``tok_tvalid`` to ``tok_in.ready_reg`` by 16.1 ps, where A1
has +12.1 ps.

A1 went on to detailed routing with its 4.5 ps miss, since the ECO repair
works on the routed design's extraction and routes every net again. The
router reached 0 markers at its seventh iteration. On the extraction A1
missed setup by 31.5 ps (TNS -337.5 ps) and hold at FF by 1.5 ps, in
line with revision A's first route (-12.4 ps, hold -5.7 ps at FF,
runs/rebuild_1). The ECO repair then met every endpoint with 10.2 ps at SS,
the ``rst_n`` paths included, and hold with 5.0 ps at FF in both modes.
These slacks are the repair's own estimate on the old wires; the new route
that follows has not finished.


Not run
-------

A1's new route of the whole design after the ECO repair (``eco_route``),
the flavour swaps, fill, GDS, views, the sign-off command's whole run and
the own layout checks; B1's detailed routing and every later stage. One
detailed route takes 46 GB of the machine's 47 (with a 16 GB swap file),
so the two levels cannot route side by side, and the ECO route of A1 needs
about as much again. The ECO stages' reading of the shift mode ran here on
a real extraction for the first time. The crossing check of the pin-gated
reset ports runs only on a final netlist and has not run.

The pins of A1 do not keep revision A's. Global placement places them
again against each revision's own cells (``place_pins`` in
``flow/gpl.tcl``, after the floorplan's own placement). Compared by shape in
the databases: 437 of revision A's 587 pins move between its floorplan and
its global placement, and 407 of the 589 pins of revision A's global
placement stand elsewhere in A1's detailed route (built by a CI run of
86ccd4a). The ``[frozen]`` tables of ``vse_a1`` and ``vse_b1`` keep revision
A's and B's pin shapes and pin order, so their frozen checks will fail
until the A1/B1 stages take revision A's pins, beside ``rst_n``, which the
floorplan moves on purpose (runs/a1_b1_layout_3). This needs another
layout from the floorplan on.

.. figure:: ../doc/images/units_a1_drt.png

   Revision A1 after detailed routing: cells by unit, memories outlined.
   Made with ``REVISION=A1 PICTURE_DB=build/flow_a1/drt.odb
   PICTURE_DIR=build/flow_a1/pictures_drt openroad -exit flow/pictures.tcl``
   and ``PICTURES=units PICTURE_DIR=build/flow_a1/pictures_drt
   QT_QPA_PLATFORM=offscreen klayout -z -r flow/pictures.py``.
