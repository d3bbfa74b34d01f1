# West-entry lane partition settings

source [file dirname [info script]]/../jrx_lane/setup.tcl

# Floorplan. The core holds the same cells at 56.1% starting utilization,
# wide and low, so that four stack along the top's west edge with their
# SRAMs and 1.2 um channels between them. Its width keeps the die on the
# M5 pitch.
set core_width  69.984
set core_height 26.730
set west_pins   {lane_clk lane_rst_n lane_data*}
unset south_pins north_pins

# Every other pin on the east edge on M6, south to north in this order,
# whose wires cross the top's SRAM on M6 to the east column
set east_groups {ebuf_wdata* ebuf_waddr* ebuf_wen corr_valid* corr_word* corr_bit* corr_pattern*
                 sts_* cfg_* scan_* test_mode}
set east_layer  M6

# Keep them 0.1 um off the partition's own M6 pairs and off the heights of
# the top's M6 pairs in the east column (a third of the partition pitch
# apart and centred in the channels), which the wires meet past the SRAM
set east_keepouts {{8.737 9.409} {18.401 19.073}}
set strap_keepout 0.1

# Capture flops on their branch from the west pin
set capture_edge west
