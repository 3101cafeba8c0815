source flow/common/read_netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells and macros by query
set cell_area 0.0
set cell_count 0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  # area that the scan swap after the floorplan will add, with the swap's own rule
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [$master getName]] && ![regexp {\.stage1(\\?\[|\$)} [$inst getName]]} {
    regsub {^DFFHQN} [$master getName] SDFH twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[$master isBlock]} {
    set pins_x {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend pins_x [expr {[$box xMin] / double($dbu)}] } }
    }
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f, "pins_min_x": %.3f, "pins_max_x": %.3f}} \
      [$inst getName] [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [tcl::mathfunc::min {*}$pins_x] [tcl::mathfunc::max {*}$pins_x]]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [string tolower [$bterm getIoType]]]
}

# the row site, from any standard cell
foreach inst [$block getInsts] {
  set site [[$inst getMaster] getSite]
  if {$site ne "NULL"} break
}
set json [open $env(RESULTS)/inventory.json w]
puts $json "{"
puts $json "  \"design\": \"$env(DESIGN)\","
puts $json "  \"site\": {\"name\": \"[$site getName]\", \"width\": [expr {[$site getWidth] / double($dbu)}], \"height\": [expr {[$site getHeight] / double($dbu)}]},"
puts $json "  \"cell_count\": $cell_count,"
puts $json "  \"cell_area\": [format %.3f $cell_area],"
puts $json "  \"scan_area\": [format %.3f $scan_area],"
puts $json "  \"macros\": \[[join $macros {, }]\],"
puts $json "  \"ports\": \[[join $ports {, }]\]"
puts $json "}"
close $json
