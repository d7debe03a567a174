set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions $::env(FLAT_PARTITIONS)
set path_count $::env(FLAT_PATH_COUNT)

# The same constraints and top parasitics also serve a reading with the partition's timing view in place of
# its netlist, for comparison.
set flat [expr {![info exists ::env(FLAT_PARTITION_VIEW)] || $::env(FLAT_PARTITION_VIEW) eq ""}]
set reading [expr {$flat ? "flat" : "views"}]

# LIBERTY
# One corner a session. Flat, the partition gets no Liberty, so that it can only be linked from its netlist.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
if {!$flat} {
    read_liberty $::env(FLAT_PARTITION_VIEW)
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
if {$flat} {
    read_verilog $::env(FLAT_PARTITION_NETLIST)
}
link_design $::env(FLAT_TOP)

foreach partition $partitions {
    set cells [llength [get_cells -quiet $partition/*]]
    if {$flat && $cells == 0} {
        error "flat timing: $partition has no cells of its own, so it was not linked from the partition's netlist"
    }
    if {!$flat && [get_property [get_cells $partition] liberty_cell] eq ""} {
        error "flat timing: $partition was not linked to the partition's timing view"
    }
}

# Cells without Liberty are linked as empty boxes. Only the bond pads, pad fillers and corners may be, because
# they carry no logic.
set empty {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
        continue
    }
    set master [get_property $cell ref_name]
    set allowed 0
    foreach pattern $::env(FLAT_EMPTY_CELLS) {
        if {[string match $pattern $master]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend empty [get_full_name $cell]
    }
}
if {[llength $empty]} {
    error "flat timing: [llength $empty] cells have no Liberty, such as [lrange $empty 0 4]"
}

# CONSTRAINTS
# The constraints come before the parasitics, so that the board loads are in place when the wires are reduced.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The top's file ends at the partitions' pins, and each copy of the partition takes the partition's file.
read_spef $::env(FLAT_TOP_SPEF)
if {$flat} {
    foreach partition $partitions {
        read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
    }
}

# SUMMARY
# Internal times are in seconds.
proc figures {side} {
    set worst [expr {1e9 * [sta::worst_slack_cmd $side]}]
    set total [expr {1e9 * [sta::total_negative_slack_cmd $side]}]
    set failing [sta::endpoint_violation_count $side]
    format "%.3f %.3f %d" $worst $total $failing
}
lassign [figures max] setup setup_tns setup_failing
lassign [figures min] hold hold_tns hold_failing

set report [open $::env(FLAT_REPORT) w]
puts $report "== $reading $mode $corner"
puts $report "summary mode=$mode corner=$corner setup_ns=$setup setup_tns_ns=$setup_tns setup_failing=$setup_failing\
    hold_ns=$hold hold_tns_ns=$hold_tns hold_failing=$hold_failing"
close $report

# PATHS
# Each table lists the worst endpoints of one kind of path, and the worst path of each kind follows in full:
# every path, those through a partition's pins, those among them that run from a register to a register, and
# those that start and end in one partition.
proc worst_ends {side args} {
    set rows {}
    foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count $::path_count \
            -endpoint_path_count 1] {
        lappend rows [list [expr {1e9 * [$end slack]}] $end]
    }
    lrange [lsort -real -index 0 $rows] 0 [expr {$::path_count - 1}]
}

proc report_ends {kind side rows} {
    set worst [expr {[llength $rows] ? [format %.3f [lindex $rows 0 0]] : "none"}]
    puts "\n-- $kind [dict get {max setup min hold} $side] worst_ns=$worst paths=[llength $rows]"
    foreach row $rows {
        lassign $row slack end
        puts [format "%9.3f  %s -> %s" $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    if {[llength $rows]} {
        puts ""
        sta::report_path_end [lindex $rows 0 1]
    }
}

set edge [get_pins [lmap partition $partitions { string cat $partition /* }]]
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
sta::redirect_file_append_begin $::env(FLAT_REPORT)
foreach side {max min} {
    report_ends all $side [worst_ends $side]
    report_ends crossing $side [worst_ends $side -through $edge]
    report_ends between $side [worst_ends $side -from $launch -through $edge -to $capture]
    set inside {}
    if {$flat} {
        foreach partition $partitions {
            set cells [get_cells $partition/*]
            lappend inside {*}[worst_ends $side -from $cells -to $cells]
        }
    }
    report_ends inside $side [lrange [lsort -real -index 0 $inside] 0 [expr {$path_count - 1}]]
}

# ANNOTATION
# A driver on no net, such as a spare cell's output, needs no parasitics, and nor does one on a net with no load,
# such as a spare tie whose last input an ECO took. A pad net, which joins a port to its pad and bond pad by
# abutment, has no wire, and sign-off's extraction leaves it out, so its pins alone load it. Any other driver
# without parasitics would be timed as if it had no wire.
proc loadless {net} {
    expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

proc pad_net {net} {
    if {![llength [get_ports -quiet -of_objects $net]]} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set listed 0
        foreach pattern $::env(FLAT_PAD_CELLS) {
            set listed [expr {$listed || [string match $pattern $master]}]
        }
        if {!$listed} {
            return 0
        }
    }
    return 1
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts "\n-- parasitics"
set wired {}
set pads {}
set unloaded {}
set listing 0
foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
        puts $line
        set listing [expr {![string match "*partially*" $line]}]
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$driver ne "" && $net ne "" && [pad_net $net]} {
        lappend pads $name
    } elseif {$driver ne "" && $net ne "" && [loadless $net]} {
        lappend unloaded $name
    } elseif {$driver eq "" || $net ne ""} {
        lappend wired $name
    }
}
puts "pad nets without parasitics: [llength $pads]"
puts "drivers on a net without load: [llength $unloaded] [lrange $unloaded 0 9]"
puts "unannotated drivers on a net: [llength $wired] [lrange $wired 0 9]"
puts "\n== end $mode $corner"
sta::redirect_file_end
