Revision B, second ECO run
==========================

Revision B's route and swap sessions run again on the ECO session's
placed database of runs/revision_b_1 (``build/flow_b/eco_b_placed.odb``,
ECO session of 3570846 on the signed-off revision A design), with the
slew buffers now placed before the detailed route. Every session ran at
eight threads. The route session ran from 6a6efb2, the swap session from
0133023.

What changed, and why
---------------------

The first run left one pin, ``_126662_/A``, at 321.7 ps at SS against the
320 ps limit after its swaps: the far load of
``serializer.acc_data[105]``'s scan flop output, whose wire the new route
had made longer. A buffer for it on the routed database (the slew stage
of runs/revision_b_1) could not be routed incrementally: DRT-1231 on an
untouched flop's pin, as in every incremental attempt on this design.
That stage is removed (b85e374).

* The route session (``flow/eco_route.tcl`` with ``REVISION=B``) now
  reads the constraints after its global route, takes each data net with
  a load over 300 ps on the global route's parasitics at SS, and puts a
  buffer between its driver and its far loads (``flow/slew_repair.tcl``,
  as in revision A's repair). The buffers are legalized with every other
  cell locked and their nets get guides from an incremental global route;
  the detailed route then routes the whole design as before. The margin
  of 20 ps under the limit covers the detailed route's detours: the
  global route read 333.5 ps on ``_011073_``, whose detailed route had
  read 321.7 ps, and 314.4 ps on ``net12336`` (319.8 ps).
* Its first attempt stopped with SIGFPE in the placer's macro check
  (``dpl::Opendp::pointOffMacro``) at the first buffer. A probe session
  with no detailed placement showed the same stop, and a legalization
  with every cell locked, at the start of the session, cured it.
* The swap session (``flow/eco.tcl``) stopped on its own check: the
  resizer's swap sequence had sized ``_126099_`` from AO21x1 to AO21x2 and
  ``input12909`` from BUFx2 to BUFx3, which would need new wires. Such a
  cell now goes back to its own size in SLVT and is held, and the repair
  runs again (0133023).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - ECO session (``flow/eco_b.tcl``)
     - as in runs/revision_b_1
     -
     - not run again: 66 cells added (12 flops), 39 removed, 3 spares
       rewired, ``spare_020`` resized and moved by one site
   * - New route of the whole design, with the slew split
     - -30.1 (SS) on the global route; -20.5 (SS), TNS -67.9 on the
       flow's extraction of the detailed route
     - +9.7 (SS), -9.1 (FF), flow's extraction
     - every wire removed; on the global route, 12 data nets over 280 ps
       at SS (worst ``_011031_`` 433.0 ps); 6 over 300 ps split
       (``_011031_``, ``_067044_``, ``_011073_``, ``_011014_``,
       ``net12336``, ``_070559_``: five BUFx4 and one BUFx6f, 1 to 17
       loads each), 0 slew violations on the global route after them,
       setup WNS unchanged; detailed routing 0 markers after 6 iterations
       (40,200, 5,397, 4,194, 186, 4, 0), no antenna violation; 133.2 min,
       peak 46.7 GB (the session's own figure; 547 MB of the machine's
       memory left at the lowest); 4 slew violations on the flow's
       extraction
   * - Flavour swaps (``flow/eco.tcl``, data cells only)
     - +5.8 (SS), TNS 0
     - +14.2 (SS), +2.2 (FF)
     - 50 cells swapped: setup (two sizings set back to their own size in
       SLVT and held), 1 slew driver to SLVT, 27 slowed for hold; 0 slew
       violations; 54 nets lost their wires inside the session and none
       in the fresh copy; 3.1 min, 5.5 GB
   * - Fill, final files, GDS
     -
     -
     - 1.0 min in all

Sign-off run
------------

A whole ``signoff run signoff/vse_b.toml --record -j 8`` on the swap
session's design (after fill and GDS; flow of 0133023, with
``signoff/pending`` emptied) took 64 min, with the own checks, the views
and a CI run beside it: **SIGNOFF PASS**, 29 groups passed (antenna,
rebuilt, levels and faults not applicable; record written, not compared).
Its figures are in runs/signoff.csv (``vse_b`` rows).

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - setup +6.86 ps at SS (``serializer.group_word[0].bank[0]`` to
       ``serializer.acc_data[197]``), +113.9 ps at TT, +162.3 ps at FF;
       hold +14.2 ps at SS, +8.4 ps at TT, +2.19 ps at FF
       (``dict.s3_decision_entry[157]`` to ``dict.wb_word[3][47]``);
       removal +45.9 ps at SS in shift; the same in both modes
   * - electrical
     - 13 of 13: no pin over the slew limit at any corner, worst 314.9 ps
       at SS (``_121213_/A1``) and 304.2 ps at FF; capacitance at most
       19.13 fF against 23.04
   * - frozen
     - 7 of 7: 72 cells added, 39 removed, 49 resized, 1 moved
       (``spare_020``); clock tree, placement, ports, pins, pin order and
       outline as revision A's but for the listed cells; 72,087 nets
       rerouted
   * - equiv, rtl, gatesim, bench
     - equiv 6 of 6 against revision B's synthesized netlist; rtl 7 of 7;
       gate-level 24 of 24; bench 16 of 16
   * - drc, lvs, routing
     - DRC 0 judged markers on 135 of 672 windows, LVS 7 of 7; routing 6
       of 6: 0 opens of 112,827 signal nets, 0 shorts, 0 router
       violations, 1,048,927 um of wire, 1,320,119 vias
   * - ir, power
     - 1.98% (12.5 mV) on VDD, 1.89% on VSS; 193.98 mW on the workload
       run at SS

The probe decision registers (``probe_decision_instances``) have 105.1
ps of setup slack at SS in this run's timing tables
(``dict.decided_entry[172]`` to ``dict.s3_decision_result[20]``), against
124.8 ps in revision A (runs/closure_4); ``dict.armed``, which revision B
changes, has 28.4 ps (from ``apb_regs.dict_names[7]``), and
``dict.s3_decision_take`` 196.9 ps.

Release runs
------------

On 173dabb, which records this run, ``signoff run signoff/vse_b.toml
--release -j 6`` passed: SIGNOFF PASS, 30 groups, record 23 of 23 against
the figures above, in 67 min. Revision A's ``signoff run signoff/vse.toml
--release -j 6`` ran beside it, started ten minutes later, and passed: 29
groups, record 23 of 23, in 42 min. The machine's used memory peaked at 42.7 GB
with both runs going.

Own checks on revision B's final design
----------------------------------------

* ``make eco-count``: 72 added (66 of the ECO session, 6 slew buffers),
  39 removed, 49 resized, 0 moved; 121 of at most 300, PASS. The resized
  cells are the swap session's, and ``spare_020``.
* ``make layout-checks ODB=build/flow_b/final.odb``: SLVT 1.22% (1,375 of
  113,020), utilization 53.6%, outline PASS; clock skew of clk 57.4 ps at
  SS (insertion 398.8 to 456.3 ps) and 45.8 ps at FF, port registers
  -26.1 to +20.8 ps at SS and -23.9 to +11.2 ps at FF; pclk 1.8 ps; PASS
* ``make scan-shift-b``: all 17 chains shift (chain 0 with 1,246
  registers), scan outputs 0 with scan_en low; PASS in 146 s
* ``make four-state-b``: PASS
* ``make test-scan-chains-b``: the chain list refuses a log whose new
  register does not follow its neighbour; PASS

Revision B's views (LEF, SPEF, SDC, netlist, Liberty at SS, TT and FF,
one session a corner) were written from this design into
``build/flow_b/views/`` by ``make views_b`` in 8 min, beside the sign-off
run. ``make pictures_b`` drew the ECO picture (doc/images/eco_b.png, made
by that target): the 72 added cells, 49 resized and 39 removed, around
the dictionary banks on the west edge. The six slew buffers stand on
either side of the serializer's stage memories (x 126.1 to 126.3 um and
164.8 um): their aimed points, midway between driver and loads, lay over
the memories, and the legalizer moved them off by up to 19 um.

Left as they are
----------------

* The slew margin of 20 ps on the global route is a judgement from two
  nets of the first run; the global route read 100 ps and more over the
  detailed route's extraction on some nets (``_011031_`` 433.0 ps on the
  global route, 154.0 ps on placement estimates), so it buffers more
  than it needs. Six buffers stood against a limit of 40 in the script.
* The router's peak of 46.7 GB left about half a gigabyte of the
  machine's memory free; the swapfile took no page.
* The twelve new registers all joined scan chain 0.
* Hold at FF and setup at SS are thin (figures above), but met.
