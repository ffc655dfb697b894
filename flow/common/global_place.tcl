# SPARE CELLS
# Inserted ahead of the stitching, so that the spare flops join the chains.
source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) spare_cells.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

# SUPPLIES
# The port buffers that global placement adds stay off the supply nets until
# the final report connects them, and the placement check reads this database.
global_connect
