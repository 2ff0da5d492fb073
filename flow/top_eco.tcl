set top_corners {slow fast}
source flow/top_libraries.tcl
source flow/top_reports.tcl
source flow/route_checks.tcl
source flow/decap_report.tcl

set build $::env(TOP_BUILD)
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report $build/eco.rpt
file delete $report

# Sinks of the pre-tree, for the insertion report.
find_insertion_sinks
set lane_views [dict create slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)]

# REPAIR ON EXTRACTED WIRES
# The last fixes, on extracted wires, where hold reads a few ps off the route stage's estimate. Larger
# fixes belong to the earlier stages.
set before [instance_masters]

# AHB INPUTS IN TEST MODE
# Flat timing counts the tester's port budget from the mean clock of both levels' registers, and reads
# the hold of the AHB inputs in shift up to 30 ps shorter than the repair reads it here. The repair sees
# them 40 ps earlier, and the budget is set back before the outputs. The ports are the constraints' own
# collections, which read_sdc leaves in the session; the stage stops if the constraints no longer give them.
foreach collection {ahb_inputs ingress scan_inputs} {
    if {![info exists ::$collection] || [llength [set ::$collection]] == 0} {
        error "the constraints $::env(TOP_SDC) give no $collection collection"
    }
}
set ahb_inputs $::ahb_inputs
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -min -40 -add_delay $ahb_inputs

# The ingress and scan inputs in shift keep the 35 ps that the tree stage gave them, since routing moves
# their hold by a few ps, and flat timing read 8.9 ps at in_sof and 9.4 ps at scan_in[16] without it.
set shift_inputs [concat $::ingress $::scan_inputs]
set_input_delay {*}$scan_reference -min -35 -add_delay $shift_inputs

set eco_setup_margin 5
set eco_hold_margin 10
set eco_route_limit 1200
source tools/eco_repair.tcl
set changes [eco_changes $before]
set_input_delay {*}$scan_reference -min 0 -add_delay $ahb_inputs
set_input_delay {*}$scan_reference -min 0 -add_delay $shift_inputs

# MARKERS
set markers [router_markers $build/eco_drc.rpt]
puts "router markers after the ECO: $markers"

# FILL
# The routing stage placed decap and fill. Fillers close the spans that the repair left open.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/eco.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
report_corners eco {slow fast} $report
report_lines $report $changes
report_insertion eco $report
report_cells eco $report
report_decap eco $report
report_lines $report [list "eco markers: $markers"]
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$markers} {
    error "$markers markers of the router are left"
}
