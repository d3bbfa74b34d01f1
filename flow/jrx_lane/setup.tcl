# Lane partition settings

# Synthesis and cells
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set hard_blocks {}
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R

# Floorplan. The core is release 1.0's, which the frozen netlist sized at
# 56% starting utilization, and later releases keep it.
set core_width  31.536
set core_height 59.400
set core_margin {0.54 0.54 0.432 0.432}
set min_layer   M2
set max_layer   M6
set grid_layers {M1 M2 M5 M6}
set pin_layer   M5
set south_pins  {lane_clk lane_rst_n lane_data*}
set north_pins  {cfg_* sts_* scan_* test_mode}

# The write port faces the SRAM's pins across the channel east of the
# partition. The top stands the SRAM with its south edge this far above
# the partition's origin, on the M4 pitch and clear of the rails.
set sram_offset 0.048
set write_pins  {ebuf_wdata wdata_in ebuf_waddr waddr_in ebuf_wen wen_in}
set record_pins {corr_valid* corr_word* corr_bit* corr_pattern*}
set tap_distance 25

# Scan
set scan_chains {
  lane_clk {ports {0 1 2 3}}
}
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en
# Keep synchronizer stages out of the chains, so that no chain ends on
# a first stage. They hold an asynchronous reset anyway.
set scan_exclude  {*_sync/stage*}

# Port buffers. The clock pin gets its own from the tree stage, and the
# lane data pass the capture delay cells.
set boundary_buffer  BUFx2_ASAP7_75t_R
set unbuffered_ports {lane_clk lane_data*}

# Placement
set place_density 0.56
set place_seed    1

# Reset trees from each root: the synchronizer's output, and the register
# that holds the datapath in reset while the lane is disabled. Without a
# tree, repair left that register's 562 loads up to 868 ps from the clock
# at SS, 6 cells deep; with one, 621 ps (run 024).
set reset_roots        {*u_bypass u_config/rst_n*}
set reset_registers    {u_config/rst_n*}
set reset_group_size   12
set reset_group_spread 30
set reset_leaf_cell    BUFx4f_ASAP7_75t_R
set reset_trunk_cell   BUFx12f_ASAP7_75t_R

# Spare clusters. Every register lies within 15 um of a whole cluster,
# whose cells spread over about 4 um once legalized.
set spare_distance 15
set spare_radius   11

# Timing, both corners loaded for repair. Hold is repaired to 15 ps, so
# that at least 10 ps stay at FF for flat timing at the top. Detailed
# routing took up to 3.7 ps of the margin on the scan paths.
set corners      {slow fast}
set setup_margin 10
set hold_margin  15

# Clock tree
set clock_wire_layer M5
set clock_buffers    {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew   50

# Capture flops, on a branch of their own from the pin. They are clocked
# capture_lead ps ahead of the latest register at SS, and their data are
# delayed by cells to the capture clock plus capture_offset.
set capture_clock    lane_clk
set capture_flops    {u_capture/raw_word*}
set capture_stage    BUFx4f_ASAP7_75t_R
set capture_leaf     BUFx12f_ASAP7_75t_R
set capture_leaves   2
set capture_lead     60
set capture_delay    BUFx2_ASAP7_75t_R
set capture_offset   0

# Global route, with fill ahead of detailed routing
set route_adjustment 0.25

# Give each threshold voltage fill of its own implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells  {TAPCELL* DECAP* FILLER*}

# Detailed route, started only within this share of each period
set route_setup_share 0.05

# Views, whose abstract follows the metal on these layers
set rail_layers {M1 M2}
