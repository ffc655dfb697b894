# PENDING KEYS
# Setup is judged at SS, hold at SS and FF, each for register paths (flat) and
# port paths (io).
set session_top [lindex [split [lindex $::env(FLAT_LEVELS) 0] =] 0]
set checks [dict get {SS {setup max hold min} FF {hold min}} $::env(FLAT_CORNER)]
set pending_suffix [expr {[info exists ::env(PENDING_SUFFIX)] ? $::env(PENDING_SUFFIX) : ""}]
proc key {family check} {
  return $::session_top$::pending_suffix-$family-$check-[string tolower $::env(FLAT_CORNER)]-$::env(FLAT_MODE)
}

if {[catch {

source [file join [file dirname [info script]] flat_load.tcl]

set report [open $out/flat_timing.rpt w]
set paths [open $out/flat_paths.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# PATH CLASSES
# A path is inside one level when its start and end lie in the same level,
# across a boundary when they lie in two, and a port path when either is a port
# of the top. Port paths are grouped by interface.
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/.+/} $name -> instance] && [dict exists $::partitions $instance]} {
    return $instance
  }
  return top
}

proc port_group {port} {
  set name [regsub {\[.*$} [get_full_name $port] {}]
  if {[string match *rst_n $name]} {
    return reset
  }
  set direction [get_property $port direction]
  if {[regexp {^(ring)_(in|out)_} $name -> prefix]} {
    return "$prefix $direction"
  }
  return "[lindex [split $name _] 0] $direction"
}

proc classify {end} {
  set start [get_property $end startpoint]
  set finish [$end pin]
  if {[$start is_top_level_port]} {
    return [list port [port_group $start]]
  }
  if {[$finish is_top_level_port]} {
    return [list port [port_group $finish]]
  }
  set from [level_of $start]
  set to [level_of $finish]
  if {$from eq $to} {
    return [list inside $from]
  }
  return [list across "$from -> $to"]
}

# CHECKS
set missed {}

say "Flat timing of $top, $mode mode, $corner, [llength [get_cells -hierarchical *]] instances"
say "Partitions: [expr {[dict size $partitions] ? $partitions : {none}}]"
say "SRAM timing rests on typical-only views with a 10% derate, so paths through an SRAM are estimates."
foreach {check side} $checks {
  say ""
  sta::redirect_string_begin
  if {$side eq "max"} {
    report_tns
    report_wns
    report_worst_slack -max
  } else {
    report_tns -min
    report_worst_slack -min
  }
  say [string trim [sta::redirect_string_end]]

  set rows [dict create]
  set worst [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    lassign [classify $end] class detail
    foreach row [list [list $class all] [list $class $detail]] {
      if {![dict exists $rows $row]} {
        dict set rows $row [list 0 0 1e30 0.0]
      }
      lassign [dict get $rows $row] count failing wns tns
      incr count
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
      if {$slack < $wns} {
        set wns $slack
        dict set worst $row $end
      }
      dict set rows $row [list $count $failing $wns $tns]
    }
  }

  say [format "%-6s %-8s %-40s %8s %8s %10s %12s" $check class group endpoints failing "WNS ps" "TNS ps"]
  foreach class {inside across port} {
    foreach row [lsort -index 1 [lmap row [dict keys $rows] { if {[lindex $row 0] ne $class} continue; set row }]] {
      lassign [dict get $rows $row] count failing wns tns
      say [format "%-6s %-8s %-40s %8d %8d %10.2f %12.2f" $check $class [lindex $row 1] $count $failing $wns $tns]
    }
  }

  # one pending row for register paths and one for port paths
  foreach {family classes} {flat {inside across} io {port}} {
    set key [key $family $check]
    set failures {}
    set ends 0
    foreach class $classes {
      if {![dict exists $rows [list $class all]]} {
        continue
      }
      lassign [dict get $rows [list $class all]] count failing wns tns
      incr ends $count
      if {$failing} {
        lappend failures [format "%s WNS %.1f ps, TNS %.1f ps, %d endpoints" $class $wns $tns $failing]
      }
    }
    if {$ends == 0} {
      error "no $check endpoint among the $family paths"
    }
    if {[llength $failures]} {
      lappend missed $key
      exec python3 $::env(ROOT)/scripts/pending_row.py set $key \
        "flat $check at $corner, $mode mode: [join $failures {; }] against slack >= 0 (own script flat_timing.tcl)"
    } else {
      exec python3 $::env(ROOT)/scripts/pending_row.py clear $key
    }
  }

  # worst path of every group
  dict for {row end} $worst {
    if {[lindex $row 1] eq "all"} {
      continue
    }
    puts $paths "\n$check at $corner, worst path $row:"
    sta::redirect_string_begin
    sta::report_path_end $end
    puts $paths [sta::redirect_string_end]
  }
}
close $report
close $paths

if {[llength $missed]} {
  puts "FLAT TIMING MISSED: [join $missed {, }]"
  exit 1
}
puts "FLAT TIMING MET"

} message]} {
  puts "Error: $message"
  foreach {check side} $checks {
    foreach family {flat io} {
      exec python3 $::env(ROOT)/scripts/pending_row.py set [key $family $check] "not run: [lindex [split $message \n] 0] (own script flat_timing.tcl)"
    }
  }
  exit 2
}
exit 0
