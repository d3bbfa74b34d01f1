include = "signoff/jrx_lane_deep_fast.limits.toml"
design = "designs/jrx_lane_deep.json"

[vars]
build = "build/jrx_lane_deep"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jrx_lane_func.sdc"]
# the 1.2 GHz grade
vars = { JRX_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/jrx_lane_shift.sdc"]

# Lane data, in the top's window less 25 ps for the mismatch of its port buffers
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.425, 1.797222]
against = "pin"

# Buffer write port. The partition holds its data for 60 ps, the SRAM's 50 ps hold time with its 10% derate.
[[timing.port]]
name = "ebuf_*"
modes = ["func"]
output_ns = [-0.06, 1.2]

# Status and records: the lane period less half a core cycle, leaving the top the other half of the
# one-cycle crossing bound
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 1.805]

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.0, 1.805]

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
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# The workload at the grade's clocks. The testbench takes the core period
# and derives the lane and register clocks from it, and the first
# +period_ns it is given stands.
[power]
workload = "+period_ns=0.833333 +test=workload"

# Power at the 1.2 GHz grade: release 1.2's 2.03 mW scaled by the clock, the same energy a
# delivered bit
[[goal]]
figure = "power_mw"
max = 2.29

# Skew reserve bank gate held open, judged by the gate check on the RTL
[[fault]]
name = "bank_gate_open"
patch = "signoff/faults/bank_gate_open.patch"
command = "make VARIANT=deep check-gates GATE_SOURCES=rtl"
says = "gate check: skew reserve even bank pulsed with its enable at 0"
