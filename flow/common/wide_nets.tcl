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
