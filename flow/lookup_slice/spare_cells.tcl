# SPARE SITES
# Two sites in each bucket macro's channel at its ECC decode, and the
# resolve stage at the result register; the rest on the grid.
set spare_groups {}
foreach entry {0 1} {
  foreach group {0 1 2} {
    lappend spare_groups decode$entry$group "^g_entry..$entry..\\.u_group$group/u_decode/" 2
  }
}
lappend spare_groups resolve {^res_} 8
set spare_grid_sites 24

source [file join [file dirname [info script]] .. common spare_cells.tcl]
