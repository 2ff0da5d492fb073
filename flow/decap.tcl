# Decoupling cells in the free sites of the rows, before detailed routing. The stage sets decap_target_pf,
# decap_bin_um and decap_spare_halo_um. Free spans are filled in order of the power density of their bins
# until the target is placed, so that the capacitance stands where the switching is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# flow/decap_cells.csv gives each kit decap cell's capacitance, taken from the kit's netlists and models,
# since its Liberty has none. DECAPx2b, a variant of DECAPx2, is left out.
set decap_names {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
source flow/decap_cells.tcl
set figures [read_decap_cells cap_ff_1107mhz]
set decap_cells {}
foreach name $decap_names {
    if {![dict exists $figures $name]} {
        error "decap: flow/decap_cells.csv lacks $name"
    }
    lappend decap_cells [list [[ord::get_db] findMaster $name] [lindex [dict get $figures $name] 0]]
}
set decap_cells [lsort -decreasing -command {apply {{a b} {expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $decap_cells]
set narrowest [[lindex $decap_cells end 0] getWidth]

# POWER BY BIN
set bin [expr {int($decap_bin_um * $dbu)}]
set_power_activity -input -activity 0.5
set bin_power [dict create]
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
        continue
    }
    set box [$db_inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[dict exists $bin_power $key]} {
        set power [expr {$power + [dict get $bin_power $key]}]
    }
    dict set bin_power $key $power
}

# FREE SITES
# Each row's taken spans, with every spare grown by the halo on its own row and the rows above and below,
# so that the spares keep free sites around them.
set rows [$block getRows]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set origin [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
    set origin [expr {min($origin, [[$row getBBox] yMin])}]
}
set halo [expr {int($decap_spare_halo_um * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[string match spare_* [$inst getName]]} {
        set x0 [expr {$x0 - $halo}]
        set x1 [expr {$x1 + $halo}]
        set y0 [expr {$y0 - $row_height}]
        set y1 [expr {$y1 + $row_height}]
    }
    for {set y [expr {$origin + ($y0 - $origin) / $row_height * $row_height}]} {$y < $y1} {incr y $row_height} {
        dict lappend taken $y [list $x0 $x1]
    }
}
set gaps {}
foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [$box xMin]
    set spans [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
    lappend spans [list [$box xMax] [$box xMax]]
    foreach span $spans {
        lassign $span start end
        set start [expr {max([$box xMin], min($start, [$box xMax]))}]
        set left [expr {[$box xMin] + ($x - [$box xMin] + $site - 1) / $site * $site}]
        if {$start - $left >= $narrowest} {
            set key [list [expr {($left + $start) / 2 / $bin}] [expr {[$box yMin] / $bin}]]
            set power [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] : 0.0}]
            lappend gaps [list $power $row $left $start]
        }
        set x [expr {max($x, $end)}]
    }
}

# PLACEMENT
set placed_ff 0.0
set count 0
set target_ff [expr {$decap_target_pf * 1000.0}]
foreach gap [lsort -real -decreasing -index 0 $gaps] {
    if {$placed_ff >= $target_ff} {
        break
    }
    lassign $gap power row x end
    foreach cell $decap_cells {
        lassign $cell master cap
        while {$x + [$master getWidth] <= $end && $placed_ff < $target_ff} {
            set inst [odb::dbInst_create $block $master decap_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            set placed_ff [expr {$placed_ff + $cap}]
            incr count
        }
    }
}
global_connect
puts [format "decap: %d cells, %.1f pF of %.1f pF asked, in %d free spans" $count [expr {$placed_ff / 1000}] \
    $decap_target_pf [llength $gaps]]
