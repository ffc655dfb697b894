source [file join [file dirname [info script]] modules.tcl]
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)

set block [ord::get_db_block]
set output [open $::env(REPORTS_DIR)/$::env(RUN_LOG).boxes w]

proc box {output category rect} {
  puts $output [format "%s %.3f %.3f %.3f %.3f" $category \
    [expr {[$rect xMin] / 1e3}] [expr {[$rect yMin] / 1e3}] \
    [expr {[$rect xMax] / 1e3}] [expr {[$rect yMax] / 1e3}]]
}

# CELL CATEGORIES
# Cells of each bucket group get their own colour, so the picture shows
# whether the row registers, decoders and compares stay in their channel.
set category [dict create]
foreach modinst [module_instances bucket_codeword] {
  regexp {u_group(\d+)} [$modinst getName] -> group
  foreach inst [leaf_cells $modinst] {
    dict set category $inst group$group
  }
}

box $output die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $output macro [$inst getBBox]
  } elseif {[string match spare_* [$inst getName]]} {
    box $output spare [$inst getBBox]
  } elseif {[dict exists $category $inst]} {
    box $output [dict get $category $inst] [$inst getBBox]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[$master isSequential]} {
    box $output flop [$inst getBBox]
  } else {
    box $output logic [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box $output pin [$bpin getBBox]
  }
}
close $output
