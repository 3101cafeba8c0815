source flow/common/read_netlist.tcl
source flow/common/checks.tcl
read_checked_sdc $env(SDC_FUNC)
set results $env(RESULTS)

source $env(FLOW_DIR)/scan_swap.tcl

# the clock gates stay single and unsized: the generated cfg_clk sits on one of them, and the
# trunk step places the nine regional ones
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# survey for the plan: cell area, macros, partition pins and the ports wired to them
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set survey [open $results/survey.tsv w]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    if {[$master isBlock]} {
        puts $survey [join [list macro [$inst getName] [$master getName] $width $height] \t]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
        incr cell_count
    }
}
puts $survey [join [list cells $cell_count $cell_area] \t]
foreach term [[[ord::get_db] findMaster link_port] getMTerms] {
    set box [$term getBBox]
    puts $survey [join [list pin [$term getName] [expr {double([$box xCenter]) / $micron}] \
        [expr {double([$box yCenter]) / $micron}]] \t]
}
foreach port [$block getBTerms] {
    set target [list - -]
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "link_port"} {
            set target [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    puts $survey [join [list port [$port getName] [$port getIoType] {*}$target] \t]
}
close $survey

# outline from the plan: an L around the notch, rows only inside the polygon
exec python3 $env(FLOW_DIR)/plan.py $results/survey.tsv $results/plan.tcl $results/plan.txt
source $results/plan.tcl
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $results/cardston_nic.odb
write_def $results/cardston_nic.def
