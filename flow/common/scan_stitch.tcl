source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set max_chain 1000
set band 5.4  ;# serpentine band height, um

# CLOCK DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}

# CHAIN COUNT
# Each domain gets at least one chain and the spare scan ports go to the
# domain with the longest chains.
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {[dict size $domains] > $ports} {
  utl::error FLW 920 "[dict size $domains] clock domains for $ports scan chains"
}
set chains [dict create]
dict for {domain flops} $domains {
  dict set chains $domain 1
}
for {set spare [expr {$ports - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# ORDER BY LOCATION
# Flops are ordered along a serpentine of horizontal bands that starts on the
# side of the scan ports, then cut into chains of equal length.
set die [$block getDieArea]
set scan_y [[[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox] yMin]
set from_top [expr {$scan_y > ([$die yMin] + [$die yMax]) / 2}]
set band_dbu [expr {round($band * [$block getDbUnitsPerMicron])}]

proc pin_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc serpentine_key {inst band_dbu from_top top} {
  lassign [$inst getLocation] x y
  set distance [expr {$from_top ? $top - $y : $y}]
  set row [expr {$distance / $band_dbu}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

set port 0
set stitched 0
dict for {domain flops} $domains {
  set keyed [lmap inst $flops {list {*}[serpentine_key $inst $band_dbu $from_top [$die yMax]] $inst}]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set count [dict get $chains $domain]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  if {$length > $max_chain} {
    utl::error FLW 921 "Domain $domain needs chains of $length flops, over $max_chain"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # CHAIN DIRECTION
    # A chain ends at whichever of its two ends lies nearer its scan_out pin.
    # scan_out is timed in the functional mode against 30% of the period,
    # and a chain that ended at the far side of a slice gave the top's
    # scan_out path 200 ps of wire inside the slice. scan_in is timed only
    # in shift mode.
    set out_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
    set out_point [list [$out_box xCenter] [$out_box yCenter]]
    if {[pin_distance [[lindex $members 0] getLocation] $out_point] < \
        [pin_distance [[lindex $members end] getLocation] $out_point]} {
      set members [lreverse $members]
    }

    # CHAIN INPUT
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous
    }

    # CHAIN
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # CHAIN OUTPUT
    # The RTL drives scan_out low, and that driver goes with the tie net. A
    # chain whose last flop also feeds logic reaches its port through a
    # buffer, so that the port never sits on a functional net.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {[llength [$previous getITerms]] > 1} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$port"]
      $buffer setLocation {*}[[lindex $members end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_buffered$port"]
      [$buffer findITerm Y] connect $previous
    }
    $scan_out connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set upstream "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set upstream [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $upstream
    }

    puts "Scan chain $port: [llength $members] flops on $domain"
    incr stitched [llength $members]
    incr port
  }
}

# SUMMARY
if {$port < $ports} {
  utl::error FLW 922 "Only $port of $ports scan chains have flops"
}
puts "Scan stitching: $stitched flops in $port chains"
