# Severn-VSE revision B1
include = "signoff/vse_b1.limits.toml"
design = "design_b1.json"
patience = 4

[files]
synth = "build/flow_b1/synth.v"
odb = "build/flow_b1/final.odb"
gds = "build/flow_b1/final.gds"

# A whole layout of the mended RTL in revision B's outline, with its ports and pins
[frozen]
start = "build/flow_b/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Revision A1 and B1 mend RTL faults (design review V4 and the long-name, APB release, schema write, serializer reset and reset port faults) that spare gates cannot, so each is laid out again from synthesis. It must still drop into revision B's place in the parent: the same die and core, ports, pin shapes and pin order."

# The kit ships no model of this macro
[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func_a1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.request"]
to = ["apb_regs.request_sync.stage1"]
reason = "The APB side raises the request once it has stored an access, and holds it until the acknowledge comes back, the core is seen in reset or the APB reset clears it. The core takes it through request_sync, a two-register vse_sync on clk."

[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.acknowledge"]
to = ["apb_regs.acknowledge_sync.stage1"]
reason = "The core raises the acknowledge when an access has finished and its read data and error flag are stored, and drops it once the request is low or the APB reset is seen. The APB side takes it through acknowledge_sync, a two-register vse_sync on pclk."

[[crossing]]
scheme = "qualified"
from = ["apb_regs.held_addr", "apb_regs.held_wdata", "apb_regs.held_write"]
reason = "The APB side stores the address, write data and write flag before it raises the request and keeps them while the request is high. The core copies them into command_addr, command_wdata and command_write only in its idle state while request_core, the request_sync output, is high and its acknowledge is low, which is at least two clk edges after their last change."

[[crossing]]
scheme = "qualified"
from = ["apb_regs.core_read_data", "apb_regs.core_error"]
reason = "The core stores the read data and error flag before it raises the acknowledge, and changes them only when it executes the next access, which needs the request to fall and rise again. The APB side loads them into its read_data and slave_error registers (the apb_prdata and apb_pslverr ports) only in its request state while acknowledge_apb, the acknowledge_sync output, is high."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["core_reset.stage1", "core_reset.stage2", "apb_reset.stage1", "apb_reset.stage2"]
modes = ["func"]
reason = "Each reset port asserts both registers of its own vse_reset_sync asynchronously (core_reset on clk, apb_reset on pclk), and its release passes both registers on that clock before any other logic sees it. The test_mode bypass around each synchronizer is held at 0 in this mode."

[[crossing]]
scheme = "reset"
from = ["core_reset.stage2", "apb_reset.stage2"]
to = ["apb_regs.core_reset_sync.stage1", "apb_regs.apb_reset_sync.stage1"]
modes = ["func"]
reason = "The APB side must see the core reset, so that a waiting access ends with an error, and the core must see the APB reset, so that it clears its side of the handshake. Each reset, as its own synchronizer releases it, enters the other clock through a two-register vse_sync (core_reset_sync on pclk, apb_reset_sync on clk)."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The back end swaps every plain flop for a scan flop and stitches the chains after placement. With scan_en at 0 each register takes its D input and every scan_out is 0, as in the RTL."

# Scan ports in functional mode. They are quiet there, with scan_en held at
# 0, and keep the budgets of the interface on their own clock.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
