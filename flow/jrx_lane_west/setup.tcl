# West-entry lane partition settings

source [file dirname [info script]]/../jrx_lane/setup.tcl

# Floorplan. The core holds the same cells at 56.3% starting utilization,
# wide and low, so that four stack along the top's west edge with their
# SRAMs. Its width keeps the die on the M5 pitch.
set core_width  73.440
set core_height 25.380
set west_pins   {lane_clk lane_rst_n lane_data*}
set north_pins  {cfg_* sts_* corr_* scan_* test_mode}
unset south_pins

# The other pins take the east end of the north edge, nearest the top's
# read side, on every other M5 track
set north_span  32.0

# The SRAM stands this far below the partition's origin, so that its
# write pins, 7.4 to 25.4 um above its own origin, face the east edge
set sram_offset -0.768

# Capture flops on their branch from the west pin
set capture_edge west
