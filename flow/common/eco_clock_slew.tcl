# Levels that set no ECO_CLOCK_SLEW skip the step.
if {![info exists ::env(ECO_CLOCK_SLEW)]} {
  puts "No clock slew step at this level"
  exit
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_edit.tcl

# Clock pin slew at TT, which sign-off holds to 60 ps in ASAP7. A leaf that
# the tree left near the limit can pass it once the ECO stage has routed
# its net again, so each leaf whose worst sink is over ECO_CLOCK_SLEW gets a
# twin of its driver, on the same input, which takes the sinks of the far
# half. Both halves then carry about half the load, so their arrival moves
# a little earlier and the hold passes that follow see it.
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
source $::env(LAYER_PARASITICS_FILE)

# SPEF first for the budgets' wired clock arrivals, and again so that the SDC's port loads are timed.
set spef $::env(RESULTS_DIR)/eco_extract.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
read_spef $spef

# LEAVES OVER THE LIMIT
set limit $::env(ECO_CLOCK_SLEW)
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaves [$net getName] $net
    puts [format "Clock pin slew at TT: %.1f ps at %s" $slew [get_full_name $pin]]
  }
}
puts "Leaves over $limit ps: [dict size $leaves]"
if {[dict size $leaves] == 0} {
  exit
}

# SPLIT
set block [ord::get_db_block]
set ::eco_new_cells {}
set before [eco_snapshot]
remove_fillers
global_route -start_incremental
foreach net [dict values $leaves] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    utl::error FLW 970 "clock net [$net getName] has no driver or a single sink"
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  lassign [$driver getLocation] driver_x driver_y
  set driver_axis [expr {$axis == 1 ? $driver_x : $driver_y}]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  # The twin takes the half farther from the driver.
  set far [expr {abs([lindex $high 0 $axis] - $driver_axis) > abs([lindex $low end $axis] - $driver_axis) ? $high : $low}]

  set twin_net [eco_new_net [$net getName]_twin]
  set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / [llength $far]}]
  set connections {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [[$iterm getMTerm] getName] : [continue]}}] 0]
  lappend connections $output $twin_net
  set twin [eco_cell [$driver getName]_twin [[$driver getMaster] getName] [list $far_x $far_y] $connections]
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin_net setSigType CLOCK
  puts "[$net getName]: [$twin getName] takes [llength $far] of [llength $sinks] sinks"
}

eco_legalize $before 20
eco_reroute $before $::env(REPORTS_DIR)/eco_clock_slew_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
