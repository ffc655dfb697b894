source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is built here rather than by the tree builder, which gave the slice
# over 400 ps of insertion at SS. Every register and SRAM sees the same stages:
# root, branch, clock gate (or a buffer standing in for one), spreading buffer
# and leaf. SRAM clock pins get leaves of their own on the free-running
# branches, so they are clocked with the registers and not on a macro tree.
# The tree is in SLVT, under 2% of the cells.

# SINKS
set root_net [[$block findBTerm clk] getNet]
set sinks [clock_sinks $root_net]
set gates [dict get $sinks gates]
set srams [lmap iterm [dict get $sinks macros] {pin_location $iterm}]

# LOCAL TREES
# The SRAMs of one bucket pair, or the two descriptor halves, share a leaf.
set free_groups [concat [register_groups [dict get $sinks flops]] [split_pins $srams 2 [expr {15 * $dbu}]]]
set branch_loads [build_local_trees $root_net $gates $free_groups ICGx2_ASAP7_75t_SL]

# BRANCHES
set branches [build_branches clock_branch $branch_loads $root_net]
set spare_stand_ins [build_spare_trees [dict get $sinks spares] $branches]

# ROOTS
# Two roots sit just inside the clock pin, one for each half of the branches,
# so that the port drives one short wire and no root drives the whole die.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_pins [lmap iterm [$root_net getITerms] {pin_location $iterm}]
set half [expr {([llength $branch_pins] + 1) / 2}]
set roots 0
foreach cluster [split_pins $branch_pins $half [expr {1000 * $dbu}]] {
  add_clock_buffer $::branch_buffer clock_root[incr roots] \
    [list [$pin_box xCenter] [expr {[$pin_box yMin] - 2 * $dbu}]] $cluster $root_net
}

puts "Clock tree: $roots roots, [llength $branches] branches, [llength $gates] clock gates with $::gate_copies copies,\
  $::clock_stand_ins stand-ins ($spare_stand_ins for spare flops), $::clock_spreads spreading and $::clock_leaves leaf buffers"

# The tree builder is left nothing to build.
set ::env(CTS_ARGS) "-clk_nets [$root_net getName]"
set_cts_config -skip_nets [$root_net getName]
