# Severn-VSE

Severn-VSE is the variant encoder and shredder of one ingest stream of a
data-lake writer accelerator. It takes JSON-like records as AXI4-Stream
tokens, encodes each record as a variant value against a per-batch field
dictionary (hashed four-bank probe, bytewise sort at the batch end, field-ID
and offset arrays back-patched at the smallest width), and shreds the same
record into typed columns with repetition and definition levels. The block
is hardened flat in ASAP7 at 1.0 GHz with 22 SRAM macros. It is not signed
off: the layout has reached global routing with scan chains, a clock tree
and hold repair, detailed routing is the next stage to finish, and no whole
sign-off run has been made yet.

![Placement of revision A in the first full pass, scan flops placed, before the clock tree: macros dark, cells coloured by unit, pins red](doc/images/placement.png)

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, unless a corner is named. Memory figures rest on
typical-only views and are estimates. Each figure names the commit and run
that gave it (runs/).

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | global route WNS -4.3 ps, TNS -7.8 ps (built tree, global route parasitics) | 35fb210, runs/first_pass_1 |
| Hold at SS and FF | no miss | +10.1 ps at SS, -3.6 ps at FF (global route) | 35fb210, runs/first_pass_1 |
| Probe decision setup slack | 80 ps kept for revision B | 79.7 ps at global route | 35fb210, runs/first_pass_1 |
| Sustained input rate, workload run | 800 beats per 1,000 cycles | 999 | 35fb210, `make ci-bench` in a clean clone |
| Bench runs | all pass | 11 of 11 | 35fb210, same |
| Mutants caught | 85% of 30, 70% of 20 control | 90% (27 of 30), 85% (17 of 20) | 35fb210, same |
| Line and branch coverage | 90% | 97.9% of lines, 97.4% of branches | 35fb210, same |
| Cells | about 52,000 (ceiling 104,000) | 102,782 after synthesis, 122,082 at global route | bbac2e5, runs/first_pass_1 |
| Utilization | 52% at the floorplan | 50.7% at the floorplan, 54.4% at global route | 35fb210, runs/first_pass_1 |
| Outline | about 1.5:1, long edges west and east | die 209.52 x 313.20 um, core 205.20 x 308.88 um | 35fb210, runs/first_pass_1 |
| SLVT share | at most 35% of cells | 0% (LVT, RVT clock gates) | 35fb210, runs/first_pass_1 |
| Scan | 16 chains on clk, 1 on pclk | 17 chains shift in the simulation (stitched netlist) | 35fb210, runs/first_pass_1 |
| Port registers about the mean clock arrival | within 30 ps | -22.1 to +32.9 ps at SS, -14.7 to +17.6 ps at FF | 35fb210, runs/first_pass_1 |
| Global route | no overflow | 22.4% usage, no overflow | 35fb210, runs/first_pass_1 |
| Detailed route, DRC, LVS, drop, power, sign-off | SIGNOFF PASS | not finished | |

Open items: detailed routing, fill, the GDS, the hand-off views and a whole
sign-off run have not finished on this design, so nothing here is signed
off. signoff/pending lists every check that cannot run yet with its reason.
The register skew at the slow corner misses the 30 ps rule for port
registers by 2.9 ps, and 15,818 hold buffers, most of them on scan paths,
stand in the layout (runs/first_pass_1 gives the causes and the fixes). The
cell count after synthesis is about twice the plan's, mostly registers in
the serializer, dictionary and shredder, so the core grew from the plan's
176 by 264 um, and the schema table was set to 16 entries, the smallest the
plan allows.

## RTL freeze

The RTL is frozen at commit bbac2e5. Later RTL changes need a reason from
a report, a review or a failing test. The last two changes before the
freeze came from the first full pass: the variant output's sideband now
resets (four-state run), and an APB access phase held through an APB reset
completes with an error and no effect (structure check).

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
| `make place`, `cts`, `restitch`, `postcts`, `grt`, `drt` | One stage each, restarted from the stage whose inputs changed; reports in `build/flow/reports/` |
| `make layout` | Fill, GDS (`build/flow/final.gds`) and the hand-off views in `build/flow/views/`: LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and SDC |
| `make signoff` | Rebuilds revision A to GDS and views, then runs `signoff run signoff/vse.toml` and the own checks; takes hours, outside CI |
| `make scan-shift four-state layout-checks` | The own checks: scan shift simulation of every chain, the four-state reset run, SLVT share, utilization, outline and clock skew |
| `make test-scan-shift test-four-state test-layout-checks` | Each own check on a damaged input, where it must fail |
| `tb/run.sh [RUN...]` | The top-level bench on Verilator, one run or all |
| `python3 tests/gen_cases.py` | Regenerates `tests/cases/` from the reference model in `model/` |

The flow needs the installed `signoff`, `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout` and Python 3, and the ASAP7 kit under `$FLOW_HOME`.
Only SIGNOFF PASS from `signoff` counts as signed off; the own checks cover
what it does not measure. Detailed routing of the full design peaks at
about 48 GB with 12 threads.
`build/` holds every output and is not committed.

The documents in `doc/` are the Specification, the Interface (ports,
registers and formats), the Microarchitecture (units and their buses), the
Integration notes, the Design review and the pages of the own checks. Flow runs are recorded in `runs/`.
