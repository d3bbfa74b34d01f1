# West-entry top settings

source [file dirname [info script]]/../jrx_top/setup.tcl

# Floorplan. The partitions stack from lane 0 at the south, each with its
# SRAM east of it and a channel north of it, and the top's own logic
# fills the east column.
unset south_rows band_rows channel outline_step
set south_rows     6
set west_strip     3.024
set lane_step      0.192
set sram_stack_gap 0.960
set east_gap       0.600

# Pins: samples on the east edge with the core clock, SYSREF and core
# reset at its middle; the register port and test pins on the north edge
set east_middle_pins {core_clk sysref core_rst_n}
set axi_pins         {cfg_clk cfg_rst_n s_axi_*}
set test_pins        {scan_en test_mode scan_in* scan_out*}
set test_span        16.0

# Core grid's M5 strap pairs, kept this far from every block's west and
# east edges, with one pair in the strip of port buffers
set strap_clearance 0.43

# Half the span of an M6 pair, from the first strap's centre to the pair's
set m6_pair_half 0.192
