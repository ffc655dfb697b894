# FUNCTIONAL ECO HELPERS
# Cells are made at the top of the hierarchy on flat nets, as the flow's own
# repair buffers are, and are placed beside the pin that they serve before a
# legalization in which every other cell is locked.

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "no instance $name"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 963 "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# eco_cell NAME MASTER NEAR CONNECTIONS: CONNECTIONS is a list of pin and net
# pairs. The cell starts on NEAR, an instance's origin or a point in DBU.
proc eco_cell {name master_name near connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "cannot make $name"
  }
  if {[llength $near] == 2} {
    $inst setLocation {*}$near
  } else {
    $inst setLocation {*}[$near getLocation]
  }
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [eco_pin $inst $pin] connect $net
  }
  lappend ::eco_new_cells $inst
  return $inst
}

# The pin is moved from its net onto another.
proc eco_reconnect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  $iterm disconnect
  $iterm connect $net
}

# SCAN CHAIN
# A new scan flop goes into the chain right ahead of NEIGHBOR, a flop of its
# own clock leaf: it takes over whatever fed NEIGHBOR's scan input (a flop,
# a hold buffer or the scan port) and feeds that input itself.
proc eco_chain_before {flop neighbor} {
  set chain_in [eco_pin_net $neighbor SI]
  [eco_pin $flop SI] connect $chain_in
  eco_reconnect $neighbor SI [eco_pin_net $flop QN]
  puts "Scan: [$flop getName] ahead of [$neighbor getName] on [$chain_in getName]"
}

# The nearest scan flop to a point among those whose names match a pattern.
proc eco_nearest {pattern x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "no instance matches $pattern"
  }
  return $best
}

# LEGALIZATION
# Only new and resized cells move: every other base instance is locked around
# the detailed placement and given back its status after it. Locked, the 15
# cells that the slice's hold pass at SS sized up for setup overlapped their
# neighbours (DPL-0033).
proc eco_legalize {before reach} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Setup slack of the worst path into each of PINS, and the least of them.
proc eco_worst_setup {pins} {
  set worst ""
  foreach pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
      utl::error FLW 968 "no setup path to [get_full_name $pin]"
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# LATE CHANGE STEPS
# Opens the routed database for edits. Returns its snapshot, for the
# legalization and routing that follow.
proc eco_start_change {} {
  set ::eco_new_cells {}
  set before [eco_snapshot]
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental
  return $before
}

# Each named register's D input passes through an AND2 with enable_net. The
# gate is eco_PREFIX_gate_LABEL on net eco_PREFIX_LABEL, where LABEL is the
# register's name without its cell suffix and brackets.
proc eco_gate_inputs {names prefix enable_net} {
  foreach name $names {
    set flop [eco_inst $name]
    set label [string map {\\ {} [ _ ] {} $ {}} [lindex [split $name $] 0]]
    set gated_net [eco_new_net eco_${prefix}_$label]
    eco_cell eco_${prefix}_gate_$label AND2x2_ASAP7_75t_R $flop \
      [list A [eco_pin_net $flop D] B $enable_net Y $gated_net]
    eco_reconnect $flop D $gated_net
  }
}

# New nets have no parasitics until they are routed, so the only repair here
# is for hold, where a missing wire errs on the safe side. Setup is read on
# the routed result.
proc eco_finish_change {before} {
  puts "New cells: [llength $::eco_new_cells]"
  eco_legalize $before 20
  repair_timing -hold -hold_margin $::env(ECO_HOLD_PASS_MARGIN)
  eco_legalize $before 20

  eco_reroute $before $::env(REPORTS_DIR)/eco_revb_drc.rpt

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
