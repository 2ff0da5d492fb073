source flow/top_libraries.tcl
source flow/top_reports.tcl

set build $::env(TOP_BUILD)
read_db $build/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# ROUTE ESTIMATE
# A global route of the placed top, to see its overflow and the slack on routed wires before the clock
# tree. The route is not saved. The top crosses the partitions only on M7 and on the M6 tracks that their
# abstracts leave open.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $build/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $build/groute.rpt
file delete $report
report_corners groute slow $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
