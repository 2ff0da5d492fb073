# Masters of every instance, before an ECO.
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master] && ![string match DECAP* $master]} {
            dict set masters [$inst getName] $master
        }
    }
    return $masters
}

# Lines on what an ECO changed: instances added and removed by master, and instances resized.
proc eco_changes {before} {
    set after [instance_masters]
    set added [dict create]
    set removed [dict create]
    set resized 0
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            dict incr added $master
        } elseif {[dict get $before $name] ne $master} {
            incr resized
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            dict incr removed $master
        }
    }
    set total_added [tcl::mathop::+ 0 {*}[dict values $added]]
    set total_removed [tcl::mathop::+ 0 {*}[dict values $removed]]
    set lines [list "eco changes: $total_added instances added, $total_removed removed, $resized resized"]
    foreach master [lsort [dict keys $added]] {
        lappend lines "eco added: [dict get $added $master] $master"
    }
    foreach master [lsort [dict keys $removed]] {
        lappend lines "eco removed: [dict get $removed $master] $master"
    }
    return $lines
}

# Markers that the router's own check finds on the routed wires, written to a report.
proc router_markers {drc_report} {
    detailed_route -check_only -output_drc $drc_report
    set file [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    return $markers
}
