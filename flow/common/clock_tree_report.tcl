source [file join [file dirname [info script]] load_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set parasitics [load_parasitics [file rootname $::env(RESULTS_DIR)/$::env(RUN_ODB)].spef]

# CLOCK PINS
# Each register is grouped under the clock gate that drives its leaf, or
# under the root for the free-running ones.
proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return root
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set groups [dict create]
set srams {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set kind register
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {$kind eq "sram"} {
      lappend srams $pin
    } else {
      dict lappend groups [gate_above $pin] $pin
    }
  }
}

# INSERTION DELAY
puts "Clock tree at $corner, $parasitics parasitics"
puts [format "%-44s %6s %8s %8s %8s" group flops min mean max]
set all {}
dict for {group pins} $groups {
  set values [lmap pin $pins {arrival $pin}]
  lappend all {*}$values
  lassign [summary $values] low mean high
  puts [format "%-44s %6d %8.1f %8.1f %8.1f" $group [llength $pins] $low $mean $high]
}
lassign [summary $all] low mean high
puts [format "%-44s %6d %8.1f %8.1f %8.1f" registers [llength $all] $low $mean $high]
puts [format "Insertion %.1f ps mean, %.1f ps max, leaf spread %.1f ps" $mean $high [expr {$high - $low}]]

# SRAM CLOCKS
foreach pin $srams {
  puts [format "SRAM %-50s %8.1f (%+.1f from the register mean)" [get_full_name $pin] \
    [arrival $pin] [expr {[arrival $pin] - $mean}]]
}

# LEAVES
# Each leaf driver (a leaf buffer or its ECO twin) with its sink count, the
# distance from the spreading buffer above it, pads skipped, and its sinks'
# arrivals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "%-24s %-20s %5s %8s %8s %8s" leaf spreading sinks "um" min max]
set leaves [lmap inst [$block getInsts] {expr {[string match clock_leaf* [$inst getName]] ? [list [$inst getName] $inst] : [continue]}}]
foreach entry [lsort -dictionary -index 0 $leaves] {
  set inst [lindex $entry 1]
  set input [$inst findITerm A]
  set parent [[[$input getNet] getFirstOutput] getInst]
  while {[string match clock_pad* [$parent getName]]} {
    set parent [[[[$parent findITerm A] getNet] getFirstOutput] getInst]
  }
  set from [[$parent findITerm Y] getBBox]
  set to [$input getBBox]
  set distance [expr {double(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $dbu}]
  set values [lmap pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {arrival $pin}]
  lassign [summary $values] low mean high
  puts [format "%-24s %-20s %5d %8.1f %8.1f %8.1f" [$inst getName] [$parent getName] [llength $values] $distance $low $high]
}

# Every register's arrival, for the histograms in runs/.
set arrivals [open $::env(REPORTS_DIR)/clock_arrivals_$corner.txt w]
dict for {group pins} $groups {
  foreach pin $pins {
    puts $arrivals [format "%s %.1f" [get_full_name $pin] [arrival $pin]]
  }
}
close $arrivals
