set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

set lane_corners {slow fast}
source flow/lane_libraries.tcl
source flow/lane_reports.tcl
source flow/route_checks.tcl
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
repair_timing -setup -setup_margin 25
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

# DECOUPLING CAPACITANCE
# A cycle's charge over the droop allowed asks for more than the free rows hold, so every free span is
# filled but for a halo round the spares. Fillers close the spans, as the ECO stage's repair expects to
# find them, and it takes out fill and decap where it places a cell.
set decap_target_pf 697
set decap_bin_um 5
set decap_spare_halo_um 1.0
source flow/decap.tcl
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# DETAILED ROUTE
# Four threads, and a time limit so that a route that does not converge ends with its markers reported.
set_thread_count 4
detailed_route -output_drc $results/5_route_drc.rpt -droute_time_limit 2400 -verbose 1

# MARKERS
set markers [router_markers $results/5_route_drc.rpt]
set antennas [check_antennas -report_file $results/5_antenna.rpt]
puts "router markers: $markers, antenna violations: $antennas"
if {$markers} {
    error "$markers markers of the router are left"
}

# OUTPUTS
# The database is written before extraction, which drops the router's patches. The timing on extracted
# wires is what the ECO stage starts from.
write_db $results/5_route.odb
extract_parasitics
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_corners route $lane_corners $report
