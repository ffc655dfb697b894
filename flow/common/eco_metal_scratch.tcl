source [file join [file dirname [info script]] eco_metal.tcl]

# SCRATCH DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_METAL_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc special_box {special layer x1 y1 x2 y2} {
  set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
  odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 IOWIRE $direction
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 992 "changed net $name is not in the DEF"
  }
  return $net
}

proc clear_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# CHANGED NETS
# A net routed whole loses its wire. A kept wire becomes special shapes of
# its net, and the net's new pins move to a branch net whose pin is the kept
# wire's metal on the routing layers.
set changed [dict create]
set branches [dict create]
set bpins [dict create]
set specials [dict create]
set channel [open $::env(ECO_METAL_PLAN)]
while {[gets $channel line] >= 0} {
  set arguments [lassign $line kind name]
  switch $kind {
    route {
      set net [find_net $name]
      clear_wire $net
      dict set changed $name $net
    }
    keep {
      set net [find_net $name]
      clear_wire $net
      dict set changed $name $net
      dict set specials $name [odb::dbSWire_create $net ROUTED]
    }
    shape {
      lassign $arguments layer x1 y1 x2 y2
      special_box [dict get $specials $name] [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    via {
      lassign $arguments via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      odb::dbSBox_create [dict get $specials $name] $via $x $y IOWIRE
    }
    attach {
      lassign $arguments layer x1 y1 x2 y2
      if {![dict exists $branches $name]} {
        set branch [odb::dbNet_create $block ${name}__branch]
        set bterm [odb::dbBTerm_create $branch ${name}__kept]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        dict set branches $name $branch
        dict set bpins $name $bpin
      }
      odb::dbBox_create [dict get $bpins $name] [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    pin {
      set term [lindex $arguments 0]
      set slash [string last / $term]
      set inst [$block findInst [string range $term 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $term [expr {$slash + 1}] end]]
      $iterm disconnect
      $iterm connect [dict get $branches $name]
    }
  }
}
close $channel
foreach name [dict keys $specials] {
  [dict get $changed $name] setSpecial
}

# HELD NETS
# Every other net becomes special too, each segment, via and patch of its
# wire a special shape of the same box, so that the router sees it as fixed
# metal. Segment boxes already hold their extensions and are taken with
# square ends.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set tech [[ord::get_db] getTech]
    set special [odb::dbSWire_create $net ROUTED]
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] IOWIRE
        } else {
          special_box $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
          special_box $special [$tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isSpecial] && [string first __branch [$net getName]] < 0} {
    hold_net $net
    incr held
  }
}
puts "Held nets: $held, nets changed: [dict size $changed], branches: [dict size $branches]"

# ROUTING
set bottom $::env(ECO_METAL_BOTTOM)
set top $::env(ECO_METAL_TOP)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -output_drc $::env(ECO_METAL_DRC) -verbose 1 -droute_end_iter $::env(ECO_METAL_END_ITER)

# Wires of the nets routed whole, and each branch under its net's name.
set channel [open $::env(ECO_METAL_WIRES) w]
dict for {name net} $changed {
  if {[dict exists $branches $name]} {
    set net [dict get $branches $name]
  } elseif {[dict exists $specials $name]} {
    continue
  }
  set wire [$net getWire]
  set records {}
  if {$wire ne "NULL"} {
    foreach record [eco_metal_decode $wire] {
      if {[lindex $record 1] ni {iterm bterm}} {
        lappend records $record
      }
    }
  }
  eco_metal_write_records $channel $name $records
}
close $channel
