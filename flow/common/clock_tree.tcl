set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# TREE SETTINGS
# Every level builds the same local stages below a branch: clock gate (or a
# buffer standing in for one), spreading buffer and leaf, all in SLVT. The
# settings are global because the flow sources the hooks inside a procedure.
set ::leaf_buffer BUFx12f_ASAP7_75t_SL
set ::spread_buffer BUFx16f_ASAP7_75t_SL
set ::branch_buffer BUFx24_ASAP7_75t_SL
set ::pad_buffer BUFx2_ASAP7_75t_SL
set ::leaf_limit 32              ;# clock pins on one leaf buffer
set ::leaf_span [expr {30 * $dbu}]
set ::spread_limit 8             ;# leaves on one spreading buffer
set ::spread_span [expr {90 * $dbu}]
set ::branch_limit 6             ;# gates or stand-ins on one branch buffer
set ::branch_span [expr {50 * $dbu}]
# Farthest a leaf may stand from its spreading buffer (CLOCK_SPREAD_REACH,
# um). A level that sets it gathers leaves and spreading buffers about two
# centres (gather_pins) rather than at the median.
set ::spread_reach [expr {[env_var_exists_and_non_empty CLOCK_SPREAD_REACH] ? int($::env(CLOCK_SPREAD_REACH) * $dbu) : 0}]


# Leaf balance. Bucket SRAM leaves aim earlier by sram_lead, which pays part
# of the SRAMs' 50 ps input hold at FF and costs the row address at edge 8 as
# much setup. The descriptor SRAMs get no lead, because their address from
# the gather has no setup slack to give.
set ::leaf_window 8              ;# ps
set ::sram_lead 12               ;# ps
set ::pad_step 16                ;# ps, one BUFx2 into a leaf at SS, rounded up

set ::clock_leaves 0
set ::clock_spreads 0
set ::clock_stand_ins 0
set ::clock_branches 0
set ::gate_copies 0

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [$box xCenter] [$box yCenter]]
}

# Splits pins at the median of their longer side until every part holds at
# most limit pins within span on both sides.
proc split_pins {pins limit span} {
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $limit && $width <= $span && $height <= $span)} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_pins [lrange $sorted $half end] $limit $span]]
}

# Splits pins in two about two centres, seeded at the extreme pins of the
# longer side, each pin going to the nearer centre, until every part holds at
# most limit pins within span on both sides and none farther than reach from
# its centre. A median split can hand a lone far pin to a group across the
# die, which then drives a long leg that the tree's wire estimate times short.
proc gather_pins {pins limit span reach} {
  if {[llength $pins] == 1} {
    return [list $pins]
  }
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= $limit && $width <= $span && $height <= $span && [farthest $pins] <= $reach} {
    return [list $pins]
  }

  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set parts [list {} {}]
    foreach pin $pins {
      set distances [lmap point $centres {pin_distance [lrange $pin 1 2] $point}]
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset parts $side [concat [lindex $parts $side] [list $pin]]
    }
    if {[llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0} {
      break
    }
    set previous $centres
    set centres [lmap part $parts {centre $part}]
    if {$centres eq $previous} {
      break
    }
  }

  # Pins on one spot cannot be told apart by distance, so they are halved.
  if {[llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0} {
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return [concat [gather_pins [lindex $parts 0] $limit $span $reach] \
                 [gather_pins [lindex $parts 1] $limit $span $reach]]
}

proc pin_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Largest distance of a pin from the centre of pins.
proc farthest {pins} {
  set middle [centre $pins]
  return [tcl::mathfunc::max {*}[lmap pin $pins {pin_distance [lrange $pin 1 2] $middle}]]
}

proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    incr x [lindex $pin 1]
    incr y [lindex $pin 2]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Adds a clock buffer at a point, which detailed placement legalizes, and
# moves the given pins onto its output. An empty input net leaves the input
# open.
proc add_clock_buffer {master name point pins input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $point x y
  $inst setLocation [expr {54 * ($x / 54)}] [expr {270 * ($y / 270)}]
  $inst setPlacementStatus PLACED
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [pin_location $iterm]
    }
  }
  return $pins
}

proc place_beside {inst iterm} {
  lassign [lrange [pin_location $iterm] 1 2] x y
  $inst setLocation [expr {54 * ($x / 54)}] [expr {270 * ($y / 270)}]
}

# Legalization within the level's reach (LEGALIZER_REACH) where it sets one.
proc legalize {} {
  if {[env_var_exists_and_non_empty LEGALIZER_REACH]} {
    detailed_placement -max_displacement $::env(LEGALIZER_REACH)
  } else {
    detailed_placement
  }
}

# SINKS
# The sinks of a clock net as clock gates, macro clock pins (the SRAMs in a
# partition, the partitions at the top), free-running register clock pins
# and spare flop clock pins (spare_cells.tcl), which get leaves of their own.
proc is_spare_flop {inst} {
  return [regexp {^spare_.+_flop$} [$inst getName]]
}

proc clock_sinks {net} {
  set sinks [dict create gates {} macros {} flops {} spares {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_spare_flop [$iterm getInst]]} {
      dict lappend sinks spares [pin_location $iterm]
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend sinks gates [$iterm getInst]
    } elseif {[$master isBlock]} {
      dict lappend sinks macros $iterm
    } else {
      dict lappend sinks flops [pin_location $iterm]
    }
  }
  return $sinks
}

# Free-running register clock pins in groups of up to six within 50 um, each
# of which takes a stand-in in place of a gate.
proc register_groups {pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  return [split_pins $pins $::branch_limit $::branch_span]
}

# LOCAL TREES
# Leaves for a set of pins, and spreading buffers that gather up to eight
# leaves within 90 um, and within the reach where the level sets one. Returns the spreading buffers, whose inputs are left
# for the caller to connect.
proc build_spreads {pins} {
  if {$::spread_reach > 0} {
    set leaf_clusters [gather_pins $pins $::leaf_limit $::leaf_span $::leaf_span]
  } else {
    set leaf_clusters [split_pins $pins $::leaf_limit $::leaf_span]
  }
  set leaf_inputs {}
  foreach cluster $leaf_clusters {
    set leaf [add_clock_buffer $::leaf_buffer clock_leaf[incr ::clock_leaves] [centre $cluster] $cluster ""]
    lappend leaf_inputs [pin_location [$leaf findITerm A]]
  }
  if {$::spread_reach > 0} {
    set spread_clusters [gather_pins $leaf_inputs $::spread_limit $::spread_span $::spread_reach]
  } else {
    set spread_clusters [split_pins $leaf_inputs $::spread_limit $::spread_span]
  }
  set spreads {}
  foreach cluster $spread_clusters {
    lappend spreads [add_clock_buffer $::spread_buffer clock_spread[incr ::clock_spreads] \
      [centre $cluster] $cluster ""]
  }
  return $spreads
}

# Spreading buffers and leaves below every gate and every group of
# free-running pins. A gated net can span 150 um, more than one gate can
# drive, so the gate is split: each spreading buffer gets a copy of the gate
# beside it, on the same enable, in the module of the original. A gate
# becomes gate_master first where one is given. Each free-running group gets
# a stand-in buffer on root_net, so that it sees the same stages as the rest.
# Returns the input pins of the gates and stand-ins, for the branch buffers
# to gather.
proc build_local_trees {root_net gates free_groups gate_master} {
  set block [ord::get_db_block]
  set branch_loads {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set spreads [build_spreads [input_pins $gated_net]]
    if {$gate_master ne ""} {
      $gate swapMaster [[ord::get_db] findMaster $gate_master]
    }
    set spread [lindex $spreads 0]
    [$spread findITerm A] connect $gated_net
    place_beside $gate [$spread findITerm A]
    lappend branch_loads [pin_location [$gate findITerm CLK]]

    foreach spread [lrange $spreads 1 end] {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split[incr ::gate_copies]"]
      set module [$gate getModule]
      if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $copy
      }
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_split$::gate_copies"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      [$spread findITerm A] connect $copy_net
      place_beside $copy [$spread findITerm A]
      $copy setPlacementStatus PLACED
      lappend branch_loads [pin_location [$copy findITerm CLK]]
    }
  }

  foreach pins $free_groups {
    foreach spread [build_spreads $pins] {
      set stand_in [add_clock_buffer $::leaf_buffer clock_free[incr ::clock_stand_ins] \
        [lrange [pin_location [$spread findITerm A]] 1 2] {} $root_net]
      [$spread findITerm A] connect [[$stand_in findITerm Y] getNet]
      lappend branch_loads [pin_location [$stand_in findITerm A]]
    }
  }
  return $branch_loads
}

# SPARE LEAVES
# Spare flops are grouped as free-running pins are, and each group's
# spreading buffer gets a stand-in on the output of the nearest branch
# buffer, once the branches are built. They then see the same stages as
# every other register, and the leaf balance pads them to the target like
# any leaf. Built with the other free-running pins, the spare leaves came
# out as the latest of the level and raised every leaf's target (run
# spare_cells). Returns the number of stand-ins.
proc build_spare_trees {spare_pins branches} {
  if {[llength $spare_pins] == 0} {
    return 0
  }
  if {[llength $branches] == 0} {
    utl::error FLW 947 "clock tree: [llength $spare_pins] spare flops and no branch to hang them on"
  }
  set count 0
  foreach pins [register_groups $spare_pins] {
    foreach spread [build_spreads $pins] {
      set point [lrange [pin_location [$spread findITerm A]] 1 2]
      set nearest ""
      set nearest_distance 1e18
      foreach branch $branches {
        set distance [pin_distance [lrange [pin_location [$branch findITerm Y]] 1 2] $point]
        if {$distance < $nearest_distance} {
          set nearest $branch
          set nearest_distance $distance
        }
      }
      set stand_in [add_clock_buffer $::leaf_buffer clock_free[incr ::clock_stand_ins] \
        $point {} [[$nearest findITerm Y] getNet]]
      [$spread findITerm A] connect [[$stand_in findITerm Y] getNet]
      incr count
    }
  }
  return $count
}

# Branch buffers over up to six gates or stand-ins within 50 um, named prefix
# and a number, on input_net or with their inputs left open.
proc build_branches {prefix branch_loads input_net} {
  set branches {}
  foreach cluster [split_pins $branch_loads $::branch_limit $::branch_span] {
    lappend branches [add_clock_buffer $::branch_buffer ${prefix}[incr ::clock_branches] \
      [centre $cluster] $cluster $input_net]
  }
  return $branches
}

# TIMING ON THE BUILT TREE
# Skew and slack, then setup and hold repair, once the level has read its
# constraints again.
proc repair_built_tree {} {
  estimate_parasitics -placement
  report_clock_skew
  report_tns
  report_wns
  report_worst_slack -min

  repair_timing_helper
  legalize
  check_placement -verbose
  estimate_parasitics -placement
  report_tns
  report_wns
  report_worst_slack -min
}

# LEAF TIMING
# A leaf's arrival is the mean over its clock pins, since a leaf net spread
# over 30 um adds up to 9 ps after the buffer.
proc leaf_arrivals {block} {
  estimate_parasitics -global_routing
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_leaf* [$inst getName]]} {
      set sinks [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
      set total 0.0
      foreach sink $sinks {
        set total [expr {$total + [get_property $sink arrival_max_rise]}]
      }
      dict set arrivals $inst [expr {$total / [llength $sinks]}]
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

proc report_leaves {arrivals} {
  set values [dict values $arrivals]
  puts [format "Clock tree: %d leaves, clock pins at %.1f to %.1f ps on the global route" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Fixes every cell of the built tree in place (FIRM), so that later
# legalization moves only logic.
proc fix_clock_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "Clock tree: $count cells fixed in place"
}
