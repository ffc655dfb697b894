source [file join [file dirname [info script]] .. common clock_tree.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clk trunk is built here from the floorplan. It runs north from the
# clock pin through the SW region, east under the key builder and up the
# channel into the spine, along the spine to the midpoint between the slice
# pairs, and branches there to the two slice-pair clock buffers. The key builder and the top's own branches are tapped where the
# trunk passes them, and the post-CTS hook pads every tap to the common leaf
# target. ring_clk gets a short root of its own in the SW region. The tree
# builder is left nothing to build. The tree is in SLVT: a BUFx24 adds
# 30 ps at SS in LVT even lightly loaded, which put the slices' pins 150 ps
# after their target. Settings are global because the flow sources this
# file inside a procedure.
set ::trunk_buffer BUFx24_ASAP7_75t_SL
set ::trunk_step 100.0           ;# um, at most, between trunk buffers

proc floorplan {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] floorplan_$name] getValue]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Joins each balance point to the output of the nearest tap buffer. The
# post-CTS hook pads each one to its target.
proc join_taps {points taps} {
  foreach point $points {
    lassign [$point getLocation] x y
    set nearest [lindex $taps 0]
    foreach tap $taps {
      if {[distance $tap $x $y] < [distance $nearest $x $y]} {
        set nearest $tap
      }
    }
    [$point findITerm A] connect [[$nearest findITerm Y] getNet]
  }
}

# SINKS
set clk_net [[$block findBTerm clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set clk_sinks [clock_sinks $clk_net]
set ring_sinks [clock_sinks $ring_net]

set slice_pins {}
set builder_pin ""
foreach iterm [dict get $clk_sinks macros] {
  if {[[[$iterm getInst] getMaster] getName] eq "key_builder"} {
    set builder_pin $iterm
  } else {
    lappend slice_pins $iterm
  }
}
if {$builder_pin eq "" || [llength $slice_pins] != 4} {
  utl::error FLW 940 "clk reaches [llength $slice_pins] slice clock pins and key builder pin '$builder_pin'"
}

# LOCAL TREES
# The top's own registers get the partitions' local stages. The synthesized
# gates are kept, and the branch inputs are joined to the trunk below.
set clk_loads [build_local_trees $clk_net [dict get $clk_sinks gates] \
  [register_groups [dict get $clk_sinks flops]] ""]
set clk_branches [build_branches clock_clk_branch $clk_loads ""]
set spare_stand_ins [build_spare_trees [dict get $clk_sinks spares] $clk_branches]
set ring_loads [build_local_trees $ring_net [dict get $ring_sinks gates] \
  [register_groups [dict get $ring_sinks flops]] ""]
set ring_branches [build_branches clock_ring_clk_branch $ring_loads ""]

# TRUNK POINTS
# North from the clock pin to just under the key builder, then east in steps
# of at most 100 um to the last spine row before the rowless section. Longer
# steps cost less wire delay than the stages that they save. The
# midpoint buffer stands in the channel between the pairs, just south of the
# spine, where rows remain. An east spur runs on to the output registers.
# The north run stops under the key builder because the partition blocks M1
# to M6 and the top has no horizontal layer above it below M8. A turn at the
# spine's height beside it was routed 152 um around its south edge against
# the 78 um that the tree's wire estimate timed, which put the slices' pins
# 15 ps later than the balance saw.
set um $dbu
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xCenter] / double($um)}]
set spine_y [expr {([floorplan spine_bottom] + [floorplan spine_top]) / 2}]
set west_end [expr {[floorplan row_band_end] - 3.0}]
set east_start [expr {[floorplan east_band_start] + 3.0}]
set pin_xs [lsort -real [lmap iterm $slice_pins {expr {[[$iterm getBBox] xCenter] / double($um)}}]]
set west_pin_x [lindex $pin_xs 0]
set east_pin_x [lindex $pin_xs end]
set middle_x [expr {($west_pin_x + $east_pin_x) / 2.0}]
set middle_y [expr {[floorplan spine_bottom] - 1.5}]
set turn_y [expr {[[[$builder_pin getInst] getBBox] yMin] / double($um) - 2.0}]

set points [list [list $pin_x 1.0]]
set steps [expr {int(ceil(($turn_y - 1.0) / $::trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list $pin_x [expr {1.0 + ($turn_y - 1.0) * $step / $steps}]]
}
set steps [expr {int(ceil(($west_end - $pin_x) / $::trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list [expr {$pin_x + ($west_end - $pin_x) * $step / $steps}] $spine_y]
}
set channel_x [lindex $points end-[expr {$steps - 1}] 0]
if {$channel_x < [[[$builder_pin getInst] getBBox] xMax] / double($um)} {
  utl::error FLW 946 "first spine buffer at x $channel_x um stands over the key builder"
}

# TRUNK
# Each trunk buffer drives the next, and the taps of the SW region and the
# west spine hang on their outputs.
set trunk {}
set input $clk_net
foreach point $points {
  lassign $point x y
  set buffer [add_clock_buffer $::trunk_buffer clock_trunk[expr {[llength $trunk] + 1}] \
    [list [expr {round($x * $um)}] [expr {round($y * $um)}]] {} $input]
  lappend trunk $buffer
  set input [[$buffer findITerm Y] getNet]
}
set channel_buffer [lindex $trunk end-[expr {$steps - 1}]]
set middle [add_clock_buffer $::trunk_buffer clock_middle \
  [list [expr {round($middle_x * $um)}] [expr {round($middle_y * $um)}]] {} $input]
set middle_net [[$middle findITerm Y] getNet]

# SLICE PAIRS
# One buffer at each pair's two clock pins, in the spine between them, fed
# from the midpoint.
set pair_buffers {}
foreach side {west east} pair_x [list $west_pin_x $east_pin_x] {
  set pins {}
  foreach iterm $slice_pins {
    if {abs([[$iterm getBBox] xCenter] / double($um) - $pair_x) < 1.0} {
      lappend pins [pin_location $iterm]
    }
  }
  lappend pair_buffers [add_clock_buffer $::trunk_buffer clock_${side}_pair \
    [list [expr {round($pair_x * $um)}] [expr {round($spine_y * $um)}]] $pins $middle_net]
}

# EAST SPUR
# Two buffers carry the clock on from the midpoint to the output registers
# and the east pair's reset registers, so that no slice pin waits on them.
set spur {}
set input $middle_net
foreach x [list $east_start [expr {($east_start + [[$block getDieArea] xMax] / double($um)) / 2}]] {
  set buffer [add_clock_buffer $::trunk_buffer clock_spur[expr {[llength $spur] + 1}] \
    [list [expr {round($x * $um)}] [expr {round($spine_y * $um)}]] {} $input]
  lappend spur $buffer
  set input [[$buffer findITerm Y] getNet]
}

# KEY BUILDER
# Tapped from the first spine buffer in the channel, back along the trunk's
# run under the key builder, so that its branch carries that 110 um of wire
# as the slices' path does. Pads alone keep less of their SS delay at FF
# than wire, and left its pin 5.5 ps early at FF.
lassign [lrange [pin_location $builder_pin] 1 2] builder_x builder_y
set builder_buffer [add_clock_buffer $::trunk_buffer clock_key_builder \
  [list $builder_x [expr {$builder_y - 2 * $um}]] [list [pin_location $builder_pin]] ""]
join_taps [list $builder_buffer] [list $channel_buffer]

# OWN BRANCHES
join_taps $clk_branches [concat $trunk $spur]

# RING CLOCK
# ring_clk reaches only the SW region's ring node, so its branches hang on
# one root beside the pin.
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_root [add_clock_buffer $::trunk_buffer clock_ring_root \
  [list [$ring_box xCenter] [expr {[$ring_box yMin] + $um}]] {} $ring_net]
join_taps $ring_branches [list $ring_root]

# TRUNK RULE
# The trunk and its spur are routed at double spacing. The kit's width
# tables allow no width between the minimum and five times it on M5 and M6
# (0.024 then 0.12 um on M5), and a doubled width left 126 rect-only
# markers at the trunk's vias, so the trunk keeps the minimum width.
set tech [ord::get_db_tech]
set spacings {}
foreach name {M5 M6} {
  lappend spacings $name [expr {2.0 * [[$tech findLayer $name] getSpacing] / $um}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk_nets [list $clk_net $middle_net]
foreach buffer [concat $trunk $spur $pair_buffers] {
  lappend trunk_nets [[$buffer findITerm Y] getNet]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

puts "Clock tree: [llength $trunk] trunk buffers, midpoint, [llength $spur] spur buffers, [llength $clk_branches] clk and\
  [llength $ring_branches] ring_clk branches, $::gate_copies gate copies, $::clock_stand_ins stand-ins ($spare_stand_ins for spare flops),\
  $::clock_spreads spreading and $::clock_leaves leaf buffers"

# LEGALIZATION
# The flow legalizes the new buffers with the default reach of 500 sites by
# 100 rows. A branch buffer at its loads' centre can stand in the rowless
# spine farther than that from a free site (clock_clk_branch8, DPL-0036), so
# the hook legalizes them first with the level's reach.
legalize

set ::env(CTS_ARGS) "-clk_nets {[$clk_net getName] [$ring_net getName]}"
set_cts_config -skip_nets [list [$clk_net getName] [$ring_net getName]]
