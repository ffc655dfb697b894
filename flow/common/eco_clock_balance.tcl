source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/eco_edit.tcl

# Leaf balance on the extraction. The tree stage balances the leaves on a
# global route, which timed long root legs and branch nets up to 40 ps short
# of their routed wire in release 1.3's first build, so whole branches came
# out late. Each balance point (the net into a leaf and its twins) now gets
# delay buffers added, or its own tree stage pads taken out, until its
# registers' mean arrival at SS lies within half a pad of the level's mean.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
source $::env(LAYER_PARASITICS_FILE)
source [file dirname [info script]]/clock_tree.tcl

set spef $::env(RESULTS_DIR)/eco_extract.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
read_spef $spef
set_propagated_clock [all_clocks]

# BALANCE POINTS
# Register clock pins are grouped by the net into the driver of their leaf,
# and SRAM clock pins likewise, apart from the registers. Bucket SRAM points
# aim earlier by the tree stage's lead.
set block [ord::get_db_block]
set register_points [dict create]
set sram_points [dict create]
set sram_aims [dict create]

proc point_of {iterm} {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match clock_* [$driver getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set point [point_of $iterm]
  if {$point eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  dict lappend register_points [$point getName] $arrival
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  utl::error FLW 980 "clock balance: no register clock pin below a tree leaf"
}
set target [expr {$total / $count}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
    continue
  }
  set point [point_of [$inst findITerm clk]]
  if {$point eq "" || [dict exists $register_points [$point getName]]} {
    continue
  }
  dict lappend sram_points [$point getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set lead [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $::sram_lead : 0}]
  dict set sram_aims [$point getName] [expr {$target - $lead}]
}
puts [format "Clock balance: %d registers under %d balance points, mean %.1f ps at SS, %d SRAM points" \
  $count [dict size $register_points] $target [dict size $sram_points]]

# AIM
# The aim is the arrival that needs the fewest pads added or taken out,
# counting a point that cannot come down far enough as a miss, and the
# earliest such arrival within 20 ps of the mean.
proc point_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc removable_pads {net} {
  set count 0
  while {1} {
    set driver [point_driver $net]
    if {$driver eq "" || ![string match clock_pad* [$driver getName]]} {
      return $count
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
}

set point_means [dict create]
set point_pads [dict create]
dict for {net_name arrivals} $register_points {
  dict set point_means $net_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set point_pads $net_name [removable_pads [$block findNet $net_name]]
}
set best_cost ""
set mean $target
for {set candidate [expr {$mean - 20.0}]} {$candidate <= $mean + 20.0} {set candidate [expr {$candidate + 1.0}]} {
  set cost 0
  dict for {net_name point_mean} $point_means {
    set pads [expr {round(($candidate - $point_mean) / $::pad_step)}]
    if {$pads < -[dict get $point_pads $net_name]} {
      incr cost 1000
    }
    incr cost [expr {abs($pads)}]
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set target $candidate
  }
}
puts [format "Clock balance: aim %.1f ps at SS, %d pad changes" $target $best_cost]
dict for {net_name lead} $sram_aims {
  dict set sram_aims $net_name [expr {$lead - $mean + $target}]
}

# EDITS
set ::eco_new_cells {}
set before [eco_snapshot]
remove_fillers
global_route -start_incremental

set pad_master $::pad_buffer
set added 0
set removed 0
foreach kind {registers srams} {
  set table [expr {$kind eq "registers" ? $register_points : $sram_points}]
  dict for {net_name arrivals} $table {
    set aim [expr {$kind eq "registers" ? $target : [dict get $sram_aims $net_name]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set pads [expr {round(($aim - $mean) / $::pad_step)}]
    set net [$block findNet $net_name]
    if {$pads > 0} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_location $iterm] : [continue]}}]
      for {set pad 0} {$pad < $pads} {incr pad} {
        set name clock_balance_pad[incr added]
        set location [lrange [lindex $loads 0] 1 2]
        set buffer [eco_cell $name $pad_master [list [expr {54 * ([lindex $location 0] / 54)}] \
          [expr {270 * ([lindex $location 1] / 270)}]] [list A $net]]
        set output [eco_new_net ${name}_clk]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach load $loads {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $output
        }
        set loads [list [pin_location [$buffer findITerm A]]]
      }
    } elseif {$pads < 0} {
      # Only pads that the tree stage put ahead of this point can go: a
      # point driven by a spreading buffer keeps its delay.
      for {set pad 0} {$pad < -$pads} {incr pad} {
        set driver [point_driver $net]
        if {$driver eq "" || ![string match clock_pad* [$driver getName]]} {
          break
        }
        set input [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
        incr removed
      }
    }
    if {$pads != 0} {
      puts [format "Clock balance: %s at %.1f ps, aim %.1f ps, %+d pads" $net_name $mean $aim $pads]
    }
  }
}
puts "Clock balance: $added pads added, $removed removed"

if {$added + $removed > 0} {
  eco_legalize $before 20
  eco_reroute $before $::env(REPORTS_DIR)/eco_clock_balance_drc.rpt
}
orfs_write_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
