# SPARE SITES
# Groups at the input and delay registers, the profile register behind the
# profile memory's read data, and the key register; the rest on the grid.
# The input group's flops are clocked with the first vector delay, the
# profile group's with the profile register and the key group's with the
# key register.
set spare_groups {
  input   {^(input|delay1|delay2)_}  8  {^delay1_}
  profile {^profile\\}               8  {^profile\\}
  key     {^key_data\\}              8  {^key_data\\}
}
set spare_grid_sites 16

source [file join [file dirname [info script]] .. common spare_cells.tcl]
