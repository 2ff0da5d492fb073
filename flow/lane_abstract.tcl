set results $::env(RESULTS_DIR)

read_db $results/6_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# OBSTRUCTIONS
# The abstract blocks M1 to M5 over the whole lane. Strips 0.25 um deep stay open where the pins lie (M5 on
# the north and south edges, M4 on the west edge), so the top's wires can reach them; the lane's own wires
# in these strips are written as they lie.
set strip [ord::microns_to_dbu 0.25]
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $width $height
}
odb::dbObstruction_create $block [$tech findLayer M4] $strip 0 $width $height
odb::dbObstruction_create $block [$tech findLayer M5] 0 $strip $width [expr {$height - $strip}]

# On M6 only the lane's own tracks are blocked, one band over each pair, so every third track (y = 0.144 +
# 0.192 k) stays open for the top. Bands stop short of the M6 supply straps, which are the lane's pins.
set m6 [$tech findLayer M6]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set spacing 40
for {set free 144} {$free < $height} {incr free 192} {
    set low [expr {$free - 192 + 16 + $spacing}]
    set high [expr {min($free - 16 - $spacing, $height)}]
    if {$low < 0} {
        set low 0
    }
    foreach strap [lsort -unique $straps] {
        lassign $strap strap_low strap_high
        if {$strap_high + $spacing > $low && $strap_low - $spacing < $high} {
            set low $high
            break
        }
    }
    if {$high > $low} {
        odb::dbObstruction_create $block $m6 0 $low $width $high
    }
}

write_abstract_lef -bloat_factor 0 $results/$::env(LANE_CELL).lef
