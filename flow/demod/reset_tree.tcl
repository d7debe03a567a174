# RESET TREE
# The reset multiplexer drives every flop's reset. The fanout repair alone strings its buffers into chains of up
# to 20 stages, which the shift mode's bound of 60% of a period from core_rst_n cannot meet, and the timing
# repair on the global routes did not always recover it. The loads are therefore split by position, eight ways at
# each level, with a buffer at the centre of each group, and a strong buffer beside the multiplexer drives the
# top level.
proc reset_tree_split {points} {
    # points: {x y pin} in microns; returns up to eight groups
    set groups [list $points]
    for {set round 0} {$round < 3} {incr round} {
        set next {}
        foreach group $groups {
            if {[llength $group] <= 8} {
                lappend next $group
                continue
            }
            set xs [lmap point $group {lindex $point 0}]
            set ys [lmap point $group {lindex $point 1}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$width >= $height ? 0 : 1}]
            set sorted [lsort -real -index $axis $group]
            set half [expr {[llength $sorted] / 2}]
            lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        }
        set groups $next
    }
    return $groups
}

proc reset_tree_centre {points} {
    set count [llength $points]
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]]] / $count}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]]] / $count}]
    return [list $x $y]
}

# Returns {x y pin} of the input of the buffer (or of the load itself) that serves the given loads.
proc reset_tree_build {points level} {
    if {[llength $points] == 1} {
        return [lindex $points 0]
    }
    set leaf [expr {[llength $points] <= 8}]
    if {!$leaf} {
        set points [lmap group [reset_tree_split $points] {reset_tree_build $group [expr {$level + 1}]}]
    }
    lassign [reset_tree_centre $points] x y
    if {$level == 1} {
        set cell sg13g2_buf_8
    } elseif {!$leaf} {
        set cell sg13g2_buf_4
    } elseif {[llength $points] > 4} {
        set cell sg13g2_buf_2
    } else {
        set cell sg13g2_buf_1
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap point $points {lindex $point 2}] \
        -location [list $x $y] -buffer_name reset_tree -net_name reset_tree -load_pins_on_diff_nets]
    incr ::reset_tree_buffers
    return [list $x $y [get_pins [get_full_name $buffer]/A]]
}

proc reset_tree_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Buffers that synthesis put on the reset, found by walking from the multiplexer's output.
proc reset_tree_old_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[reset_tree_old_buffers [$output getNet]]
            }
        }
    }
    return $found
}

proc reset_tree {driver_inst} {
    set ::reset_tree_buffers 0
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set driver [$block findInst $driver_inst]
    set output [lsearch -inline -index 0 [lmap iterm [$driver getITerms] {list [$iterm isOutputSignal] $iterm}] 1]
    set net [[lindex $output 1] getNet]

    set old [reset_tree_old_buffers $net]
    if {[llength $old] > 0} {
        remove_buffers {*}$old
    }

    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list [expr {double($x) / $micron}] [expr {double($y) / $micron}] [reset_tree_pin $iterm]]
    }
    set loads [llength $points]
    set tops [lmap group [reset_tree_split $points] {reset_tree_build $group 1}]

    # The multiplexer is a small cell at the port, so a strong buffer beside it drives the top level.
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap point $tops {lindex $point 2}] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name reset_tree -net_name reset_tree -load_pins_on_diff_nets
    incr ::reset_tree_buffers

    # The functional mode sees the tree's paths with slack to spare, where the repairs would size its buffers down
    # or take them out, and the shift mode's repair on the global routes then strung new chains.
    foreach inst [$block getInsts] {
        if {[string match reset_tree* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }

    puts "reset tree: [llength $old] buffers taken out, $loads loads of $driver_inst under $::reset_tree_buffers buffers"
}
