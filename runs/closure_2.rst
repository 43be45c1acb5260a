Second closure pass of revision A
=================================

This pass took revision A from synthesis through the flow of commit
55f5d43 (detailed routing). The ECO stage's repair ran, but its routing
session did not finish, so the whole sign-off run below is of the routed
database without the ECO, filled and streamed by the flow of 692f5e5. Every stage ran at eight threads, detailed routing at
eight, alone on the machine from detailed routing on. The machine had
16 GB of swap added for this run, because the router's resident memory
reached the machine's 47 GB in the first pass.

What changed since the first pass
---------------------------------

Each change answers a line of the first pass's reports (runs/closure_1).

* Synthesis runs without FSM extraction. Yosys recoded eleven state
  registers (``parser.mode``, ``dict_sort.phase``, ``var_out.mode`` and
  others), which the RTL match reported as registers without a partner.
  The change did not cure the RTL match (see below).
* The floorplan applies the outline frozen at RTL freeze, core 205.20 x
  308.88 um, and stops if a netlist would need more at 52%. The netlist of
  this pass needs 203.04 x 306.72 um, and the core is 50.7% full.
* Every switching port gets a BUFx2 at placement, and repair keeps off the
  port nets, so that hold buffers go behind the port buffer. In the first
  pass 38 input ports met logic with no buffer between, because hold repair
  had split their loads between an HB cell and the logic. The scan
  restitch starts each chain behind its ``scan_in`` buffer.
* The place stage no longer runs an IR analysis (37 minutes) after writing
  its database.
* The ECO stage runs in three sessions (extraction, repair, routing). The
  routing session holds no timing views or parasitics, and where the router
  stops with DRT-1231 it removes the wires of the nets whose pins it names
  and routes again, as the sign-off tool's closing notes advise. The
  padding and the neighbours' reroute of the first pass, which did not
  clear DRT-1231, are gone.
* ``hold_mend`` puts an HB delay cell on the pin of a leftover hold miss's
  path that has the most setup slack, where repair gives up (RSZ-0064).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers (scan, functional, port, memory)
     - Notes
   * - Synthesis
     -
     -
     -
     - 102,415 LVT cells and 110 RVT clock gates, 19,861 flops, 1.0 min
   * - Floorplan
     -
     -
     -
     - core 205.20 x 308.88 um (frozen) at 50.7%; the netlist needs
       203.04 x 306.72 um at 52%
   * - Global placement
     -
     -
     -
     - 19.5 min, 1.2 GB
   * - Placement
     - +5.0
     - +23.1
     -
     - 566 ports buffered; probe decision 152.8 ps; 20.8 min (10 of them a
       congestion estimate), 2.7 GB
   * - Clock tree
     -
     -
     -
     - 19 tree buffers moved to their loads, 1,363 balance changes;
       6.6 min, 1.5 GB
   * - Restitch
     -
     -
     -
     - steps into a later clock 2,591 before, 308 after
   * - Post-tree repair
     - -7.3 (SS), TNS -43.1
     - +10.1 (SS), +1.5 (FF)
     - 4,423 (2,222, 2,141, 0, 60), all HB4xp67
     - probe decision 33.3 ps, behind one HB4 on ``dict.s3_decision_take``;
       4.3 min, 2.2 GB
   * - Global routing and repair
     - -1.7 (SS), TNS -3.3
     - +15.5 (SS), -17.9 (FF)
     - 4,747 (2,324, 2,364, 0, 59), 134 driving another
     - 22.95% usage, no overflow, 1,236,708 um; registers 509.9 to 592.9 ps
       (mean 538.2 ps); probe decision 112.2 ps; 17.9 min, 4.0 GB
   * - Detailed routing, 8 threads
     - -40.9 (SS), TNS -554.1
     - +4.8 (SS), -16.8 (FF)
     -
     - 0 markers after 6 iterations, no antenna violation, 1,306,859 vias;
       110.2 min, peak 43.7 GB; timing on the flow's extraction, with 48
       slew violations and no capacitance violation
   * - ECO repair
     - +3.3 on repair's own estimate
     - +3.2 on repair's own estimate
     - 4,764 (2,312, 2,086, 307, 59)
     - 10 slew buffers, 20 cells resized (19 of them to SLVT), 17 hold
       buffers; 47 cells new, resized or moved, 111 nets to route again;
       2.7 min, 3.8 GB

The port class reads 0 up to global routing because the census then
counted only buffers on a port's own net. From the ECO stage on, it counts
those behind a port buffer as well.

The router's own words, detailed routing::

    [INFO DRT-0199]   Number of violations = 39968.
    [INFO DRT-0199]   Number of violations = 5731.
    [INFO DRT-0199]   Number of violations = 4042.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

and in the ECO routing session::

    [ERROR DRT-1231] Pin serializer.pk_data\[157\]$_DFFE_PP_/SE does not have access point
    eco: DRT-1231 in attempt 1, 1 nets freed and routed again
    [ERROR DRT-1231] Pin dict.s3_decision_entry\[68\]$_DFF_P_/SE does not have access point
    eco: DRT-1231 in attempt 2, 1 nets freed and routed again
    [INFO DRT-0199]   Number of violations = 4133.

What it shows
-------------

Setup lost 39.2 ps between global route (-1.7 ps) and the flow's
extraction of the routed design (-40.9 ps), against 22.9 ps in the first
pass, and global route repair did not reach its 20 ps margin. The ECO's
repair closed it on its own estimate with 20 resized cells, most of them
swapped to SLVT, which suggests that the routed misses are many short
ones rather than a long path.

Hold at FF after global route is one endpoint, ``tok_in.write_pointer``
(-15 ps), fed from ``tok_tvalid`` through its port buffer. Repair gave up
on it (RSZ-0064) because its setup slack at SS is about 2.5 times too
small for the delay it needs at FF. Its register's clock comes late: the
token input's registers reach the mean +27 ps at SS and +22 ps at FF,
while the port budgets count from a register at the mean with 5% OCV on
both clock paths. The ECO's hold repair mended it on extracted parasitics, by its own estimate. The
cause, the late token-input leaves, stays in the tree.

The probe decision lost 119 ps of setup at the post-tree repair, where
hold repair put an HB4 (77.7 ps) on the data input of
``dict.s3_decision_take`` and the launch register's clock came 53 ps
after the capture's. Setup repair at global route won most of it back
(112.2 ps). It is not yet measured after routing.

The ECO's router stops with DRT-1231 at the end of its first iteration
(17 to 20 minutes each time), each time on the scan enable pin of a
different untouched flop. Freeing that one net and routing again moves
the miss to another flop, so the retry costs a full first iteration per
pin. The third attempt passed its first iteration and stopped in its second
on a scan input pin (``value_delay.stage[3].held_event[91]`` SI). The
stage was stopped there, after 1 h 50 min of routing attempts, so that a
sign-off run could judge the routed design. The scan enable pins of
SDFHx1 have few access points, and the ECO session computes pin access
again with every routed wire in place, which the first router session did
not have. This is the most likely cause, not yet shown.

The detailed router's resident memory reached 43.7 GB at eight threads,
against 44.3 GB at ten in the first pass, so the thread count is not what
holds it. The ECO's router, which reroutes the whole design in its first
iteration, peaked at 45.3 GB. The machine's 16 GB of swap was never used.

The RTL match of this pass's netlist fails as in the first pass, since its
cause (registers merged into memory read ports, runs/rtl_match_1) was
found after this pass had started. The FSM change alone did not cure it.

Sign-off run
------------

One whole ``signoff run signoff/vse.toml --record`` ran on the routed
database without the ECO, in 45 min at eight cores. Verdict: SIGNOFF OPEN,
since every group that failed has a pending row. 25 groups pass, among them
bench (16 of 16), coverage, mutants, gatesim, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
clocks, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - open: setup -40.9 ps at SS on 52 endpoints (TNS -556 ps), worst
       ``serializer.o_at_pk`` to ``serializer.wq_data[0][41]``; hold
       -2.6 ps at FF on one endpoint, ``tok_tvalid`` to
       ``tok_in.write_pointer``, in both modes; hold met at SS and TT
   * - electrical
     - open: 48 slew pins at SS (at most 347 ps against 320), 34 at TT, 58
       at FF; 17 ports without a buffer, all ``scan_out`` outputs, which
       buffer_ports left out under case analysis (26ccb79 buffers them); the
       38 input ports of the first pass now pass
   * - rtl
     - fail: 9,258 of 19,922 registers not proved, as in the first pass;
       this netlist was synthesized before ``-nordff`` (runs/rtl_match_1)
   * - clocks
     - pass: clock pin slew at TT 51.3 ps against 60, port registers 29.6 ps
       at SS against 50
   * - figures
     - power 194.2 mW at TT; static drop 1.97% against 3%; DRC 0 judged
       markers on 135 of 672 windows; die 65,622 um2; 112,649 placed cells;
       utilization 53.9%; 1,014,733 um of wire and 1,306,859 vias

Worst paths in the sign-off run, setup at SS in the functional mode (ns)::

    serializer.wq_data[0][41]$_DFFE_PP_ from serializer.o_at_pk$_DFF_P_  -0.0409
    serializer.wq_data[2][41]$_DFFE_PP_ from serializer.o_at_pk$_DFF_P_  -0.0406
    serializer.wq_data[3][41]$_DFFE_PP_ from serializer.o_at_pk$_DFF_P_  -0.0406
    serializer.wq_data[1][41]$_DFFE_PP_ from serializer.o_at_pk$_DFF_P_  -0.0394

and hold at FF::

    tok_in.write_pointer$_SDFFE_PN0P_ from tok_tvalid                    -0.0026
    serializer.stack_bank[3].bank.macro from dict_sort.sort_stack_ce[3]   0.0019
    col_out.bank3.macro from col_out.entry_first[125]                     0.0028

Own checks on this design: scan shift of all 17 chains on the routed
netlist passes, the four-state run passes, SLVT share 0.56% of cells (635
of 112,649), utilization 53.5% and outline (die 209.52 x 313.20 um) pass.
The clock skew check passes at FF (43.1 ps, port registers -16.1 to +13.0
ps) and fails at SS on the spread (64.0 ps against 60), while its port
registers now pass (-22.2 to +29.6 ps against 30). The latest register at
SS is ``value_delay.stage[0].held_event[5]``.

Next
----

* Route the ECO without DRT-1231: the router stops on a different scan
  pin (SE or SI of SDFHx1) at each attempt, so freeing nets one at a time
  does not converge. Candidates are freeing every scan enable net's wires
  at once, or repairing with more margin before detailed routing so that
  no ECO is needed.
* Build the next pass from the ``-nordff`` netlist, which passes the RTL
  match at the floorplan, with the ``scan_out`` port buffers of 26ccb79.
* Reach detailed routing with the 39 ps that routing cost in this pass:
  setup repair at global route stopped at -1.7 ps against its 20 ps margin.
* Pull the token input's and the value delay's registers earlier in the
  tree, the late end at SS and the cause of the one hold miss.
