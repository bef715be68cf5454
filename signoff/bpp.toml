# Bauchite-BPP sign-off configuration

include = "signoff/bpp.limits.toml"
design = "design.json"

# The block is large for one flat level, so every tool gets more time.
patience = 3

[files]
synth = "build/flow/synth/bpp.v"
def = "build/flow/results/asap7/bpp/base/6_final.def"
gds = "build/flow/results/asap7/bpp/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bpp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpp_shift.sdc"]

# The quarter clock leaves the block as tap_clk, a generated clock on its
# output port, and keeps the quarter clock's limits there.
[[timing.clock]]
name = ["tap_clk"]
modes = ["func"]
period_ns = 2.96296
uncertainty_ns = [0.010, 0.022]

# Scan ports, timed against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# In scan shift every other port keeps the scan ports' budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# SRAM macros, with simulation models of the project's own
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Scan is stitched by the flow. The scan ports stand in the RTL, with the
# outputs tied low there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# The core reset asserts asynchronously and leaves reset through
# synchronizers with an asynchronous clear. The bus reset is released on an
# hclk edge and is timed as an hclk input.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside reset pin, released through reset synchronizers"
