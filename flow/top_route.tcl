set top_corners {slow fast}
source flow/top_libraries.tcl
source flow/top_reports.tcl
source flow/route_checks.tcl

set build $::env(TOP_BUILD)
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *SDF* ICG*}

set block [ord::get_db_block]
set report $build/route.rpt
file delete $report

# Sinks of the pre-tree, for the insertion report.
find_insertion_sinks
set lane_views [dict create slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)]

# GLOBAL ROUTE
# The top routes on M2 to M7. Over a lane it finds only M7 and the M6 tracks that the lane's abstract
# leaves open, and nothing routes over the PHY. The router leaves a few edges over capacity (3 tracks
# at commit ef934e4) to detailed routing, whose markers stop the stage.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute {slow fast} $report

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set worst_setup [report_corners groute_repaired {slow fast} $report]
report_insertion groute_repaired $report

# Detailed routing takes a layout that nearly meets timing, within 3% of the period.
set period [get_property [get_clocks phy_refclk] period]
if {$worst_setup < -0.03 * $period} {
    error "setup misses by $worst_setup ps on global routes"
}

# DECOUPLING CAPACITANCE
# The top's own need comes first, where its logic switches, and the rest of its free rows hold what they can
# of the lanes' shortfall, which the grid shares. A halo round the spares stays free. Fillers close the
# spans, as the ECO stage's repair expects to find them, and it takes out fill and decap where it places
# a cell.
set decap_target_pf 2600
set decap_bin_um 10
set decap_spare_halo_um 1.0
source flow/decap.tcl
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# DETAILED ROUTE
# Four threads, and a time limit, so that a route that does not converge ends with its markers reported.
set_thread_count 4
detailed_route -output_drc $build/route_drc.rpt -droute_time_limit 2400 -verbose 1

# MARKERS
set markers [router_markers $build/route_drc.rpt]
puts "router markers: $markers"
if {$markers} {
    error "$markers markers of the router are left"
}

# OUTPUTS
# The database is written before extraction, which drops the router's patches. The timing on extracted
# wires is what the ECO stage starts from.
write_db $build/route.odb
extract_parasitics
write_spef $build/route.spef
read_spef $build/route.spef
report_corners route {slow fast} $report
report_insertion route $report
