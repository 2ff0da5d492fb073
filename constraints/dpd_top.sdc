# MODE
# SIGNOFF_MODE names func or shift. Without it (synthesis and layout) both sets of clocks stand
# together, with test_mode and scan_en left free, so that the flow repairs shift paths as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

set functional [expr {$mode in {func flow}}]
set scan [expr {$mode in {shift flow}}]

# SPEED GRADE
# dsp_clk's period in ps: 853.3 for the 1.171875 GHz grade (56.25 GBd a lane), the default, which the
# layout is built and signed off at; DSP_PERIOD_PS=903.3 times the same layout at the 1.107 GHz grade.
set dsp_period 853.3
if {[info exists ::env(DSP_PERIOD_PS)]} {
    set dsp_period $::env(DSP_PERIOD_PS)
}

# HIERARCHY
# The derivative with 256 map sets (dpd_top_m256) holds this top as the instance u_top, so its flat names
# carry the prefix u_top. in front of the base's. The patterns below start with * to match both.

# CLOCKS
# The PHY makes dsp_clk from its ref_clk and drives the tree from its dsp_clk pin. The port's clock
# times the PHY's own checks, which its views give against ref_clk. dsp_clk is generated at the PHY's
# dsp_clk pin: with the port's clock carried through the PHY, the timer ends the common part of every
# dsp_clk path at ref_clk, the reference of those checks, and removes no pessimism of the 300 to 450 ps
# of tree below it. Both run in shift too, where they clock the PHY alone.
create_clock -name phy_refclk -period $dsp_period [get_ports phy_refclk]
create_generated_clock -name dsp_clk -source [get_ports phy_refclk] -master_clock phy_refclk -divide_by 1 \
    [get_pins *u_phy/dsp_clk]

if {$functional} {
    create_clock -name hclk -period 2500 [get_ports hclk]
}

if {$scan} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# The encoder's clock leaves on enc_clk after the dsp_clk mux, so in shift it carries scan_clk.
if {$mode eq "shift"} {
    create_generated_clock -name enc_clk -source [get_ports scan_clk] -divide_by 1 [get_ports enc_clk]
} else {
    create_generated_clock -name enc_clk -source [get_pins *u_phy/dsp_clk] -master_clock dsp_clk -divide_by 1 \
        [get_ports enc_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The flow times both modes at once: the muxes never pass scan_clk and a functional clock together.
if {$mode eq "flow"} {
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {phy_refclk dsp_clk hclk enc_clk}]
}

# MODE SETTINGS
# test_mode selects scan_clk in the clock muxes and scan_en selects the chains.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
# Timing models are written without drivers (SDC_NO_DRIVERS), since the clock port's driver would be
# counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS
set ingress [get_ports {in_l*_data* in_l*_valid in_sof}]
if {$functional} {
    set outside [at_mean_arrival dsp_clk]
    set_input_delay {*}$outside -max 360 $ingress
    set_input_delay {*}$outside -min 0 $ingress
}

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
if {$functional} {
    set outside [at_mean_arrival hclk]
    set_input_delay {*}$outside -max 1350 $ahb_inputs
    set_input_delay {*}$outside -min 0 $ahb_inputs
    set_output_delay {*}$outside -max 1350 $ahb_outputs
    set_output_delay {*}$outside -min 0 $ahb_outputs
}

# ENCODER CLOCK
# enc_clk must leave the block when the ingress registers see the same rising edge. Once the tree is built,
# its rising edge is timed as data against the clock pin of an ingress register near the middle of the die,
# and captured on the next edge, so that it may lie 30 ps either side of that register beyond the
# uncertainty. Sign-off removes no reconvergence pessimism, so the 5% derates of the 450 ps of tree that the
# two share are allowed on top of that. With ideal clocks the comparison means nothing, and the port is left
# unconstrained.
if {$functional && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set ingress_clock [get_pins {*u_ingress1.sym_valid*/CLK}]
    set shared_derate 45
    set_output_delay -clock dsp_clk -reference_pin $ingress_clock -rise \
        -max [expr {$dsp_period - 30 - 30 - $shared_derate}] [get_ports enc_clk]
    set_output_delay -clock dsp_clk -reference_pin $ingress_clock -rise \
        -min [expr {30 + 10 + $shared_derate}] [get_ports enc_clk]
}

# CLOCK DOMAIN CROSSINGS
# dsp_clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer or a
# held register behind the handshake, so it is bounded to one dsp_clk period instead of being
# timed, and hold across it is meaningless. The group keeps its paths, so the bound stands.
if {$functional} {
    set_clock_groups -asynchronous -allow_paths -group [get_clocks {phy_refclk dsp_clk}] -group [get_clocks hclk]
    set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk] $dsp_period
    set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk] $dsp_period
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
}

# RESETS
# dsp_rst_n and hresetn are asynchronous and enter through reset synchronizers (passed through in
# test_mode), so they get a bound of one period of the clock that they reach and no hold check.
if {$functional} {
    set_input_delay 0 -clock dsp_clk [get_ports dsp_rst_n]
    set_input_delay 0 -clock hclk [get_ports hresetn]
    set_max_delay -ignore_clock_latency -from [get_ports dsp_rst_n] $dsp_period
    set_max_delay -ignore_clock_latency -from [get_ports hresetn] 2500
    set_false_path -hold -from [get_ports {dsp_rst_n hresetn}]
}
if {$mode eq "shift"} {
    set_input_delay 0 -clock scan_clk [get_ports {dsp_rst_n hresetn}]
    set_max_delay -ignore_clock_latency -from [get_ports {dsp_rst_n hresetn}] 10000
    set_false_path -hold -from [get_ports {dsp_rst_n hresetn}]
}

# SCAN
# In shift the tester drives and strobes every port on scan_clk.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {$scan} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 3000 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 3000 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}

# The flow leaves test_mode and scan_en free, so that shift paths are repaired too. The tester drives
# them on scan_clk like the chains.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 3000 [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}

# test_mode stands still in every mode, and sign-off holds it by case analysis. Left free here, it would
# be timed as a clock gate at the clock muxes against scan_clk, and repair would string buffers on it.
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}

# The functional ports are driven and strobed on scan_clk in shift as well. The flow adds these delays to
# the functional ones, so that repair sees both modes.
set add [expr {$mode eq "flow" ? "-add_delay" : ""}]
if {$scan} {
    set_input_delay {*}$outside -max 3000 {*}$add $ingress
    set_input_delay {*}$outside -min 0 {*}$add $ingress
    set_input_delay {*}$outside -max 3000 {*}$add $ahb_inputs
    set_input_delay {*}$outside -min 0 {*}$add $ahb_inputs
    set_output_delay {*}$outside -max 3000 {*}$add $ahb_outputs
    set_output_delay {*}$outside -min 0 {*}$add $ahb_outputs
}

# In functional mode scan_in reaches only scan inputs that scan_en leaves unselected, and nothing
# outside reads scan_out. Both get a nominal delay, so that they count as constrained, and a false path.
# Chain 19 runs on the hclk tree, so its ports take hclk and cross no domain.
if {$mode eq "func"} {
    set dsp_chains {}
    for {set chain 0} {$chain < 19} {incr chain} {
        lappend dsp_chains $chain
    }
    set_input_delay 0 -clock dsp_clk [get_ports [lmap chain $dsp_chains {string cat "scan_in\[$chain\]"}]]
    set_output_delay 0 -clock dsp_clk [get_ports [lmap chain $dsp_chains {string cat "scan_out\[$chain\]"}]]
    set_input_delay 0 -clock hclk [get_ports {scan_in[19]}]
    set_output_delay 0 -clock hclk [get_ports {scan_out[19]}]
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
}

# In shift the drive registers shift on scan_clk while the PHY samples them on its reference clock,
# and the lanes' photodiode registers face the PHY the other way. Nothing taken across carries meaning,
# so these crossings get a one-period bound and no hold check.
if {$mode eq "shift"} {
    set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks phy_refclk] $dsp_period
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks phy_refclk]
    set_max_delay -ignore_clock_latency -from [get_clocks phy_refclk] -to [get_clocks scan_clk] $dsp_period
    set_false_path -hold -from [get_clocks phy_refclk] -to [get_clocks scan_clk]
}
