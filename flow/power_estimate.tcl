set platform $::env(PLATFORM_DIR)
set output $::env(POWER_DIR)
set clock_tree_stage [expr {$::env(POWER_CLOCK_TREE) eq "1"}]

set lane_corners {typical}
source flow/lane_libraries.tcl
read_db $::env(STAGE_DB)

# CLOCK
# Before the tree the clock stays ideal. After it the constraints are read with the tree built, so that the
# port budgets count from its mean arrival, and the clock is propagated.
if {$clock_tree_stage} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$clock_tree_stage} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ACTIVITY
source $::env(POWER_ACTIVITY)

# CELL GROUPS
# A buffer or inverter is a clock tree cell when its output carries a clock. Fill, tap and decap cells have
# no output and are counted apart, though report_power takes them as combinational. Every group is summed
# from the power of its own instances.
set scene [sta::cmd_scene]
set groups {{clock tree} {clock gates} registers combinational physical SRAMs}
foreach group $groups {
    dict set power $group {0 0 0 0}
    dict set count $group 0
}
set registers {}
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set group SRAMs
    } elseif {[get_property $cell is_clock_gate]} {
        set group {clock gates}
    } elseif {[get_property $cell is_sequential]} {
        set group registers
        lappend registers $cell
    } elseif {[llength [get_pins -of_objects $cell -filter "direction == output"]] == 0} {
        set group physical
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set group combinational
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set group {clock tree}
            }
        }
    } else {
        set group combinational
    }
    set figures [sta::instance_power $cell $scene]
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] $group {*}$figures] \t]
    dict set power $group [lmap sum [dict get $power $group] part $figures {expr {$sum + $part}}]
    dict incr count $group
}
close $table
if {$clock_tree_stage && [dict get $count {clock tree}] == 0} {
    error "power estimate: $::env(STAGE_DB) is taken as a stage after the clock tree, but no cell drives a clock"
}
if {!$clock_tree_stage && [dict get $count {clock tree}] > 0} {
    error "power estimate: $::env(STAGE_DB) is taken as a stage before the clock tree, but it has\
        [dict get $count {clock tree}] clock tree cells"
}

# ANNOTATION
# Every register output must carry the workload's own activity. A register that the activity file missed
# would silently get a propagated value.
set missing {}
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend missing [get_full_name $pin]
        }
    }
}
if {[llength $missing]} {
    puts [join $missing \n]
    error "power estimate: [llength $missing] register outputs have no activity from $::env(POWER_ACTIVITY)"
}

# PINS BY SOURCE
set origins {}
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {power ground}} {
        dict incr origins [lindex [get_property $port activity] 2]
    }
}
report_activity_annotation

# REPORT
set design [sta::design_power $scene]
set report [open $output/power.rpt w]
puts $report "database      $::env(STAGE_DB)"
puts $report "clock         [expr {$clock_tree_stage ? {propagated through the tree} : {ideal}}]"
puts $report "parasitics    $parasitics"
puts $report "activity      $::env(POWER_ACTIVITY)"
set activity [open $::env(POWER_ACTIVITY)]
while {[gets $activity line] >= 0 && [string match "#*" $line]} {
    puts $report "              [string trimleft $line {# }]"
}
close $activity
set spares [llength [lsearch -all -glob [lmap cell $registers {get_full_name $cell}] spare_*]]
puts $report "registers     [llength $registers], of which $spares spare flops"
puts $report ""
puts $report "pins by source of activity (connected pins and ports; user is set by the activity file)"
dict for {origin pins} $origins {
    puts $report [format "  %-12s %7d" $origin $pins]
}
puts $report ""
puts $report [format "%-15s %6s %10s %10s %10s %10s" group cells internal switching leakage total]
puts $report [format "%-15s %6s %10s %10s %10s %10s" "" "" mW mW mW mW]
set cells_total {0 0 0 0}
foreach group $groups {
    set figures [lmap part [dict get $power $group] {expr {$part * 1e3}}]
    puts $report [format "%-15s %6d %10.3f %10.3f %10.3f %10.3f" $group [dict get $count $group] {*}$figures]
    if {$group ne "SRAMs"} {
        set cells_total [lmap sum $cells_total part $figures {expr {$sum + $part}}]
    }
}
puts $report [format "%-15s %6s %10.3f %10.3f %10.3f %10.3f" "cells" "" {*}$cells_total]
puts $report [format "%-15s %6s %10.3f %10.3f %10.3f %10.3f" "total" "" \
    {*}[lmap part [lrange $design 0 3] {expr {$part * 1e3}}]]
puts $report ""
puts $report "report_power groups (total mW): sequential [format %.3f [expr {[lindex $design 7] * 1e3}]],\
    combinational [format %.3f [expr {[lindex $design 11] * 1e3}]],\
    clock [format %.3f [expr {[lindex $design 15] * 1e3}]],\
    macro [format %.3f [expr {[lindex $design 19] * 1e3}]]"
close $report
report_power
puts "power estimate: written to $output/power.rpt"
