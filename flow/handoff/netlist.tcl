read_db $env(DATABASE)

# taps, fill and decaps have no function, and no timing or simulation view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical $master }
  }
}
write_verilog -remove_cells $physical $env(OUTPUT)
