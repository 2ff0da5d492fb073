set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

source flow/lane_libraries.tcl
read_db $results/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# DENSITY
# The placer's target density sits 12 points above the utilization of the rows, which leaves room for the
# scan enable tree, repair and the clock tree.
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set utilization [expr {$cell_area / $row_area}]
set density [expr {min(0.92, $utilization + 0.12)}]
puts [format "placement: cell utilization %.3f, target density %.2f" $utilization $density]

# FIRST PLACEMENT
# A quick wire-length placement gives the scan flops their places, by which the chains are stitched.
global_placement -density $density
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density

# PORT BUFFERS
# Synthesis leaves some inputs straight on a gate (the reset and valid gating of the input registers), and
# sign-off wants a buffer between every switching port and the logic behind it. Outputs already leave
# through buffers.
buffer_ports -inputs

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# SPARE CELLS
set spare_level $::env(LANE_CELL)
source flow/spares.tcl
check_placement

# CHECKS
# The stage stops on an unconstrained endpoint, an unclocked register or a port without a delay.
estimate_parasitics -placement
if {![check_setup -verbose]} {
    error "the constraints leave gaps"
}

# REPORTS
report_design_area
report_worst_slack -max
report_tns
set report $results/3_place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $results/3_place.odb
write_def $results/placed.def
write_verilog $results/placed.v
