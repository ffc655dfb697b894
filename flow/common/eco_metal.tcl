# METAL-ONLY CHANGE: ROUTING WITH HELD LAYERS
# Only the connections that a change made are routed, on the lowest layers,
# and every other wire keeps its exact shapes. A plain detailed_route on the
# database also reroutes neighbours and clock trunks (wire type FIXED and
# dont_touch do not stop it), so the routing runs in a scratch session read
# from DEF, where every other net is special and its shapes are special
# wires (eco_metal_scratch.tcl). The router crashed on the same setup read
# from the .odb.
#
# A changed net that had a wire keeps it, less what led to pins it lost,
# because rerouting it whole would move its shapes on the upper layers too.
# Its new pins are routed in the scratch session as a branch net whose pin
# is the kept wire's metal on the routing layers, and the branch is added to
# the kept wire. New nets are routed whole.

set ::eco_metal_dir [file dirname [file normalize [info script]]]

# Each net's terminals, so that a pin moved from one net to another marks
# both of them.
proc eco_metal_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc eco_metal_snapshot {} {
  set before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set before [$net getName] [eco_metal_terms $net]
  }
  return $before
}

# Signal nets that are new or whose terminals changed since the snapshot.
proc eco_metal_changed {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_metal_terms $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# WIRE RECORDS
# A wire is read as a list of its opcodes, each as its index, kind and
# operands, which is what the encoder needs to build it again. The
# decoder's getRect takes output arguments, which Tcl cannot pass, so a
# patch's offsets are read from the wire's own data: the patch opcode
# carries the first and the three operands after it the rest.
proc eco_metal_decode {wire} {
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    set index [$decoder getJunctionId]
    switch $opcode {
      0 { lappend records [list $index path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend records [list $index junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend records [list $index short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend records [list $index virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend records [list $index point {*}[$decoder getPoint]] }
      5 { lappend records [list $index point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend records [list $index via [[$decoder getVia] getName]] }
      7 { lappend records [list $index tech_via [[$decoder getTechVia] getName]] }
      8 {
        set offsets {}
        foreach operand {0 1 2 3} {
          lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        lappend records [list $index rect {*}$offsets]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend records [list $index iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend records [list $index bterm [[$decoder getBTerm] getName]] }
      11 { lappend records [list $index rule] }
      12 { break }
      default { utl::error FLW 981 "[[$wire getNet] getName]: wire opcode $opcode" }
    }
  }
  return $records
}

# Builds a net's wire from groups of records, each group with junctions of
# its own, in place of the wire that the net has.
proc eco_metal_encode {net groups} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [join $groups]] == 0} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach records $groups {
    set junctions [dict create]
    foreach record $records {
      set arguments [lassign $record index kind]
      switch $kind {
        path {
          lassign $arguments layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        junction {
          lassign $arguments junction type
          $encoder newPath [dict get $junctions $junction] $type
        }
        short {
          lassign $arguments junction layer type
          $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        virtual {
          lassign $arguments junction layer type
          $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
        }
        point {
          dict set junctions $index [$encoder addPoint {*}$arguments]
        }
        point_ext {
          dict set junctions $index [$encoder addPoint {*}$arguments]
        }
        tech_via {
          set via [$tech findVia [lindex $arguments 0]]
          if {$via eq "NULL"} {
            utl::error FLW 983 "no technology via [lindex $arguments 0]"
          }
          dict set junctions $index [$encoder addTechVia $via]
        }
        via {
          set via [$block findVia [lindex $arguments 0]]
          if {$via eq "NULL"} {
            utl::error FLW 984 "no block via [lindex $arguments 0] in the edited database"
          }
          dict set junctions $index [$encoder addVia $via]
        }
        rect {
          $encoder addRect {*}$arguments
        }
        iterm {
          lassign $arguments inst_name pin_name
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
        }
        rule {
          utl::error FLW 980 "[$net getName]: non-default rule in a changed wire"
        }
      }
    }
  }
  $encoder end
}

proc eco_metal_write_records {channel name records} {
  puts $channel [list net $name]
  foreach record $records {
    puts $channel $record
  }
}

# Records of each net in a file, by net name.
proc eco_metal_read_records {file_name} {
  set records [dict create]
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
      dict set records $name {}
    } else {
      dict lappend records $name $line
    }
  }
  close $channel
  return $records
}

# PIECES
# The router writes every segment and via as a path of its own. A piece is
# one such path: its records and its shapes, each as layer and box, a via on
# both of its metals and its cut. Shapes come from the path iterator, which
# skips patches, so patches are added from their records.
proc eco_metal_pieces {wire} {
  set tech [[ord::get_db] getTech]
  set records [eco_metal_decode $wire]
  set pieces {}
  set starts {}
  set x 0
  set y 0
  set layer ""
  foreach record $records {
    set arguments [lassign $record index kind]
    if {$kind in {path junction short virtual}} {
      if {$kind in {junction short virtual}} {
        utl::error FLW 985 "[[$wire getNet] getName]: branched wire, which the pieces do not follow"
      }
      lappend pieces [dict create records {} shapes {} vias {}]
      lappend starts $index
      set layer [lindex $arguments 0]
    }
    set piece [lindex $pieces end]
    dict lappend piece records $record
    switch $kind {
      point - point_ext { lassign $arguments x y }
      tech_via - via {
        dict lappend piece vias [list [lindex $arguments 0] $x $y]
      }
      rect {
        lassign $arguments dx1 dy1 dx2 dy2
        dict lappend piece shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] patch]
      }
    }
    lset pieces end $piece
  }

  # Shapes come in the order of their opcodes, each after its piece's start.
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  set number 0
  set last [expr {[llength $starts] - 1}]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set junction [$path_shape cget -junction_id]
      while {$number < $last && [lindex $starts [expr {$number + 1}]] <= $junction} {
        incr number
      }
      set piece [lindex $pieces $number]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict lappend piece shapes [list [$via_layer getName] {*}$box via]
        }
      } else {
        dict lappend piece shapes [list [[$shape getTechLayer] getName] {*}$box segment]
      }
      lset pieces $number $piece
    }
  }
  return $pieces
}

# A via's boxes at a point, each as layer and box.
proc eco_metal_via_boxes {via_name x y} {
  set via [[[ord::get_db] getTech] findVia $via_name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $via_name]
  }
  if {$via eq "NULL"} {
    utl::error FLW 998 "via $via_name is not in the technology or the block"
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc eco_metal_overlap {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc eco_metal_touch {shapes others} {
  foreach shape $shapes {
    foreach other $others {
      if {[eco_metal_overlap $shape $other]} {
        return 1
      }
    }
  }
  return 0
}

# A terminal's pin shapes, each as layer and box. Cells are placed in the
# four orientations without rotation.
proc eco_metal_term_shapes {term} {
  set block [ord::get_db_block]
  set slash [string last / $term]
  set shapes {}
  if {$slash < 0} {
    foreach bpin [[$block findBTerm $term] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $shapes
  }
  set inst [$block findInst [string range $term 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $term [expr {$slash + 1}] end]]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  set orient [$inst getOrient]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x1 [$geometry xMin]
      set y1 [$geometry yMin]
      set x2 [$geometry xMax]
      set y2 [$geometry yMax]
      switch $orient {
        R0 { }
        MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
        default { utl::error FLW 979 "$term: orientation $orient" }
      }
      lappend shapes [list [$layer getName] [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
    }
  }
  return $shapes
}

# KEPT WIRE
# Pieces that touch a pin the net lost go, since that pin is on another net
# now. A net without new pins then loses its dangling pieces too: a piece
# that touches no pin of the net goes when its neighbours still touch one
# another without it (which takes a via to a lost pin off the middle of a
# straight run as well), and again until no piece goes. A net with new pins
# keeps the rest of its old wire, because the new pins are placed near the
# pins it lost and reach the kept wire there.
proc eco_metal_keep {net pieces lost_shapes prune} {
  set kept {}
  foreach piece $pieces {
    if {![eco_metal_touch [dict get $piece shapes] $lost_shapes]} {
      lappend kept $piece
    }
  }
  if {!$prune} {
    return $kept
  }
  set pin_shapes {}
  foreach term [eco_metal_terms $net] {
    lappend pin_shapes {*}[eco_metal_term_shapes $term]
  }
  while {1} {
    set count [llength $kept]
    set removed -1
    for {set index 0} {$index < $count && $removed < 0} {incr index} {
      set shapes [dict get [lindex $kept $index] shapes]
      if {[eco_metal_touch $shapes $pin_shapes]} {
        continue
      }
      set neighbours {}
      for {set other 0} {$other < $count} {incr other} {
        if {$other != $index && [eco_metal_touch $shapes [dict get [lindex $kept $other] shapes]]} {
          lappend neighbours [dict get [lindex $kept $other] shapes]
        }
      }
      if {[eco_metal_chained $neighbours]} {
        set removed $index
      }
    }
    if {$removed < 0} {
      break
    }
    set kept [lreplace $kept $removed $removed]
  }
  return $kept
}

# Whether shape groups form one chain by direct touches.
proc eco_metal_chained {groups} {
  if {[llength $groups] < 2} {
    return 1
  }
  set reached [list [lindex $groups 0]]
  set left [lrange $groups 1 end]
  set grown 1
  while {$grown && [llength $left] > 0} {
    set grown 0
    set still {}
    foreach group $left {
      set joined 0
      foreach done $reached {
        if {[eco_metal_touch $group $done]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend reached $group
        set grown 1
      } else {
        lappend still $group
      }
    }
    set left $still
  }
  return [expr {[llength $left] == 0}]
}

# Whether the kept pieces join all the given terminals.
proc eco_metal_joined {pieces terms} {
  set nodes {}
  foreach piece $pieces {
    lappend nodes [dict get $piece shapes]
  }
  foreach term $terms {
    lappend nodes [eco_metal_term_shapes $term]
  }
  if {[llength $terms] < 2} {
    return 1
  }
  set reached [dict create [expr {[llength $nodes] - 1}] 1]
  set queue [list [expr {[llength $nodes] - 1}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set count [llength $nodes]
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $reached $index] && [eco_metal_touch [lindex $nodes $current] [lindex $nodes $index]]} {
        dict set reached $index 1
        lappend queue $index
      }
    }
  }
  for {set index [llength $pieces]} {$index < [llength $nodes]} {incr index} {
    if {![dict exists $reached $index]} {
      return 0
    }
  }
  return 1
}

# Routing and cut layers that a route from bottom to top may use, with the
# layer below the bottom one for pin access.
proc eco_metal_layers {bottom top} {
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
      set level [$layer getRoutingLevel]
      if {$level >= $low - 1 && $level <= $high} {
        lappend layers [$layer getName]
      }
    } elseif {$type eq "CUT"} {
      set below [$layer getLowerLayer]
      if {$below ne "NULL" && [$below getRoutingLevel] >= $low - 1 && [$below getRoutingLevel] < $high} {
        lappend layers [$layer getName]
      }
    }
  }
  return $layers
}

# Layers of a group of records, vias by their cut layer.
proc eco_metal_record_layers {records} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set layers [dict create]
  foreach record $records {
    set arguments [lassign $record index kind]
    switch $kind {
      path - short - virtual { dict set layers [lindex $arguments end-1] 1 }
      tech_via - via {
        set via [expr {$kind eq "via" ? [$block findVia [lindex $arguments 0]] : [$tech findVia [lindex $arguments 0]]}]
        foreach box [$via getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  return [dict keys $layers]
}

# ROUTING
# Plans the kept wires and attachments of the changed nets, routes in a
# scratch session on the layers from bottom to top, and builds each changed
# net's wire from its kept pieces and what the router gave it. Returns the
# router's DRC count.
proc eco_metal_route {nets before bottom top} {
  set results $::env(RESULTS_DIR)
  set plan_file $results/eco_metal_plan.txt
  set net_file $results/eco_metal_nets.txt
  set wire_file $results/eco_metal_wires.txt
  set def_file $results/eco_metal_patched.def
  set drc_file $::env(REPORTS_DIR)/eco_metal_drc.rpt
  file delete -force $wire_file $drc_file
  set allowed [eco_metal_layers $bottom $top]
  set routing_layers [lrange [lsearch -all -inline -regexp $allowed {^M}] 1 end]

  set plan [open $plan_file w]
  set names [open $net_file w]
  set kept [dict create]
  foreach net $nets {
    set name [$net getName]
    puts $names $name
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $plan [list route $name]
      puts "  $name: new, routed whole"
      continue
    }
    set old_terms [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set terms [eco_metal_terms $net]
    set new_terms {}
    foreach term $terms {
      if {[lsearch -exact $old_terms $term] < 0} {
        lappend new_terms $term
      }
    }
    set pieces [eco_metal_pieces $wire]
    set lost_shapes {}
    foreach term $old_terms {
      if {[lsearch -exact $terms $term] < 0} {
        lappend lost_shapes {*}[eco_metal_term_shapes $term]
      }
    }
    set keep [eco_metal_keep $net $pieces $lost_shapes [expr {[llength $new_terms] == 0}]]
    set old_pins {}
    foreach term $terms {
      if {[lsearch -exact $new_terms $term] < 0} {
        lappend old_pins $term
      }
    }
    set attachment {}
    if {[eco_metal_joined $keep $old_pins]} {
      foreach piece $keep {
        foreach shape [dict get $piece shapes] {
          if {[lindex $shape 5] ne "via" && [lsearch -exact $routing_layers [lindex $shape 0]] >= 0} {
            lappend attachment [lrange $shape 0 4]
          }
        }
        foreach via [dict get $piece vias] {
          foreach box [eco_metal_via_boxes {*}$via] {
            if {[lsearch -exact $routing_layers [lindex $box 0]] >= 0} {
              lappend attachment $box
            }
          }
        }
      }
    }
    if {![eco_metal_joined $keep $old_pins] || ([llength $new_terms] > 0 && [llength $attachment] == 0)} {
      # A wire that the cut parts, or that has no metal on the routing
      # layers for the new pins to reach, is routed whole, which is allowed
      # only while it lies on the layers of the route.
      set outside {}
      foreach piece $pieces {
        foreach layer [eco_metal_record_layers [dict get $piece records]] {
          if {[lsearch -exact $allowed $layer] < 0} {
            lappend outside $layer
          }
        }
      }
      if {[llength $outside] > 0} {
        utl::error FLW 987 "$name: its kept wire cannot take the change, and it has shapes on [join [lsort -unique $outside] {, }]"
      }
      puts $plan [list route $name]
      puts "  $name: [llength $pieces] pieces on [join $routing_layers {, }] and below, routed whole"
      continue
    }
    dict set kept $name $keep
    # With new pins, the kept segments and patches on the routing layers
    # are the branch's pin in the scratch session, and only the rest of the
    # kept wire is special there.
    puts $plan [list keep $name]
    foreach piece $keep {
      foreach shape [dict get $piece shapes] {
        lassign $shape layer x1 y1 x2 y2 kind
        if {$kind eq "via" || ([llength $new_terms] > 0 && [lsearch -exact $routing_layers $layer] >= 0)} {
          continue
        }
        puts $plan [list shape $name $layer $x1 $y1 $x2 $y2]
      }
      # With new pins, a kept via's metal on the routing layers is part of
      # the branch's pin too, and only its cut and other metal are special,
      # or the router would see the branch touch its own net as a short.
      foreach via [dict get $piece vias] {
        if {[llength $new_terms] == 0} {
          puts $plan [list via $name {*}$via]
          continue
        }
        foreach box [eco_metal_via_boxes {*}$via] {
          if {[lsearch -exact $routing_layers [lindex $box 0]] < 0} {
            puts $plan [list shape $name {*}$box]
          }
        }
      }
    }
    if {[llength $new_terms] > 0} {
      foreach box $attachment {
        puts $plan [list attach $name {*}$box]
      }
      foreach term $new_terms {
        puts $plan [list pin $name $term]
      }
    }
    puts "  $name: kept [llength $keep] of [llength $pieces] pieces, [llength $new_terms] new pins"
  }
  close $plan
  close $names
  write_def $def_file

  set ::env(ECO_METAL_DEF) $def_file
  set ::env(ECO_METAL_PLAN) $plan_file
  set ::env(ECO_METAL_WIRES) $wire_file
  set ::env(ECO_METAL_DRC) $drc_file
  set ::env(ECO_METAL_BOTTOM) $bottom
  set ::env(ECO_METAL_TOP) $top
  # On the key builder the first six router iterations take about ten
  # minutes and each later one up to fifteen. All 64 took 3 h 18 min and
  # still left markers, more time than make signoff has for a stage, so the
  # route stops after six and the markers left are listed.
  set ::env(ECO_METAL_END_ITER) 6
  exec {*}$::env(OPENROAD_CMD) -no_splash $::eco_metal_dir/eco_metal_scratch.tcl >@ stdout 2>@ stderr

  if {![file exists $wire_file]} {
    utl::error FLW 988 "the scratch routing wrote no wires"
  }
  set routed [eco_metal_read_records $wire_file]
  foreach net $nets {
    set name [$net getName]
    set groups {}
    if {[dict exists $kept $name]} {
      set records {}
      foreach piece [dict get $kept $name] {
        lappend records {*}[dict get $piece records]
      }
      lappend groups $records
    }
    if {[dict exists $routed $name]} {
      set records [dict get $routed $name]
      set outside {}
      foreach layer [eco_metal_record_layers $records] {
        if {[lsearch -exact $allowed $layer] < 0} {
          lappend outside $layer
        }
      }
      if {[llength $outside] > 0} {
        utl::error FLW 989 "$name is routed on [join $outside {, }], outside $bottom to $top"
      }
      lappend groups $records
    }
    eco_metal_encode $net $groups
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      utl::error FLW 990 "$name came back without a wire"
    }
  }
  puts "Nets changed: [llength $nets], branches and new nets routed on $bottom to $top: [dict size $routed]"
  return [eco_metal_drc_count $drc_file]
}

# The router's report opens each violation with its rule name, followed by
# its sources. A marker between a kept wire and its own branch is not
# counted, since the two are one net in the database.
proc eco_metal_drc_count {drc_file} {
  if {![file exists $drc_file]} {
    utl::error FLW 991 "no DRC report $drc_file"
  }
  set channel [open $drc_file]
  set count 0
  set own 0
  set open_violation 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      if {$open_violation} {
        utl::error FLW 997 "a violation in $drc_file has no sources"
      }
      set open_violation 1
    } elseif {$open_violation && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [lsort -unique [lmap source $sources {regsub {^net:} $source {}}]]
      if {[llength $names] == 2 && [lindex $names 1] eq "[lindex $names 0]__branch"} {
        incr own
      } else {
        incr count
      }
      set open_violation 0
    }
  }
  close $channel
  if {$open_violation} {
    utl::error FLW 997 "a violation in $drc_file has no sources"
  }
  puts "Router markers between a kept wire and its own branch: $own"
  return $count
}
