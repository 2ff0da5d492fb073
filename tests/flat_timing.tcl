# Run by tests/flat_timing.sh in sta, one session per corner and mode.
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set top_dir $::env(TOP_DIR)
set lane_dir $::env(LANE_DIR)
set top_cell $::env(TOP_CELL)
set lane_cell $::env(LANE_CELL)
set top_sdc $::env(TOP_SDC)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_dir/final.spef"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "$lane_dir/final.spef"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 600}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25}]
set failed 0

proc verdict {ok text} {
    global failed corner mode
    if {!$ok} {
        set failed 1
    }
    puts [format "%s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $corner $mode $text]
}

# INPUTS
foreach file [list $top_dir/final.v $lane_dir/final.v $top_spef $lane_spef $top_sdc] {
    if {![file readable $file]} {
        verdict 0 "missing input $file"
        exit 1
    }
}

# LIBRARIES
# The fakeram views are typical, so they serve both corners. They come last because the first library
# sets the units.
set tag [dict get {slow SS fast FF} $corner]
set phy_view [dict get {slow views/dpd_txphy_ss.lib fast views/dpd_txphy_ff.lib} $corner]
set libdir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $libdir/$sram.lib
}
read_liberty $phy_view

# NETLISTS AND PARASITICS
# The lane netlist is read as a module, so the lanes are timed from their own cells and wires rather
# than from their timing views.
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design $top_cell
set lanes [lsort [lmap cell [get_cells -filter "ref_name == $lane_cell" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    verdict 0 "found [llength $lanes] $lane_cell instances instead of 4"
    exit 1
}
read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
source $top_sdc

# Port registers may sit 5% of the period in use from their mean, which the SDC's dsp_period gives
set port_limit [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : 0.05 * $dsp_period}]

# In shift the clock gates' test enables are held at 1, and the timer then passes no edge through the
# gates, so their registers go untimed. Holding the enables at 0 instead times the same clock path,
# with the gates' enable checks on top.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
        -filter "lib_pin_name == SE"]
}
if {[info exists ::env(EXTRA_SDC)]} {
    source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# PARASITICS COVERAGE
with_output_to_variable text {
    report_parasitic_annotation
}
puts [string trim $text]

# SLACK
# Setup and hold at each corner. Hold keeps the layout flow's margin of 10 ps, since the levels are
# closed apart and flat timing is where what one level left to the other shows.
foreach {side check limit} {max setup 0.0 min hold 10.0} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    verdict [expr {$worst >= $limit}] [format "%s worst %.1f ps, total %.1f ps, limit %.0f ps" $check $worst \
        $total $limit]
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 5 -format end
    }
    puts $text
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1
}

# UNCONSTRAINED ENDPOINTS
# Two kinds are expected. In func the chain heads' scan inputs come from scan_in, which the constraints
# make false, and an output that carries a clock (enc_clk in shift) is no data endpoint.
proc scan_in_driven {pin} {
    set starts [sta::get_fanin -to [list $pin] -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {![string match scan_in* [get_full_name $start]]} {
            return 0
        }
    }
    return 1
}
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set unexpected {}
set expected 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name] || [string match "There *" $name]} {
        continue
    }
    set pattern [string map {\[ \\[ \] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin ne "" && $mode eq "func" && [get_property $pin lib_pin_name] eq "SI" && [scan_in_driven $pin]} {
        incr expected
    } elseif {$name in $clock_sources} {
        incr expected
    } else {
        lappend unexpected $name
    }
}
verdict [expr {[llength $unexpected] == 0}] \
    "unconstrained endpoints [llength $unexpected] (besides $expected scan heads and clock outputs)"
foreach name [lrange $unexpected 0 19] {
    puts "  unconstrained: $name"
}

if {$corner ne "slow" || $mode ne "func"} {
    exit $failed
}

# CLOCK ARRIVAL
# Late and mean arrival of a rising edge at a pin, in ps. Only dsp_clk reaches these pins in this mode.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no rising arrival at [get_full_name $pin]"
    }
    list $late [expr {($early + $late) / 2}]
}

# INSERTION FROM THE PHY PIN
# Every flop of both levels on the rising edge counts. Macros and clock gates are no registers here.
set phy_pin [get_pins [get_full_name [get_cells -filter "ref_name == dpd_txphy" *]]/dsp_clk]
lassign [arrival $phy_pin] phy_late phy_mean
set latest -1e9
set latest_pin ""
set count 0
set level_means {}
foreach pin [all_registers -rise_clock dsp_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        continue
    }
    lassign [arrival $pin] late mean
    set name [get_full_name $pin]
    set level [expr {[lsearch -exact $lanes [lindex [split $name /] 0]] >= 0 ? "lane" : "top"}]
    dict lappend level_means $level [expr {$mean - $phy_mean}]
    set register_mean($name) [expr {$mean - $phy_mean}]
    if {$late - $phy_late > $latest} {
        set latest [expr {$late - $phy_late}]
        set latest_pin $name
    }
    incr count
}
foreach level {top lane} {
    set values [dict get $level_means $level]
    set level_mean($level) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s registers %d, mean arrival %.1f ps from the PHY pin, range %.1f to %.1f ps" $level \
        [llength $values] $level_mean($level) [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
verdict [expr {$count > 0 && $latest <= $insertion_limit}] [format \
    "insertion max %.1f ps over %d registers (%s), limit %s ps" $latest $count $latest_pin $insertion_limit]

# LANE PORT REGISTERS
# Registers that a lane port reaches, or that reach a lane port, without passing another register. This
# build of sta has the fanin and fanout searches only in its own namespace. Clock, reset and scan ports
# reach every register, so they are left out.
set inputs {}
set outputs {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_cells $lane]] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port in {clk rst_n scan_en test_mode scan_in scan_out}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
set port_registers {}
foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [sta::get_fanin -to $outputs -startpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set offsets {}
set times {}
foreach cell [lsort -unique $port_registers] {
    set lane [lindex [split $cell /] 0]
    if {[lsearch -exact $lanes $lane] < 0 || ![info exists register_mean($cell/CLK)]} {
        continue
    }
    lappend times $register_mean($cell/CLK)
    lappend offsets [expr {abs($register_mean($cell/CLK) - $level_mean(lane))}]
}
if {[llength $times]} {
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set offset [tcl::mathfunc::max {*}$offsets]
    verdict [expr {$offset <= $port_limit}] [format \
        "lane port registers %d, spread %.1f ps, furthest %.1f ps from the lanes' mean %.1f ps, limit %.2f ps" \
        [llength $times] $spread $offset $level_mean(lane) $port_limit]
} else {
    verdict 0 "no lane port registers found"
}

# SLVT SHARE
# Standard cells of both levels without tap, fill and decap cells. Each lane counts once per instance.
set cells 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= $slvt_limit}] [format "SLVT %d of %d standard cells, %.2f%%, limit %s%%" \
    $slvt $cells $share $slvt_limit]

exit $failed
