RTL match at the floorplan
==========================

The sign-off command's rtl check failed on the synthesized netlist already,
on a floorplan database of main at ea9128a, so neither repair cells nor the
ECO stage could be the cause. This run found the cause in synthesis and
checked the fix on a new floorplan database (commit abfc36b,
``make floorplan``, then ``signoff run --only rtl`` on a copy of
``signoff/vse.toml`` whose ``odb`` is ``build/flow/floorplan.odb``).

Cause
-----

Yosys's ``memory_dff`` pass, which ``synth`` runs inside ``memory -nomap``,
merged the address register of 28 register-array read ports into the port
(``merged address FF to cell`` for ``serializer.fq_kind``,
``value_delay.result_batch``, ``dict_sort.slot_length`` and others).
``memory_map`` then built each such port again with an address register of
its own, whose output net has no public name::

    cell $_SDFF_PN0_ $auto$ff.cc:337:slice$37073
      connect \R \col_out.rst_n_sync
      connect \D $auto$rtlil.cc:3386:Mux$25211[1]
      connect \Q $\serializer.fq_kind$rdreg[0]$q[1]

Its D input is ``fq_pop ? fq_head + 1 : fq_head``, so it is an exact copy of
``serializer.fq_head``, and the memory read behind ``frame_kind`` uses the
copy. Identical copies were merged, leaving 21 flops that ``rename -wire``
could not name (``_179857_`` to ``_179877_`` in the netlist). The netlist
was correct, and the bench and the equivalence to the final netlist passed
on it.

The RTL match pairs registers by name first. The copies had no name to
pair, and the 8,148 registers whose next state reads one of them within a
clock did not match their RTL partners. Those that a reset sets, such as
``var_out.mode`` and ``var_out.fifo_count`` (which read ``frame_kind``
through ``take_frame`` and ``push``), were then tried as recoded state
registers, did not fit, and were reported on both sides as having no
partner. Those are the 90 names that stood on both lists, and every one of
them reads a copy.

Fix
---

``synth -nordff`` leaves every register outside the memory read ports, so
each read mux reads the RTL's own address register. The netlist lost the 21
copies and 702 cells, and every flop is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ea9128a)
     - After (abfc36b)
   * - Flops, unnamed flops
     - 19,861, 21
     - 19,840, 0
   * - Cells after synthesis
     - 102,547
     - 101,845
   * - rtl check
     - FAIL, 4 of 6 items, 578 s
     - PASS, 7 of 7 items, 435 s
   * - Registers not proved
     - 9,648 of 19,909 differ
     - 0 of 20,155 differ, 16 undecided
   * - Memory inputs not proved
     - 887 of 1,902
     - 0 of 1,902
   * - Registers without a partner (RTL, netlist)
     - 128, 114
     - 8, 0

The check's notes after the fix::

    PASS  rtl          7 of 7 items passed, 435 s
            note: not a full proof: 16 of 62134 compare points rest on 20000 random cycles (dict.s1_entry[174], col_out.kept_ids[10], col_out.kept_ids[11] and 13 more)

Placement
---------

The new netlist was placed with the flow of ea9128a and the bracket fix in
flow/place.tcl line 32 that 55f5d43 committed (``make place``, four
threads, 18.5 min, 2.7 GB). The second closure pass's placement of the old
netlist (runs/closure_2) is the reference.

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Old netlist
     - New netlist
   * - Setup WNS, TNS (ps)
     - +5.0, 0
     - +6.1, 0
   * - Hold WNS (ps)
     - +23.1
     - +23.1
   * - Probe decision slack (ps)
     - 152.8
     - 125.4
   * - Worst slack in serializer, dict (ps)
     - 5.0, 69.5
     - 6.1, 38.9

Not checked
-----------

The 16 undecided points rest on the check's 64 random runs. Fourteen of them
are ``col_out.kept_ids`` bits, whose RTL reads ``kept_ids`` beyond its 42
bits at rtl/vse_col_out.v line 270 (Yosys sets those bits to X), and the
others are ``dict.s1_entry[174]`` and ``serializer.hold_b_pend[15]``. The
eight RTL registers ``dict.store.tail_line[120]`` to ``[127]`` hold a byte
that is never read (byte 15 is never below ``write_offset``), so synthesis
removed them. No routed database has been built from
this netlist yet. It is not known why the same check passed on the first
pass's database, whose synthesis merged the same read ports.
