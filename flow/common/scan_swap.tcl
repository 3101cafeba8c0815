set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} { lappend flops $inst }
}

# every rising-edge flop becomes its scan twin but for the first stages of synchronizers
# (wrapper register stage1), which on a chain would feed a second flop
set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {\.stage1(\\?\[|\$)} $name]} {
    incr kept
    continue
  }
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer first stages kept plain"

# clock gates pass the clock while scan_en is high, so that every chain shifts
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tied [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_en
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} { error "clock gate [$inst getName]: test enable driven by [$driver getName]" }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
  incr gates
}
puts "scan: $gates clock gates enabled by scan_en"
