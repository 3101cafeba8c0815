# four core_clk chains (16 to 19) and one cfg_clk chain (20), each a snake through horizontal
# strips of the first global placement, starting at the inner corner of the notch where the
# scan ports are
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip [expr {10 * $micron}]

# the clock of a flop: back through buffers and clock gates to the core_clk port or the divider
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {"core_clk" in [lmap port [$net getBTerms] { $port getName }]} {
            return core_clk
        }
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set cell [$driver getInst]
        if {[string match u_clock.divider* [$cell getName]]} {
            return cfg_clk
        }
        set input [lindex [lmap iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set iterm } else continue
        }] 0]
        set net [$input getNet]
    }
}

set domains {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend domains [clock_root $inst] [list $row $along $inst]
}

proc snake {entries} {
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }
}

set core_flops [snake [dict get $domains core_clk]]
set quarter [expr {([llength $core_flops] + 3) / 4}]
set chains {}
foreach chain {16 17 18 19} {
    set first [expr {($chain - 16) * $quarter}]
    lappend chains $chain [lrange $core_flops $first [expr {$first + $quarter - 1}]]
}
lappend chains 20 [snake [dict get $domains cfg_clk]]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

foreach {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # the rtl ties the top's scan outputs low; the last flop drives each instead
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        $out disconnect
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $out connect $previous
    puts "scan chain $chain: [llength $flops] flops"
}
