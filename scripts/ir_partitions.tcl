# Static IR drop of the top with each partition's power spread over its
# supply pins. Environment: IR_ODB (the top's final database), IR_INPUTS
# (from scripts/ir_inputs.py), IR_DIR (reports), IR_VOLTS, IR_LIMIT_PCT.

read_db $::env(IR_ODB)
source $::env(IR_INPUTS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCES
# The kit gives M8, M9 and their vias no resistance. They take M7's and V7's,
# the thickest layers that it does characterize.
foreach {layer like} {M8 M7 M9 M7 V8 V7 V9 V7} {
  set target [$tech findLayer $layer]
  if {[$target getResistance] == 0} {
    $target setResistance [[$tech findLayer $like] getResistance]
  }
}

# PARTITION PINS
# The analysis draws an instance's current at one node of each of its supply
# pin shapes, the one nearest the instance's centre. A partition's M6 pins
# run across its whole width, so each is cut into pieces at the pitch of the
# top's M7 straps, which spreads the current over the pins as the partition's
# own grid spreads it.
set piece [expr {round(2.7 * $dbu)}]
foreach cell {lookup_slice key_builder} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    puts "IR FAIL: no master $cell"
    exit 2
  }
  set pieces 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$box getDX] < 2 * $piece} {
          continue
        }
        for {set x [$box xMin]} {$x + $piece <= [$box xMax]} {incr x $piece} {
          odb::dbBox_create $mpin $layer $x [$box yMin] [expr {$x + $piece}] [$box yMax]
          incr pieces
        }
      }
    }
  }
  puts "$cell: supply pins cut into $pieces pieces"
}

# POWER
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::ir_watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::ir_watts $name]
  } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    incr missing
  }
}
puts "Instances without a power figure, fill and taps aside: $missing"

# FEED POINTS
# The die's supply pins are kept as wires, and each net is fed only at its
# bumps, a 1.6 um square on M9 at each point.
set half [expr {round(0.8 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  foreach point $::ir_sources($net_name) {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) : 0}]
}

# ANALYSIS
set failed 0
foreach net_name {VDD VSS} {
  set file $::env(IR_DIR)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $file
  set ideal [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
  set worst 0.0
  set where ""
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs($ideal - [lindex $fields 5])}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $::env(IR_VOLTS)}]
  set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "IR %s %s: %.3f%% (%.2f mV at %s), at most %s%%" $verdict $net_name $percent \
    [expr {1000 * $worst}] $where $::env(IR_LIMIT_PCT)]
}
exit [expr {$failed ? 1 : 0}]
