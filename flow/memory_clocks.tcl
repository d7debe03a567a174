# SRAM CLOCKS
# The kit's SRAMs hold their inputs for up to 0.9 ns after the clock at the slow corner. Clocked with the
# registers around them, they took about a thousand hold buffers in front of their pins at each level. Their
# clock pins leave the net before the tree is built and join an early branch of the same tree afterwards, so
# that the SRAMs are clocked ahead of their input registers and their read paths gain as much.

# Takes every clock pin of the SRAMs off its net and returns the pins with their nets.
proc detach_memory_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master findMTerm A_CLK] eq "NULL"} continue
        set net [[$inst findITerm A_CLK] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net && [string match *CLK [[$iterm getMTerm] getName]]} {
                lappend detached [list $iterm $net]
                $iterm disconnect
            }
        }
    }
    if {![llength $detached]} {
        error "no SRAM clock pin found"
    }
    return $detached
}

# The buffers of the tree below a net, with their output nets and arrivals, found by walking the tree.
proc tree_branches {root} {
    set branches {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [$inst findITerm X]
            set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
            lappend branches [list $inst [$output getNet] $arrival]
            lappend nets [$output getNet]
        }
    }
    return $branches
}

# Joins each detached pin to the branch nearest it among those of its own tree that arrive at least advance ns
# before the tree's median leaf buffer.
proc attach_memory_clocks {detached advance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    foreach pair $detached {
        lassign $pair iterm root
        set branches [tree_branches $root]
        set leaves [lsort -real [lmap branch $branches {
            expr {[string match clkbuf_leaf_* [[lindex $branch 0] getName]] ? [lindex $branch 2] : [continue]}
        }]]
        if {![llength $leaves]} {
            error "no tree below [$root getName]"
        }
        set median [lindex $leaves [expr {[llength $leaves] / 2}]]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best {}
        foreach branch $branches {
            lassign $branch driver net arrival
            if {$arrival > $median - $advance} continue
            # The kit's fanout limit of 8 holds on clock nets too.
            set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
            if {$loads >= 8} continue
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $net $arrival]
            }
        }
        if {$best eq {}} {
            error "no branch below [$root getName] arrives by [expr {$median - $advance}] ns"
        }
        lassign $best distance net arrival
        $iterm connect $net
        puts [format "memory clock %s/%s on %s at %.3f ns, median leaf %.3f ns, %.0f um away" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $arrival $median \
            [expr {$distance / double($dbu)}]]
    }
}
