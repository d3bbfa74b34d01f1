include = "signoff/jrx_top_deep.limits.toml"
design = "designs/jrx_top_deep.json"

# cfg_clk is core_clk divided by 2 outside the block, with rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# The partition's views. Give -D lane_views=FOLDER to time the top against another build of them.
[vars]
lane_views = "build/jrx_lane_deep/views"
# The partition's own sign-off, which the levels check reads. Give -D lane_run=FOLDER for another.
lane_run = "build/signoff/full/jrx_lane_deep"
build = "build/jrx_top_deep"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jrx_top_func.sdc"]
# the 1.0625 GHz grade
vars = { JRX_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/jrx_top_shift.sdc"]

# Scan ports in functional mode, at the 30% of the period that the flow gives them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The falling-edge SYSREF flop is clocked two stages after the core clock's
# mean arrival, so that half a cycle less the 330 ps input delay holds its
# port buffer and setup (Indialite-JRX specification, Closing the fast grade)
[[timing.offset]]
name = ["u_sysref/fall_sample*"]
reason = "useful skew on the falling-edge SYSREF capture: two BUFx4f stages on its clock, 32.1 ps past the mean at SS after routing; its input path is timed from the mean arrival, and the next stage to fall_retimed keeps over 100 ps"

# Core and register resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through jrx_reset_sync u_core_reset on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through jrx_reset_sync u_cfg_reset on cfg_clk"

# Lane resets
[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
reason = "each pin passes straight to its lane partition, whose own sign-off checks the reset synchronizer behind it"

# Lane status into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.sts_*", "u_lane*.ebuf_waddr[0]", "u_lane*.corr_valid*"]
reason = "ready, locks, event toggles, the write address bit and the record flags pass jrx_sync in each lane column"

# Correction records into core_clk
[[crossing]]
scheme = "qualified"
from = ["u_lane*.corr_word*", "u_lane*.corr_bit*", "u_lane*.corr_pattern*"]
reason = "the lane holds a record while its corr_valid bit is 1, and the read side applies it only while the synchronized bit is 1"

# Lane configuration from cfg_clk
[[crossing]]
scheme = "other"
from = ["u_regs*"]
to = ["u_lane*.cfg_enable", "u_lane*.cfg_fec_mode"]
reason = "each partition synchronizes cfg_enable and takes cfg_fec_mode only while its synchronized enable is 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops after the floorplan and stitches the chains after global placement"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "jrx_lane_deep"
lef = "$lane_views/jrx_lane_deep.lef"
lib = { slow = "$lane_views/jrx_lane_deep_slow.lib", typical = "$lane_views/jrx_lane_deep_typical.lib", fast = "$lane_views/jrx_lane_deep_fast.lib" }
gds = "$lane_views/jrx_lane_deep.gds"
report = "$lane_run/report.json"

# Register port bits that no register uses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]"]
reason = "every response is OKAY, and rdata bits 19 to 29 hold only the ID, whose 0 bits read 0 from every register"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit aligned, and no writable field lies in write data bits 9 to 11 or 13 to 31, nor in byte lanes 2 and 3"

# Release 1.2 power, 15% below release 1.1's 37.57 mW (runs 016 and 017),
# kept for the deep buffer, whose SRAMs the limits take at 2.4 mW each
[[goal]]
figure = "power_mw"
max = 31.9

# Clock gates held open. The testbench's own checks cannot see an SRAM port
# gate, so each fault is judged by the gate check on the RTL.
[[fault]]
name = "sram_read_gate_open"
patch = "signoff/faults/deep_sram_read_gate_open.patch"
command = "make VARIANT=deep check-gates GATE_SOURCES=rtl"
says = "gate check: SRAM read port pulsed with its enable at 0"

[[fault]]
name = "sram_write_gate_open"
patch = "signoff/faults/deep_sram_write_gate_open.patch"
command = "make VARIANT=deep check-gates GATE_SOURCES=rtl"
says = "gate check: SRAM write port pulsed with its enable at 0"

[[fault]]
name = "bank_gate_open"
patch = "signoff/faults/bank_gate_open.patch"
command = "make VARIANT=deep check-gates GATE_SOURCES=rtl"
says = "gate check: skew reserve even bank pulsed with its enable at 0"
