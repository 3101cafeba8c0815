# every rising-edge flop with a scan twin becomes that twin, but for the first stages of
# synchronizers, the cfg_clk divider and the cfg_clk domain's reset flop, which stay off the chains
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_} $master]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {\.stage1(\\?\[|\$)|^u_clock\.(divider|cfg_rst_n)} $name]} {
        incr kept
        continue
    }
    regsub {^DFFHQN} $master SDFH twin_name
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped, $kept kept plain"

# clock gates pass the clock while scan_en is high, so that every chain shifts
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set tied [$test_enable getNet]
    if {$tied eq $scan_en} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_en
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "clock gate [$inst getName]: test enable driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
    }
    incr gates
}
puts "scan: $gates inferred clock gates enabled by scan_en"
