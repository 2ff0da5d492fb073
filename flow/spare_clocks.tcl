# Spare flops and the clock tree. The flops come off their clock net before the tree is built, so that the
# builder does not spend buffers on groups far from any register, and each is then joined to the nearest
# leaf net of its own clock that no clock gate drives. They are sinks of the balanced tree without
# buffers of their own.

proc spare_flops_detach {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop* [$inst getName]]} {
            set clock_pin [$inst findITerm CLK]
            lappend detached [list $inst [$clock_pin getNet]]
            $clock_pin disconnect
        }
    }
    return $detached
}

# Net at the head of a run of clock buffers above a net, and whether a clock gate stands in the run.
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [$driver findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set input [$driver findITerm A]
        } else {
            break
        }
        set net [$input getNet]
    }
    return [list $net $gated]
}

proc spare_flops_attach {detached} {
    set block [ord::get_db_block]

    # LEAF NETS
    # A leaf net drives the clock pin of a register that is not a spare, from a buffer.
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]] \
                && ![string match ICG* [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [clock_source $net] source gated
        if {!$gated} {
            lassign [$driver getLocation] x y
            lappend leaves [list $net $source $x $y]
        }
    }

    # NEAREST LEAF
    foreach entry $detached {
        lassign $entry inst source
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e18
        foreach leaf $leaves {
            lassign $leaf net leaf_source leaf_x leaf_y
            if {$leaf_source ne $source} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no ungated leaf of [$source getName] for [$inst getName]"
        }
        [$inst findITerm CLK] connect $best
        puts [format "spare clock: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] \
            [ord::dbu_to_microns $best_distance]]
    }
}
