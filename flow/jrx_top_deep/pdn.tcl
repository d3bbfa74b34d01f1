# Deep-buffer top power grid

source [file dirname [info script]]/../jrx_top/pdn.tcl

# Add one M5 pair near the core's east edge. The wider east column holds
# only the core grid's pair at 171.3 um, which would feed the rails of its
# last 5.2 um from one side.
set core_x0 [um [[[block] getCoreArea] xMin]]
set core_x1 [um [[[block] getCoreArea] xMax]]
set east_pair [expr {$core_x1 - $core_x0 - $east_strap_inset}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $east_pair -number_of_straps 1
