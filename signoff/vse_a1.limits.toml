# Severn-VSE variant encoder and shredder, revision A1 (metal-only ECO on revision A): the same limits as revision A
kind = "block"
kit = "asap7"

# Ceiling on synthesised cells: twice the level's own estimate of 103,000 (trial synthesis with the schema table at 16 entries,
# corrected from the planned 52,000), because synthesis settings alone move the count by half
cells = 206000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop at the slow corner, where every target stands, with each macro at its full-load power
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 3.0
fakeram7_256x32 = 3.0

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, functional mode, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Token input: the tokenizer launches data late and uses ready combinationally
[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Variant and column outputs: the table writer sits across the slice
[[timing.port]]
name = ["var_*", "col_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Tester budget for every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drive and load of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained input rate on the workload, outside batch-end sorts, in beats per 1,000 cycles
[[goal]]
figure = "bench_beats_per_kcycle"
min = 800

# Outline at RTL freeze: the frozen cells and memories at 52% utilization on a 1.5:1 core of the placement grid,
# 205.20 x 308.88 um, with a 2.16 um margin to the die, 209.52 x 313.20 um
[[goal]]
figure = "die_area_um2"
max = 65622
