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
estimates. Each figure names the commit and run that gave it (runs/).

| Target | Required | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz | placement WNS -14.8 ps, TNS -0.72 ns (ideal clocks) | 3efbab1, runs/placement_2 |
| Probe decision setup slack | 80 ps kept for revision B | 78.9 ps | 3efbab1, runs/placement_2 |
| Sustained input rate, workload run | 800 beats per 1,000 cycles | 999 | 3649001, `make ci-bench` |
| Bench runs | all pass | 11 of 11 | 3649001, `tb/run.sh` |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 | 0675e30, `signoff run --only coverage,mutants` |
| Line and branch coverage | 90% | passes | 0675e30, same run |
| Cells | about 52,000 (ceiling 104,000) | 101,462 | 3efbab1, runs/placement_2 |
| Utilization at floorplan | 52% | 51.4% | 3efbab1, runs/placement_2 |
| Outline | about 1.5:1, long edges west and east | 203.04 x 306.72 um | 3efbab1, runs/placement_2 |
| SLVT share | at most 35% of cells | 0% (LVT only) | 3efbab1, runs/placement_2 |
| Static IR drop per rail | 3% | 5.2% VDD, 5.3% VSS (own estimate, not sign-off's) | 3efbab1, runs/placement_2 |
| Hold, scan, clock tree, routing, DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |

Open items: timing at placement, the static drop, and every stage after
placement (scan stitching, clock tree, routing, sign-off) are not done. The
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
