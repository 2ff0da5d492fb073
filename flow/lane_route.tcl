set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

set lane_corners {slow fast}
source flow/lane_libraries.tcl
source flow/lane_reports.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set report $results/5_route.rpt
file delete $report

# GLOBAL ROUTE
# The lane routes on M2 to M6. Its M6 track grid already leaves out every third track, and no closer
# tracks are made on the upper layers, so the top's M6 tracks stay free. Overflow stops the stage.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -keep_to_tracks -congestion_report_file $results/5_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute $lane_corners $report

# REPAIR ON GLOBAL ROUTES
# The tree stage left 10 ps of hold in hand; here only ends under 6 ps are padded, the part that flat
# timing of the top takes, since estimates on global routes move by a few ps either way.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set worst_setup [report_corners groute_repaired $lane_corners $report]

# Detailed routing takes a layout that nearly meets timing, within 3% of the period.
set period [get_property [lindex [all_clocks] 0] period]
if {$worst_setup < -0.03 * $period} {
    error "setup misses by $worst_setup ps on global routes"
}

# ANTENNAS
# The kit's LEF has no antenna rules, so this check is expected to find nothing; it is kept so that a
# changed LEF shows up here.
set antennas [check_antennas -report_file $results/5_antenna.rpt]
puts "antenna violations on global routes: $antennas"

# DETAILED ROUTE
# Four threads, and a time limit so that a route that does not converge ends with its markers reported.
set_thread_count 4
detailed_route -output_drc $results/5_route_drc.rpt -droute_time_limit 2400 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold is brought back to the 10 ps margin on extracted wires, where it reads a few ps off the estimate,
# and the changed nets are routed anew.
repair_routed_timing -setup_margin 5 -hold_margin 10 -hold_args -hold_missed_only \
    -route_args [list -droute_time_limit 1200]
detailed_route -check_only -output_drc $results/5_route_drc.rpt
set file [open $results/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $results/5_antenna.rpt]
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
# Fillers alone go in after routing, since decap cells placed now could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/5_route.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef
report_corners route $lane_corners $report
report_clock_arrivals route $lane_corners $report
report_phy_window route $report
report_cell_count route $report
report_design_area >> $report
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
