source [file join [file dirname [info script]] eco_metal.tcl]

# Every shape of a block by layer: wire segments and patches, vias by name
# and box on each of their layers, special wires and fill. Returns a dict of
# layer name to a sorted list of shape strings.
proc layer_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set path_iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            foreach layer [via_layers $via] {
              dict lappend shapes $layer "[$via getName] $box"
            }
          } else {
            dict lappend shapes [[$shape getTechLayer] getName] $box
          }
        }
      }
      set x 0
      set y 0
      set layer ""
      foreach record [eco_metal_decode $wire] {
        set arguments [lassign $record index kind]
        switch $kind {
          path - short - virtual { set layer [lindex $arguments end-1] }
          point - point_ext { lassign $arguments x y }
          rect {
            lassign $arguments dx1 dy1 dx2 dy2
            dict lappend shapes $layer "patch [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]"
          }
        }
      }
    }
    foreach special [$net getSWires] {
      foreach sbox [$special getWires] {
        set box "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach layer [via_layers $via] {
            dict lappend shapes $layer "special [$via getName] $box"
          }
        } else {
          dict lappend shapes [[$sbox getTechLayer] getName] "special $box"
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    dict lappend shapes [[$fill getTechLayer] getName] \
      "fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
  dict for {layer list} $shapes {
    dict set shapes $layer [lsort $list]
  }
  return $shapes
}

proc via_layers {via} {
  if {![info exists ::via_layers([$via getName])]} {
    set layers {}
    foreach box [$via getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[lsearch -exact $layers $name] < 0} {
        lappend layers $name
      }
    }
    set ::via_layers([$via getName]) $layers
  }
  return $::via_layers([$via getName])
}

# Shapes of one sorted list missing from the other, counted with repeats.
proc missing {from other} {
  set count [dict create]
  foreach shape $other {
    dict incr count $shape
  }
  set missing 0
  foreach shape $from {
    if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
      dict incr count $shape -1
    } else {
      incr missing
    }
  }
  return $missing
}

# COMPARISON
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
set result [layer_shapes [ord::get_db_block]]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_METAL_START)
set start [layer_shapes [[$start_db getChip] getBlock]]

set keep {}
if {[info exists ::env(ECO_METAL_KEEP)]} {
  set keep $::env(ECO_METAL_KEEP)
}
set report [open $::env(REPORTS_DIR)/eco_metal_layers.rpt w]
set line [format "%-6s %9s %9s %9s %9s  %s" layer start result removed added state]
puts $line
puts $report $line
set changed {}
set broken {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  set before [expr {[dict exists $start $name] ? [dict get $start $name] : {}}]
  set after [expr {[dict exists $result $name] ? [dict get $result $name] : {}}]
  if {[llength $before] == 0 && [llength $after] == 0} {
    continue
  }
  set state same
  set removed 0
  set added 0
  if {$before ne $after} {
    set state changed
    set removed [missing $before $after]
    set added [missing $after $before]
    lappend changed $name
    if {[lsearch -exact $keep $name] >= 0} {
      set state "changed, must be kept"
      lappend broken $name
    }
  }
  set line [format "%-6s %9d %9d %9d %9d  %s" $name [llength $before] [llength $after] $removed $added $state]
  puts $line
  puts $report $line
}
puts $report "Changed layers: [join $changed { }]"
close $report
puts "Changed layers: [join $changed { }]"

if {[llength $broken] > 0} {
  utl::error FLW 995 "layers that must be kept have changed: [join $broken { }]"
}
