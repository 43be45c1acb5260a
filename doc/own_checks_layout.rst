Layout checks
=============

The sign-off command does not measure the share of SLVT cells or the
outline of the block, and it judges the clock tree only at the registers on
port paths. Two OpenROAD scripts measure these on the final database,
together with the utilization and the insertion delay and skew of every
clock. Each figure is printed with its limit and its verdict, and a script
exits with an error when a check fails. You run them with::

    make layout-checks

By default both scripts read ``build/flow/final.odb``. You can point them at
another database with ``ODB=``, and the clock check alone with ``CTS_ODB=``
(for example ``build/flow/cts.odb`` before routing). The full logs go to
``build/layoutchecks/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``slvt_share``
     - SLVT cells over all standard cells, by count (by area for information)
     - at most 35%
   * - ``utilization``
     - standard-cell area plus macro area, over the core area
     - 52% within 3%
   * - ``outline``
     - die height over die width
     - 1.5 within 0.05, taller than wide
   * - ``clock_skew``
     - latest minus earliest register clock arrival, per clock
     - at most 60 ps
   * - ``clock_skew``
     - registers on port paths, about the mean arrival of the clock's registers
     - within 30 ps

Cell mix, utilization and outline
---------------------------------

``scripts/layout_checks.tcl`` reads the database alone. A cell is SLVT when
its master name ends in ``_ASAP7_75t_SL``. Taps, endcaps, fill and decap
cells carry no logic, so they are left out of the cell count, the cell
area and the utilization, and their number is printed beside the count.
Every other standard cell counts, including the clock tree, hold and tie
cells and the spare cells.

The utilization target and its tolerance, the aspect ratio and the core
margin are those of the flow settings. The utilization at the floorplan is
judged there on the scan netlist, so at the final database the figure also
contains the cells that the clock tree and the repair steps added. The
outline is judged on the die, because the die is the outline that chip
integration sees. The floorplan rounds the core to a 2.16 um grid, which
moves the ratio by about 1%, so a tolerance of 0.05 is allowed.

The script also prints the outline that 52% utilization gives for the cells
and macros that it measured, sized as the floorplan sizes its core. This is
the outline to record at RTL freeze.

Clock skew
----------

``scripts/clock_skew.tcl`` times the database at one corner in its own
session, so the target runs it twice, at the slow corner (SS) and at the
fast corner (FF). It reads the Liberty files of the flavours that the flow
reads, and of any other flavour that the database uses, at that corner,
together with the memories' typical views. It then reads
``constraints/func.sdc`` and propagates every clock. Parasitics are
extracted from the routing with the kit's rules and its via resistance when
the database is routed (the flow's ``flow/extract.tcl``), written to
``build/layoutchecks/`` and read back, since the extractor hands nothing to
the timer by itself; they are estimated from placement with the kit's layer
RC otherwise.

Every clock pin is sorted by its clock and by kind: registers, memory
macros and clock gates. The arrival of a pin is taken midway between its
early and its late arrival, so that the 5% derates do not count as skew.
For each clock and kind the script prints the number of pins and the
minimum, mean and maximum insertion delay. Only the registers are held to
limits.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Source
   * - Skew of all registers of a clock
     - 60 ps
     - A project choice for this check, so that a tree that is far out of balance fails before timing does. The sign-off command sets no overall skew limit.
   * - Registers on port paths, each against the mean arrival of all the clock's registers
     - 30 ps
     - The sign-off rule for ASAP7, because the port budgets count from that mean.

A register is on a port path when a constrained path from a data input
ends at it, or a constrained path to an output starts at it. Clock ports
are left out, and so are ports that no constrained path leaves, such as
``scan_en`` and ``test_mode`` under their case analysis. The reset
synchronizers count, because the core reset synchronizer drives the
reset gating of the output handshakes.

Note that a database without a clock tree does not pass. With every
register on one net, the propagated arrivals spread far beyond the limits.

Testing the checks
------------------

``make test-layout-checks`` builds two small placed designs in
``build/layoutchecks/tests/`` and runs each script on both. The good design
is a shift register of 24 registers on one clock buffer with 5 SLVT
inverters, at 52% utilization and a 1.5:1 die. The bad design has 29 SLVT
cells of 61, a core filled to 75% in a square die, and the first register's
clock taken through twelve more buffers. Every check must pass the good
design and fail the bad one, at both corners, and the target fails
otherwise. The bad design's SLVT share would pass at 33% if its 26 tap
cells were counted, so the test also shows that they are left out.
