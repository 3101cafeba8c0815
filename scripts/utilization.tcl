# a database, or a DEF with its views
if {[file extension $env(DATABASE)] eq ".def"} {
  foreach lef $env(LEFS) { read_lef $lef }
  read_def $env(DATABASE)
} else {
  read_db $env(DATABASE)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set design [$block getName]
set report [open $env(REPORT) a]
set failed 0

proc row {target limit measured pass} {
  global report failed
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  if {!$pass} { set failed 1 }
  puts $report [format "%-58s %-16s %-34s %s" $target $limit $measured $verdict]
}

# cells, taps and macros over the core
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $used / ([$core dx] * double([$core dy]))}
}

if {$env(ROLE) eq "start"} {
  set share [utilization $block]
  row "$design utilization at the floorplan" "54 +/- 1%" [format "%.1f%%" $share] [expr {abs($share - 54) <= 1}]
  set corners [llength [lsort -unique [[$block getDieAreaPolygon] getPoints]]]
  row "$design outline is a rectangle" "4 corners" "$corners corners" [expr {$corners == 4}]
}

if {$env(ROLE) eq "placed"} {
  set share [utilization $block]
  row "$design utilization as placed" "reported" [format "%.1f%%" $share] 1
}

# threshold mix of the level's own cells, taps, fill and decaps aside
if {$env(ROLE) in {placed top}} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  row "$design SLVT share of cells" "at most 32%" [format "%.1f%% of %d" $share $cells] [expr {$cells > 0 && $share <= 32}]
}

# top channels, from each partition or macro to the nearest block east and north of it that faces it
# for at least the width of the gap; the limit binds channels beside a partition, not the pin
# channels between two SRAMs
if {$env(ROLE) eq "top"} {
  set partitions link_port
  if {[info exists env(PARTITIONS)]} { set partitions $env(PARTITIONS) }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
  }
  set widest 0.0
  set channels 0
  foreach inst $blocks {
    set box [$inst getBBox]
    foreach direction {east north} {
      set nearest ""
      foreach other $blocks {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$direction eq "east"} {
          set gap [expr {[$other_box xMin] - [$box xMax]}]
          set facing [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        } else {
          set gap [expr {[$other_box yMin] - [$box yMax]}]
          set facing [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        }
        if {$gap < 0 || $facing <= 0 || $facing < $gap} continue
        if {$nearest eq "" || $gap < $nearest_gap} {
          set nearest $other
          set nearest_gap $gap
        }
      }
      if {$nearest eq ""} continue
      if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0 && [lsearch -exact $partitions [[$nearest getMaster] getName]] < 0} continue
      set width [expr {double($nearest_gap) / $micron}]
      incr channels
      set widest [expr {max($widest, $width)}]
      if {$width > 12} {
        row "channel [$inst getName] to [$nearest getName]" "at most 12 um" [format "%.2f um" $width] 0
      }
    }
  }
  row "widest top channel of $channels" "at most 12 um" [format "%.2f um" $widest] [expr {$channels > 0 && $widest <= 12}]
}

close $report
if {$failed} { exit 1 }
