set block [ord::get_db_block]

# LEAF BALANCE
# Every leaf earlier than the target gets delay buffers ahead of it, in
# rounds, each adding no more than the shortfall, so that no padded leaf
# passes the latest one. The target lies the allowed window below the latest
# leaf at SS before any padding. Bucket SRAM leaves aim earlier by sram_lead,
# which pays part of the SRAMs' 50 ps input hold at FF and costs the row
# address at edge 8 as much setup. The descriptor SRAMs get no lead, because
# their address from the gather has no setup slack to give.
set window 10                  ;# ps
set sram_lead 12               ;# ps
set pad_step 16                ;# ps, one BUFx2 into a leaf at SS, rounded up

# The clock tree procedures come from flow/common/clock_tree.tcl, which the
# pre-CTS hook sourced in the same session.
set_propagated_clock [all_clocks]
proc leaf_arrivals {block} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_leaf* [$inst getName]]} {
      dict set arrivals $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    }
  }
  return $arrivals
}

proc drives_bucket_sram {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
      return 1
    }
  }
  return 0
}

set pads 0
set arrivals [leaf_arrivals $block]
set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $window}]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {leaf arrival} $arrivals {
    set leaf_target [expr {[drives_bucket_sram $leaf] ? $target - $sram_lead : $target}]
    set count [expr {int(($leaf_target - $arrival) / $pad_step)}]
    for {set pad 0} {$pad < $count} {incr pad} {
      set input [$leaf findITerm A]
      add_clock_buffer $::pad_buffer clock_pad[incr pads] [lrange [pin_location $input] 1 2] \
        [list [pin_location $input]] [$input getNet]
      incr added
    }
  }
  puts [format "Clock tree: balance round %d, target %.1f ps, %d delay buffers added" $round $target $added]
  if {$added == 0} {
    break
  }
  legalize
  set arrivals [leaf_arrivals $block]
}

# PORT BUDGETS
# The level's constraints again, now counting the budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

# SETUP AND HOLD REPAIR
repair_built_tree
