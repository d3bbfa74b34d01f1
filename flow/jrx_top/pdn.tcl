# Top power grid

# Core grid: rails on M1 and M2, straps on M5 to M9
define_pdn_grid -name core -voltage_domains CORE -pins {M7 M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
# M7 pairs every 84 tracks give each channel's SRAM at least one
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.376 -offset 1.984
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts between M6 and M7, and between M8 and M9, wider than the
# generator does, which the deck's via spacing rules need.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
set lane_master [[[block] findInst [lindex $lanes 0]] getMaster]
define_pdn_grid -name lanes -macro -cells [$lane_master getName] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMs. Their halo keeps the core grid's M5 straps out of the gap on
# the pin side, which the write and read wires need.
define_pdn_grid -name srams -macro -cells $sram_name -voltage_domains CORE -halo $sram_halo

# Cross the SRAMs' M4 rails, which run west to east, with pairs of M5
# straps. The pins on the west edge are reached on M4 alone, and the
# straps stay 2 um clear of them.
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $sram_strap_offset -starts_with GROUND
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
