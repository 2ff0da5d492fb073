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

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
if {[llength $dsp_flops] + [llength $bus_flops] != $flop_count} {
    error "scan stitch: [llength $dsp_flops] + [llength $bus_flops] flops on the trees, $flop_count scan flops"
}

# CHAINS
# A tree's flops are cut into chains of equal count from west to east, and inside a chain the order runs in
# a serpentine over columns 10 um wide, counted from the die's west edge.
set scan_axis x
set scan_strip [ord::microns_to_dbu 10]
set scan_strips_from die

set scan_flops $dsp_flops
set scan_first_chain 16
set scan_chain_count 3
source flow/scan_stitch.tcl

set scan_flops $bus_flops
set scan_first_chain 19
set scan_chain_count 1
source flow/scan_stitch.tcl
