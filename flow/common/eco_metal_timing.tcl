source [file join [file dirname [info script]] load_corner.tcl]

# Setup and hold through each net that a metal-only change routed, at one
# corner with the database's own extraction.
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(RESULTS_DIR)/$::env(RUN_ODB)].spef
if {[load_parasitics $spef] ne "extracted"} {
  utl::error FLW 998 "no extraction $spef"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef

set channel [open $::env(RESULTS_DIR)/eco_metal_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel

puts [format "%-32s %9s %9s  %s" net setup hold "worst setup path"]
set worst_setup ""
set worst_hold ""
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  set slacks {}
  set setup_path ""
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay] 0]
    if {$path eq ""} {
      lappend slacks "-"
      continue
    }
    set slack [get_property $path slack]
    lappend slacks [format %.1f $slack]
    if {$delay eq "max"} {
      set setup_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      if {$worst_setup eq "" || $slack < $worst_setup} {
        set worst_setup $slack
      }
    } elseif {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
  puts [format "%-32s %9s %9s  %s" $name {*}$slacks $setup_path]
}
puts [format "Worst through the changed nets at %s: setup %.1f ps, hold %.1f ps" $corner $worst_setup $worst_hold]
report_check_types -max_slew -max_capacitance -violators
