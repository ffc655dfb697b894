set block [ord::get_db_block]

# LEAF BALANCE
# Every leaf earlier than the target gets delay buffers ahead of it, in
# rounds, each adding the shortfall rounded to whole buffers, so that every
# leaf ends within half a buffer of the target. The target lies the allowed
# window below the latest leaf at SS before any padding. Bucket SRAM leaves
# aim earlier (clock_tree.tcl, sram_lead).

# The tree is timed on a global route, because the placement estimate timed
# the root legs of release 1.1 up to 17 ps short of their routed wire and the
# global route within 10 ps. Each round routes only the nets that it
# changed, because a new route of the whole level moved the leaves by a few
# ps each time and the rounds did not settle. The routing stage routes the
# level again from the start.
if {[info exists ::env(ROUTING_ADJUSTMENT)]} {
  foreach {layers share} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
  }
}
global_route -allow_congestion

# The clock tree procedures come from flow/common/clock_tree.tcl, which the
# pre-CTS hook sourced in the same session.
set_propagated_clock [all_clocks]
set pads 0
set arrivals [leaf_arrivals $block]
report_leaves $arrivals
set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $::leaf_window}]
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  set added 0
  dict for {leaf arrival} $arrivals {
    set leaf_target [expr {[drives_bucket_sram $leaf] ? $target - $::sram_lead : $target}]
    set count [expr {round(($leaf_target - $arrival) / $::pad_step)}]
    for {set pad 0} {$pad < $count} {incr pad} {
      set input [$leaf findITerm A]
      add_clock_buffer $::pad_buffer clock_pad[incr pads] [lrange [pin_location $input] 1 2] \
        [list [pin_location $input]] [$input getNet]
      incr added
    }
  }
  puts [format "Clock tree: balance round %d, target %.1f ps, %d delay buffers added" $round $target $added]
  if {$added > 0} {
    legalize
  }
  global_route -end_incremental -allow_congestion
  if {$added == 0} {
    break
  }
  set arrivals [leaf_arrivals $block]
}
report_leaves $arrivals

# The tree's cells stay where they were timed, at levels that set
# CLOCK_TREE_FIRM. The hold repair of the tree and global route stages
# legalized new buffers around them, and moved the key builder's pads up to
# 8 um from their leaves in its crowded west strip.
if {[info exists ::env(CLOCK_TREE_FIRM)] && $::env(CLOCK_TREE_FIRM)} {
  fix_clock_cells $block
}

# PORT BUDGETS
# The level's constraints again, now counting the budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

# SETUP AND HOLD REPAIR
# On the placement estimate, as before. Repair on the global route stopped
# with an inconsistent parasitics state (EST-0104), and the routing stage
# repairs on its own global route anyway.
repair_built_tree
