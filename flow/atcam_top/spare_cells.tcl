# SPARE SITES
# Groups at the result output registers and the write staging; the rest on
# the grid over the top's rows.
set spare_groups {
  result  {^res_}                8
  staging {^u_write_staging\.}   6
}
set spare_grid_sites 16

source [file join [file dirname [info script]] .. common spare_cells.tcl]
