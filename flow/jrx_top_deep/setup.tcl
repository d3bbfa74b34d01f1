# Deep-buffer top settings

source [file dirname [info script]]/../jrx_top/setup.tcl

# Floorplan. The taller SRAMs and partitions would start the top at 55.6%
# in release 1.4's width and leave its aspect at 2.39, so the east column
# widens until the whole top starts at 52%. The partitions, channels and
# south pins keep release 1.4's places.
set east_sized_for_top 1

# Grid. An M5 pair this far inside the core's east edge, besides the core
# grid's, keeps the east column's rails fed from both sides.
set east_strap_inset 1.0
