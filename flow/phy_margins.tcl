# Worst slack of the lane's PHY ports at one corner, from a sign-off run's netlist and parasitics. Run by
# flow/phy_margins.sh in sta, with the period from DSP_PERIOD_PS as the constraints take it.
set run $::env(MARGIN_RUN)
set corner $::env(MARGIN_CORNER)
set ::env(SIGNOFF_MODE) func

# INPUTS
foreach file [list $run/layout/final.v $run/parasitics/$corner.spef] {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        exit 1
    }
}

# LIBRARIES
source flow/sta_libraries.tcl
read_kit_libraries $corner {fakeram7_64x256 fakeram_256x128}

# DESIGN
set ::clock_tree_built 1
read_verilog $run/layout/final.v
link_design dpd_lane
read_spef $run/parasitics/$corner.spef
source constraints/dpd_lane.sdc
set_propagated_clock [all_clocks]

# PORTS
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set failed 0
foreach {label direction ports} {
    "drive codes to the PHY" -to {phy_drv[*] phy_trim[*]}
    "photodiode samples from the PHY" -from {phy_pd[*] phy_pd_valid}
} {
    set ends [find_timing_paths -path_delay $side $direction [get_ports $ports] -group_path_count 1]
    if {[llength $ends] != 1} {
        puts "FAIL $label: no timed path at $corner"
        set failed 1
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    puts [format "%s %s %s: worst %.1f ps at dsp_clk %s ps" [expr {$slack < 0 ? "MISS" : "MET"}] $label \
        $check $slack $dsp_period]
}
exit $failed
