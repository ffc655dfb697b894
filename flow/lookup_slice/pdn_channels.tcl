# CHANNEL STRAPS
# A bucket channel holds 7 um of rows, which a 5.4 um M5 pitch fed from one
# strap: the clock branch buffer at the far end of such a row dropped 1.11%
# of VDD. Every channel gets a second strap pair midway between the core
# grid's, and the key zone keeps the 5.4 um pitch, since its via stacks
# took M3 and M4 tracks that its gathers need.
set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / 1e3}]
set halo $::env(MACRO_ROWS_HALO_X)
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set left [expr {[$box xMax] / 1e3 + $halo}]
    lappend channels [list $left [expr {$left + [[odb::dbDoubleProperty_find $block bucket_channel] getValue] - 2 * $halo}]]
  }
}
foreach channel $channels {
  lassign $channel left right
  set first [expr {0.3 + 2.7 + 5.4 * ceil(($left - $core_left - 3.0) / 5.4)}]
  set count 0
  while {$core_left + $first + ($count * 5.4) + 0.312 <= $right} {
    incr count
  }
  if {$count > 0} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $first \
      -number_of_straps $count
  }
}
