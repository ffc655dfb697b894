source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

# Orders flops along columns 20 um wide, up one column and down the next.
proc snake {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / 20000}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low until the chains exist, so the tie
# is taken off before the last flop drives the port.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# A chain ends at whichever end lies nearer its scan_out port, since func
# mode gives scan_out 30% of the period and scan_in the rest of the cycle
# for the same wire across the die.
proc port_distance {inst name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# A chain whose last flop also feeds logic reaches its port through a
# buffer, so that the port never sits on a functional net.
proc stitch {chain flops} {
  set block [ord::get_db_block]
  if {[port_distance [lindex $flops 0] "scan_out\[$chain\]"] < [port_distance [lindex $flops end] "scan_out\[$chain\]"]} {
    set flops [lreverse $flops]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  if {[llength [$previous getITerms]] > 1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$chain"]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_buffered$chain"]
    [$buffer findITerm Y] connect $previous
  }
  drive_port "scan_out\[$chain\]" $previous
  puts "Scan chain $chain: [llength $flops] flops"
}

# DOMAINS
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 914 "[$inst getName] is clocked from '$port', which has no scan chain"
  }
  dict lappend domains $port $inst
}

# CHAINS
# Chains 20 to 22 share the clk flops in location order and chain 23 takes
# the ring_clk flops.
set clk_flops [snake [dict get $domains clk]]
set count [llength $clk_flops]
for {set index 0} {$index < 3} {incr index} {
  set first [expr {$index * $count / 3}]
  set last [expr {($index + 1) * $count / 3 - 1}]
  stitch [expr {20 + $index}] [lrange $clk_flops $first $last]
}
stitch 23 [snake [dict get $domains ring_clk]]
