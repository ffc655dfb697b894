source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP REPLACEMENT
# Every flop but the synchronizer stages becomes an SDFH with the same QN, so
# no chain passes through a crossing. The netlist is flat, so those stages
# are found by the sync_2ff register names, where synthesis names the second
# stage after the output it drives.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {sync\.(stage1|data_out)\$} $name]} {
    incr kept
    continue
  }
  replace_with_scan_flop $inst SDFHx${drive}_ASAP7_75t_$vt $scan_enable
  incr replaced
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![regexp {sync\.(stage1|data_out)\$} [$inst getName]]} {
    utl::error FLW 913 "[$inst getName] is a $master_name, which has no scan replacement"
  }
}
puts "Scan replacement: $replaced flops, $kept synchronizer stages kept"
