# The PHY instance, found by its master. Its name also shows the hierarchy above the top's own instances
# (u_top. in the derivative, whose dpd_top is one instance inside dpd_top_m256).
proc phy_instance {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "dpd_txphy"} {
            return $inst
        }
    }
    error "no dpd_txphy instance"
}

proc top_prefix {} {
    regexp {^(.*\.)?[^.]*$} [[phy_instance] getName] -> prefix
    return $prefix
}

# Appends lines to a stage report and prints them.
proc report_lines {report lines} {
    set file [open $report a]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Worst slack and total negative slack of setup and hold at each corner. Returns the worst setup slack.
proc report_corners {stage corners report} {
    set lines {}
    set worst_setup 1e9
    foreach corner $corners {
        set options {}
        if {[llength $corners] > 1} {
            set options [list -scenes $corner]
        }
        foreach {side word} {max setup min hold} {
            with_output_to_variable text {
                report_checks -path_delay $side {*}$options -format end -group_path_count 100000 -slack_max 0
            }
            set total 0.0
            set count 0
            foreach {match slack} [regexp -all -inline {\s(-[0-9.]+) \(VIOLATED\)} $text] {
                set total [expr {$total + $slack}]
                incr count
            }
            with_output_to_variable text {
                report_checks -path_delay $side {*}$options -format slack_only
            }
            set worst ""
            foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend lines [format "%s %s %s: worst %s ps, total %.1f ps over %d ends" $stage $corner $word $worst \
                $total $count]
            if {$word eq "setup" && $worst ne ""} {
                set worst_setup [expr {min($worst_setup, $worst)}]
            }
        }
    }
    report_lines $report $lines
    return $worst_setup
}

# Standard cells (without spares, taps and fill), flops, SLVT cells, spares, decap, and the utilization of the
# rows without and with the decap and of the core.
proc report_cells {stage report} {
    set block [ord::get_db_block]
    set cells 0
    set flops 0
    set slvt 0
    set spares 0
    set decaps 0
    set cell_area 0.0
    set spare_area 0.0
    set decap_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[string match DECAP* $name]} {
            incr decaps
            set decap_area [expr {$decap_area + $area}]
        } elseif {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        } elseif {![string match FILLER* $name]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
                incr flops
            }
            if {[string match *_SL $name]} {
                incr slvt
            }
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / 1e6}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
    set used [expr {$cell_area + $spare_area + $tap_area}]
    report_lines $report [list [format \
        "%s cells: %d standard cells (%d flops, %d SLVT, %.1f%%), %.1f um2; %d spares, %.1f um2; %d decap, %.1f um2;\
        rows %.1f%% used without decap, %.1f%% with; core %.1f%% used with macros" \
        $stage $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $cell_area $spares $spare_area $decaps $decap_area \
        [expr {100 * $used / $row_area}] [expr {100 * ($used + $decap_area) / $row_area}] \
        [expr {100 * ($used + $macro_area) / $core_area}]]]
}

# Clock arrival at a pin, midway between early and late, at one corner.
proc pin_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(dsp_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no dsp_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Clock arrival at a pin, early or late, at one corner.
proc pin_arrival_side {pin corner side} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    regexp {\(dsp_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
    expr {$side eq "early" ? $early : $late}
}

# The routed pre-tree's sinks, for report_insertion: each lane's clk pin and the inputs of the enc_clk
# port's driver.
proc find_insertion_sinks {} {
    global lane_pins encoder_pins
    set block [ord::get_db_block]
    set lane_pins {}
    set encoder_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::lane_cell} {
            lappend lane_pins [$inst findITerm clk]
        }
    }
    foreach iterm [[[$block findBTerm enc_clk] getNet] getITerms] {
        foreach input [[$iterm getInst] getITerms] {
            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                lappend encoder_pins $input
            }
        }
    }
}

# Insertion from the PHY's dsp_clk pin: to each lane's clk pin (early at FF, late at SS, as the lanes'
# constraints take them), the lanes' registers by their views, the mean and the latest of the top's own
# registers, the ingress registers' mean and enc_clk (at its port buffer), and the latest register at SS.
proc report_insertion {stage report} {
    global lane_pins encoder_pins
    set lines {}
    set encoder_driver [get_pins [[[lindex $encoder_pins 0] getInst] getName]/Y]
    set phy_name [[phy_instance] getName]
    set ingress_pattern [top_prefix]u_ingress*
    foreach corner {slow fast} {
        set side [expr {$corner eq "slow" ? "late" : "early"}]
        set phy_pin [get_pins $phy_name/dsp_clk]
        set phy [pin_arrival $phy_pin $corner]
        set phy_side [pin_arrival_side $phy_pin $corner $side]
        set lanes {}
        foreach iterm $lane_pins {
            set pin [get_pins [[$iterm getInst] getName]/clk]
            lappend lanes [format "%.1f" [expr {[pin_arrival_side $pin $corner $side] - $phy_side}]]
        }
        set ingress {}
        set latest 0
        set registers {}
        foreach pin [all_registers -rise_clock dsp_clk -edge_triggered -clock_pins] {
            set inst [$pin instance]
            if {[get_property $inst is_macro] || ![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
                continue
            }
            set time [expr {[pin_arrival_side $pin $corner late] - $phy_side}]
            set latest [expr {max($latest, $time)}]
            lappend registers [expr {[pin_arrival $pin $corner] - $phy}]
            if {[string match $ingress_pattern [get_full_name $inst]]} {
                lappend ingress [expr {[pin_arrival $pin $corner] - $phy}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
        set encoder [expr {[pin_arrival $encoder_driver $corner] - $phy}]
        lappend lines [format "%s %s insertion from the PHY pin: lane clk pins %s ps (%s), lanes' registers %.1f ps,\
            top registers mean %.1f ps, spread %.1f ps, latest %.1f ps (late), ingress mean %.1f ps, enc_clk %.1f ps" \
            $stage $corner [join $lanes " "] $side [expr {[lane_target $corner] - $phy}] $mean $spread $latest \
            [expr {[tcl::mathop::+ {*}$ingress] / [llength $ingress]}] $encoder]
    }
    report_lines $report $lines
}

# Mean clock arrival at the lanes' registers: the arrival at each lane's clk pin plus the latency that the
# lane's view gives at that pin's slew.
proc lane_target {corner} {
    global lane_pins lane_views
    set file [open [dict get $lane_views $corner]]
    set text [read $file]
    close $file
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set start [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"\)} [string range $text $start end] -> index
    set slews [split $index ,]
    set values [split $values ,]
    set total 0.0
    foreach iterm $lane_pins {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max" : "slew_min"}]]
        set latency [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set s0 [lindex $slews $i-1]
                set s1 [lindex $slews $i]
                set v0 [lindex $values $i-1]
                set v1 [lindex $values $i]
                set latency [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
                break
            }
        }
        set total [expr {$total + [pin_arrival $pin $corner] + $latency}]
    }
    expr {$total / [llength $lane_pins]}
}
