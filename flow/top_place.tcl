source flow/top_libraries.tcl
source flow/top_reports.tcl

set build $::env(TOP_BUILD)
read_db $build/pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *SDF* ICG*}

# DSP CLOCK MUX
# The cell that takes the PHY's dsp_clk pin is the clock mux. It is fixed in the first row above
# the halo, beside that pin, where the pre-tree to the lanes starts.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_txphy"} {
        set phy $inst
    }
}
set clock_pin [$phy findITerm dsp_clk]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set mux_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $pin_x && [$box xMax] >= $pin_x && [$box yMin] > [$pin_box yMax]} {
        if {$mux_row eq "" || [$box yMin] < [[$mux_row getBBox] yMin]} {
            set mux_row $row
        }
    }
}
set site [[$mux_row getSite] getWidth]
set row_box [$mux_row getBBox]
foreach load [[$clock_pin getNet] getITerms] {
    set inst [$load getInst]
    if {$inst eq $phy} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {[$row_box xMin] + ($pin_x - $width / 2 - [$row_box xMin]) / $site * $site}]
    place_inst -name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]]] \
        -orientation [$mux_row getOrient] -status FIRM
}

# PHY DROPS
# Each net between a partition and the PHY is a straight wire across the halo, and the partition
# drives it within the PHY's limits. Repair must not put a repeater on it.
foreach pin [$phy getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $pin ne $clock_pin} {
        $net setDoNotTouch 1
    }
}

# FIRST PLACEMENT
# A quick wire-length placement gives the scan flops their places, by which the chains are stitched.
# The top's own logic fills only a small share of its rows, so a low target density spreads it along the
# strips instead of packing it at the pins.
global_placement -density 0.5
source flow/top_scan.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density 0.5

# PORT BUFFERS AND REPAIR
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARE CELLS
set spare_level $::env(TOP_CELL)
source flow/spares.tcl
check_placement

# CHECKS
# The stage stops on an unconstrained endpoint, an unclocked register or a port without a delay. Registers
# see both a functional clock and scan_clk here, since the flow times both modes at once.
# enc_clk is timed only once the tree is built.
estimate_parasitics -placement
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
}
puts $gaps
set gaps [regsub {Warning: There is 1 unconstrained endpoint.\n\s+enc_clk\n?} $gaps ""]
if {[regexp {Warning} $gaps]} {
    error "the constraints leave gaps"
}

# REPORTS
set report $build/place.rpt
file delete $report
report_corners place slow $report
report_cells place $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
