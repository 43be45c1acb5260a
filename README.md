# Severn-VSE

Severn-VSE is the variant encoder and shredder of one ingest stream of a
data-lake writer accelerator. It takes JSON-like records as AXI4-Stream
tokens, encodes each record as a variant value against a per-batch field
dictionary (hashed four-bank probe, bytewise sort at the batch end, field-ID
and offset arrays back-patched at the smallest width), and shreds the same
record into typed columns with repetition and definition levels. The block
is hardened flat in ASAP7 at 1.0 GHz with 22 SRAM macros. Revision A is
signed off: the whole sign-off run of the fourth closure pass's final
design (runs/closure_4, ECO swaps of eb9bf32) is SIGNOFF PASS, 28 groups
at every corner and in both modes, with no pending row, and every own
check passes on that design. The pass reran the ECO stage on the third
pass's detailed route: a repair that acts on the extraction where the
resizer's own view misses long wires (325 data nets split, 12 balance
buffers enlarged, 2 leaf buffers copied), a new route of the whole design
and flavour swaps, whose skew swaps now also slow early clock cells to
RVT. A release run of revision A (`signoff run signoff/vse.toml
--release`, commit c8660e4) passed as well. Revision B, the fourth-probe
batch end, is signed off as well: built as a functional ECO on the
signed-off revision A database (66 cells added, 39 removed, runs/revision_b_1),
then a new route of the whole design that buffers six slow data nets
before its detailed route, and 50 flavour swaps (runs/revision_b_2). Its
whole sign-off run (`signoff run signoff/vse_b.toml --record`, design of
0133023) is SIGNOFF PASS, 29 groups, with no pending row. Release 1.0: `signoff run --release` passed for both levels on
commit 173dabb (`vse`: SIGNOFF PASS, 29 groups, record 23 of 23; `vse_b`:
SIGNOFF PASS, 30 groups, record 23 of 23), and the annotated tag v1.0
stands on d5014c1; the commits from 173dabb to it change only README,
the hand-off notes and runs/revision_b_2.

Release 1.0 does not yet rebuild from a clean checkout. A clean `make
signoff` of 775c741 gave another revision A from the clock tree on, and
its sign-off failed on two slew pins, because every session had read all
RVT views since b4c39d8, where the released stages had read the clock
gates' library alone. With a7b7a4a the sessions read them as released,
and a clean rebuild matches every released stage figure through the
detailed route (1,040,360 um, 1,313,673 vias, as released) and the ECO
repair (772 cells, +11.0 ps at SS, 5,442 hold buffers, as released). Its
new route, swaps and sign-off run have not yet run (runs/rebuild_1). A
second clean rebuild on another machine matched every figure again and
wrote a byte-identical `place.def` (runs/rebuild_2). Until one whole `make signoff` passes at every
level, the release is not shown to rebuild. The databases of release 1.0
were not kept and no sums of them were recorded, so the stage figures are
the only reference.

Revisions A and B as released carry an erratum (Interface, Erratum of
revisions A and B): the spill fault of design review V4, by which a batch
can list one name twice with two field IDs; a hit on a name over 16 bytes
that stalls the input about 30 times longer than specified; an APB access
phase held through the release of `presetn` that completes normally; a
schema write that meets a record in flight off a token boundary; a nested
close that brings a record to exactly 8,192 bytes, which hangs the block; control
registers without reset that leave the outputs unknown in a four-state run
of the netlist; and paths from `rst_n` to the gated ports that no
constraint times (`make erratum`, the four-state netlist check, and the
pending rows `erratum-vse`, `erratum-vse_b`, `four-state-netlist-vse` and
`four-state-netlist-vse_b`). Revisions A1 and B1 (levels `vse_a1` and
`vse_b1`) mend all of them. Their RTL and bench stand as patches in
`eco/v4_spill` and `eco/a1_b1`, and their function checks pass. The mends
add flops, so each is laid out again from synthesis in revision A's
outline, with its pins (`make layout_a1`, `layout_b1`). No layout of
either level has finished or been signed off. With every mend, the close
window's included, both levels reached global routing at 97a2620
(runs/a1_b1_layout_4), where A1 misses the `rst_n` to `tok_tready` bound
by 4.5 ps and B1 by 28.7 ps. A1 then routed in detail with no marker, and
the ECO repair on its extraction met setup and hold in both modes (+10.2
ps at SS, hold +5.0 ps at FF). Its new route and the later stages have not
finished. The last layout that met timing at global routing on both
levels is that of 78900f4 (runs/a1_b1_layout_3), without the close window
mend. The
scripts of the spill fix as a metal-only ECO stay in the tree outside the
build (`eco/v4_spill/metal.mk`, `flow/eco_v4*.tcl`); they run at commit
33535dc.

![Routed revision A, fourth closure pass, final design: cells by unit, memories outlined](doc/images/units.png)

![Revision B's final design: the cells that its ECO added, resized and removed against revision A](doc/images/eco_b.png)

More pictures of revision A's final design: the global route congestion map
(doc/images/congestion.png) and the clock tree with each register's clock
arrival at SS on placement estimates (doc/images/clock.png). The pictures
of the second pass's design, to which runs/closure_2 refers, are in the
history at 08dc0a3, and those of the third pass's (runs/closure_3) at
11f333d. The ECO picture of revision B (doc/images/eco_b.png) is made by
`make pictures_b` from the final design of runs/revision_b_2.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, unless a corner is named. Memory figures rest on
typical-only views and are estimates. Each figure names the commit and run
that gave it (runs/).

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | setup +7.78 ps at SS, +108.7 ps at TT, +157.4 ps at FF, both modes | eb9bf32, runs/closure_4, sign-off run |
| Hold, removal | no miss | hold +12.1 ps at SS, +6.4 ps at TT, +2.79 ps at FF; removal +45.6 ps at SS in shift | eb9bf32, runs/closure_4, sign-off run |
| Probe decision setup slack | 80 ps kept for revision B | 124.8 ps at SS, from the sign-off run's timing tables | eb9bf32, runs/closure_4, sign-off run |
| Sustained input rate, workload run | 800 beats per 1,000 cycles | 999 | eb9bf32, runs/closure_4, sign-off run |
| Bench runs | all pass | 16 of 16 sign-off items, gate-level 24 of 24 | eb9bf32, runs/closure_4, sign-off run |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% (28 of 30), 90% (18 of 20) | eb9bf32, runs/closure_4, sign-off run |
| Line and branch coverage | 90% | 97.8% of lines, 97.2% of branches | eb9bf32, runs/closure_4, sign-off run |
| Cells | about 103,000, the corrected estimate from trial synthesis with 16 schema entries (ceiling 206,000) | 101,823 after synthesis, 112,987 placed in the final design | eb9bf32, runs/closure_4 |
| Hold buffers | as few as the skew allows | 5,442 after the ECO repair: scan inputs 2,594, functional 2,401, port 388, memory pins 59; 326 drive another | 3492b8c, runs/closure_4 |
| Utilization | 52% at the floorplan | 50.7% at the floorplan in the frozen outline, 53.6% in the final design | eb9bf32, runs/closure_4 |
| Outline | about 1.5:1, long edges west and east; die at most 65,622 um2, as frozen at RTL freeze | die 209.52 x 313.20 um (65,622 um2), core 205.20 x 308.88 um, applied by the floorplan | 55f5d43, runs/closure_2 |
| SLVT share | at most 35% of cells | 1.20% (1,357 of 112,987) | eb9bf32, runs/closure_4 |
| Scan | 16 chains on clk, 1 on pclk | 17 chains shift in the simulation of the final netlist | eb9bf32, runs/closure_4 |
| Clock skew of clk | at most 60 ps | 56.4 ps at SS, 43.8 ps at FF (routed, extracted) | eb9bf32, runs/closure_4 |
| Port registers about the mean clock arrival | within 30 ps | -26.7 to +19.7 ps at SS, -24.0 to +11.4 ps at FF (routed, extracted) | eb9bf32, runs/closure_4 |
| Clock pin slew | at most 60 ps at TT | 35.2 ps, no pin over | eb9bf32, runs/closure_4, sign-off run |
| Slew | at most 320 ps | no pin over at any corner; worst 312.2 ps at SS, 304.3 ps at FF | eb9bf32, runs/closure_4, sign-off run |
| RTL match of the final netlist | proved | 7 of 7 items pass on the routed netlist (16 of 62,134 points on random runs) | eb9bf32, runs/closure_4, sign-off run |
| Routing | no marker | 0 markers and no antenna violation; 1,043,449 um of wire, 1,319,862 vias | eb9bf32, runs/closure_4, sign-off run |
| DRC, LVS | no violation | DRC 0 on 135 of 672 windows; LVS 7 of 7 items | eb9bf32, runs/closure_4, sign-off run |
| Static drop | at most 3% | 1.98% (12.5 mV) | eb9bf32, runs/closure_4, sign-off run |
| Power, workload | | 193.9 mW on the workload run, at SS as the run states it | eb9bf32, runs/closure_4, sign-off run |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 groups pass, no pending row | eb9bf32, runs/closure_4, sign-off run |

### Revision B

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | setup +6.86 ps at SS, +113.9 ps at TT, +162.3 ps at FF, both modes | 0133023, runs/revision_b_2, sign-off run |
| Hold, removal | no miss | hold +14.2 ps at SS, +8.4 ps at TT, +2.19 ps at FF; removal +45.9 ps at SS in shift | 0133023, runs/revision_b_2, sign-off run |
| Probe decision setup slack | stated beside revision A's | 105.1 ps at SS (revision A: 124.8 ps); `dict.armed`, which the ECO changes, 28.4 ps | 0133023, runs/revision_b_2, sign-off run's timing tables |
| ECO size | at most 300 cells added or moved | 121 added, resized or moved (72, 49, 0; own count); sign-off: 72 added, 39 removed, 49 resized, 1 moved | 0133023, runs/revision_b_2 |
| Frozen revision A | macros, placement, clock tree, ports, pins, outline | frozen 7 of 7 | 0133023, runs/revision_b_2, sign-off run |
| Function | revision B's RTL | equiv 6 of 6 against its synthesized netlist, rtl 7 of 7, bench 16 of 16, gate-level 24 of 24 | 0133023, runs/revision_b_2, sign-off run |
| Input rate, wide schema | A and B on the same records | revision B 113 beats per 1,000 cycles, one batch end stalling 27,217 cycles; revision A 565 | runs/revision_b_2 and closure_4, sign-off runs' bench figures |
| Slew | at most 320 ps | no pin over at any corner; worst 314.9 ps at SS, 304.2 ps at FF | 0133023, runs/revision_b_2, sign-off run |
| Clock skew of clk (own) | at most 60 ps | 57.4 ps at SS, 45.8 ps at FF; port registers -26.1 to +20.8 ps at SS | 0133023, runs/revision_b_2 |
| Scan (own) | chains shift with the new lengths | 17 chains, chain 0 1,246 registers | 0133023, runs/revision_b_2 |
| Routing, DRC, LVS | no violation | 0 markers, 1,048,927 um, 1,320,119 vias; DRC 0 on 135 of 672 windows; LVS 7 of 7 | 0133023, runs/revision_b_2, sign-off run |
| Power, IR | | 193.98 mW on the workload run; 1.98% | 0133023, runs/revision_b_2, sign-off run |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 groups pass, no pending row | 0133023, runs/revision_b_2, sign-off run |

### Revisions A1 and B1

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Erratum cases | every case passes | `make erratum`: `vse_a1` 20 of 20, `vse_b1` 21 of 21; `vse` fails 16 of 20, `vse_b` 17 of 21 (11 spill cases, `long_hit`, `apb_reset_held`, `schema_boundary`, `schema_kind`, `close_limit`, and B's fourth-probe spill) | fc1b4f6, `make test-erratum` |
| Long-name hit, extra input waits over a short name | about one cycle for each further 16 bytes (Interface, Throughput) | 2, 2, 5 and 17 cycles for 17, 32, 64 and 255 bytes, each (A and B: 30, 30, 40 and 100) | 7643f5f, the bench's `long_hit` figures |
| Long hits back to back | each stalls as a single one does: records of eight 20-byte hits at most 47 cycles, a 17- and a 32-byte hit in a row at most 6 cycles over two short hits | 41.3 cycles a record (628 beats per 1,000 cycles), 4 cycles for the pair, each (66.7 and 13 before the mend) | 7643f5f, the bench's `long_hit_run` figures |
| Schema entry moved away and back inside an open object | its later duplicate is skipped (Interface, Shredding and APB registers) | the first value alone on its column, each (both values before the mend) | 7643f5f, the shredding run |
| Kind change of an entry whose array or object is open | the column entries of one token boundary (Interface, Shredding and APB registers) | the old table's entries in each of the four cases, each (before the mend three of them gave entries that no boundary gives) | c246505, `schema_kind` and the shredding run |
| Nested close that brings a record to exactly 8,192 bytes | taken, and the root's close drops the record with reason 4 (Interface, Records, limits and drops) | each of the six such records of `close_limit` dropped with reason 4 and the records after it sent, each (before the mend the block hung at the first, with no output for 200,000 cycles) | fc1b4f6, `close_limit` and the limits run |
| Four-state run of the synthesized netlist | no control output unknown after reset | passes on A1 and B1; fails on A and B (tok_tready, var_tvalid, col_tvalid unknown from about 870 ns) | 97a2620 (A and B: bb30dd6), `tests/four_state/run.sh` |
| Reset ports | `rst_n` to `tok_tready`, `var_tvalid`, `col_tvalid` met from a 200 ps arrival | after global routing, with layers assigned by resistance: A1 -4.5 and +41.7 ps for `tok_tready` and `var_tvalid`, B1 -28.7 ps for `tok_tready` (runs/a1_b1_layout_3: A1 +8.3 and +47.7 ps, B1 +24.5 ps). The pin stands at the west end of the south edge, about 165 um of wire from `tok_tready` on the west edge | 97a2620, runs/a1_b1_layout_4 |
| Bench runs | all pass | 16 of 16 sign-off items for each, the erratum cases and the cases above folded into the dictionary, apb_reset, shredding and limits runs | 5dde072, `signoff run --only lock,design,bench,coverage,mutants` |
| Line and branch coverage | 90% | 98.82% of lines, 98.01% of branches, each | 5dde072, the same run |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20, each | 5dde072, the same run |
| Wide-schema input rate | stated beside A and B | A1 530 beats per 1,000 cycles (A 565), B1 113 (B 113) | bb30dd6, the benches' figures |
| Cells | ceiling 206,000 | A1 111,581 after synthesis (A 101,823), B1 111,924 | 97a2620, synthesis |
| Layout and sign-off | SIGNOFF PASS | not reached. Both levels reached global routing without overflow (53.0% and 53.1% at the floorplan). A1: setup -4.5 ps at SS (`rst_n` to `tok_tready`, the only miss), hold +17.6 ps at SS and +10.0 ps at FF, shift hold met, probe decision 112.0 ps. B1: setup -28.7 ps (`rst_n` to `tok_tready`) and -16.1 ps (`tok_tvalid` to `tok_in.ready_reg`), TNS -44.8 ps, hold +22.1 and +9.4 ps, shift hold met, probe decision 111.8 ps. A1 detailed route: 0 markers, no antenna violation, 1,073,086 um; on its extraction setup -31.5 ps, TNS -337.5 ps, hold -1.5 ps at FF, and after the ECO repair setup +10.2 ps at SS, TNS 0, hold +12.6 ps at SS and +5.0 ps at FF, shift hold met, no slew violation. The ECO route, swaps, GDS and views have not finished, and B1 was not routed in detail. Sign-off was not run. The previous layout, without the close window mend, met timing at global routing on both levels (78900f4, runs/a1_b1_layout_3) | 97a2620, runs/a1_b1_layout_4 |

Open items:

- The erratum of revisions A and B (signoff/pending, project rows
  `erratum-vse`, `erratum-vse_b`, `four-state-netlist-vse` and
  `four-state-netlist-vse_b`), which revisions A1 and B1 mend.
- The layout and sign-off of revisions A1 and B1. Both reached global
  routing with every mend in place (runs/a1_b1_layout_4), each with a
  setup miss on the `rst_n` to `tok_tready` path, and B1 also on
  `tok_tvalid` to `tok_in.ready_reg`. A1 is routed in detail and repaired
  on the extraction (+10.2 ps at SS, TNS 0, hold met), and its ECO route,
  swaps, GDS, views and sign-off are still to run. B1 has not been routed
  in detail. A whole layout of one
  level takes about ten to twelve hours on this machine kind (global
  routing about an hour, detailed routing three to four, the ECO route
  about two), more than a working session.
- The `[frozen]` tables of `vse_a1` and `vse_b1` keep every pin shape and
  the pin order of revision A's and B's final designs, but A1 and B1 do
  not keep them. Global placement places the pins again against each
  revision's own cells (`flow/gpl.tcl`), so 407 of the 589 pins of revision
  A's global placement stand elsewhere in A1's detailed route,
  beside the `rst_n` pin that the A1/B1 floorplan moves on purpose. The
  frozen check will fail on those pins until the A1/B1 stages take
  revision A's pins, which needs another layout. The frozen checks also
  start from revision A's and B's final designs, which a new machine must
  first build.
- The rebuild of release 1.0 (runs/rebuild_1 and rebuild_2, which match
  every released figure they reached; a whole `make signoff` of both
  released levels takes about 18 hours here).
- The string-array rates of design review V3.

The sign-off run in revision A's table is the whole run of the fourth
pass's final design. A first whole run, on the swap session of 595cb5c,
also passed, but its design missed the own clock skew limit by 0.2 ps
(60.2 ps at SS), which the swap session of eb9bf32 closed; runs/closure_4
gives both.

The bench figures in the tables of revisions A and B are those of their
sign-off runs. The dictionary run now also holds names of one batch that
are equal over their first 16 and 32 bytes, which the sort compares over
more than one window. On that bench (5dde072), `signoff run --only
lock,design,bench,coverage,mutants` passes on `vse` and `vse_b`: bench 16
of 16, 98.60% of lines, 97.82% of branches, mutants 28 of 30 and 18 of 20.

Known weaknesses:

- Hold at FF is +2.79 ps (B: +2.19 ps) and setup at SS +7.78 ps (B:
  +6.86 ps).
- The ECO route session routes the whole design again (133 min, 46.7 GB),
  since incremental routes stopped on DRT-1231.
- The twelve new registers of revision B all joined scan chain 0.
- The released databases were not kept, so a rebuild is judged by stage
  figures, not by sums.
- The spill fault of design review V4 (erratum above), found by reading
  the RTL and not by the bench, also shows with well-formed records (a run
  of one-field records, with or without column backpressure), so it must
  be expected in normal traffic on revisions A and B.
- Runs of records holding long arrays of strings of 16 bytes or more fall
  to about 400 beats per 1,000 cycles or less (design review V3); the
  A1/B1 workload run now bounds one such run at 307 (324 measured).
- The released bench prints `BENCH PASS` after a failure that its
  end-of-run checks find, and `tb/run.sh` judges the last line, so such a
  run of revision A or B would count as passed. The A1/B1 bench no longer
  does.
- The A1/B1 path from `rst_n` to `tok_tready` has 150 ps for about 165 um
  of wire and five cells, and the repairs leave it met or missed by a few
  tens of ps from one layout to the next (+8.3 and +24.5 ps in
  runs/a1_b1_layout_3, -4.5 and -28.7 ps in runs/a1_b1_layout_4). No
  stage builds that branch on purpose.
- In revisions A1 and B1 a long-name hit stalls one or two cycles more than
  one a further 16 bytes, because the byte results are registered.
- In revisions A1 and B1 a schema write takes effect in the shredder only
  after the record in flight ends, and then stalls the input for a cycle, or
  for the rebuild of the null rule's rows (20 cycles on the bench's table,
  at most N (N + 2)).
- On A1 and B1 every case of `schema_kind` gives the old table's outcome,
  so its other allowed outcomes, and the bench's following of outcomes that
  share their first packets, are exercised only by the unmended RTL.
- The two A1/B1 registers that sample the APB setup phase have no reset by
  design. 165 other registers without reset that feed reset registers were
  not each proven; the four-state netlist run covers one scenario.
- The A1/B1 mutation run leaves mutants 4 (column output skip), 18 (a
  remap bank address bit inverted at the macro pin), 93 (a term of the
  dictionary's short-pending hold of a first beat over a pending copy) and
  107 (schema address compare, 106 before the last mend) alive; each is
  argued equivalent in runs/a1_b1_layout_1 or runs/a1_b1_layout_2, not
  proven by a tool.
- The repair sessions of A1 and B1 set the command scene through
  `sta::set_cmd_scene` and set aside the sign-off SDC helper's record of
  referenced input delays while they read the shift constraints; a tool
  update can break either.
- The four-state bench of a netlist (`tests/four_state/tb_four_state_netlist.v`)
  repeats about a hundred lines of the RTL one (ports, instance, checks);
  the RTL bench was kept as it is because it is a released own check.
- The unit benches in `tests/unit/` are run by hand: neither a make
  target nor CI runs them, so a fault that only a unit bench reaches
  passes CI.
- The reference model differs from the RTL in cases the bench does not
  drive: between records it takes a `FLUSH` without `tok_tlast`, and a
  `RECORD` beat with `tok_tlast` or `tok_tuser[4]`, otherwise than the RTL
  (Interface, Token input, gives the RTL's behaviour).

The floorplan applies the outline frozen at RTL freeze and stops if a
netlist fills more of it than the 52% target plus its tolerance of 3%.

The cell count after synthesis is about twice the first plan's, mostly
registers in the serializer, dictionary and shredder, so the core grew
from the plan's 176 by 264 um, and the schema table was set to 16
entries, the smallest the plan allows.

## Hand-off views

Each revision's views are made by the flow from committed files; build
output is not committed. Revision A's come from the final design of
runs/closure_4 (swaps of eb9bf32), made with `make layout` (views
written with the flow of b4c39d8); revision B's from the final design of
runs/revision_b_2 (flow of 0133023), made with `make gds_b views_b`.

| View | Revision A (`vse`) | Revision B (`vse_b`) |
| --- | --- | --- |
| GDS | `build/flow/final.gds` | `build/flow_b/final.gds` |
| LEF abstract | `build/flow/views/vse.lef` | `build/flow_b/views/vse.lef` |
| Liberty at SS, TT, FF (one session a corner) | `build/flow/views/vse_slow.lib`, `vse_typical.lib`, `vse_fast.lib` | `build/flow_b/views/vse_slow.lib`, `vse_typical.lib`, `vse_fast.lib` |
| Gate netlist | `build/flow/views/vse.v` | `build/flow_b/views/vse.v` |
| SPEF (one set of extraction rules serves every corner) | `build/flow/views/vse.spef` | `build/flow_b/views/vse.spef` |
| SDC, functional and scan shift | `build/flow/views/vse.sdc`, `constraints/shift.sdc` | `build/flow_b/views/vse.sdc`, `constraints/shift.sdc` |

## RTL freeze

The RTL is frozen at commit bbac2e5. Later RTL changes need a reason from
a report, a review or a failing test. The last two changes before the
freeze came from the first full pass: the variant output's sideband now
resets (four-state run), and an APB access phase held through an APB reset
completes with an error and no effect (structure check).

One change after the freeze, from the design review (finding F6): a token
error between records discarded beats up to the next `tok_tlast`, across
the `RECORD` token of the next record, so one stray beat cost a whole good
record. The discard now ends at a `RECORD` token as well, as the discard
after a drop inside a record already did. The Interface page, the model and
the tokens run changed with it. The outline stays the frozen one.

| Figure | Frozen value |
| --- | --- |
| Cells after synthesis | 102,782 (102,650 LVT, 110 RVT clock gates, 22 memories) |
| Cell area with scan flops | 15,268.5 um2, and 16,893.9 um2 of memories |
| Registers | 19,889 scan flops and 4 reset synchronizer flops |
| Core at 52% utilization, 1.5:1, on the 2.16 um grid | 205.20 x 308.88 um (63,382 um2, 50.7%) |
| Die, with a 2.16 um margin | 209.52 x 313.20 um (65,622 um2) |

The core is the smallest on the 2.16 um grid that holds the frozen cells and
memories at 52% or less, so these figures can join the limits as a goal.

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: `make -j 3 ci` |
| `make ci-bench` | Case check, model tests, `signoff run --only lock,design,bench,coverage,mutants` of `vse`, `vse_b`, `vse_a1` and `vse_b1`, and the erratum cases of every level (`test-erratum`) |
| `make ci-four-state` | The four-state run of the synthesized netlists of revisions A1 and B1 |
| `make ci-flow ci-early` | Synthesis through global placement with scan flops, the floorplan check, and the sign-off tool's early run of every level: `vse` on its placed design, the other three on their synthesized netlists |
| `make place`, `cts`, `restitch`, `postcts`, `grt`, `drt`, `eco` | One stage each, restarted from the stage whose inputs changed; reports in `build/flow/reports/`. `eco` repairs the routed database on extracted parasitics in one session and routes the changed nets in another, freeing any net whose pin the router finds without access (DRT-1231) and routing again |
| `make synth_b`, `eco_b`, `final_b`, `gds_b`, `views_b` | Revision B as a functional ECO on the routed revision A database (`ECO_B_INPUT=` names another): the ECO session, a new route of the whole design (with a buffer before the far loads of each data net over 300 ps on its global route) and flavour swaps of data cells, then its fill, GDS and views in `build/flow_b/` |
| `make pictures_b` | Pictures of revision B's final layout in `build/flow_b/pictures/`: units, and the cells that the ECO added, resized or removed (from `make eco-count`'s list) |
| `make scan-shift-b four-state-b test-scan-chains-b` | The own simulation checks on revision B, and the chain list's check on a damaged ECO log |
| `make test-vt-swap` | The revision A ECO's check that only flavours changed, on a placed database with one cell swapped (passes), one moved and one changed to another cell (both fail) |
| `make eco-count`, `test-eco-count` | The cells that the revision B ECO added, resized or moved, at most 300; and that count on copies with 300 and 301 moved cells |
| `make layout` | Fill, GDS (`build/flow/final.gds`) and the hand-off views in `build/flow/views/`: LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC |
| `make signoff` | Rebuilds every level in order (`vse`, `vse_b`, `vse_a1`, `vse_b1`) to GDS and views, and runs `signoff run` and the own checks of each; an own check that fails counts as open only where signoff/pending names it; takes hours, outside CI (`make signoff-vse` for one level) |
| `make eco-src` | The copy of the sources with the patches of `eco/v4_spill` and then `eco/a1_b1` for revisions A1 and B1, in `build/eco_src/` |
| `make erratum`, `erratum-LEVEL`, `test-erratum` | The erratum cases (the spill cases of design review V4, `long_hit`, `apb_reset_held`, `schema_boundary`, `schema_kind`, `close_limit`) on `vse`, `vse_b`, `vse_a1` and `vse_b1`; the test requires the released levels to fail them and A1 and B1 to pass |
| `make synth_a1`, `gpl_a1`, `grt_a1`, `final_a1`, `gds_a1`, `views_a1`, `layout_a1` (and `_b1`) | Revisions A1 and B1 laid out from the patched copy with revision A's stages, in `build/flow_a1/` and `build/flow_b1/`, with `constraints/func_a1.sdc` |
| `make four-state-netlist-LEVEL`, `four-state-synth-vse_a1` (`_b1`) | The four-state run of a level's final netlist, or of A1's or B1's synthesized netlist |
| `make layout-checks-a1`, `scan-shift-a1` (and `_b1`) | The layout checks and the scan shift simulation on A1's or B1's final design |
| `make sums` | The sha256 sums of each stage's output of both revisions, to compare a rebuild |
| `make layout-checks-b` | The layout checks on revision B's final design |
| `make pictures` | The pictures of the final database in `build/flow/pictures/`: units, global route congestion, clock arrival |
| `make scan-shift four-state layout-checks` | The own checks: scan shift simulation of every chain, the four-state reset run, SLVT share, utilization, outline and clock skew |
| `make test-scan-shift test-four-state test-layout-checks` | Each own check on a damaged input, where it must fail |
| `tb/run.sh [RUN...]` | The top-level bench on Verilator, one run or all |
| `python3 tests/gen_cases.py` | Regenerates `tests/cases/` from the reference model in `model/` |

The flow needs the installed `signoff`, `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout` and Python 3, and the ASAP7 kit under `$FLOW_HOME`.
Only SIGNOFF PASS from `signoff` counts as signed off; the own checks cover
what it does not measure. Detailed routing of the full design takes
about 1 h 50 min at 8 threads and peaked at 43.7 GB in the second closure
pass (44.3 GB at 10 threads in the first), and the ECO stage's router holds
as much, so nothing else may run beside either. On a 48 GB machine, add swap
as a guard. Stages are redone when the content of their inputs changes: each
database, the RTL and each script, constraint file and check script has
a content stamp under `build/flow/stamps/`, so a checkout or a file saved
again unchanged starts nothing; a stage's database from another build
can be kept with `make -o`.
`build/` holds every output and is not committed.

The documents in `doc/` are the Specification, the Interface (ports,
registers and formats), the Microarchitecture (units and their buses), the
Integration notes, the Design review and the pages of the own checks. Flow runs are recorded in `runs/`.
