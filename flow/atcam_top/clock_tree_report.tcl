source [file join [file dirname [info script]] .. common load_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set parasitics [load_parasitics [file rootname $::env(RESULTS_DIR)/$::env(RUN_ODB)].spef]

# Arrivals are taken midway between early and late, as the partitions'
# insertions were measured when their views were written.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

set view_corner [dict get {slow ss fast ff} $corner]
proc partition_insertion {level corner} {
  set file $::env(PARTITION_VIEW_DIR)/$level/${level}_$corner.insertion
  if {![file exists $file]} {
    utl::error FLW 945 "$file is missing: write the partition's views again"
  }
  set channel [open $file]
  set values [read $channel]
  close $channel
  return [lrange $values 0 2]
}

# REGISTERS
# The top's own registers by clock, the output registers that drive res_*
# and ring_out_*, and the partitions' clock pins.
set own [dict create clk {} ring_clk {}]
set partitions {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $pin
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend own [get_name $clock] $pin
  }
}

# The register that drives a port, back through buffers and inverters.
proc port_register {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc port_registers {pattern clock_pins} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set register [port_register [$bterm getName]]
      if {$register eq ""} {
        utl::error FLW 944 "no register drives [$bterm getName]"
      }
      lappend pins [dict get $clock_pins [$register findITerm CLK]]
    }
  }
  return $pins
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
set result_registers [port_registers res_* $clock_pins]
set ring_registers [port_registers ring_out_* $clock_pins]

puts "Clock tree at $corner, $parasitics parasitics"
puts [format "%-36s %6s %8s %8s %8s" group pins min mean max]
set leaves {}
set means {}
foreach {label pins} [list "top clk registers" [dict get $own clk] "top ring_clk registers" [dict get $own ring_clk] \
                        "result output registers" $result_registers "ring output registers" $ring_registers] {
  set values [lmap pin $pins {arrival $pin}]
  lassign [summary $values] low mean high
  puts [format "%-36s %6d %8.1f %8.1f %8.1f" $label [llength $pins] $low $mean $high]
  if {$label eq "top clk registers"} {
    lappend leaves $low $high
    dict set means top $mean
  }
}

# PARTITIONS
# A partition's leaves arrive its own measured insertion after its clock pin.
puts [format "%-36s %8s %10s %10s %10s %10s" "partition clock pin" pin "own mean" "leaf min" "leaf mean" "leaf max"]
foreach pin $partitions {
  set level [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
  lassign [partition_insertion $level $view_corner] inner_mean inner_low inner_high
  set at [arrival $pin]
  puts [format "%-36s %8.1f %10.1f %10.1f %10.1f %10.1f" [get_full_name $pin] $at $inner_mean \
    [expr {$at + $inner_low}] [expr {$at + $inner_mean}] [expr {$at + $inner_high}]]
  lappend leaves [expr {$at + $inner_low}] [expr {$at + $inner_high}]
  dict set means [get_full_name $pin] [expr {$at + $inner_mean}]
}

# HIERARCHY
lassign [summary $leaves] low mean high
lassign [summary [dict values $means]] mean_low mean_mean mean_high
puts [format "Hierarchy at %s: insertion %.1f ps max, skew %.1f ps, leaf means %.1f to %.1f ps (spread %.1f ps)" \
  $corner $high [expr {$high - $low}] $mean_low $mean_high [expr {$mean_high - $mean_low}]]

# OUTPUT HOLD
# The neighbors capture res_* and ring_out_* at their own edge, so these
# outputs must not change before it.
foreach {label ports} {results res_* ring ring_out_*} {
  set path [lindex [find_timing_paths -path_delay min -to [get_ports $ports] -sort_by_slack] 0]
  puts [format "Output hold on %s at %s: %.1f ps at %s" $ports $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
