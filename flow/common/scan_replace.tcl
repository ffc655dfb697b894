source [file join [file dirname [info script]] modules.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# SYNCHRONIZER STAGES
# These stay plain flops, so a chain never passes through a crossing.
set excluded [dict create]
foreach module {sync_2ff reset_sync} {
  foreach modinst [module_instances $module] {
    foreach inst [leaf_cells $modinst] {
      dict set excluded [$inst getName] 1
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP REPLACEMENT
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [string match ICG* $master_name]
      || [string match SDFH* $master_name] || [$master isBlock]} {
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    utl::error FLW 901 "[$inst getName] is a $master_name, which has no scan replacement"
  }
  replace_with_scan_flop $inst SDFHx${drive}_ASAP7_75t_$vt $scan_enable
  incr replaced
}

puts "Scan replacement: $replaced flops, [dict size $excluded] synchronizer cells kept"
