source [file join [file dirname [info script]] .. common modules.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]

set block [ord::get_db_block]
set halo $::env(MACRO_ROWS_HALO_X)
set utilization [expr {$::env(UTILIZATION_TARGET) / 100.0}]

# CELL AREA
set cell_area [placed_area [$block getInsts]]
set bucket_area 0.0
set bucket_macros {}
foreach modinst [module_instances bucket_codeword] {
  set cells [leaf_cells $modinst]
  set bucket_area [expr {$bucket_area + [placed_area $cells]}]
  foreach inst $cells {
    if {[[$inst getMaster] isBlock]} {
      lappend bucket_macros $inst
    }
  }
}
set descriptor_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $bucket_macros} {
    lappend descriptor_macros $inst
  }
}

set bucket_master [[lindex $bucket_macros 0] getMaster]
set bucket_width [expr {[$bucket_master getWidth] / 1e3}]
set bucket_height [expr {[$bucket_master getHeight] / 1e3}]
set descriptor_master [[lindex $descriptor_macros 0] getMaster]
set descriptor_width [expr {[$descriptor_master getWidth] / 1e3}]
set descriptor_height [expr {[$descriptor_master getHeight] / 1e3}]
set pairs [expr {[llength $bucket_macros] / 2}]

# BUCKET CHANNEL
# Each channel holds the row registers, decoders and compare of the two
# macros that face it, at the level's utilization. Its rows are at least one
# M5 strap pitch (5.4 um) wide, so that every rail in it meets a strap.
set channel_rows [expr {max(5.4, $bucket_area / $pairs / $utilization / $bucket_height)}]
set channel [expr {0.054 * ceil(($channel_rows + 2 * $halo) / 0.054)}]
set pair_width [expr {2 * $bucket_width + $channel}]

# BLOCKED AREA
# Buckets sit flush with the south core edge, the east pairs back to back
# against the east edge and SLICE_WEST_PAIRS of them against the west edge.
# The descriptors stand flush south against the west pairs, or the west
# core edge, with the key logic east of them.
set west_pairs $::env(SLICE_WEST_PAIRS)
set bucket_blocked [expr {($pairs * $pair_width + $halo) * ($bucket_height + $halo)
                          - $pairs * ($channel - 2 * $halo) * $bucket_height}]
set descriptor_stack [expr {[llength $descriptor_macros] * $descriptor_height
                            + ([llength $descriptor_macros] - 1) * $::env(DESCRIPTOR_GAP)}]
set descriptor_blocked [expr {($descriptor_width + $halo) * ($descriptor_stack + $halo)}]
if {$west_pairs > 0} {
  set bucket_blocked [expr {$bucket_blocked + $halo * ($bucket_height - $descriptor_stack)}]
}

# OUTLINE
# The top's 2:1 die sets the outline (SLICE_OUTLINE, derived in the
# specification), so the starting utilization follows from it. The figure
# printed here counts every halo in full, and scripts/check_layout.tcl
# measures the real one on the floorplan database.
lassign $::env(SLICE_OUTLINE) die_width die_height
set margin 1.08
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
odb::dbDoubleProperty_create $block bucket_channel $channel
odb::dbDoubleProperty_create $block key_zone_left [expr {$margin + $west_pairs * $pair_width}]
odb::dbDoubleProperty_create $block key_zone_right [expr {$die_width - $margin - ($pairs - $west_pairs) * $pair_width - $halo}]

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set rows_area [expr {$core_area - $bucket_blocked - $descriptor_blocked}]
set start [expr {100.0 * $cell_area / $rows_area}]
puts [format "Outline: cells %.1f um2 (buckets %.1f), channel %.2f um, die %.3f x %.3f um, starting utilization about %.1f%% (target %s%%)" \
  $cell_area $bucket_area $channel $die_width $die_height $start $::env(UTILIZATION_TARGET)]
