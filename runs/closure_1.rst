First closure pass of revision A
================================

This pass took the revision A RTL with the parser change of design review
F6 (commit f7ba495) from synthesis through the flow of commit 38dd500. The
flow of main at 69f50f6 is the same but for comments and the revision B
synthesis option, whose revision A netlist is byte-identical. The run used
four threads for every stage but detailed routing, which used ten, and ran
alone on the machine from detailed routing on.

What changed since the second pass
----------------------------------

Each change answers a line of the second pass's reports (runs/second_pass_1).

* Tree buffers that stand more than 40 um from the centre of their loads
  move there before legalization. In the second pass a level-7 buffer of
  the register tree stood at (107, 188) um, 100 to 118 um east of its 14
  leaf buffers in the west input band, across the dictionary's memories.
  Its net held the token input and probe decision registers 60 ps after
  the mean, which made the hold misses at ``tok_in.entry_valid``, the
  clock skew check's late port registers, and the short path into
  ``dict.s3_decision_take`` that hold repair padded at the cost of 50 ps
  of the probe decision's setup slack.
* Hold repair may use the kit's HB delay cells, and every stage counts
  hold buffers by class (scan input, functional, port, memory pin).
* Repair may use SLVT cells, which the Specification allows up to 35% of
  cells. Synthesis still maps to LVT alone.
* Slew and load repair before routing keep a 15% margin, and setup repair
  at global route keeps 20 ps, the loss measured between global route and
  extraction in the second pass.
* No clock balance on global route parasitics, which put the late end of
  the tree in the wrong place in the second pass.
* Detailed routing and the ECO session run with four malloc arenas. Each
  stage prints its peak memory and time.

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
     - 102,300 LVT cells and 110 RVT clock gates, 1.5 min
   * - Floorplan
     -
     -
     -
     - core 203.04 x 306.72 um at 51.6%, die 207.36 x 311.04 um
   * - Placement
     - +5.6
     - +1.5
     -
     - probe decision 140.5 ps; 20 min of global placement
   * - Clock tree
     -
     -
     -
     - 19 tree buffers moved to their loads; 824 balance changes; registers
       482.5 to 550.1 ps, mean 498.7 ps, on placement parasitics; 5.5 min,
       1.4 GB
   * - Post-tree repair
     - +0.3 (SS)
     - +13.9 (SS), -9.5 (FF)
     - 4,696 (2,119, 2,211, 339, 27), all HB4xp67
     - probe decision 95.3 ps; 6.1 min, 2.2 GB
   * - Global routing and repair
     - +19.4 (SS), TNS 0
     - +13.6 (SS), +6.9 (FF)
     - 5,244 (2,234, 2,629, 355, 26), 201 driving another
     - 23.8% usage, no overflow; registers 474.8 to 554.3 ps on global
       route parasitics; probe decision 111.0 ps; 27.2 min, 4.0 GB
   * - Detailed routing, 10 threads
     - -3.5 (SS), TNS -3.5
     - -3.9 (SS), -14.9 (FF)
     -
     - 0 markers after 6 iterations, no antenna violation; 103.6 min, peak
       44.3 GB; timing on the flow's extraction, with 29 slew violations
       and no capacitance violation
   * - ECO stage
     -
     -
     -
     - 53 cells new, resized or moved and 111 nets to route again; the
       router's first iteration rerouted the whole design (46.4 GB) and
       stopped after 19 min with DRT-1231 on the scan enable pins of two
       untouched flops (``var_out.fifo_data[0][40]``, ``col_tdata[48]``)
       beside new cells; the stage wrote no database

The router's own words, detailed routing::

    [INFO DRT-0199]   Number of violations = 41141.
    [INFO DRT-0199]   Number of violations = 5767.
    [INFO DRT-0199]   Number of violations = 4522.
    [INFO DRT-0199]   Number of violations = 182.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

and in the ECO stage::

    [ERROR DRT-1231] Pin var_out.fifo_data\[0\]\[40\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin col_tdata\[48\]$_SDFFCE_PP0P_/SE does not have access point

Worst paths after detailed routing
----------------------------------

Timing of the routed database on the flow's extraction, before any ECO.
Setup at SS::

    dict.s6_gate.gate/ENA (ICGx1_ASAP7_75t_R)                1194.4 1197.9   -3.5 (VIOLATED)
    serializer.size[12]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)    1364.9 1363.7    1.3 (MET)
    serializer.size[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1370.5 1368.5    2.0 (MET)
    serializer.size[9]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1370.5 1367.2    3.3 (MET)
    serializer.size[8]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1370.5 1365.5    4.9 (MET)

Hold at FF, all of them scan inputs in the name store::

    dict.store.reference_aligned[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  286.9  272.0  -14.9 (VIOLATED)
    dict.store.byte_odd[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)           288.1  284.6   -3.4 (VIOLATED)
    dict.store.tail_line[65]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)          299.4  296.2   -3.2 (VIOLATED)
    dict.store.tail_line[84]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)          295.7  292.8   -3.0 (VIOLATED)
    dict.store.raw_even[33]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)           293.5  290.7   -2.8 (VIOLATED)

Hold at SS: ``dict.store.raw_even[47]`` SI -3.9 ps and
``dict.store.tail_line[65]`` SI -0.2 ps, the rest met. The 29 slew
violations are at most 14.3 ps over the 320 ps limit, on the loads of a
few high-fanout nets (``_165669_/C1``, ``place11469/A``).

Sign-off run
------------

One whole ``signoff run signoff/vse.toml --record`` ran on the routed
database without the ECO (final.odb with fill, GDS from it), in a worktree
at 49a34d6 with the fill change of 6588e47, in 44 min at eight cores.
Verdict: SIGNOFF FAIL. 23 groups pass, among them bench (16 of 16),
coverage, mutants, gatesim, equiv, structure, crossings, placement, macros,
grid, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - open: setup -3.5 ps at SS (one endpoint, the enable of
       ``dict.s6_gate``); hold -3.9 ps at SS, -4.8 ps at TT, -14.3 ps at FF
       on 2, 3 and 10 scan inputs of the name store, in both modes; removal
       met
   * - electrical
     - open: 29 slew pins at SS (at most 334.3 ps against 320), 11 at TT,
       26 at FF; 38 input ports meet logic with no buffer between
   * - rtl
     - fail: 8,953 of 19,925 registers and 627 memory inputs not proved equal
       to the RTL, 95 registers on each side without a partner
   * - clocks
     - every item passes (clock pin slew at TT 49.8 ps against 60, port
       registers 33.8 ps at SS against 50); it failed only on its stale
       pending row
   * - routing
     - every item passes (0 rule violations, opens or shorts, 1,027,601 um
       of wire, 1,301,755 vias); it failed only on its stale pending row
   * - figures
     - power 193.6 mW at TT; static drop 2.71% (VSS) and 1.84% (VDD)
       against 3%; DRC 0 judged markers on 135 of 672 windows; die 64,497
       um2; 111,834 placed cells; utilization 54.7%

The same rtl check on the first pass's database (runs/first_pass_2) passes
today, so the miss comes from what changed since: the parser change of F6,
the revision B lines (which leave revision A's synthesized netlist
unchanged byte for byte), or the cells that repair now uses (HB delay
cells, SLVT). The equivalence of the final netlist to the synthesized one
passes, and the bench passes on both netlists. The check run again on
this database with the revision B lines taken out of a copy of the RTL
failed the same way (8,953 registers), so those lines are not the cause.

Own checks on this design: scan shift of all 17 chains on the routed
netlist passes, the four-state run passes, SLVT share 0.58% of cells (645
of 111,834), utilization 54.3% and outline (die 207.36 x 311.04 um,
64,497 um2) pass. The clock skew check passes at FF (registers spread
52.2 ps, port registers -13.4 to +28.9 ps about the mean) and fails at SS
(68.7 ps against 60, port registers up to +33.8 ps against 30 at
``tok_in.entry_valid[0]``).

What it shows
-------------

Moving the far tree buffers closed most of what the second pass left on
the token input and the probe decision. The probe decision kept 111.0 ps
at global route, against 72.7 ps in the second pass, and hold repair left
its data input alone. Setup reached detailed routing with 19.4 ps in hand
and lost 22.9 ps to routing and extraction, more than the 15.8 ps of the
second pass, so that one endpoint (the enable of ``dict.s6_gate``) missed
by 3.5 ps, a leftover of the size that the ECO stage is for. Slew violations after routing fell
from 336 to 29. The router finished clean in six iterations and peaked at
44.3 GB, against 47.8 GB. The fixed mmap threshold did not stop the growth
of its resident memory over the first iteration, so the cause is still
unknown.

The hold buffers fell from 15,818 in the first routed design to 5,244 at
global route. Scan inputs are still the largest class (2,234), with
functional paths (2,629) next. The delay cells padded each path with one
cell where strings of BUFx2 had stood: 201 of the 5,244 drive another hold
buffer, against 9,295 of 15,818.

The register spread at SS did not close: 68.7 ps against 69.0 ps in the
first pass. The clock picture (doc/images/clock.png) shows where the late
end now lies. The dictionary's clock gates stand in a cluster south of the
name store, near their enable logic, and their gated nets run 50 to 150 um
north to the registers between and beside the dictionary's memories, which
arrive last (``dict.decided_entry``, ``tok_in.entry_valid``). The balance
pass can only pad the early registers up to the mean, so this late group
sets the spread. Lifting late tree buffers one level, tried on this pass's
tree in a scratch run, loaded the upper nets and pushed the latest
registers to 1,121 ps; it was dropped.

The ECO stage ran once and stopped with DRT-1231, the trap that the sign-off
tool's closing notes describe for ECOs on a routed block: two untouched flops
beside new cells lost their pin access. The stage now routes the nets of
every cell beside a changed one again. It has not yet run to the end, so the
sign-off run above is of the routed database without the ECO, and its
setup, hold and slew misses are the ones that the ECO would have repaired.

Two more ECO runs followed, one routing again the nets of the 849 cells
beside a changed one (1,907 nets to route in all) and one that also kept a
free site beside every new or resized cell (848 cells, 1,924 nets). Both stopped at the end of the router's first
iteration with DRT-1231 on the same two scan enable pins, so neither a
neighbour's wiring nor an abutting new cell is the cause. Both pins lie on
the scan enable's buffered nets, which the ECO's slew repair may have
changed. The stage still writes no database.

Next
----

* Find why the two scan enable pins have no access point in the ECO
  session (keep the ECO's repair off the scan enable nets, or report the
  pins' access points in the first router session and in the ECO), run the
  stage to the end alone on the machine, and sign off its result.
* Place the dictionary's clock gates near their registers, or give each
  gated net a buffer near its registers, so that the late end moves in.
* Hold the die at the outline frozen at RTL freeze. The floorplan derives
  the core from the synthesized area, and with the F6 netlist it came out
  one 2.16 um step smaller each way than the frozen 205.20 x 308.88 um.
