# Splits a net's loads into groups of up to 32 within 30 um, halving along
# the longer side of their spread.
proc split_loads {loads} {
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= 32 && $width <= 30 && $height <= 30} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

# A buffer at the centre of each group of a net's loads, so that its driver
# sees a few short branches rather than one long wire.
proc split_net {net buffer prefix} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend loads [list $pin [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
  set count 0
  foreach group [split_loads $loads] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    incr ::split_buffers
    incr count
    insert_buffer -buffer_cell $buffer -net $net -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name ${prefix}_$::split_buffers -net_name ${prefix}_net_$::split_buffers
  }
  return $count
}

# SLEW ON THE EXTRACTION
# repair_design sizes by its own wire estimate (EST-0027), so it misses a net
# that routing took around a crowded strip. In the key builder a BUFx16f drove
# 18 loads in a 30 x 17 um box over 186 um of wire, and read 0.365 ns at SS
# against Liberty's 0.32 ns. Every net with a load over 288 ps on the
# extraction, 10% under that limit, gets a buffer at each group of its loads,
# and the driver's wire, now to one pin a group, is routed again. Only levels
# that set ECO_SPLIT_SLEW do this.
set ::extracted_slew_limit 288

proc extracted_slew_nets {} {
  set nets [dict create]
  if {![info exists ::env(ECO_SPLIT_SLEW)] || !$::env(ECO_SPLIT_SLEW)} {
    return {}
  }
  # Partition and SRAM pins are left out. Their views set no slew limit, and
  # at the top 222 of 223 nets found were partition inputs.
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::extracted_slew_limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
      puts [format "Extracted slew %.1f ps at %s" $slew [get_full_name $pin]]
    }
  }
  puts "Nets over $::extracted_slew_limit ps of slew on the extraction: [dict size $nets]"
  return [dict values $nets]
}

# Buffer names go on from the last one of an earlier pass, since revision B
# starts from the base's database.
proc free_split_names {prefix} {
  set block [ord::get_db_block]
  if {![info exists ::split_buffers]} {
    set ::split_buffers 0
  }
  while {[$block findInst ${prefix}_[expr {$::split_buffers + 1}]] ne "NULL"} {
    incr ::split_buffers
  }
}

# Loads that fit one group far from their driver get the buffer halfway
# along instead, since a buffer beside them would leave the long wire as it
# was. At the top one repeater read 338 ps at the end of such a net.
proc split_slow_nets {nets prefix} {
  free_split_names $prefix
  foreach net $nets {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend loads [list $pin [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength [split_loads $loads]] > 1 || [llength $driver] != 1} {
      split_net $net BUFx4_ASAP7_75t_R $prefix
      continue
    }
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set driver_x [ord::dbu_to_microns [$box xCenter]]
    set driver_y [ord::dbu_to_microns [$box yCenter]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) < 30} {
      split_net $net BUFx4_ASAP7_75t_R $prefix
      continue
    }
    incr ::split_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins [lmap load $loads {lindex $load 0}] \
      -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
      -buffer_name ${prefix}_$::split_buffers -net_name ${prefix}_net_$::split_buffers
  }
}

# LONG WIRES ON CRITICAL PATHS
# A repeater that routing put on a descriptor read data bit still drove 41
# gather inputs across the slice, and its far loads read 62 ps of extracted
# wire, which sizing the repeater does not shorten. Its two worst endpoints
# missed setup by 9.2 and 5.2 ps after the ECO stage. On every path under the
# margin, a net with more than 40 ps of wire to a load, whose loads do not fit
# one group, gets a buffer at each group. Only levels that set ECO_SPLIT_WIRES
# do this.
proc split_long_wires {margin prefix} {
  if {![info exists ::env(ECO_SPLIT_WIRES)] || !$::env(ECO_SPLIT_WIRES)} {
    return
  }
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && $arrival - $previous > 40} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
      }
      set previous $arrival
    }
  }
  free_split_names $prefix
  set count 0
  foreach net [dict values $nets] {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend loads [list $pin [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    if {[llength [split_loads $loads]] > 1} {
      puts "Long wire on a critical path: [get_full_name $net], [llength $loads] loads"
      incr count [split_net $net BUFx4_ASAP7_75t_R $prefix]
    }
  }
  puts "Buffers on long wires of critical paths: $count"
}
