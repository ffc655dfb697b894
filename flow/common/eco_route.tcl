# ROUTED DATABASE EDITS
# An instance's state is its master, location and the net on each pin, so
# that a pin swap counts as a change too.
proc instance_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [instance_state $inst]
  }
  return $before
}

# Nets whose pins were added, resized or moved lose their wires, and the
# router connects them again. The caller has run global_route
# -start_incremental before its edits.
proc eco_reroute {before drc_report} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Nets routed again: [dict size $changed]"

  global_route -end_incremental

  # A level that sizes its own decaps places them again, since remove_fillers
  # took them out with the fill.
  if {[info exists ::env(DECAP_TCL)]} {
    source $::env(DECAP_TCL)
  }
  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that no edit touched. That net loses its wires too, and the router runs
  # again, at most four times.
  set ::eco_drc_report $drc_report
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable ::eco_route_log eco_detailed_route} message]} {
      break
    }
    if {$attempt > 4 || ![regexp {Pin (\S+) does not have access point} $::eco_route_log -> pin_name]} {
      error $message
    }
    # The message gives the pin as the database names it, brackets escaped.
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$message: no instance for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "Routing again without the wires of [$net getName], whose pin $pin_name had no access point"
  }

  # The detailed placer keeps its own copy of the rows, and without a fresh
  # read filler_placement did not see the decaps placed above and covered
  # them with 61,488 fill cells. check_placement reads the rows again.
  check_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  return [dict size $changed]
}

proc eco_detailed_route {} {
  detailed_route -output_drc $::eco_drc_report -verbose 1
}

# TIMING OF THE ROUTED DATABASE
# SPEF first for the budgets' wired clock arrivals, and again so that the SDC's port loads are timed.
proc eco_read_timing {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC_FILE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
