foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(DATABASE)
source $env(PLATFORM_DIR)/setRC.tcl
set results $env(RESULTS)
set design $env(DESIGN)

# routed nets are extracted, placed ones estimated from where their pins stand
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/$design.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement -spef_file $results/$design.spef
  set parasitics "estimated from placement"
}

# taps, fill and decaps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical $master }
  }
}
write_verilog -remove_cells $physical $results/$design.v

set source [open $results/source.txt w]
puts $source "$design: $env(DATABASE), parasitics $parasitics"
close $source
