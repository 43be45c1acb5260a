# Severn-VSE

Severn-VSE is the variant encoder and shredder of one ingest stream of a
data-lake writer accelerator. It takes JSON-like records as AXI4-Stream
tokens, encodes each record as a variant value against a per-batch field
dictionary (hashed four-bank probe, bytewise sort at the batch end, field-ID
and offset arrays back-patched at the smallest width), and shreds the same
record into typed columns with repetition and definition levels. The block
is hardened flat in ASAP7 at 1.0 GHz with 22 SRAM macros. It is not signed
off: the first routed design has been through one whole sign-off run, which
failed on setup by 27 ps, on hold at the scan inputs, on the reset's removal
in shift, on slew, on clock pin slew at TT and on 10 router markers; the
flow has fixes for most of these that have not yet been through a whole run.

![Routed revision A, first full pass: M1 to M4, macros as white columns](doc/images/routed.png)

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, unless a corner is named. Memory figures rest on
typical-only views and are estimates. Each figure names the commit and run
that gave it (runs/).

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | setup -27.4 ps at SS, TNS -464 ps (sign-off, routed and extracted) | 20255a7, runs/first_pass_2 |
| Hold, removal | no miss | hold -26.2 ps at SS, -12.4 ps at FF (scan inputs); removal -57.3 ps at SS in shift | 20255a7, runs/first_pass_2 |
| Probe decision setup slack | 80 ps kept for revision B | 79.7 ps at global route (first pass); 70.8 ps routed, flow's extraction (second pass) | 35fb210, runs/first_pass_1; e55f3b7, runs/second_pass_1 |
| Sustained input rate, workload run | 800 beats per 1,000 cycles | 999 | 20255a7, runs/first_pass_2 sign-off run |
| Bench runs | all pass | 11 of 11 (15 of 15 sign-off items) | 20255a7, same |
| Mutants caught | 85% of 30, 70% of 20 control | 90% (27 of 30), 85% (17 of 20) | 20255a7, same |
| Line and branch coverage | 90% | 97.9% of lines, 97.4% of branches | 20255a7, same |
| Cells | about 103,000, the corrected estimate from trial synthesis with 16 schema entries (ceiling 206,000) | 102,760 after synthesis, 122,082 placed | 20255a7, same |
| Utilization | 52% at the floorplan | 50.7% at the floorplan, 54.4% routed | 20255a7, runs/first_pass_2 |
| Outline | about 1.5:1, long edges west and east; die at most 65,622 um2, as frozen at RTL freeze | die 209.52 x 313.20 um, core 205.20 x 308.88 um | 20255a7, runs/first_pass_2 |
| SLVT share | at most 35% of cells | 0% (LVT, RVT clock gates) | 20255a7, runs/first_pass_2 |
| Scan | 16 chains on clk, 1 on pclk | 17 chains shift in the simulation of the routed netlist | 20255a7, runs/first_pass_2 |
| Port registers about the mean clock arrival | within 30 ps | -17.6 to +37.4 ps at SS, -13.9 to +37.0 ps at FF (routed, extracted) | 20255a7, runs/first_pass_2 |
| Routing | no marker | 10 M4 spacing markers at abutted memories; 989,254 um of wire | 20255a7, runs/first_pass_2 |
| DRC, LVS, antennas | no violation | DRC 0 on 135 of 672 windows; LVS and antenna items pass | 20255a7, runs/first_pass_2 |
| Static drop | at most 5% | 1.97% | 20255a7, runs/first_pass_2 |
| Power, workload | | 195.2 mW at TT, 146.5 mW of it in the memories | 20255a7, runs/first_pass_2 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, clocks, routing open | 20255a7, runs/first_pass_2 |

Open items: signoff/pending lists every miss with its figure. Since that
run the flow leaves a gap between stacked memories, gives each memory clock
pin and each constant its own buffer or tie cell, balances the clock again
at global route, times the reset's removal, extracts with the kit's via
resistance, and has an ECO stage on the routed database; none of that has
been through a whole sign-off run yet, and the ECO stage has not finished
a run (runs/first_pass_2). A second pass with them (runs/second_pass_1)
routed with no marker and reads setup -15.5 ps and hold -25.4 ps at FF on
the flow's own extraction, before any ECO. 15,818 hold buffers stand in the first routed
layout, most of them on scan paths. The cell count after synthesis is about
twice the plan's, mostly registers in the serializer, dictionary and
shredder, so the core grew from the plan's 176 by 264 um, and the schema
table was set to 16 entries, the smallest the plan allows.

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
| `make place`, `cts`, `restitch`, `postcts`, `grt`, `drt`, `eco` | One stage each, restarted from the stage whose inputs changed; reports in `build/flow/reports/`. `eco` repairs the routed database on extracted parasitics and routes the changed nets again; it has not yet finished a run |
| `make layout` | Fill, GDS (`build/flow/final.gds`) and the hand-off views in `build/flow/views/`: LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC |
| `make signoff` | Rebuilds revision A to GDS and views, then runs `signoff run signoff/vse.toml` and the own checks; takes hours, outside CI |
| `make scan-shift four-state layout-checks` | The own checks: scan shift simulation of every chain, the four-state reset run, SLVT share, utilization, outline and clock skew |
| `make test-scan-shift test-four-state test-layout-checks` | Each own check on a damaged input, where it must fail |
| `tb/run.sh [RUN...]` | The top-level bench on Verilator, one run or all |
| `python3 tests/gen_cases.py` | Regenerates `tests/cases/` from the reference model in `model/` |

The flow needs the installed `signoff`, `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout` and Python 3, and the ASAP7 kit under `$FLOW_HOME`.
Only SIGNOFF PASS from `signoff` counts as signed off; the own checks cover
what it does not measure. Detailed routing of the full design peaked at
about 48 GB with 12 threads and 43 GB with 10, which the flow now uses.
`build/` holds every output and is not committed.

The documents in `doc/` are the Specification, the Interface (ports,
registers and formats), the Microarchitecture (units and their buses), the
Integration notes, the Design review and the pages of the own checks. Flow runs are recorded in `runs/`.
