set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

source flow/lane_libraries.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# ROUTE ESTIMATE
# A global route of the placed lane, to see its overflow and the slack on routed wires before the clock
# tree. The route is not saved. No extra tracks are made on the upper layers, so the free M6 tracks stay
# free.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -keep_to_tracks -allow_congestion -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

report_worst_slack -max > $results/groute.rpt
report_tns >> $results/groute.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $results/groute.rpt
