set block [ord::get_db_block]

# CLOCK TREES
# Each scan flop belongs to the tree of the clock mux that reaches its clock pin, through clock gates and
# buffers. Chains 16 to 18 take the dsp_clk tree and chain 19 the hclk tree, so no chain mixes the two.
proc flops_below {net} {
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock]} {
                continue
            } elseif {[string match SDFH* $name]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            } elseif {[string match ICG* $name] || [regexp {^(BUF|INV|CKINV|HB)} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# The mux's clk_in pin carries the functional clock: the PHY's dsp_clk, or hclk.
set phy_clock_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_txphy"} {
        set phy_clock_net [[$inst findITerm dsp_clk] getNet]
    }
}
set dsp_tree ""
set bus_tree ""
foreach iterm [$phy_clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "AO22x2_ASAP7_75t_R"} {
        set dsp_tree [[[$iterm getInst] findITerm Y] getNet]
    }
}
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "AO22x2_ASAP7_75t_R"} {
        set bus_tree [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$dsp_tree eq "" || $bus_tree eq ""} {
    error "scan stitch: clock muxes not found"
}
set dsp_flops [flops_below $dsp_tree]
set bus_flops [flops_below $bus_tree]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $dsp_flops] + [llength $bus_flops] != $scan_flops} {
    error "scan stitch: [llength $dsp_flops] + [llength $bus_flops] flops on the trees, $scan_flops scan flops"
}

# HELPERS
# The net on a pin or port, made if there is none.
proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the cells that only drive it, and so on backwards (the tie cells
# that held scan_out low).
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return
        }
        set driver [$iterm getInst]
        foreach other [$driver getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                return
            }
        }
        lappend drivers $driver
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

# A flop whose output reaches a synchronizer (a flop with an asynchronous set or clear) is kept off the
# end of a chain, so that scan_out never taps a crossing.
proc feeds_synchronizer {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[string match DFFASR* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# CHAINS
# A tree's flops are cut into chains of equal count from west to east. Inside a chain the order runs in a
# serpentine over columns 10 um wide, north-bound and south-bound in turn. SDFH has QN only, so every stage
# of a chain inverts.
proc stitch {flops first_chain chain_count} {
    set block [ord::get_db_block]
    set column [ord::microns_to_dbu 10]
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [expr {$first_chain + $index}]
        set group [lrange $located [expr {$index * $total / $chain_count}] \
            [expr {($index + 1) * $total / $chain_count - 1}]]
        set keyed {}
        foreach flop $group {
            lassign $flop inst x y
            set strip [expr {$x / $column}]
            lappend keyed [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
        }
        set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

        set last [expr {[llength $ordered] - 1}]
        for {set swap $last} {$swap >= 0 && [feeds_synchronizer [lindex $ordered $swap]]} {incr swap -1} {}
        if {$swap < 0} {
            error "scan stitch: every flop of chain $chain feeds a synchronizer"
        }
        set ordered [lreplace [linsert $ordered end [lindex $ordered $swap]] $swap $swap]

        set scan_input_port "scan_in\[$chain\]"
        set previous [net_of [$block findBTerm $scan_input_port] $scan_input_port]
        foreach inst $ordered {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [net_of [$inst findITerm QN] "scan_chain${chain}_[$inst getId]"]
        }

        # The RTL ties scan_out low; the port now leaves the last flop of its chain.
        set scan_output [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_output getNet]
        $scan_output disconnect
        $scan_output connect $previous
        remove_unread $tie_net
        puts "scan chain $chain: [llength $ordered] flops, ends on [[lindex $ordered end] getName]"
    }
}

stitch $dsp_flops 16 3
stitch $bus_flops 19 1
