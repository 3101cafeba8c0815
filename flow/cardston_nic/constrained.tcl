# every endpoint constrained; as sign-off counts it, an endpoint that only a set_max_delay times
# (the partitions' reset pins) and the forwarded clock's port are constrained
proc check_top_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set loose {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match *unconstrained* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {$pin eq "" || [sta::is_clock_src $pin]} {
            continue
        }
        # an input that drives nothing (the rtl leaves some bus bits unread) starts no path
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            continue
        }
        set ends [find_timing_paths -to $pin -path_delay max]
        if {[llength $ends] && [[lindex $ends 0] slack] < 1e20} {
            continue
        }
        lappend loose $name
    }
    if {[llength $loose]} {
        error "[llength $loose] unconstrained endpoints: [lrange $loose 0 9]"
    }
}
