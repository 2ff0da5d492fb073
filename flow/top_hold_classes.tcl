set top_corners {fast}
source flow/top_libraries.tcl

# INPUTS
# HOLD_DB is a top database with its clock tree, HOLD_MODE names func, shift or flow (both at once, as
# the layout stages time them) and HOLD_OUT the table to write. HOLD_SDC may name other constraints.
set database $::env(HOLD_DB)
set mode $::env(HOLD_MODE)
set out $::env(HOLD_OUT)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $::env(TOP_SDC)}]
set margin 10.0

read_db $database
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# CLOCK TREES
# Every register and lane pin is given the tree that clocks it: the one below the hclk mux or the one
# below the mux at the PHY's dsp_clk pin. The trees are walked through buffers, inverters and gates.
proc mux_output {port_name} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
        if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "no clock mux on $port_name"
}

set tree [dict create]
proc walk_tree {net name} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                dict set ::tree [string map {\\ {}} [$inst getName]] $name
            }
        }
    }
}
walk_tree [mux_output hclk] hclk_tree
foreach iterm [[[[$block findInst u_phy] findITerm dsp_clk] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        walk_tree [[[$iterm getInst] findITerm Y] getNet] dsp_tree
    }
}
puts "trees: [llength [lsearch -all [dict values $tree] hclk_tree]] hclk sinks,\
    [llength [lsearch -all [dict values $tree] dsp_tree]] dsp_clk sinks"

proc tree_of {pin_name} {
    set inst [string map {\\ {}} [lindex [split $pin_name /] 0]]
    if {[dict exists $::tree $inst]} {
        return [dict get $::tree $inst]
    }
    return none
}

# CLASSES
proc is_lane {pin_name} {
    set inst [[ord::get_db_block] findInst [lindex [split $pin_name /] 0]]
    expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "dpd_lane"}
}

proc path_class {start end start_clock end_clock} {
    if {[string match */SI $end]} {
        return "scan chain"
    }
    if {[is_lane $end]} {
        return "top to lane"
    }
    if {[is_lane $start]} {
        return "lane to top"
    }
    if {![string match */* $start] || ![string match */* $end]} {
        return "port"
    }
    set start_tree [tree_of $start]
    set end_tree [tree_of $end]
    if {$start_clock eq "scan_clk" && $start_tree ne $end_tree} {
        return "across trees on scan_clk"
    }
    if {$start_clock eq "scan_clk"} {
        return "inside the top, $end_tree on scan_clk"
    }
    return "inside the top, $end_clock"
}

# HOLD ENDS
# Each end under the margin is listed twice: as the layout stages time it, without removing pessimism
# of the tree that launch and capture share, and with that removed as sign-off does.
proc hold_ends {} {
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $::margin] {
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        set start_clock [get_name [get_property $path_end startpoint_clock]]
        set end_clock [get_name [get_property $path_end endpoint_clock]]
        dict set ends $end [list $start $start_clock $end_clock [get_property $path_end slack]]
    }
    return $ends
}

sta::set_crpr_enabled 0
set without [hold_ends]
sta::set_crpr_enabled 1
set with [hold_ends]

set file [open $out w]
puts $file "end\tstart\tstart_clock\tend_clock\tclass\tslack_flow\tslack_crpr"
dict for {end record} $without {
    lassign $record start start_clock end_clock slack
    set crpr_slack [expr {[dict exists $with $end] ? [lindex [dict get $with $end] 3] : "above"}]
    set class [path_class $start $end $start_clock $end_clock]
    puts $file [join [list $end $start $start_clock $end_clock $class $slack $crpr_slack] \t]
}
close $file
puts "hold ends under $margin ps: [dict size $without] without removing pessimism, [dict size $with] with"
