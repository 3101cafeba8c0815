read_db $env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# supply pins on the M9 straps at the bump sites that the drop analysis feeds; the sign-off
# configuration lists each 16 um pad as points 2 um apart along its strap, so a pad reaches 1 um
# past its first and last point
set file [open $env(SITES)]
set configuration [read $file]
close $file
foreach net {VDD VSS} kind {POWER GROUND} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\s*\\n" $configuration -> listed]} { error "$env(SITES) gives no sources.$net" }
  set pads {}
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", *([-\d.]+), *([-\d.]+)\]} $listed] {
    dict lappend pads [list $layer $x] $y
  }
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create [$block findNet $net] $net] }
  $bterm setIoType INOUT
  $bterm setSigType $kind
  set count 0
  dict for {place heights} $pads {
    lassign $place layer x
    set heights [lsort -real $heights]
    set start [lindex $heights 0]
    set previous $start
    foreach y [concat [lrange $heights 1 end] 1e9] {
      if {$y - $previous <= 2.01} {
        set previous $y
        continue
      }

      # the strap under the pad gives the pin its width
      set at_x [expr {round($x * $micron)}]
      set at_y [expr {round(($start + $previous) / 2 * $micron)}]
      set strap ""
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $at_x && $at_x <= [$box xMax] &&
              [$box yMin] <= $at_y && $at_y <= [$box yMax]} { set strap $box }
        }
      }
      if {$strap eq ""} { error "no $layer strap of $net under the bump site at $x $start" }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [$strap xMin] [expr {round(($start - 1.0) * $micron)}] \
        [$strap xMax] [expr {round(($previous + 1.0) * $micron)}]
      $bpin setPlacementStatus FIRM
      incr count
      set start $y
      set previous $y
    }
  }
  puts "$net: $count bump sites"
}

# the outline as rectangles: horizontal slabs of the die polygon, each cut where its edges cross
set corners [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {double($value) / $micron} } }]
set edges {}
foreach point $corners next [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
  if {[lindex $point 0] == [lindex $next 0]} { lappend edges [list [lindex $point 0] [lindex $point 1] [lindex $next 1]] }
}
set heights [lsort -real -unique [lmap point $corners { lindex $point 1 }]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2}]
  set crossings [lsort -real [lmap edge $edges {
    lassign $edge x y0 y1
    if {$middle < min($y0, $y1) || $middle > max($y0, $y1)} continue
    set x
  }]]
  foreach {left right} $crossings { lappend outline [list $left $low $right $high] }
}
puts "outline: $outline"

# the writer also closes Pad, the bump layer above M9, where the block has no shape; it stays open
# for the bumps over the supply pins
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Pad"} { error "$net has a wire on Pad" }
    }
  }
}

# every layer in use is closed over the outline, as in the partition's abstract; the kit's
# technology has no overlap layer, so the notch is left open by clipping the obstructions to
# the outline, and SIZE gives the bounding box
set written $env(OUTPUT).written
write_abstract_lef -bloat_occupied_layers $written
set file [open $written]
set lines [split [read $file] \n]
close $file
set file [open $env(OUTPUT) w]
set obstructions 0
set open 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set obstructions 1 }
  if {$obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set open [expr {$layer eq "Pad"}]
    if {$open} continue
  }
  if {$obstructions && $open && [regexp {^\s*RECT\s} $line]} continue
  if {$obstructions && [regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach piece $outline {
      lassign $piece left low right high
      set clipped [list [expr {max($x0, $left)}] [expr {max($y0, $low)}] [expr {min($x1, $right)}] [expr {min($y1, $high)}]]
      if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
        puts $file "${indent}RECT  [join [lmap value $clipped { format %.3f $value }]] ;"
      }
    }
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} { set obstructions 0 }
  puts $file $line
}
close $file
file delete $written
