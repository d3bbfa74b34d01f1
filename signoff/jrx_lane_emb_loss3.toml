include = "signoff/jrx_lane.limits.toml"
name = "jrx_lane-emb_loss3"
design = "eco/jrx_lane_emb_loss3.json"

# Trial metal-only change on the release 1.3 base: extended multiblock
# alignment lost after 3 disagreeing multiblocks. Equivalence compares the
# changed layout with the patched RTL's synthesis, and the bench is the
# patched one, with the trial's directed test.
[vars]
build = "build/trials/emb_loss3/jrx_lane"
base = "build/jrx_lane"

[files]
synth = "$build/1_synth.v"
def = "$build/7_metal.def"
gds = "$build/7_metal.gds"

# Only metal and vias change: cells, fill, pins, outline and the clock
# tree stay as the base placed them
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change on the release 1.3 base, whose spare flop is already a sink of the tree"

# The plan's figures, set before the first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 19
max = 19

[[mode]]
name = "func"
sdc = ["constraints/jrx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jrx_lane_shift.sdc"]

# Lane data, in the top's window less 25 ps for the mismatch of its port buffers
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.425, 2.084804]
against = "pin"

# Buffer write port. The partition holds its data for 60 ps, the SRAM's 50 ps hold time with its 10% derate.
[[timing.port]]
name = "ebuf_*"
modes = ["func"]
output_ns = [-0.06, 1.2]

# Status and records, leaving the top its share of the one-cycle crossing bound
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan ports in functional mode, at the 30% of the period that the flow gives them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Scan shift, with 30% of the period outside the block as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The top's port buffers drive the inputs, and each output sees a short wire and an SRAM pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Lane reset
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through jrx_reset_sync on lane_clk"

# Lane configuration from cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable"]
reason = "lane enable from a cfg_clk register, through the two-flop jrx_sync u_config.u_enable_sync"

[[crossing]]
scheme = "qualified"
from = ["cfg_fec_mode"]
reason = "FEC mode is taken only while the synchronized enable is 0, and software changes it only with the lane disabled"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops after the floorplan and stitches the chains after global placement"

# The top's SRAM, simulated by the top's bench around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# Release 1.2 power, 10% below release 1.1's 2.257 mW (runs 016 and 017)
[[goal]]
figure = "power_mw"
max = 2.03
