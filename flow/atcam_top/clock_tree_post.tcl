set block [ord::get_db_block]

# BALANCE
# Each balance point gets delay buffers ahead of it, in rounds. The slice
# pairs aim their clock pins at the common leaf target at SS less the
# slices' own mean insertion. The slices' mean leaf arrival at each corner
# is then the target of every other point: the key builder's pin aims at it
# less its own mean insertion, and the top's own branches at it. A pad is
# cell delay and shrinks more from SS to FF than the trunk's wire does, so
# each point takes the pads whose larger error over the two corners is
# least. ring_clk takes the same target, because the ring neighbors' edge is
# also 500 ps after the pin at SS.
set leaf_target 480            ;# ps at SS, 20 ps under the east output registers' limit

# The partition views carry each level's measured mean insertion at each
# corner. A view written before the level's tree is ideal inside, so its
# registers sit at its clock pin.
proc partition_insertion {level corner} {
  set file $::env(PARTITION_VIEW_DIR)/$level/${level}_$corner.insertion
  if {![file exists $file]} {
    utl::error FLW 945 "$file is missing: write the partition's views again"
  }
  set channel [open $file]
  set value [lindex [read $channel] 0]
  close $channel
  if {$value <= 0.0} {
    utl::warn FLW 941 "$level view has no clock tree at $corner, so its registers sit at its clock pin"
  }
  return $value
}

# Register clock pins below an instance's output, through buffers and
# clock gates.
proc registers_below {inst} {
  set found {}
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend found $iterm
    } else {
      lappend found {*}[registers_below $sink]
    }
  }
  return $found
}

# Timing pins of the register and partition clock pins, by database pin.
proc clock_pins {} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  return $pins
}

# The latest rising arrival at a pin in each of the session's corners.
proc corner_arrivals {pin} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  return $found
}

proc mean_arrivals {iterms pins} {
  set sums [dict create slow 0.0 fast 0.0]
  foreach iterm $iterms {
    if {![dict exists $pins $iterm]} {
      utl::error FLW 942 "no clock pin is timed at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict for {corner time} [corner_arrivals [dict get $pins $iterm]] {
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $iterms]}}]
}

# Balance points. The derates are lifted while the tree is balanced, so
# that arrivals are nominal, as the partitions' insertions are. The level's
# constraints are read again below.
set insertion [dict create]
foreach level {lookup_slice key_builder} {
  foreach {corner view} {slow ss fast ff} {
    dict set insertion $level $corner [partition_insertion $level $view]
  }
}
set points {}
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(\w+_pair|key_builder|\w+_branch\d+)$} [$inst getName]]} {
    lappend points $inst
  }
  if {[string match clock_*_pair [$inst getName]]} {
    lappend pairs $inst
  }
}
set sinks [dict create]
foreach inst $points {
  dict set sinks $inst [registers_below $inst]
}

set_propagated_clock [all_clocks]
unset_timing_derate
proc arrivals {points sinks} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max                  ;# updates the arrivals that corner_arrivals reads
  set pins [clock_pins]
  set found [dict create]
  foreach inst $points {
    dict set found $inst [mean_arrivals [dict get $sinks $inst] $pins]
  }
  return $found
}

# Targets at both corners. The pairs are held at SS alone.
proc targets {points pairs arrivals insertion leaf_target} {
  set slices [dict create]
  foreach corner {slow fast} {
    set sum 0.0
    foreach pair $pairs {
      set sum [expr {$sum + [dict get $arrivals $pair $corner]}]
    }
    dict set slices $corner [expr {$sum / [llength $pairs] + [dict get $insertion lookup_slice $corner]}]
  }
  set found [dict create]
  foreach inst $points {
    set name [$inst getName]
    if {$inst in $pairs} {
      dict set found $inst [dict create slow [expr {$leaf_target - [dict get $insertion lookup_slice slow]}]]
    } elseif {$name eq "clock_key_builder"} {
      dict set found $inst [dict map {corner time} $slices {expr {$time - [dict get $insertion key_builder $corner]}}]
    } else {
      dict set found $inst $slices
    }
  }
  return $found
}

# PADS
# A point's pads mix two buffers. Chained as pads in this tree, a BUFx2 adds
# about 16.0 ps at SS and 9.6 ps at FF and a BUFx24 21.5 and 14.8 ps. The
# slices' pins carry trunk wire, whose delay hardly changes between corners,
# so the other points need pads that keep more of their SS delay at FF.
# Each point takes the mix that meets its targets at both corners best. The
# pairs, held at SS alone, take BUFx2 alone. The first steps are taken above
# what a pad adds, so that no point passes its targets in the first round.
set ::pad_types {BUFx24_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set ::pair_pad_types {BUFx2_ASAP7_75t_SL}
set ::first_steps [dict create BUFx24_ASAP7_75t_SL {slow 23.0 fast 16.0} BUFx2_ASAP7_75t_SL {slow 17.5 fast 10.5}]

# The pad counts, one for each type, whose larger error over the point's
# corners is least. Fewer pads are tried first and win a tie.
proc best_counts {arrival target steps types} {
  set best [lrepeat [llength $types] 0]
  set least ""
  for {set total 0} {$total < 48} {incr total} {
    for {set first [expr {[llength $types] > 1 ? 0 : $total}]} {$first <= $total} {incr first} {
      set counts [lrange [list $first [expr {$total - $first}]] 0 [llength $types]-1]
      set error 0.0
      dict for {corner time} $target {
        set added 0.0
        foreach type $types count $counts {
          set added [expr {$added + $count * [dict get $steps $type $corner]}]
        }
        set error [expr {max($error, abs([dict get $arrival $corner] + $added - $time))}]
      }
      if {$least eq "" || $error < $least} {
        set least $error
        set best $counts
      }
    }
  }
  return $best
}

# Larger error of an arrival over the point's target corners.
proc target_error {arrival target} {
  set error 0.0
  dict for {corner time} $target {
    set error [expr {max($error, abs([dict get $arrival $corner] - $time))}]
  }
  return $error
}

proc report_points {points sinks arrivals targets title} {
  puts "Clock tree balance, $title"
  foreach inst $points {
    set line [format "  %-28s %4d sinks" [$inst getName] [llength [dict get $sinks $inst]]]
    foreach corner {slow fast} {
      set target [expr {[dict exists [dict get $targets $inst] $corner] ? \
        [format %6.1f [dict get $targets $inst $corner]] : "     -"}]
      append line [format "  %s target %s arrival %6.1f" $corner $target [dict get $arrivals $inst $corner]]
    }
    puts $line
  }
}

# TRIM
# A whole pad moves a point by 10 to 22 ps. The pad beside each point padded
# here is then tried in every buffer size, the same size at every such point
# in one timing update, and each point keeps the size that meets its targets
# best. A point still more than 2 ps early with no pad of its own gets one
# on trial, which is removed again where no size beats none.
set ::trim_masters [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]

proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc trim {group points pairs sinks insertion leaf_target last_pads} {
  set arrivals [arrivals $points $sinks]
  set targets [targets $points $pairs $arrivals $insertion $leaf_target]
  set padded {}
  set chosen [dict create]
  foreach inst $group {
    if {![dict exists $last_pads $inst]} {
      set early 0
      dict for {corner time} [dict get $targets $inst] {
        if {[dict get $arrivals $inst $corner] < $time - 2.0} {
          set early 1
        }
      }
      if {!$early} {
        continue
      }
      set input [$inst findITerm A]
      dict set last_pads $inst [add_clock_buffer $::pad_buffer clock_pad[incr ::pads] \
        [lrange [pin_location $input] 1 2] [list [pin_location $input]] [$input getNet]]
      dict set chosen $inst [list "" [target_error [dict get $arrivals $inst] [dict get $targets $inst]]]
    }
    lappend padded $inst
  }
  if {[llength $padded] == 0} {
    return
  }

  foreach master $::trim_masters {
    foreach inst $padded {
      [dict get $last_pads $inst] swapMaster [[ord::get_db] findMaster $master]
    }
    set arrivals [arrivals $points $sinks]
    set targets [targets $points $pairs $arrivals $insertion $leaf_target]
    foreach inst $padded {
      set error [target_error [dict get $arrivals $inst] [dict get $targets $inst]]
      if {![dict exists $chosen $inst] || $error < [lindex [dict get $chosen $inst] 1]} {
        dict set chosen $inst [list $master $error]
      }
    }
  }

  set removed 0
  dict for {inst choice} $chosen {
    set pad [dict get $last_pads $inst]
    if {[lindex $choice 0] eq ""} {
      remove_pad $pad
      incr removed
    } else {
      $pad swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
    }
  }
  puts "Clock tree: [llength $padded] points trimmed, $removed trial pads removed"
  legalize
}

# Pads points in rounds until no point gains from another pad, then trims
# them. The pairs are padded and trimmed first, since the other targets
# follow them. After each round the steps are scaled by the most that any
# point moved against what its pads were taken to add, so that no point
# passes its targets. Returns the last arrivals and targets.
proc balance {points pairs sinks insertion leaf_target title} {
  set arrivals [arrivals $points $sinks]
  set targets [targets $points $pairs $arrivals $insertion $leaf_target]
  report_points $points $sinks $arrivals $targets "$title before padding"
  set last_pads [dict create]
  set groups [dict create pairs {} others {}]
  foreach inst $points {
    dict lappend groups [expr {$inst in $pairs ? "pairs" : "others"}] $inst
  }
  dict for {label group} $groups {
    set steps $::first_steps
    for {set round 0} {$round < 8} {incr round} {
      set added [dict create]
      foreach inst $group {
        set types [expr {$inst in $pairs ? $::pair_pad_types : $::pad_types}]
        set counts [best_counts [dict get $arrivals $inst] [dict get $targets $inst] $steps $types]
        foreach type $types count $counts {
          for {set pad 0} {$pad < $count} {incr pad} {
            set input [$inst findITerm A]
            dict set last_pads $inst [add_clock_buffer $type clock_pad[incr ::pads] [lrange [pin_location $input] 1 2] \
              [list [pin_location $input]] [$input getNet]]
          }
        }
        if {[tcl::mathop::+ {*}$counts] > 0} {
          dict set added $inst [dict create types $types counts $counts]
        }
      }
      puts [format "Clock tree: %s, %s round %d, %d points padded, BUFx24 %.1f and %.1f ps, BUFx2 %.1f and %.1f ps at SS and FF" \
        $title $label $round [dict size $added] {*}[dict values [dict get $steps BUFx24_ASAP7_75t_SL]] \
        {*}[dict values [dict get $steps BUFx2_ASAP7_75t_SL]]]
      if {[dict size $added] == 0} {
        break
      }
      legalize
      set previous $arrivals
      set arrivals [arrivals $points $sinks]
      set targets [targets $points $pairs $arrivals $insertion $leaf_target]
      foreach corner {slow fast} {
        set scales {}
        dict for {inst pads} $added {
          set taken 0.0
          foreach type [dict get $pads types] count [dict get $pads counts] {
            set taken [expr {$taken + $count * [dict get $steps $type $corner]}]
          }
          lappend scales [expr {([dict get $arrivals $inst $corner] - [dict get $previous $inst $corner]) / $taken}]
        }
        set scale [tcl::mathfunc::max {*}$scales]
        foreach type [dict keys $steps] {
          dict set steps $type $corner [expr {[dict get $steps $type $corner] * $scale}]
        }
      }
    }
    if {[llength $group]} {
      report_points $points $sinks $arrivals $targets "$title, $label before trimming"
      trim $group $points $pairs $sinks $insertion $leaf_target $last_pads
      set arrivals [arrivals $points $sinks]
      set targets [targets $points $pairs $arrivals $insertion $leaf_target]
    }
  }
  return [list $arrivals $targets]
}

set ::pads 0
lassign [balance $points $pairs $sinks $insertion $leaf_target branches] arrivals targets
report_points $points $sinks $arrivals $targets "branches after padding"

# LEAVES
# The branches balance their registers' mean, and a leaf under one can
# still lie 60 ps early (the result valid registers at SS in the first
# routed run), which the port skew rule of 5% of the period does not
# allow. Every leaf of the top's own registers is balanced in turn, against
# the same targets, with the pairs along only to set those targets.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clock_leaf* [$inst getName]]} {
    lappend leaves $inst
    dict set sinks $inst [registers_below $inst]
  }
}
lassign [balance [concat $pairs $leaves] $pairs $sinks $insertion $leaf_target leaves] arrivals targets
set spread [dict create]
foreach corner {slow fast} {
  set times [lmap leaf $leaves {expr {[dict get $arrivals $leaf $corner] - [dict get $targets $leaf $corner]}}]
  dict set spread $corner [format "%.1f to %+.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts "Clock tree: [llength $leaves] leaves from [dict get $spread slow] ps of their target at SS,\
  [dict get $spread fast] ps at FF"
set pad_count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_pad*]]
puts "Clock tree: $pad_count delay buffers, mean insertion of the slice [dict get $insertion lookup_slice slow] ps\
  and of the key builder [dict get $insertion key_builder slow] ps at SS"

# PORT BUDGETS
# The level's constraints again, now counting the budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

# INPUT HOLD
# With both corners loaded, the SDC puts the neighbors' edge at our own mean
# arrival at FF for both corners. At SS that edge is 500 ps, and the FF edge
# there made every input's hold 150 to 180 ps short, which repair tried to
# pay with thousands of buffers. The flow's two-corner sessions therefore
# hold the inputs against the SS edge. The FF edge on the inputs and the SS
# edge on the outputs are repaired after this stage, one corner a session
# (flow/atcam_top/hold_pass.tcl), and sign-off times each corner alone.
set ::env(SIGNOFF_ROLE) slow
set clk_edge [neighbor_edge clk]
set ring_edge [neighbor_edge ring_clk]
unset ::env(SIGNOFF_ROLE)
set_input_delay -clock clk -min $clk_edge [get_ports {lfv_valid lfv_data[*] lfv_profile[*] lfv_sideband}]
set_input_delay -clock ring_clk -min $ring_edge [get_ports {ring_in_valid ring_in_data[*]}]

# SETUP AND HOLD REPAIR
repair_built_tree
