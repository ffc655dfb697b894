# SPARE SITES
# Groups at the result output registers and the write staging; the rest on
# the grid over the top's rows.
set spare_groups {
  result  {^res_}                8
  staging {^u_write_staging\.}   6
}
set spare_grid_sites 16
# Chosen among the logic cells alone, the sites left one of repair_design's
# long-wire buffers, in the channel between slices 1 and 3, 41.9 um from its
# nearest AND2 spare in run signoff_main_revc, against the specification's
# 40 um. A model of the choice over that run's global placement with the
# wires' points on rows put every logic cell of its finished top within
# 33.2 um of a site's centre.
set spare_wire_step 4

source [file join [file dirname [info script]] .. common spare_cells.tcl]
