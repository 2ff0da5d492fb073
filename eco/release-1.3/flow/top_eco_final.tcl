set top_corners {slow fast}
source flow/top_libraries.tcl
source flow/top_reports.tcl
source flow/decap_report.tcl
source flow/route_checks.tcl

set build $::env(ECO_BUILD)
read_def $build/final.def
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set report $build/eco.rpt
file delete $report
find_insertion_sinks

# The layout is the spliced DEF as it stands: this stage changes nothing and only writes its views. The
# router's own check runs on the whole of it.
check_placement
set_routing_layers -signal M2-M7 -clock M4-M7
set markers [router_markers $build/eco_drc.rpt]
puts "router markers on the ECO's layout: $markers"
if {$markers} {
    error "$markers markers of the router on $build/final.def"
}
write_db $build/eco.odb
write_verilog $build/final.v
write_sdc $build/final.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
report_corners eco {slow fast} $report
report_insertion eco $report
report_cells eco $report
report_decap eco $report
report_lines $report [list "eco markers: $markers"]
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The paths of the patch, through each of its nets, at the corner of each side
set patch_nets [lsort [get_nets eco_*]]
if {[llength $patch_nets] == 0} {
    error "eco: the layout has no net of the patch"
}
set file [open $build/eco_paths.rpt w]
puts $file [format "%-28s %10s %10s" net setup_ps hold_ps]
foreach net $patch_nets {
    set slacks {}
    foreach {side corner} {max slow min fast} {
        set path [lindex [find_timing_paths -through $net -path_delay $side -scenes $corner] 0]
        lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "-"}]
    }
    puts $file [format "%-28s %10s %10s" [get_full_name $net] {*}$slacks]
}
close $file
