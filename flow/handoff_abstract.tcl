read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# PIN STRIPS
# Each edge keeps a strip 0.25 um deep open on every layer that has signal pins there, so that the wires
# of the chip can reach them. The rest of M1 to M8 is blocked over the whole die, because the top routes
# to M7 and its supply straps take M8. M9 carries only the supply pins.
set strip [ord::microns_to_dbu 0.25]
set open_edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == $height} {
                dict set open_edges $layer north 1
            } elseif {[$box yMin] == 0} {
                dict set open_edges $layer south 1
            } elseif {[$box xMin] == 0} {
                dict set open_edges $layer west 1
            } elseif {[$box xMax] == $width} {
                dict set open_edges $layer east 1
            } else {
                error "pin [$bterm getName] does not reach the die's edge"
            }
        }
    }
}

# OBSTRUCTIONS
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set left 0
    set bottom 0
    set right $width
    set top $height
    if {[dict exists $open_edges $layer]} {
        set edges [dict get $open_edges $layer]
        if {[dict exists $edges west]} {
            set left $strip
        }
        if {[dict exists $edges east]} {
            set right [expr {$width - $strip}]
        }
        if {[dict exists $edges south]} {
            set bottom $strip
        }
        if {[dict exists $edges north]} {
            set top [expr {$height - $strip}]
        }
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
    puts "$layer blocked from ($left $bottom) to ($right $top)"
}

# No wire of the chip may cross the PHY, so M9 is blocked over it too. Its analog bars and the supply
# straps there stay pins.
set phy_box [[$block findInst u_phy] getBBox]
odb::dbObstruction_create $block [$tech findLayer M9] [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] \
    [$phy_box yMax]
puts "M9 blocked over the PHY"

set abstract $::env(HANDOFF_OUT)
write_abstract_lef -bloat_factor 0 $abstract

# PIN SHAPES
# The abstract writes the M9 supply straps, which are the top's supply pins, once more as obstructions.
# An obstruction that repeats a pin shape on its layer is dropped, so that nothing blocks the pin, and so
# is a layer left with no shape.
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set pin_shapes {}
set section ""
foreach line $lines {
    set words [string map {";" ""} $line]
    switch -- [lindex $words 0] {
        PIN { set section pin }
        OBS { set section obs }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$section eq "pin"} {
                dict set pin_shapes [list $layer {*}[lrange $words 1 4]] 1
            }
        }
    }
}
set kept {}
set dropped 0
set section ""
set layer_line ""
foreach line $lines {
    set words [string map {";" ""} $line]
    switch -- [lindex $words 0] {
        PIN { set section pin }
        OBS { set section obs }
        LAYER { set layer [lindex $words 1] }
    }
    if {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
        set layer_line $line
        continue
    }
    if {$section eq "obs" && [lindex $words 0] eq "RECT"} {
        if {[dict exists $pin_shapes [list $layer {*}[lrange $words 1 4]]]} {
            incr dropped
            continue
        }
        if {$layer_line ne ""} {
            lappend kept $layer_line
            set layer_line ""
        }
    }
    lappend kept $line
}
set file [open $abstract w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "$dropped obstructions that repeat a pin shape dropped"
