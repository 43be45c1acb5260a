# Severn-VSE

Severn-VSE is the variant encoder and shredder of one ingest stream of a
data-lake writer accelerator. It takes JSON-like records as AXI4-Stream
tokens, encodes each record as a variant value against a per-batch field
dictionary (hashed four-bank probe, bytewise sort at the batch end, field-ID
and offset arrays back-patched at the smallest width), and shreds the same
record into typed columns with repetition and definition levels. The block
is hardened flat in ASAP7 at 1.0 GHz with 22 SRAM macros. It is not signed
off. The first closure pass (runs/closure_1) routed with no marker, and its
whole sign-off run, on the routed design before the ECO stage, failed on the
RTL match of the final netlist and left setup -3.5 ps, hold up to -14.3 ps
on scan inputs and 29 slew pins open; every other group passes. The ECO
stage that repairs those leftovers stopped in its router and has not yet
finished a run. Revision B, the fourth-probe batch end, is written and
verified in RTL; its ECO on the routed database waits for a signed-off
revision A.

![Routed revision A, first closure pass: cells by unit, memories outlined](doc/images/units.png)

More pictures of the same design: the global route congestion map
(doc/images/congestion.png) and the clock tree with each register's clock
arrival (doc/images/clock.png).

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, unless a corner is named. Memory figures rest on
typical-only views and are estimates. Each figure names the commit and run
that gave it (runs/).

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | setup -3.5 ps at SS on one clock gate enable (sign-off, routed and extracted, before the ECO stage) | 38dd500, runs/closure_1 |
| Hold, removal | no miss | hold -3.9 ps at SS, -4.8 ps at TT, -14.3 ps at FF, on 2, 3 and 10 scan inputs; removal met | 38dd500, runs/closure_1 |
| Probe decision setup slack | 80 ps kept for revision B | 111.0 ps at global route; 87.3 ps routed, on the flow's extraction at SS | 38dd500, runs/closure_1 |
| Sustained input rate, workload run | 800 beats per 1,000 cycles | 999 | 38dd500, runs/closure_1, sign-off run |
| Bench runs | all pass | 12 of 12 (16 of 16 sign-off items) | 38dd500, runs/closure_1, sign-off run |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% (28 of 30), 90% (18 of 20) | 38dd500, runs/closure_1, sign-off run |
| Line and branch coverage | 90% | 97.8% of lines, 97.2% of branches | 38dd500, runs/closure_1, sign-off run |
| Cells | about 103,000, the corrected estimate from trial synthesis with 16 schema entries (ceiling 206,000) | 102,410 after synthesis, 111,834 placed | 38dd500, runs/closure_1 |
| Hold buffers | as few as the skew allows | 5,244 at global route: scan inputs 2,234, functional 2,629, ports 355, memory pins 26; 201 drive another | 38dd500, runs/closure_1 |
| Utilization | 52% at the floorplan | 51.6% at the floorplan, 54.7% routed | 38dd500, runs/closure_1 |
| Outline | about 1.5:1, long edges west and east; die at most 65,622 um2, as frozen at RTL freeze | die 207.36 x 311.04 um (64,497 um2), core 203.04 x 306.72 um | 38dd500, runs/closure_1 |
| SLVT share | at most 35% of cells | 0.58% (645 of 111,834) | 38dd500, runs/closure_1 |
| Scan | 16 chains on clk, 1 on pclk | 17 chains shift in the simulation of the routed netlist | 38dd500, runs/closure_1 |
| Clock skew of clk | at most 60 ps | 68.7 ps at SS, 52.2 ps at FF (routed, extracted) | 38dd500, runs/closure_1 |
| Port registers about the mean clock arrival | within 30 ps | up to +33.8 ps at SS, +28.9 ps at FF (routed, extracted) | 38dd500, runs/closure_1 |
| Clock pin slew | at most 60 ps at TT | 49.8 ps | 38dd500, runs/closure_1, sign-off run |
| Slew | at most 320 ps | 29 pins over at SS, at most 334.3 ps (before the ECO stage) | 38dd500, runs/closure_1, sign-off run |
| RTL match of the final netlist | proved | 8,953 of 19,925 registers not proved | 38dd500, runs/closure_1, sign-off run |
| Routing | no marker | 0 markers and no antenna violation; 1,027,601 um of wire | 38dd500, runs/closure_1 |
| DRC, LVS | no violation | DRC 0 on 135 of 672 windows; LVS items pass | 38dd500, runs/closure_1, sign-off run |
| Static drop | at most 3% | 2.71% (VSS), 1.84% (VDD) | 38dd500, runs/closure_1, sign-off run |
| Power, workload | | 193.6 mW at TT | 38dd500, runs/closure_1, sign-off run |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: rtl failed; slack and electrical open; clocks and routing pass but for their stale pending rows; 23 groups pass | 38dd500, runs/closure_1, sign-off run |

Open items: signoff/pending lists every miss with its figure and cause.
The sign-off run above is of the routed database before the ECO stage,
because that stage stopped in its router with DRT-1231 on two untouched
flops beside new cells (runs/closure_1). The stage now routes the nets of
every cell beside a changed one again, and has not yet run to the end. The
RTL match of the final netlist fails, while the same check passes on the
first pass's database, so a change since then is the cause; it is not yet
found. The own clock skew check fails at SS, on the dictionary's gated
registers, whose clock gates stand far south of them.

The die came out one 2.16 um grid step smaller each way than the outline
frozen at RTL freeze, because the floorplan derives the core from the
synthesized area and the netlist after F6 is slightly smaller. It stays
within the frozen outline's area.

The cell count after synthesis is about twice the first plan's, mostly
registers in the serializer, dictionary and shredder, so the core grew
from the plan's 176 by 264 um, and the schema table was set to 16
entries, the smallest the plan allows.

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
| `bash .ci/run` | The test command: `make -j 2 ci` |
| `make ci-bench` | Case check, model tests, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci-flow ci-early` | Synthesis through global placement with scan flops, the floorplan check, and the sign-off tool's early run |
| `make place`, `cts`, `restitch`, `postcts`, `grt`, `drt`, `eco` | One stage each, restarted from the stage whose inputs changed; reports in `build/flow/reports/`. `eco` repairs the routed database on extracted parasitics and routes the changed nets and their neighbours' nets again; it has not yet finished a run |
| `make synth_b`, `eco_b`, `final_b`, `gds_b` | Revision B as a functional ECO on the routed revision A database (`ECO_B_INPUT=` names another), then its fill and GDS in `build/flow_b/`; the routing session has not yet run on revision B |
| `make eco-count`, `test-eco-count` | The cells that the revision B ECO added, resized or moved, at most 300; and that count on copies with 300 and 301 moved cells |
| `make layout` | Fill, GDS (`build/flow/final.gds`) and the hand-off views in `build/flow/views/`: LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC |
| `make signoff` | Rebuilds revision A to GDS and views, then runs `signoff run signoff/vse.toml` and the own checks; takes hours, outside CI |
| `make pictures` | The pictures of the final database in `build/flow/pictures/`: units, global route congestion, clock arrival |
| `make scan-shift four-state layout-checks` | The own checks: scan shift simulation of every chain, the four-state reset run, SLVT share, utilization, outline and clock skew |
| `make test-scan-shift test-four-state test-layout-checks` | Each own check on a damaged input, where it must fail |
| `tb/run.sh [RUN...]` | The top-level bench on Verilator, one run or all |
| `python3 tests/gen_cases.py` | Regenerates `tests/cases/` from the reference model in `model/` |

The flow needs the installed `signoff`, `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout` and Python 3, and the ASAP7 kit under `$FLOW_HOME`.
Only SIGNOFF PASS from `signoff` counts as signed off; the own checks cover
what it does not measure. Detailed routing of the full design takes
about 1 h 45 min at 10 threads and peaked at 44.3 GB in the first closure
pass, so nothing else may run beside it or beside the ECO stage, whose
router holds as much.
`build/` holds every output and is not committed.

The documents in `doc/` are the Specification, the Interface (ports,
registers and formats), the Microarchitecture (units and their buses), the
Integration notes, the Design review and the pages of the own checks. Flow runs are recorded in `runs/`.
