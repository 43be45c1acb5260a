Hand-off
========

Severn-VSE is delivered in two revisions from one source tree. Revision A
is the frozen design. Revision B adds the fourth-probe batch end
(Microarchitecture, Revision B probe control) as a functional ECO on the
routed revision A database. The define ``VSE_REVISION_B`` selects revision
B, and each level's design file sets it: ``design.json`` for ``vse``
(revision A, without the define) and ``design_b.json`` for ``vse_b``.
Revision A's synthesized netlist is the same byte for byte with or without
the revision B lines in the RTL.

Status
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Database
   * - ``vse``
     - signed off: SIGNOFF PASS in the whole run of the fourth closure
       pass's final design (runs/closure_4, ECO swaps of eb9bf32), 28
       groups at SS, TT and FF in both modes, no pending row; setup +7.78
       ps at SS, hold +2.79 ps at FF; every own check passes. Hand-off
       views written from that design by the commands of ``make layout``.
       The release run, ``signoff run signoff/vse.toml --release``, on
       c8660e4: SIGNOFF PASS, 29 groups, its figures within the record
       (record 23 of 23)
     - ``build/flow/final.odb``
   * - ``vse_b``
     - signed off: SIGNOFF PASS in the whole ``--record`` run of revision
       B's final design (runs/revision_b_2, route session of 6a6efb2 and
       swaps of 0133023 on the ECO session of runs/revision_b_1), 29
       groups at SS, TT and FF in both modes, no pending row: setup
       +6.86 ps at SS, hold +2.19 ps at FF, worst slew 314.9 ps, frozen 7
       of 7, equiv 6 of 6; every own check passes. Views written from
       that design by the commands of ``make views_b``. The release run,
       ``signoff run signoff/vse_b.toml --release``, on 173dabb: SIGNOFF
       PASS, 30 groups, record 23 of 23
     - ``build/flow_b/final.odb``

Release 1.0 is both levels as above. Revision A's release run was made
again on 173dabb, beside revision B's, and passed as on c8660e4 (29
groups, record 23 of 23). The annotated tag v1.0 stands on d5014c1;
the commits from 173dabb to it add only these release lines to README,
this page and runs/revision_b_2.

Two items are open. First, release 1.0 is not yet shown to rebuild: a
clean rebuild of 775c741 gave another revision A from the clock tree on,
because every session then read all RVT views, and a7b7a4a restores the
released reading (runs/rebuild_1). Second, both released levels carry the
erratum below, which ``signoff/pending`` lists under the project's own
keys ``erratum-vse``, ``erratum-vse_b``, ``four-state-netlist-vse`` and
``four-state-netlist-vse_b``. Revisions A1 and B1, which mend it, are not
yet laid out in full or signed off.

Erratum of revisions A and B
----------------------------

A batch can list one field name twice in its metadata frame, with a name
count one too high and two field IDs for the one name (Design review,
finding V4; Interface, Erratum of revisions A and B). It needs a failed
name compare of a CRC-32 twin, the next record's first key spilling past
that key while its compare is pending, and a batch end taken at the older
record's end (a flush reaching the dictionary 3 to 8 cycles after the
key, ``NAME_MARK``, ``BYTE_MARK``, no dictionary space or, in revision B,
a fourth probe). A dropped record brings the requests that close, and so
do well-formed records where the older key goes round the probe ring once
while the input stalls, as a run of one-field records makes it do.
Revisions A and B also carry the long-name hit stall, the APB access held
through ``presetn``, the schema write that meets a record off a token
boundary, the hang at a nested close that brings a record to exactly
8,192 bytes, control registers without reset and untimed reset port paths
(Interface, Erratum of revisions A and B). ``make erratum`` shows the first
four and the spill: ``vse`` fails 16 of 20 cases and ``vse_b`` 17 of 21.
The four-state check of each netlist shows the registers without reset.
Revisions A1 and B1 mend all of them and pass every case.

Reference databases
-------------------

The databases of release 1.0 were not kept, and their sums were not
recorded when they were made, so they cannot be compared byte for byte.
A rebuild is compared with the stage figures of runs/closure_3,
runs/closure_4, runs/revision_b_1 and runs/revision_b_2 instead
(runs/rebuild_1). ``make sums`` prints the sha256 sums of every stage's
output of both revisions; once a rebuild matches the released figures at
every stage and passes sign-off, its sums become the reference of the
next rebuild. Placement is repeatable: ``place.def`` came out
byte for byte the same in two sessions of runs/rebuild_1 and on another
machine in runs/rebuild_2, which lists the sums of every stage that it
reached.

How to rebuild
--------------

You rebuild everything from a clean checkout. Each stage writes its
database under ``build/flow/`` and is redone only when its inputs change.

.. list-table::
   :header-rows: 1

   * - Command
     - What it makes
   * - ``make signoff``
     - every level in order, ``vse`` and then ``vse_b``, from RTL to GDS
       and views, each followed by its whole sign-off run and its own
       checks (``make signoff-vse`` or ``signoff-vse_b`` for one level)
   * - ``make layout``
     - revision A's GDS and hand-off views, without the sign-off run
   * - ``make synth_b``
     - revision B's synthesized netlist in ``build/flow_b/synth.v``
   * - ``make eco_b``, ``final_b``, ``gds_b``
     - revision B on the routed revision A database: ``build/flow_b/eco_b.odb``,
       then the filled ``final.odb`` with its DEF and netlist, then
       ``final.gds``
   * - ``make views_b``
     - revision B's hand-off views in ``build/flow_b/views/``, as for
       revision A
   * - ``make pictures_b``
     - pictures of revision B's final layout (units, and the cells that
       the ECO changed) in ``build/flow_b/pictures/``
   * - ``make eco-count``
     - the cells that the ECO added, resized or moved, against the limit
       of 300
   * - ``make scan-shift-b four-state-b``, ``make layout-checks ODB=build/flow_b/final.odb``
     - the own checks on revision B

Run time and peak memory
------------------------

Each OpenROAD session prints its peak resident memory and its run time at
its end (``report_resources``); Yosys prints its own. Every figure below is
at eight threads on this machine (15 cores, 47 GB), from the stage logs of
the build behind each signed-off design. Revision A's stages up to
detailed routing ran in the third closure pass (runs/closure_3), its ECO
stage in the fourth (runs/closure_4); revision B's stages are those of
runs/revision_b_2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A
     - Revision B
   * - Synthesis (Yosys)
     - 1.3 min, 0.5 GB
     - 1.2 min, 0.5 GB (``make synth_b``)
   * - Floorplan, power grid, scan flops
     - 0.2, 0.1 and 0.1 min, at most 0.7 GB
     - revision A's
   * - Global placement, stitching, placement
     - 19.7 min, 1.2 GB; 0.1 min, 0.5 GB; 20.4 min, 2.7 GB
     - revision A's
   * - Clock tree, restitch, post-tree repair
     - 5.3 min, 1.5 GB; 0.5 min, 1.0 GB; 4.1 min, 2.2 GB
     - revision A's
   * - Global routing and repair
     - 19.6 min, 4.1 GB
     - revision A's
   * - Detailed routing
     - 125.6 min, 43.9 GB
     - revision A's
   * - ECO repair (A) or ECO session (B)
     - 4.1 min, 4.5 GB
     - 2.3 min, 4.1 GB (runs/revision_b_1)
   * - New route of the whole design
     - 130.2 min, 46.4 GB
     - 133.2 min, 46.7 GB, with the slew split
   * - Flavour swaps
     - 4.1 min, 4.9 GB
     - 3.1 min, 5.5 GB
   * - Fill and final files; GDS
     - 0.4 min, 1.4 GB; under 1 min
     - 0.4 min, 1.5 GB; 0.3 min
   * - Whole sign-off run
     - about 48 min at eight jobs (runs/closure_4); release runs 40 min
       (c8660e4) and 42 min (173dabb, six jobs, beside revision B's)
     - 64 min at eight jobs (runs/revision_b_2); release run 67 min (six
       jobs, beside revision A's)

Nothing else may run beside either router on a 48 GB machine: a second
large session beside it was killed for memory (runs/revision_b_1).

Revision A ECO stage
--------------------

The ECO stage closes what detailed routing moved, in four sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - What it does
   * - ``flow/eco_extract.tcl`` with ``ROUTED_DB=drt``
     - extracts the routed database with the kit's rules into
       ``drt.spef``
   * - ``flow/eco_repair.tcl``
     - repairs slew, load, setup and hold on that extraction with sizing
       and buffers, legalizes the new and resized cells alone and writes
       ``eco_placed.odb``. Between the slew repair and the setup repair,
       ``flow/slew_repair.tcl`` acts on what the extraction shows and the
       resizer's wire-load view of its own fixes misses: data nets with a
       load over 230 ps get a buffer between the driver and their far
       loads (those over 180 ps), register clock pins over 45 ps get a
       BUFx8 for a balance buffer, or a copy of a leaf buffer next to
       registers more than 20 um from it
   * - ``flow/eco_route.tcl``
     - removes every wire, routes the whole design again, global and
       detailed, and writes ``eco_routed.odb``
   * - ``flow/eco_extract.tcl`` with ``ROUTED_DB=eco_routed``, then
       ``flow/eco.tcl``
     - extracts the new route and repairs it by flavour swaps alone
       (clock cells for the spread, setup, slew drivers, hold; a clock
       cell swap is undone where it takes the register clock pins that
       the cell drives over 52 ps and over what they were), which
       keep every wire, then writes the swaps onto a fresh copy of the
       routed database as ``eco.odb``

The swap session stops if a cell moved, appeared or changed to another
cell, or if a routed net lost its wires (``make test-vt-swap`` shows the
first check failing on bad input).

Hand-off views
--------------

``make layout`` writes revision A's views into ``build/flow/views/``, and
``make views_b`` revision B's into ``build/flow_b/views/``. Each
Liberty view is written in a session with its corner alone, because with
several corners loaded the fast view takes the slow clock-to-output and
hides hold misses in the parent. The views are written from the SDC with
ideal port drivers, since the parent's own driver adds to every arc.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/flow/final.gds``
   * - LEF abstract
     - ``build/flow/views/vse.lef``
   * - Liberty at SS, TT and FF
     - ``build/flow/views/vse_slow.lib``, ``vse_typical.lib``, ``vse_fast.lib``
   * - Gate netlist
     - ``build/flow/views/vse.v``
   * - Parasitics
     - ``build/flow/views/vse.spef``. The kit has one set of extraction
       rules, so one SPEF serves every corner.
   * - Constraints, per mode
     - ``build/flow/views/vse.sdc`` (functional) and
       ``constraints/shift.sdc`` (scan shift)

Revision B ECO
--------------

Revision B is built as a functional ECO on revision A's routed database,
so that macros, placement, clock tree and pins stay as routed. Run
``make eco_b``. It takes ``build/flow/final.odb``, or the database that you
name with ``ECO_B_INPUT=``, and revision B's synthesized netlist, and runs
five sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - What it does
   * - ``flow/eco_b_miter.tcl`` (OpenROAD)
     - cuts both synthesized netlists at their registers, clock gates,
       macros and ports, with ``scan_en`` held at 0, and writes a miter
       with one output for each register input, macro input and output
       port that both revisions have; endpoints of B alone are listed as
       new
   * - ``flow/eco_b_prove.tcl`` (Yosys and ABC)
     - proves every miter output constant 0; each output left unproved is
       listed as changed
   * - ``flow/eco_b.tcl`` (OpenROAD)
     - copies the changed cones into the database and places them, then
       writes ``eco_b_placed.odb`` with the changed nets unrouted
   * - ``flow/eco_route.tcl`` with ``REVISION=B``
     - removes every wire and routes the whole design again globally;
       buffers the far loads of each data net over 300 ps on the global
       route's parasitics (below); routes in detail and writes
       ``eco_b_routed.odb``
   * - ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` with ``REVISION=B``
     - extract the routed database and repair its timing by flavour swaps,
       as for revision A, then write ``eco_b.odb``

The ECO session works as follows:

* Each changed or new register input is rebuilt from revision B's gates,
  back to registers, ports and macro pins. A net of B is taken from the
  database instead where a net of A has the same value on 2,048 random
  patterns and depends on the same leaves. The new cells are named
  ``eco_b_cell_N`` and their nets ``eco_b_net_N``.
* A new register becomes an ``SDFHx1`` named as in revision B. It takes the
  clock leaf net of the nearest bit of the same register (for example
  ``dict.s1_entry[181]`` for bit 182), no new clock buffer, and joins that
  register's scan chain right behind it.
* A new cell is aimed at the centre of the placed cells that it connects
  to. Where a free spare gate of the same function stands within 40 um of
  that point, the spare is rewired and keeps its name.
* Cells of revision A that drive nothing any more are removed, with the hold
  buffers of each rewired register input.
* The new cells, and the spares that they use, are repaired for setup with
  every other cell and net held, then legalized with every other cell
  locked. Every net whose pins changed is routed again globally.
* The routing session routes every net again on its guides. Incremental
  routing of the changed nets alone stopped with DRT-1231 (a pin with no
  access point) on an untouched scan pin in each of six attempts on
  revision A's ECOs, each time on another flop.

The session stops when revision B drops an endpoint of A, changes a
register's clock, or changes more than 40 registers, ports and macros,
since the two netlists then differ for another reason than the RTL change.

In the routing session, between the global and the detailed route, each
data net with a load over 300 ps on the global route's parasitics at SS
(20 ps under the limit, for the detailed route's detours) gets a buffer
between its driver and its far loads (``flow/slew_repair.tcl``, as in
revision A's repair). The new buffers are legalized with every other cell
locked, and their nets get guides from an incremental global route. The
first revision B run had left one such pin at 321.7 ps after the swaps
(runs/revision_b_1), and a buffer for it on the routed database could not
be routed incrementally (DRT-1231); so the buffers now go in before the
detailed route. A legalization with every cell locked runs first in the
session, because the buffer insertion otherwise stopped with SIGFPE in the
placer (``dpl::Opendp::pointOffMacro``).

After the routing session, the swap session repairs setup, slew and hold
by flavour swaps of data cells, as for revision A, but leaves every clock
cell as revision A signed it off: the sign-off's frozen check counts the
flavours of the clock tree's cells.

The figures of the ECO session, on the signed-off revision A design, are in
runs/revision_b_1; those of the route and swap sessions that make the
signed-off revision B design in runs/revision_b_2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints changed, new
     - 2 (``dict.armed``, ``dict.s3_decision_take``), 24 (12 registers:
       ``dict.{s1,decided,s3_decision,s4,s5,s6}_entry[182]`` and ``[183]``)
   * - Cells added, of them flops
     - 72: 66 in the ECO session (12 flops), 6 slew buffers in the route
       session
   * - Spare gates rewired
     - 3, one of them (``spare_020``) resized and moved by one site
   * - Cells removed
     - 39 (31 gates of the old cones, 8 buffers on their nets)
   * - Cells swapped by the swap session
     - 50 (flavours only; two cells that the resizer sized were set back)
   * - Added, resized or moved, by ``make eco-count``
     - 121 (72 added, 49 resized, 0 moved) of at most 300
   * - Worst setup at the changed registers, placement estimate at SS
     - -160.1 ps before the repair of the new cells, +18.0 ps after it
   * - Run time, peak memory
     - ECO session 2.3 min, 4.1 GB; routing session 133.2 min, 46.7 GB;
       swap session 3.1 min, 5.5 GB

The ECO session's netlist was proved equal to revision B's synthesized
netlist by the sign-off's equivalence check (equiv, 6 of 6 items, with
``scan_en`` at 0), and the scan shift check passes on all 17 chains of
revision B's final netlist, whose chain list ``make scan-shift-b`` derives
from revision A's and the ECO session's joins.

Limits
~~~~~~

The reuse of existing nets rests on random simulation; a wrong match is
only found by the equivalence proof, which the sign-off run makes.

The routing session routes the whole design again (133.2 min, 46.7 GB at
eight threads), since incremental routing stopped on DRT-1231 in revision
A's attempts and in revision B's first slew stage on the routed database
(runs/revision_b_1); so the ECO does not route the changed nets alone,
and every net of revision B has new wires. Nothing else may run beside the router on a 48 GB
machine: once a sign-off run beside it got the router killed for memory.

The slew split judges nets on the global route's parasitics with a 20 ps
margin. The global route read over 100 ps more than the detailed route's
extraction on some nets, so it buffers more nets than the limit needs (6
in the second run).

The twelve new registers all joined scan chain 0, which is now 12
registers longer than before (1,246).

Revisions A1 and B1
-------------------

Revisions A1 and B1 are revisions A and B with the faults of their erratum
mended (Microarchitecture, Spill hold in revisions A1 and B1, and Other
mends in revisions A1 and B1). The sources are the released ones with the
patches of ``eco/v4_spill`` and ``eco/a1_b1`` applied by ``make eco-src``
to a copy in ``build/eco_src``. The mends add flops and a wide shifter in
the name store, so spare gates cannot make them, and each level is laid
out again from synthesis with revision A's stages, floorplan, outline and
pins (``make layout_a1`` and ``layout_b1``, in ``build/flow_a1`` and
``build/flow_b1``). Their functional constraints, ``constraints/func_a1.sdc``,
read revision A's and then time the reset ports through the synchronizers'
asynchronous clear, with ``rst_n`` and ``presetn`` arriving 200 ps after
their clock's edge (Integration, Clocks and resets). Each level's
``[frozen]`` table holds the parent's outline, ports, pin shapes and pin
order, so that it drops into the parent's place. The layouts of A1 and B1
do not yet keep them: global placement places the pins again against each
revision's own cells (407 of revision A's 589 pins stand elsewhere in
A1), and the floorplan moves ``rst_n`` to the west end of the
south edge on purpose, so that check will fail until the stages take
revision A's pins and the table names ``rst_n`` as an exception.

The spill fix alone was first planned as a metal-only ECO of spare gates
on each released database. Its scripts stay in the tree, outside the
build: ``eco/v4_spill/metal.mk`` (which runs as ``mk/eco_v4.mk`` at
commit 33535dc), ``flow/eco_v4.tcl``, ``flow/eco_v4_route.tcl``,
``flow/eco_v4_final.tcl``, ``flow/eco_v4_timing.tcl`` and
``scripts/def_splice.py``. Their trials on a rebuild's detailed route are
recorded in runs/eco_v4_trial_1 and runs/eco_v4_trial_2.
