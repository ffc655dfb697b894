set session_top [lindex [split [lindex $::env(FLAT_LEVELS) 0] =] 0]
set pending_suffix [expr {[info exists ::env(PENDING_SUFFIX)] ? $::env(PENDING_SUFFIX) : ""}]

# The limits hold at every corner. SS keeps the keys that it has always
# written, and FF writes its own, since the two sessions run side by side.
set corner_suffix [expr {$::env(FLAT_CORNER) eq "SS" ? "" : "-[string tolower $::env(FLAT_CORNER)]"}]
proc pending_keys {top} {
  set keys {}
  foreach check {clock-insertion clock-skew} {
    lappend keys $top$::pending_suffix-$check$::corner_suffix
  }
  return $keys
}

if {[catch {

source [file join [file dirname [info script]] flat_load.tcl]

set report [open $out/clock_skew.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# SINKS
# Every flop clock pin and every SRAM clock pin, grouped by clock and by the
# partition instance that holds it. Clock gates are part of the tree, not
# sinks. The timer lists the SRAMs among the registers too, so each pin is
# taken once.
set sinks [dict create]
set flops [all_registers -edge_triggered -clock_pins]
set sram_pins {}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  lappend sram_pins {*}[get_pins -of_objects $instance -filter "is_clock==1"]
}
set unique [dict create]
foreach pin [concat $sram_pins $flops] {
  dict set unique [get_full_name $pin] $pin
}
dict for {name pin} $unique {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set group top
  if {[regexp {^([^/]+)/.+/} $name -> instance] && [dict exists $partitions $instance]} {
    set group $instance
  }
  set kind [expr {$pin in $sram_pins ? "sram" : "flop"}]
  dict lappend sinks [get_full_name $clocks] [list $group $kind [get_property $pin arrival_max_rise] $name]
}

# INSERTION AND SKEW
# Insertion is the late arrival of the rising edge at the pin, from the clock
# port. Skew is the spread of those arrivals over every sink of one clock.
# Each group's window is read about its own mean, with the sinks that fall
# outside the window that the specification allows a partition.
set window $::env(WINDOW)
proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set outside 0
  foreach value $sorted {
    if {abs($value - $mean) > $::window} {
      incr outside
    }
  }
  return [list [llength $sorted] $mean $low $high [expr {$high - $low}] [expr {$low - $mean}] [expr {$high - $mean}] $outside]
}

if {![dict exists $sinks clk]} {
  error "no sink of clk found"
}
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set row "%-9s %-16s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %8d"
say "Clock insertion and skew of $top, $mode mode, $corner, clock pin to every flop and SRAM clock pin"
say "Insertion is the late (derated) arrival of the rising edge."
say "Outside counts the sinks more than $window ps from their group's mean."
say [format "%-9s %-16s %-6s %7s %9s %9s %9s %9s %9s %9s %8s" clock group sinks count "mean ps" "min ps" "max ps" \
  "spread ps" "min-mean" "max-mean" "outside"]
set insertion_misses {}
set skew_misses {}
foreach clock [lsort [dict keys $sinks]] {
  set entries [dict get $sinks $clock]
  set groups [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
  foreach group [concat top [lsearch -all -inline -not $groups top]] {
    foreach kind {flop sram all} {
      set values [lmap entry $entries {
        if {[lindex $entry 0] ne $group || ($kind ne "all" && [lindex $entry 1] ne $kind)} continue
        lindex $entry 2
      }]
      if {[llength $values]} {
        say [format $row $clock $group $kind {*}[summary $values]]
      }
    }
  }
  set totals [summary [lmap entry $entries { lindex $entry 2 }]]
  lassign $totals count mean low high spread
  say [format $row $clock total all {*}$totals]

  set sorted [lsort -real -index 2 $entries]
  say "  earliest [lindex $sorted 0 3] [format %.1f [lindex $sorted 0 2]] ps, latest [lindex $sorted end 3] [format %.1f [lindex $sorted end 2]] ps"
  if {$high > $insertion_limit} {
    lappend insertion_misses [format "%s %.1f ps at %s" $clock $high [lindex $sorted end 3]]
  }
  if {$spread > $skew_limit} {
    lappend skew_misses [format "%s %.1f ps (%.1f to %.1f)" $clock $spread $low $high]
  }
}
close $report

# LIMITS
set failed 0
foreach key [pending_keys $top] misses [list $insertion_misses $skew_misses] \
        limit [list "insertion at most $insertion_limit ps" "skew at most $skew_limit ps"] {
  if {[llength $misses]} {
    exec python3 $::env(ROOT)/scripts/pending_row.py set $key \
      "[join $misses {; }] at $corner against $limit (own script clock_skew.tcl)"
    puts "MISSED $key: [join $misses {; }]"
    set failed 1
  } else {
    exec python3 $::env(ROOT)/scripts/pending_row.py clear $key
  }
}
if {$failed} {
  exit 1
}
puts "CLOCK INSERTION AND SKEW MET at $corner"

} message]} {
  puts "Error: $message"
  foreach key [pending_keys $session_top] {
    exec python3 $::env(ROOT)/scripts/pending_row.py set $key \
      "not run at $::env(FLAT_CORNER): [lindex [split $message \n] 0] (own script clock_skew.tcl)"
  }
  exit 2
}
exit 0
