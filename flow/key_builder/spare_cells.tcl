# SPARE SITES
# Groups at the input and delay registers, the profile register behind the
# profile memory's read data, and the key register; the rest on the grid.
set spare_groups {
  input   {^(input|delay1|delay2)_}  8
  profile {^profile\\}               8
  key     {^key_data\\}              8
}
set spare_grid_sites 16

source [file join [file dirname [info script]] .. common spare_cells.tcl]
