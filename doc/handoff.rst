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
     - not signed off: SIGNOFF FAIL in the whole run of the first closure
       pass (runs/closure_1), on the routed database before the ECO stage
     - ``build/flow/final.odb``
   * - ``vse_b``
     - not run: the revision B ECO starts from a signed-off revision A
       database, which does not exist yet
     - ``build/flow_b/final.odb``, once the ECO stage exists

Every open item stands in ``signoff/pending`` with its figure and cause.

How to rebuild
--------------

You rebuild everything from a clean checkout. Each stage writes its
database under ``build/flow/`` and is redone only when its inputs change.

.. list-table::
   :header-rows: 1

   * - Command
     - What it makes
   * - ``make signoff``
     - revision A from RTL to GDS and views, then the whole sign-off run of
       ``vse`` and the own checks
   * - ``make layout``
     - revision A's GDS and hand-off views, without the sign-off run
   * - ``REVISION=B yosys -c flow/synth.tcl``
     - revision B's synthesized netlist in ``build/flow_b/synth.v``; the ECO
       stage that takes it into the routed revision A database is not yet
       part of the flow

Hand-off views
--------------

``make layout`` writes revision A's views into ``build/flow/views/``. Each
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
