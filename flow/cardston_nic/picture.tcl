foreach lef $env(LEFS) { read_lef $lef }
read_def $env(DEF)

# the supply straps would hide the cells, so this copy drops them before it is drawn
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} && $env(SUPPLIES) eq "hide"} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.15 $env(PICTURE)
