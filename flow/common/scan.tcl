# FLOP REPLACEMENT
# SDFH has the same QN output as DFFHQN, plus SE and SI. odb refuses to swap
# to a master with more pins, so a flop is made again under its own name, on
# its own nets and in its own module. A constraint must therefore name a
# flop's nets, never its pins. SI stays open until the chains are stitched
# after global placement.
proc replace_with_scan_flop {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set module [$inst getModule]
  set nets [dict create]
  set module_nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
    if {[$iterm getModNet] ne "NULL"} {
      dict set module_nets $pin [$iterm getModNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  dict for {pin net} $module_nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  return $scan_flop
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to,
# through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}
