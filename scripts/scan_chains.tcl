read_db $env(DATABASE)
set block [ord::get_db_block]
set out [open $env(CHAINS) w]

# next chain element behind a net, through buffers and inverters, with the inverters passed
proc next_element {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm $inverted]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set through [expr {$inverted + [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_element [$output getNet] $through]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list end [$bterm getName] $inverted] }
  }
  return $found
}

# clock port of a flop, or the divided clock
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "clock of [$inst getName] has no driver" }
    if {[string match *u_cfg_gate* [$driver getName]]} { return cfg_clk }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} { error "clock of [$inst getName] passes [$driver getName]" }
    set net [[$driver findITerm $input] getNet]
  }
}

# every chain from its scan input port
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { lappend ports [$bterm getName] }
}
foreach port [lsort -dictionary $ports] {
  regexp {\[(\d+)\]} $port -> chain
  puts $out "chain $chain"
  set net [[$block findBTerm $port] getNet]
  set clock ""
  set length 0
  while {1} {
    set found [next_element $net 0]
    if {[llength $found] != 1} { error "chain $chain forks or breaks after $length elements: [llength $found] successors" }
    lassign [lindex $found 0] kind element inverted
    if {$kind eq "end"} {
      if {$element ne "scan_out\[$chain\]"} { error "chain $chain ends on $element" }
      puts $out "end $inverted"
      break
    }
    if {$kind eq "flop"} {
      if {$clock eq ""} {
        set clock [clock_root $element]
        puts $out "clock $clock"
      }
      puts $out "flop [$element getName] $inverted"
      set net [[$element findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      puts $out "lockup [$element getName] $inverted"
      set net [[$element findITerm Q] getNet]
      continue
    } else {
      set inst [$element getInst]
      regexp {\[(\d+)\]} [[$element getMTerm] getName] -> inner
      puts $out "block [$inst getName] $inner $inverted"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
    incr length
  }
  puts "scan chain $chain: $length elements"
}
close $out
