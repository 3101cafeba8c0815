source flow/common/checks.tcl
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(INPUT)

# taps; row pieces under 14 um beside a macro get no tap, so they are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid from the rails to M9; M8 and M9 carry the bump sites
# with 2.2 W/mm2 and bumps 50 um apart on each rail, straps of 1.6 um at 25 um on M8 and M9 and M7 at
# 10.8 um dropped 6.5%; M8 and M9 at their widest (2 um) every 10 um and M7 every 5.4 um brought it to
# 2.8%, most of it where the partitions draw 22 mW each through their M5 pins, so M6 runs every 2.7 um
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's via array between M6 and M7 straps breaks V6 spacing; a wider cut pitch keeps it clean
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories join dense M5 straps over their M4 supply pins; with only the core's M5 every 5.4 um, a
# descriptor queue's 1.5 mW came down through one or two straps and was the worst drop of the die
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# partitions join the M6 straps over their M5 supply pins
define_pdn_grid -name partitions -macro -cells link_port -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

check_supplies

# bump sites: a 16 um pad every 50 um along the M9 straps of each rail, on straps 50 um apart, the rails
# staggered by 25 um; each pad is written as points every 2 um along its strap, so that the sign-off's
# drop analysis feeds the strap over the pad's length and not at one point
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sites [open $env(RESULTS)/bump_sites.toml w]
foreach net {VDD VSS} shift {25.0 50.0} {
  set pieces {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend pieces [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
          [expr {double([$box yMin]) / $micron}] [expr {double([$box yMax]) / $micron}]]
      }
    }
  }
  set columns {}
  set last -1e9
  foreach x [lsort -real -unique [lmap piece $pieces { lindex $piece 0 }]] {
    if {$x >= $last + 49.0} {
      lappend columns $x
      set last $x
    }
  }
  set points {}
  foreach piece $pieces {
    lassign $piece x y0 y1
    if {$x ni $columns} continue
    for {set y [expr {$shift - 25.0}]} {$y < $y1} {set y [expr {$y + 50.0}]} {
      if {$y - 8.0 < $y0 || $y + 8.0 > $y1} continue
      for {set along -7.0} {$along <= 7.0} {set along [expr {$along + 2.0}]} {
        lappend points [format {["M9", %.2f, %.2f]} $x [expr {$y + $along}]]
      }
    }
  }
  puts $sites "sources.$net = \[[join $points {, }]\]"
}
close $sites

write_db $env(RESULTS)/cardston_nic.odb
write_def $env(RESULTS)/cardston_nic.def
