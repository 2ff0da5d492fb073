# Worst setup and hold slack and their negative sums at each corner, as lines of the stage report. Returns
# the worst setup slack over the corners, in ps.
proc report_corners {stage corners report} {
    set lines {}
    set worst_setup 1e9
    foreach corner $corners {
        foreach {side word} {max setup min hold} {
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $corner -format end -group_path_count 100000 -slack_max 0
            }
            set total 0.0
            foreach {match slack} [regexp -all -inline {\s(-[0-9.]+) \(VIOLATED\)} $text] {
                set total [expr {$total + $slack}]
            }
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $corner -format slack_only
            }
            set worst [lindex [regexp -inline {\n\S+\s+(-?[0-9.]+)\s*\n} $text] 1]
            lappend lines [format "%s %s %s: worst %s ps, total %.1f ps" $stage $corner $word $worst $total]
            if {$word eq "setup"} {
                set worst_setup [expr {min($worst_setup, $worst)}]
            }
        }
    }
    set file [open $report a]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
    return $worst_setup
}

# The clock arrival at a register's clock pin, midway between early and late, at one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Instance names of the registers behind or ahead of some ports.
proc register_names {objects} {
    lmap inst $objects { expr {[get_full_name $inst] eq "" ? [continue] : [get_full_name $inst]} }
}

# Insertion delay from clk to the drive registers, and the spread of the registers at ports around the mean
# of all registers, at each corner. Ports that scan holds constant in functional mode are left out.
proc report_clock_arrivals {stage corners report} {
    set drive [register_names [get_fanin -to [get_ports {phy_drv[*] phy_trim[*]}] -startpoints_only -only_cells]]
    set inputs [get_ports -filter "direction == input" {rst_n sym_* cfg_* cap_* ctx_* phy_pd* scan_in*}]
    set ports [concat $drive \
        [register_names [get_fanout -from $inputs -endpoints_only -only_cells]] \
        [register_names [get_fanin -to [all_outputs] -startpoints_only -only_cells]]]
    set lines {}
    foreach corner $corners {
        set all {}
        foreach pin [all_registers -clock_pins] {
            set inst [$pin instance]
            if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
                continue
            }
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                dict set all [get_full_name $inst] $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
        set drive_times [lmap name $drive { expr {[dict exists $all $name] ? [dict get $all $name] : [continue]} }]
        set apart 0.0
        set worst ""
        foreach name [lsort -unique $ports] {
            if {[dict exists $all $name] && abs([dict get $all $name] - $mean) > $apart} {
                set apart [expr {abs([dict get $all $name] - $mean)}]
                set worst $name
            }
        }
        lappend lines [format "%s %s clock: mean %.1f ps over %d registers, drive registers %.1f to %.1f ps, port registers within %.1f ps of the mean (%s)" \
            $stage $corner $mean [dict size $all] [tcl::mathfunc::min {*}$drive_times] \
            [tcl::mathfunc::max {*}$drive_times] $apart $worst]
    }
    set file [open $report a]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Slack at the PHY's pins: setup at the slow corner and hold at the fast one, from the output delays that
# place the PHY's window.
proc report_phy_window {stage report} {
    set lines {}
    foreach {corner side word} {slow max setup fast min hold} {
        with_output_to_variable text {
            report_checks -to [get_ports {phy_drv[*] phy_trim[*]}] -path_delay $side -scenes $corner -format end
        }
        set worst [lindex [regexp -inline {\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] 1]
        lappend lines [format "%s %s %s at the PHY pins: worst %s ps" $stage $corner $word $worst]
    }
    set file [open $report a]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Cells by kind, as counted for the run table: spares, decap, fillers and taps apart from the rest, and the
# share of the rows that the cells and taps take without and with the decap.
proc report_cell_count {stage report} {
    set block [ord::get_db_block]
    set cells 0
    set spares 0
    set taps 0
    set decaps 0
    set fillers 0
    set macros 0
    set used_area 0.0
    set decap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
        if {[$master isBlock]} {
            incr macros
        } elseif {[string match DECAP* $name]} {
            incr decaps
            set decap_area [expr {$decap_area + $area}]
        } elseif {[string match FILLER* $name]} {
            incr fillers
        } else {
            if {[string match TAPCELL* $name]} {
                incr taps
            } elseif {[string match spare_* [$inst getName]]} {
                incr spares
            } else {
                incr cells
            }
            set used_area [expr {$used_area + $area}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / 1e6}]
    }
    set line [format "%s cells: %d standard cells and %d spares, %d macros, %d taps, %d decap (%.1f um2), %d fillers;\
        rows %.1f%% used without decap, %.1f%% with" $stage $cells $spares $macros $taps $decaps $decap_area $fillers \
        [expr {100 * $used_area / $row_area}] [expr {100 * ($used_area + $decap_area) / $row_area}]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
}
