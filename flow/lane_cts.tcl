set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

set lane_corners {slow fast}
source flow/lane_libraries.tcl
source flow/lane_reports.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set report $results/4_cts.rpt
file delete $report

# SRAM CLOCK PINS
# The tree builder would put both SRAMs on a macro tree of its own choosing. Their clock pins are taken off
# clk, so that the tree is built for the registers alone, and joined to it afterwards.
set clock_net [[$block findBTerm clk] getNet]
set ram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ram_clock_pins $iterm
        $iterm disconnect
    }
}

# SPARE FLOPS OFF THE TREE
source flow/spare_clocks.tcl
set spare_flops [spare_flops_detach]

# CLOCK TREE
# Clock wires are estimated as M5, the layer of the trunks, not by the platform's mean over all layers.
# Skew is bounded, or the builder spends it on data paths and moves the port registers off the mean arrival.
set_wire_rc -clock -layer M5
set_cts_config -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R

# CLUSTERS
# A leaf's M5 wire may spend half the skew limit across its cluster (Elmore, r c D^2 / 2), which sets the
# diameter. The lane's registers spread evenly over its rows then give the count that such a cluster holds,
# up to the 64 pins that a leaf drives at the libraries' slew aim. The base lane (LANE_CLUSTERS unset) keeps
# the clusters that the builder chose for release 1.5, because any stated setting builds it another tree.
set max_skew 20
set m5_rc [expr {0.0193 * 0.1716}]             ;# kohm and fF per um, as the platform's RC settings give M5
set cluster_diameter [expr {sqrt($max_skew / $m5_rc)}]
set registers 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr registers
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cluster_size [expr {min(64, int($registers / $row_area * $cluster_diameter * $cluster_diameter / 2))}]
set cluster_options {}
if {[info exists ::env(LANE_CLUSTERS)]} {
    set cluster_options [list -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter]
}
puts [format "clock tree: %d registers over %.0f um2 of rows, clusters of %d sinks across %.1f um at most (%s)" \
    $registers $row_area $cluster_size $cluster_diameter [expr {[llength $cluster_options] ? "stated" : "not stated"}]]
clock_tree_synthesis -max_skew $max_skew -apply_ndr none {*}$cluster_options
report_cts -out_file $results/4_cts_tree.rpt

# SPARE FLOPS ON THE LEAVES
# Repair leaves them alone from here on, as it does the other spares.
spare_flops_attach $spare_flops
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# SRAM BRANCHES
# Each SRAM is clocked from the root buffer's net through two buffers of its own: one beside the root
# buffer, so that the long wire stays off the tree's nets, and one at the SRAM's clock pin, so that the pin's
# 25 fF is not driven through that wire. The fakeram views ask 50 ps of hold at every corner, and an SRAM
# clocked this far ahead of the registers needs few hold buffers on its inputs. Its read data gains the
# same time.
foreach root_pin [$clock_net getITerms] {
    if {[string match BUF* [[[$root_pin getInst] getMaster] getName]]} {
        break
    }
}
set root_net [[[$root_pin getInst] findITerm Y] getNet]
lassign [[$root_pin getInst] getLocation] root_x root_y
set root_location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
foreach iterm $ram_clock_pins {
    set ram [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    $iterm connect $root_net
    set pin_location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set pin_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $ram/clk] \
        -location $pin_location -buffer_name clkbuf_sram -net_name clknet_sram]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins [get_full_name $pin_buffer]/A] \
        -location $root_location -buffer_name clkbuf_sram -net_name clknet_sram
    puts "sram clock: $ram from [$root_net getName]"
}

# BUDGETS AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are read again now that the tree
# gives one.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built $lane_corners $report
report_clock_arrivals cts_built $lane_corners $report

# REPAIR
# Hold gets 10 ps in hand at both corners: about 5 ps for extraction, and the 4 to 6 ps by which flat
# timing of the top reads hold inside a lane worse than the lane alone. Setup is repaired to 30 ps, so
# that the 20 ps that sign-off keeps at SS survive routing and extraction.
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corners cts $lane_corners $report
report_clock_arrivals cts $lane_corners $report
report_phy_window cts $report
report_cell_count cts $report
report_design_area >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $results/4_cts.odb
