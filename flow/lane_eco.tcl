set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

set lane_corners {slow fast}
source flow/lane_libraries.tcl
source flow/lane_reports.tcl
source flow/route_checks.tcl
source flow/decap_report.tcl
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set report $results/6_eco.rpt
file delete $report

# REPAIR ON EXTRACTED WIRES
# Hold is brought back to the 10 ps margin on extracted wires, where it reads a few ps off the estimate
# of the route stage, and the changed nets are routed anew. Larger fixes belong to the earlier stages.
set before [instance_masters]
set eco_setup_margin 25
set eco_hold_margin 10
set eco_route_limit 1200
source tools/eco_repair.tcl
set changes [eco_changes $before]

# MARKERS
set markers [router_markers $results/6_eco_drc.rpt]
set antennas [check_antennas -report_file $results/6_eco_antenna.rpt]
puts "router markers: $markers, antenna violations: $antennas"
if {$markers} {
    error "$markers markers of the router are left"
}

# FREE M6 TRACKS
# No signal wire of the lane may lie on a track that the top keeps (y = 0.144 + 0.192 k um).
set m6 [[ord::get_db_tech] findLayer M6]
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set on_free_tracks 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
            continue
        }
        set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {($middle - 144) % 192 == 0} {
            incr on_free_tracks
        }
    }
}
puts "M6 wires on free tracks: $on_free_tracks"
if {$on_free_tracks} {
    error "$on_free_tracks M6 wires of the lane lie on tracks kept for the top"
}

# FILL
# The routing stage placed decap and fill. Fillers close the spans that the repair left open.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/6_eco.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef
report_corners eco $lane_corners $report
set file [open $report a]
foreach line $changes {
    puts $line
    puts $file $line
}
close $file
report_clock_arrivals eco $lane_corners $report
report_phy_window eco $report
report_cell_count eco $report
report_decap eco $report
report_design_area >> $report
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
