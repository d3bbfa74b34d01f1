# Top settings

# Synthesis and cells
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set views       [flow_env FLOW_VIEWS]
set hard_blocks [list $lane_module [dict create \
  lef  $views/$lane_module.lef \
  slow $views/${lane_module}_slow.lib \
  fast $views/${lane_module}_fast.lib \
  typical $views/${lane_module}_typical.lib]]
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R

# Floorplan
set utilization  0.52
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}
set srams        {u_ebuf0/u_ram u_ebuf1/u_ram u_ebuf2/u_ram u_ebuf3/u_ram}
set core_margin  {0.54 0.54 0.432 0.432}
set outline_step {0.432 0.27}
# Six south rows put the partitions on the M4 pitch. The band carries
# about 195 wires east at 80% of its M4 and M6 tracks.
set south_rows   6
set band_rows    27
# Each channel holds an SRAM, 8.36 um wide, 0.6 um east of its partition
set channel      9.024
set sram_gap     0.6
set row_min_width 2.0
set sram_row_gap 0.81
set sram_halo    [list $sram_gap 0 0 0]
set sram_strap_offset 2.0
set min_layer    M2
set max_layer    M7
set grid_layers  {M1 M2 M5 M6 M7 M8 M9}
set pin_layers   {M5 M7}
set pin_spacing  0.048
set tap_distance 25

# Core grid's M5 strap pairs, counted from the die's west edge. This
# offset keeps every pair 0.43 um from the partitions' and SRAMs' edges,
# whose obstructions the straps' ends and vias would crowd. The sample
# pins keep clear of the pairs too.
set strap_offset 3.31
set strap_pitch  5.4
set strap_span   0.312
set m6_pitch     5.4
set m6_offset    0.513

# Units of the lane columns, by instance name; the rest of the top's
# cells belong to the east column.
set column_units {u_read u_monitor}

# Matched buffers of the lane ports, in the rows under the partitions
set port_buffer  BUFx4_ASAP7_75t_R

# Pins on the north edge, beside the core clock and reset at the middle
set axi_pins     {cfg_clk cfg_rst_n s_axi_*}
set test_pins    {scan_en test_mode scan_in* scan_out*}

# Scan
set scan_chains {
  core_clk {ports {0 1 2}}
  cfg_clk  {ports {3}}
}
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en
set scan_exclude  {*_sync/stage* *_reset/stage*}

# Port buffers. The clock pins get theirs from the tree stage, and the
# lane ports their matched buffers from the floorplan.
set boundary_buffer  BUFx2_ASAP7_75t_R
set unbuffered_ports {core_clk cfg_clk lane_clk* lane_data*}

# Placement, with the sample bus's output flops at their pins
set pin_registers {sample_data* sample_valid}
set place_density 0.52
set place_seed    1

# Reset trees from each synchronizer's output. Groups of at most 12 loads
# within 30 um (half perimeter) get a BUFx4f each, and BUFx12f drive the
# groups.
set reset_roots        {*u_bypass}
set reset_group_size   12
set reset_group_spread 30
set reset_leaf_cell    BUFx4f_ASAP7_75t_R
set reset_trunk_cell   BUFx12f_ASAP7_75t_R

# Spare clusters. Every register lies within 20 um of a whole cluster.
# The cover is made on the globally placed registers, which repair and
# legalization then move by up to 2 um, and a cluster's cells spread over
# about 4 um, so the radius leaves 6 um.
set spare_distance 20
set spare_radius   14

# Timing, both corners loaded for repair
set corners      {slow fast}
set setup_margin 10
set hold_margin  10

# Clock trees
set clock_wire_layer M5
set clock_buffers    {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew   50
set clock_stage      BUFx4f_ASAP7_75t_R
set core_clock       core_clk
set register_clock   cfg_clk

# Write clocks, each branched off its lane pin through a twin of the port
# buffer and delayed near its SRAM to the partition's insertion
set lane_branch_buffer BUFx4_ASAP7_75t_R
set write_clock_lead   0.0

# Falling-edge SYSREF capture: SLVT port buffer and flop, and the flop's
# clock this long after the core clock's mean arrival at SS, within
# sign-off's 5% window for port registers (41.7 ps at 1.2 GHz)
set sysref_capture      {u_sysref/fall_sample*}
set sysref_buffer_cell  BUFx4f_ASAP7_75t_SL
set sysref_clock_offset 25.0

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
