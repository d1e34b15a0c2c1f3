# ============================================================================
# port_buffers.tcl : a buffer between each port and the logic, after repair
# ============================================================================
# Sign-off wants a buffer between each port and the logic. A repair may take
# out the only buffer on a port's net when it removes buffers for setup.
# bare_ports lists the signal ports whose net meets anything but buffers or
# inverters; restore_port_buffers gives each a buffer of its own again and
# returns the nets it touched, whose wires the caller routes again.
proc bare_ports {skipped} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skipped} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { lappend bare [$bterm getName] ; break }
        }
    }
    return $bare
}

proc restore_port_buffers {ports buffer_cell} {
    set block [ord::get_db_block]
    set touched {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        lappend touched [$net getName]
        # At the pin, strong enough for the wire to the loads: in the probe
        # at 888.888 ps a BUFx4 there took 59 ps over 85 um of wire (-4.0 ps
        # of setup), and one amid the loads 92 ps on the outside driver's slow
        # edge (-14.6 ps).
        set dbu [$block getDbUnitsPerMicron]
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} { error "port $port has no pin" }
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer -location [list $x $y]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { lappend touched [[$other getNet] getName] }
            }
            puts "port buffer restored on $port: [$inst getName]"
        }
    }
    return [lsort -unique $touched]
}
