Fourth closure pass of revision A
=================================

This pass reran revision A's ECO stage on the third pass's detailed route
(runs/closure_3, flow d42a9fe to ``drt.odb``), to close the two items that
the third pass's sign-off run left open: clock pin slew at TT (64.8 ps on 9
register clock pins, limit 60 ps) and 9 data pins over the 320 ps slew
limit at SS. Synthesis, floorplan, placement, clock tree and the first
route are the third pass's. The repair ran from commit 3492b8c and the new
route from 595cb5c. The swap session of 595cb5c gave a design that passed
a whole sign-off run, but the own clock skew check read 60.2 ps against
its 60 ps limit; the swap session of eb9bf32, whose skew swaps reach the
early side, made the final design of this pass, and its whole sign-off
run is the one recorded. Every session ran at eight threads.

What changed since the third pass
---------------------------------

Both open items came from the resistance of long wires, which the repair
did not see.

* The data pins. ``repair_design`` judges slew on the extraction that it
  reads, but judges its own fixes by wire-load models (EST-0027 in its
  log), so a net whose slew comes from a long wire, not from its load,
  looks repaired to it. The worst net of the third pass's sign-off run,
  ``net10267`` (a BUFx6f driving 54 AO21 and OAI21 inputs along 55 um),
  read 268.7 ps on the first route's extraction and 342.1 ps on the new
  route's. ``flow/slew_repair.tcl`` now acts on the extraction between the
  slew repair and the setup repair: each data net with a load over 230 ps
  gets a buffer midway between its driver and its far loads (those over
  180 ps), one on each side of the driver where they lie on both, or at
  their centre where they lie next to the driver.
* The clock pins. The leaf net behind the ``dict.s1`` clock gate drove
  three tree cells next to its BUFx12 and nine registers 28 um away, with
  50.6 ps at those registers on the first route's extraction and 68.2 ps
  on the new route's, at the same 13.6 to 14.2 fF. The repair now gives
  a copy of a leaf buffer, on the same input net, to the registers that
  lie more than 20 um from it, where their clock pins exceed 45 ps, and
  a BUFx8 to a balance buffer (BUFx4) whose registers exceed 45 ps.
* The repair's setup margin went from 5 to 10 ps, and the swap session's
  from 3 to 6 ps, since sign-off read setup at SS 3.2 ps below that
  session's own figure in the third pass.
* The swap session undoes a clock cell swap that takes the register clock
  pins that the cell drives over 52 ps and over what they were.
* The skew swaps reach the early side (eb9bf32). The swap session had
  read no RVT view, so a swap to RVT kept its old timing there: the third
  pass's four RVT clock swaps were judged on LVT delays, and a later step
  took them back. With the RVT views read (every session reads them from
  b4c39d8) and the clock slew guard above, an LVT clock cell may go to RVT
  ahead of the earliest register, and the walk goes six cells up from the
  register, past a clock gate, in up to 40 rounds. The earliest registers
  were the ``name_hash.a`` branch, behind the copy of
  ``clknet_leaf_27_clk``'s buffer that the repair had placed next to its
  clock gate, which made that whole gated branch early.

On the third pass's route, the repair changed 12 balance buffers to
BUFx8, copied two leaf buffers (the ``dict.s1`` leaf and ``clknet_leaf_27_clk``),
and split 325 data nets beside the 276 nets that ``repair_design`` changed;
772 cells were new or resized, and the repair read +11.0 ps of setup at
SS and +5.0 ps of hold at FF on the first route's extraction (4.1 min,
4.5 GB).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers (scan, functional, port, memory)
     - Notes
   * - First route (third pass)
     - -12.4 (SS), TNS -21.3
     - -2.3 (SS), -5.7 (FF)
     -
     - as in runs/closure_3; 3,321 slew violations on the flow's
       extraction
   * - ECO repair with sizing, buffers and the slew repair
     - +11.0 (SS), TNS 0
     - +13.1 (SS), +5.0 (FF)
     - 5,442 (2,594, 2,401, 388, 59), 326 driving another
     - 12 balance buffers to BUFx8, 2 leaf buffers copied, 325 data nets
       split, 276 nets changed by ``repair_design``; 772 cells new or
       resized; 4.1 min, 4.5 GB
   * - New route of the whole design
     - -12.5 (SS), TNS -120.4
     - +5.9 (SS), +0.8 (FF)
     -
     - every wire removed, pin access 6.8 min, global route without
       overflow, detailed routing 114.8 min: 0 markers after 8 iterations
       (39,847, 5,734, 4,164, 173, 3, 2, 2, 0), no antenna violation,
       1,043,449 um, 1,319,862 vias; 130.2 min in all, router peak 46.4
       GB; 1 slew violation on the flow's extraction
   * - Flavour swaps (595cb5c)
     - +7.8 (SS), TNS 0
     - +12.1 (SS), +2.8 (FF)
     -
     - 75 cells swapped: 20 clock cells for the spread (77.9 to 63.1 ps
       on the session's measure, stopped at 20 rounds, all to SLVT on the
       late side), 1 slew driver; 0 slew violations; 3.7 min, 4.7 GB.
       Whole sign-off run PASS, own clock skew 60.2 ps at SS (FAIL)
   * - Flavour swaps (eb9bf32), the final design
     - +7.8 (SS), TNS 0
     - +12.1 (SS), +2.8 (FF)
     -
     - 99 cells swapped: 44 clock cells for the spread (77.9 to 57.8 ps
       in 23 rounds; 22 leaf buffers of the ``name_hash.a`` branch to RVT
       on the early side), 1 slew driver; 0 slew violations; 211 nets lost
       their wires inside the session and none in the fresh copy; 4.1
       min, 4.9 GB

The repair's 276 ``repair_design`` nets and the 325 split nets are judged
on a mix of parasitics in the repair session: a changed net loses its
extraction and is timed by wire load, so the session's own count after
repair (36 slew violations) is not a measure of the routed result. The
new route's extraction read 1 slew violation, and the swap session left
none.

Sign-off runs
-------------

Two whole ``signoff run signoff/vse.toml --record`` runs were made, each
on the final design of its swap session, each in about 48 minutes at
eight jobs, with no pending row.

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Own checks
   * - Swaps of 595cb5c (75 cells)
     - SIGNOFF PASS, 28 groups; setup +7.78 ps at SS, hold +2.79 ps at FF,
       clock pin slew 35.2 ps at TT, worst data slew 312.2 ps at SS
     - all pass but clock skew at SS: 60.2 ps against 60 (the
       ``name_hash.a`` branch early at 393.8 ps). Not recorded; the
       design was replaced
   * - Swaps of eb9bf32 (99 cells), the final design
     - SIGNOFF PASS, 28 groups passed; frozen, antenna, rebuilt, levels,
       faults and record not applicable. Recorded in runs/signoff.csv
     - all pass (below)

The recorded run, group by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - 45 of 45: setup +7.78 ps at SS (``serializer.event_read`` to a
       serializer stack memory's address), +108.7 ps at TT, +157.4 ps at
       FF; hold +12.1 ps at SS, +6.4 ps at TT, +2.79 ps at FF
       (``dict.s3_decision_spec_pointer[9]`` to the scan input of
       ``dict.decided_entry[166]``); removal in shift +45.6 ps at SS; the
       same in both modes
   * - clocks
     - clock pin slew at TT 35.2 ps (limit 60), 0 of 19,844 pins over;
       port registers within 26.7 ps of the mean at SS (limit 50)
   * - electrical
     - no pin over the slew or capacitance limit at any corner or mode;
       worst slew 312.2 ps at SS (``_121213_/A1``), 304.3 ps at FF
   * - rtl, equiv, lvs, drc, routing
     - pass: rtl 7 of 7 (16 of 62,134 compare points rest on random
       runs), LVS 7 of 7, DRC 0 judged markers on 135 of 672 windows,
       0 opens, shorts and rule violations
   * - ir, power
     - static drop 1.98% on VDD (12.5 mV), 1.89% on VSS; 193.9 mW on the
       workload run
   * - bench, gatesim, mutants, coverage
     - 16 of 16, 24 of 24, 93.3% and 90%, 97.8% of lines and 97.2% of
       branches

The probe decision registers (those that the flow names, from
``probe_decision_instances``) have 124.8 ps of setup slack at SS in the
recorded run's timing tables (``dict.decided_entry[147]`` to
``dict.s3_decision_result[20]``), above the 80 ps that revision B needs.

Own checks on the final design (make scan-shift four-state
layout-checks): scan shift of all 17 chains passes; the four-state run
passes; SLVT 1.20% of cells (1,357 of 112,987); utilization 53.6%;
outline passes; at SS the registers of ``clk`` spread 56.4 ps (insertion
397.6 to 454.0 ps, mean 426.0) and the port registers lie within -26.7 to
+19.7 ps of the mean; at FF 43.8 ps and -24.0 to +11.4 ps.

The hand-off views of revision A (LEF, SPEF, SDC, netlist and the Liberty
views at SS, TT and FF, one session a corner) were written from this
design in 7.5 min.

Worst paths in the recorded run (func mode, endpoint and startpoint, from
the timing tables of the sign-off run), setup at SS::

    +7.8  serializer.stack_bank[0].bank.macro/addr_in[5]  <-  serializer.event_read$_SDFFE_PN0P_/QN
    +8.4  serializer.stack_bank[3].bank.macro/addr_in[1]  <-  serializer.event_read$_SDFFE_PN0P_/QN
    +8.8  serializer.rmq_data[0][5]$_DFFE_PP_/D           <-  serializer.event_read$_SDFFE_PN0P_/QN
    +9.5  serializer.rmq_data[0][3]$_DFFE_PP_/D           <-  serializer.event_read$_SDFFE_PN0P_/QN
    +11.2 serializer.stack_bank[0].bank.macro/addr_in[1]  <-  serializer.event_read$_SDFFE_PN0P_/QN

and hold at FF::

    +2.8  dict.decided_entry[166]$_DFF_P_/SI   <-  dict.s3_decision_spec_pointer[9]$_DFF_P_/QN
    +2.9  dict.s1_entry[185]$_DFF_P_/D         <-  dict.alloc_seq[1]$_SDFFE_PN0P_/QN
    +3.3  hev_crc32c[11]$_DFF_P_/SI            <-  dict.decided_entry[7]$_DFF_P_/QN
    +3.3  col_out.bank1.macro/wd_in[52]        <-  col_out.entry_second[116]$_SDFFCE_PN0P_/QN
    +3.9  dict.s4_entry[11]$_DFF_P_/SI         <-  dict.store.read_offset[1]$_DFF_P_/QN

The five worst setup paths all start at one register,
``serializer.event_read``, which drives the address of the serializer's
stack memories; their timing views are typical only, so these figures are
estimates.

What it shows
-------------

Both open items of the third pass had one cause: wire resistance that the
repair could not see, and that a new route of the same placement moves by
tens of picoseconds (268.7 to 342.1 ps on one data net, 50.6 to 68.2 ps
on one clock leaf). Acting on the extraction with a margin of 90 ps for
data and 15 ps for clock pins closed both: the worst data pin came to
312.2 ps and the worst clock pin to 35.2 ps.

The setup margins held: the swap session read +7.8 ps and sign-off
+7.78 ps at SS. Hold at FF stayed thin (+2.79 ps), on a scan input.

The skew swaps had only ever worked on the late side. The swap session
read no RVT view, so a swap to RVT was judged on the old cell's delays;
slowing the early side needs RVT, since the early clock cells are LVT.
Reading the RVT views, 22 leaf buffers of the ``name_hash.a`` branch went
to RVT and the own skew check passed.

Left as they are
----------------

* The clock copy rule also copied ``clknet_leaf_27_clk``'s buffer, whose
  far sink was the ``name_hash.a`` clock gate, not registers (45.2 ps,
  under the limit). That made the whole gated branch early, which the
  skew swaps then had to slow. The rule should count registers only, and
  leave clock gates to the tree; changing it means another new route.
* Global route repair still splits nets over 64 loads behind BUFx2
  buffers (grt.tcl), which the ECO's ``repair_design`` then mends. A
  rebuild from synthesis should size those buffers or drop the split.
* The Makefile tracks scripts by time, so the read_views change of b4c39d8
  (every session reads the RVT views) marks every stage out of date. This
  pass's stages were run by their own commands; no stage was rebuilt
  after b4c39d8 and e7eb613 (which drops a second read of the clock
  gates' library); both read the same views that the swap session of
  eb9bf32 read.
* Hold at FF is +2.79 ps and setup at SS +7.78 ps: thin, but met.
* The router's peak stays at 46.4 GB at eight threads, over the 40 GB
  that the closure plan aimed at; nothing else ran beside it.
* The ECO stage still routes the whole design again (130 min) rather than
  only the changed nets, since incremental routes stopped on DRT-1231 in
  the earlier passes (runs/closure_3).

Next
----

* Revision B: its ECO session ran on this pass's final design (66 cells
  added, 39 removed, 1 resized, 3 spares rewired, 180 nets to route;
  setup -1.4 ps on placement estimates, +18.0 ps at the changed
  registers); its new route (about 130 min, 46 GB), swap session, sign-off
  run and views follow.
