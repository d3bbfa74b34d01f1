# Layout picture

set platform $env(FLOW_PLATFORM)
set design   $env(FLOW_MODULE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$env(FLOW_SRAM).lef
if {$design ne $env(FLOW_LANE_MODULE)} {
  read_lef $env(FLOW_VIEWS)/$env(FLOW_LANE_MODULE).lef
}
read_def $env(PICTURE_DEF)

# Draw the cells, macros, pins and the wires from M4 up, without the
# grid's wiring. The local wiring on M1 to M3 would hide the cells. The
# view needs the GUI, which gui::show opens off screen and closes again.
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {M1 M2 M3 V1 V2 V3} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
set die [[ord::get_db_block] getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
append view "save_image -resolution [expr {$longest / 1000.0}] [list $env(PICTURE)]\n"
gui::show $view false
puts "picture: wrote $env(PICTURE)"
