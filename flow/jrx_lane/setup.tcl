# Lane partition settings

# Synthesis and cells
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set hard_blocks {}
set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R

# Floorplan
set utilization 0.56
set aspect      [expr {73.0 / 53.0}]
set core_margin {0.54 0.54 0.432 0.432}
set outline_step {0.432 0.27}
set min_layer   M2
set max_layer   M6
set grid_layers {M1 M2 M5 M6}
set pin_layer   M5
set south_pins  {lane_clk lane_rst_n lane_data*}
set north_pins  {cfg_* sts_* ebuf_* corr_* scan_* test_mode}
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

# Placement
set place_density 0.56
set place_seed    1
