# CORNER SPEF
# The kit's extraction rules hold one nominal model. Each corner reads a copy of the nominal SPEF whose
# capacitance unit is scaled to that corner's RC, as sign-off reads it, and pad nets keep their connections
# alone, since sign-off leaves them to their pin loads.
proc corner_spef {nominal spef scale pad_nets} {
    set in [open $nominal]
    set out [open $spef w]
    set names [dict create]
    set pad 0
    set skip 0
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT [expr {$scale * [lindex $line 1]}] [lindex $line 2]"
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
            dict set names $key [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            set pad [dict exists $pad_nets $name]
            if {$pad} {
                set line "*D_NET $key 0"
            }
        } elseif {$pad && ($line eq "*CAP" || $line eq "*RES")} {
            set skip 1
        } elseif {$line eq "*END"} {
            set pad 0
            set skip 0
        }
        if {!$skip} {
            puts $out $line
        }
    }
    close $in
    close $out
}
