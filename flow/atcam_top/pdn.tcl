set block [ord::get_db_block]

proc floorplan {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] floorplan_$name] getValue]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE KEEP-OUT
# pdngen puts no strap through a routing obstruction. The spine between its
# two row bands is obstructed on M5 and M6 while the grid is built, and freed
# again after pdngen, so its tracks carry only signals.
set keepout_west [expr {round([floorplan row_band_end] * 1000)}]
set keepout_east [expr {round([floorplan east_band_start] * 1000)}]
set spine_bottom [expr {round([floorplan spine_bottom] * 1000)}]
set spine_top [expr {round([floorplan spine_top] * 1000)}]
foreach layer {M5 M6} {
  lappend ::spine_keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_west $spine_bottom $keepout_east $spine_top]
}

# TOP GRID
# Rails and M5 and M6 straps serve the top's own rows. M7 straps cross every
# partition's M6 supply pins and rise to the M8 and M9 mesh, whose M9 straps
# are the die's supply pins. The cut pitches keep V6 and V8 arrays within the
# deck's spacing.
# The sizes carry a slice's whole current entering at its centre within the
# top's 2.0% (specification, Power grid and IR drop). M7 stands every 2.7 um,
# because the current first runs along the partition's 0.288 um M6 pins to the
# nearest M7 strap. M8 and M9 are as wide as the deck allows, and M8 is at its
# least spacing. M9 keeps a pitch that divides the 43.2 um bump pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# 0.5 um above and below a partition. With 1 um the top grid's M5 straps
# stopped short of the VSS rail of the first spine row (y 105.03), which then
# reached the grid only in the channels, up to 85 um away, and a cluster of
# clock buffers on it read 2.36% of VSS drop.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {key_builder lookup_slice} \
  -halo {1 0.5 1 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
