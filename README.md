# Severn-VSE

Severn-VSE is the variant encoder and shredder of one ingest stream of a
data-lake writer accelerator. It takes JSON-like records as AXI4-Stream
tokens, encodes each record as a variant value against a per-batch field
dictionary (hashed four-bank probe, bytewise sort at the batch end, field-ID
and offset arrays back-patched at the smallest width), and shreds the same
record into typed columns with repetition and definition levels. The block
is hardened flat in ASAP7 at 1.0 GHz with 22 SRAM macros. It is not signed
off: the figures below are from placement, and the table says what is open.

![Placement of revision A: macros dark, cells coloured by unit, pins red](doc/images/placement.png)

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty. Memory figures rest on typical-only views and are
estimates. Each figure names the commit and run that gave it (runs/). The
RTL of commits 519c96a and bcf2fd2 is the same.

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | placement WNS +8.8 ps, TNS 0 (ideal clocks) | bcf2fd2, runs/placement_3 |
| Probe decision setup slack | 80 ps kept for revision B | 121.7 ps | bcf2fd2, runs/placement_3 |
| Sustained input rate, workload run | 800 beats per 1,000 cycles | 999 | 519c96a, `make ci-bench` |
| Bench runs | all pass | 11 of 11 | 519c96a, `make ci-bench` |
| Mutants caught | 85% of 30, 70% of 20 control | 90% (27 of 30), 85% (17 of 20) | 519c96a, `make ci-bench` |
| Line and branch coverage | 90% | 97.9% of lines, 97.4% of branches | 519c96a, `make ci-bench` |
| Cells | about 52,000 (ceiling 104,000) | 102,594 | bcf2fd2, runs/placement_3 |
| Utilization at floorplan | 52% | 50.8% | bcf2fd2, runs/placement_3 |
| Outline | about 1.5:1, long edges west and east | 205.20 x 308.88 um core | bcf2fd2, runs/placement_3 |
| SLVT share | at most 35% of cells | 0% (LVT only) | bcf2fd2, runs/placement_3 |
| Static IR drop per rail | 3% | 1.9% VDD, 1.8% VSS (own estimate, not sign-off's) | bcf2fd2, runs/placement_3 |
| Hold, scan, clock tree, routing, DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |

Open items: every stage after placement (scan stitching, the clock tree,
hold repair, routing, GDS and a whole sign-off run) is not done, so nothing
here is signed off. The
cell count is about 1.8 times the plan's, mostly registers in the serializer,
dictionary and shredder, so the core grew from the plan's 176 by 264 um. The
schema table was set to 16 entries, the smallest the plan allows, because of
it.

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: `make -j 2 ci` |
| `make ci-bench` | Case check, model tests, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci-flow ci-early` | Synthesis through global placement, the floorplan check, and the sign-off tool's early run |
| `make place` | Detailed placement with setup repair and reports in `build/flow/reports/` |
| `tb/run.sh [RUN...]` | The top-level bench on Verilator, one run or all |
| `python3 tests/gen_cases.py` | Regenerates `tests/cases/` from the reference model in `model/` |

The flow needs the installed `signoff`, `yosys`, `openroad`, `verilator`,
`iverilog`, `klayout` and Python 3, and the ASAP7 kit under `$FLOW_HOME`.
`build/` holds every output and is not committed.

The documents in `doc/` are the Specification, the Interface (ports,
registers and formats), the Microarchitecture (units and their buses), the
Integration notes and the Design review. Flow runs are recorded in `runs/`.
