set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1e3}]
set north [expr {[$die yMax] / 1e3}]

# Pins go on M5 tracks (0.012 + k * 0.048 um) along the north edge, which
# faces the spine in the R0 placement.
proc place_north {names left pitch north} {
  set x [expr {0.012 + 0.048 * round(($left - 0.012) / 0.048)}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# BUS
# Bit b of every byte sits together, so each bit plane of the byte select
# sees its 32 inputs side by side.
set bus {bus_valid bus_write}
for {set bit 0} {$bit < 8} {incr bit} {
  for {set byte 0} {$byte < 32} {incr byte} {
    lappend bus "bus_data\[[expr {8 * $byte + $bit}]\]"
  }
}
# Centred on the key zone, where the byte select and the gathers sit.
set zone_left [[odb::dbDoubleProperty_find $block key_zone_left] getValue]
set zone_right [[odb::dbDoubleProperty_find $block key_zone_right] getValue]
set bus_left [expr {max(2.0, ($zone_left + $zone_right - [llength $bus] * 0.192) / 2)}]
place_north $bus $bus_left 0.192 $north

# CLOCK, RESET AND SCAN
set middle {table_id[0] table_id[1] rst_n scan_en}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend middle "scan_in\[$chain\]"
}
lappend middle clk
for {set chain 0} {$chain < 4} {incr chain} {
  lappend middle "scan_out\[$chain\]"
}
set clock_index [lsearch $middle clk]
place_north $middle [expr {$die_width / 2 - $clock_index * 0.48}] 0.48 $north

# RESULTS
set results {res_valid res_hit res_error}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend results "res_index\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend results "res_pointer\[$bit\]"
}
place_north $results [expr {$die_width - 2.0 - [llength $results] * 0.288}] 0.288 $north
