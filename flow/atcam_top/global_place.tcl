# SPARE CELLS
# Inserted ahead of the stitching, so that the spare flops join the chains.
source [file join [file dirname [info script]] spare_cells.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]
