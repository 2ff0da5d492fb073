source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# SPEED GRADE
# dsp_clk's period in ps: 853.3 for the 1.171875 GHz grade (56.25 GBd a lane), the default, which the
# layout is built and signed off at; DSP_PERIOD_PS=903.3 times the same layout at the 1.107 GHz grade.
set dsp_period 853.3
if {[info exists ::env(DSP_PERIOD_PS)]} {
    set dsp_period $::env(DSP_PERIOD_PS)
}

# CLOCKS
# The lane's clk pin carries dsp_clk in functional mode and scan_clk in shift mode, both selected at the top.
if {$mode eq "shift"} {
    set clock scan_clk
    set period 10000
} else {
    set clock dsp_clk
    set period $dsp_period
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]

# MODES
# Sign-off holds the scan controls in each mode. The flow leaves them free, so that shift paths get hold
# repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    if {$mode eq "shift"} {
        # shift: chains run from scan_in to scan_out and clock gates are held open
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # functional: no scan path and no test bypass
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views have a typical corner only, so their arcs get 10%. The pattern takes the map SRAM of
# either lane cell (fakeram7_64x256 or fakeram7_256x256).
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT ELECTRICAL
# Top registers and buffers drive the lane, and its outputs see a short top wire and one pin. Views for the
# top are written with no driving cell, because the clock port's driver would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set south_outputs [get_ports {phy_drv[*] phy_trim[*]}]
set_load 5 $south_outputs

# The PHY's pins take at most 100 ps of transition. The lane's drivers are held to 70 ps, which leaves room
# for the short top wire to the PHY (about 3 fF and 340 ohm) and for the slow corner.
set_max_transition 70 $south_outputs
set_load 10 [get_ports {cfg_ack cfg_rdata[*] ctx_valid ctx_data[*] cal_sample[*] cal_valid scan_out[*]}]

# PHY INTERFACE
# The PHY's own clock pin is the reference for its window. The top's pre-tree is taken to reach the lane's
# clk pin at least 60 ps after that pin at the fast corner and at most 150 ps after it at the slow one. The
# late value binds setup and the early one hold. In shift mode the same delays keep these ports timed,
# though the PHY then takes no codes that matter.
set pretree_late 150
set pretree_early 60

# The PHY captures 180 ps after its pin with 45 ps setup and 20 ps hold.
set_output_delay -clock $clock -max [expr {45 - 180 + $pretree_late}] $south_outputs
set_output_delay -clock $clock -min [expr {-(180 + 20) + $pretree_early}] $south_outputs

# Photodiode samples switch 150 ps after the PHY's pin.
set photodiode [get_ports {phy_pd[*] phy_pd_valid}]
set_input_delay -clock $clock -max [expr {150 - $pretree_early}] $photodiode
set_input_delay -clock $clock -min [expr {150 - $pretree_late}] $photodiode

# TOP INTERFACE
# Lane ports on the north and west edges are register to register with the top. Each side gets half of the
# period, counted from the mean clock arrival at the lane's port registers.
set outside [at_mean_arrival $clock]
set north_inputs [get_ports {rst_n sym_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cap_* ctx_req ctx_addr[*] ctx_pos[*]}]
set west_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] [concat $north_inputs $west_inputs]
set_input_delay {*}$outside -min 0 [concat $north_inputs $west_inputs]

set north_outputs [get_ports {cfg_ack cfg_rdata[*] ctx_valid ctx_data[*] cal_sample[*] cal_valid}]
set west_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [concat $north_outputs $west_outputs]
set_output_delay {*}$outside -min 0 [concat $north_outputs $west_outputs]
