# Flops of each synchronizer, first stage first. The wrapper stays a module
# through synthesis, so its flops carry the instance's name as prefix. The
# database keeps the escapes of bracketed names, the netlist does not.
proc synchronizer_stages {netlist flops} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set stages [dict create]
    foreach {line prefix} [regexp -all -inline -line {^\s*brx_sync\S*\s+\\?(\S+)\s*\(} $text] {
        set members [lmap flop $flops {
            expr {[string first $prefix/ [string map {\\ {}} [$flop getName]]] == 0 ? $flop : [continue]}
        }]
        set inputs [dict create]
        foreach flop $members {
            dict set inputs [[$flop findITerm D] getNet] $flop
        }
        set outputs [lmap flop $members { [$flop findITerm Q] getNet }]
        set first [lmap flop $members { expr {[[$flop findITerm D] getNet] in $outputs ? [continue] : $flop} }]
        if {[llength $members] < 2 || [llength $first] != 1} {
            error "synchronizer $prefix has stages [lmap flop $members { $flop getName }]"
        }
        set order $first
        while {[dict exists $inputs [[[lindex $order end] findITerm Q] getNet]]} {
            lappend order [dict get $inputs [[[lindex $order end] findITerm Q] getNet]]
        }
        dict set stages $prefix $order
    }
    return $stages
}
