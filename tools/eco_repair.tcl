# Timing repair on extracted wires, for the ECO stage of either level. The stage sets eco_setup_margin,
# eco_hold_margin and eco_route_limit (seconds) before it sources this file. laypnr's repair_routed_timing
# extracts, repairs setup and then hold, places the changed cells and routes the changed nets again, in
# rounds that it keeps only while they improve.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -hold_args -hold_missed_only -route_args [list -droute_time_limit $eco_route_limit]
