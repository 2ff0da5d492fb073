# Spare cells of a level, placed in free sites once the logic is legalized, so that no cell of the logic
# moves. The level sets spare_level to dpd_lane or dpd_top, and flow/spares.txt gives the kinds, the group
# and the spacing.
set spare_prefix spare_
set spare_kinds {}
set spare_file [open flow/spares.txt]
foreach line [split [read $spare_file] \n] {
    if {[string match #* $line] || [llength $line] == 0 || [lindex $line 1] ne $spare_level} {
        continue
    }
    switch [lindex $line 0] {
        kind {
            lassign $line - - kind master count clock modules
            dict set spare_kinds $kind [dict create master $master count $count clock $clock \
                modules [expr {$modules eq "-" ? {} : [split $modules ,]}]]
        }
        spread {
            lassign $line - - spread_pitch
        }
        dense {
            set dense_pitch [lindex $line 2]
            set dense_modules [lrange $line 4 end]
        }
    }
}
close $spare_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SAMPLE POINTS
# Every eighth row height is sampled every 2 um, over each row there (a row stops at a macro). The rows
# leave out the macros and their halos, so the points are the places where a cell can stand.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set step [expr {2 * $dbu}]
set points {}
foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] / $row_height % 8 == 4} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            lappend points [list $x $y]
        }
    }
}
puts "spares: [llength $points] sample points over [llength $rows] rows"

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Sample point inside a box for a group near a place: the one whose bin holds the least cell area among
# those within a quarter pitch, or else the nearest within the limit; empty if none.
proc group_point {place pitch limit box} {
    lassign $box x0 y0 x1 y1
    set best {}
    set best_key {}
    foreach point $::points {
        lassign $point x y
        set distance [manhattan $point $place]
        if {$distance > $limit || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set key [list [expr {$distance <= $pitch / 4 ? 0 : 1}] [crowding $point] $distance]
        if {$best eq "" || [key_less $key $best_key]} {
            set best $point
            set best_key $key
        }
    }
    return $best
}

proc key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        } elseif {$x > $y} {
            return 0
        }
    }
    return 0
}

proc crowding {point} {
    set key [list [expr {[lindex $point 0] / $::crowding_bin}] [expr {[lindex $point 1] / $::crowding_bin}]]
    expr {[dict exists $::crowding $key] ? [dict get $::crowding $key] : 0}
}

# Adds group centres on a grid of the pitch over a box, then at the farthest sample point inside the box
# until every point there lies within the pitch of a centre.
proc cover_box {box pitch} {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1 + $pitch / 2} {incr y $pitch} {
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1 + $pitch / 2} {incr x $pitch} {
            set point [group_point [list [expr {min($x, $x1)}] [expr {min($y, $y1)}]] $pitch [expr {$pitch / 2}] $box]
            if {$point ne "" && [nearest_centre $point $box] > $pitch / 2} {
                lappend ::centres $point
            }
        }
    }
    while 1 {
        set farthest {}
        set farthest_distance 0
        foreach point $::points {
            lassign $point x y
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                continue
            }
            set distance [nearest_centre $point $box]
            if {$distance > $farthest_distance} {
                set farthest $point
                set farthest_distance $distance
            }
        }
        if {$farthest_distance <= $pitch} {
            break
        }
        lappend ::centres [group_point $farthest $pitch [expr {$pitch / 4}] $box]
    }
}

# Distance to the nearest group centre inside a box. A group whose centre lies outside a module's box
# holds none of the kinds kept to that module, so it does not count there.
proc nearest_centre {point box} {
    lassign $box x0 y0 x1 y1
    set best 1e12
    foreach centre $::centres {
        lassign $centre x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set best [expr {min($best, [manhattan $point $centre])}]
        }
    }
    return $best
}

# Box of a module's cells, from the 5th to the 95th percentile of their places on each axis.
proc module_box {prefix} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 20} {
        error "spares: only [llength $xs] cells match $prefix"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] * 5 / 100}]
    set high [expr {[llength $xs] * 95 / 100}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# CROWDING
# Cell area of the first placement in 4 um bins. A group goes where it displaces the least logic.
set crowding_bin [expr {4 * $dbu}]
set crowding [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $crowding_bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $crowding_bin}]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    dict set crowding $key [expr {[dict exists $crowding $key] ? [dict get $crowding $key] + $area : $area}]
}

# GROUP CENTRES
# The regular spread over the whole core first, then the denser one over each module where a change
# is likeliest.
set core [$block getCoreArea]
set centres {}
cover_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [expr {int($spread_pitch * $dbu)}]
set regular [llength $centres]
set dense_pitch [expr {int($dense_pitch * $dbu)}]
foreach prefix $dense_modules {
    set box [module_box $prefix]
    dict set module_boxes $prefix $box
    cover_box $box $dense_pitch
}
puts "spares: $regular groups in the regular spread, [expr {[llength $centres] - $regular}] more in the modules"

# CLOCKS
# A spare flop is a sink of the tree that clocks the level's own flops. From the named root (a port or a
# macro pin) the net is followed through clock muxes to the first net that clocks a flop or a clock gate.
proc clock_net {root} {
    if {[string match */* $root]} {
        lassign [split $root /] inst_name pin_name
        set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
        set net [[$::block findBTerm $root] getNet]
    }
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
                return $net
            }
            if {[$iterm isInputSignal] && ![$master isBlock]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set next [$output getNet]
                    }
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "spares: no clock net behind $root"
}

# FREE SPANS
# The free stretches of every row between placed cells, on the row's sites.
set spans {}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [$box xMin]
    set occupied [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    foreach span [concat [lsort -integer -index 0 $occupied] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span start end
        if {$start > $x} {
            lappend spans [list $row $x [expr {min($start, [$box xMax])}]]
        }
        set x [expr {max($x, $end)}]
    }
}

# GROUPS
# Each cell of a group takes the free sites nearest to the group's centre. A tie-low cell drives every
# data input, a tie-high cell every active-low set and reset, and the outputs stay open.
proc place_in_span {inst cx cy} {
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_distance 1e18
    set index 0
    foreach span $::spans {
        lassign $span row start end
        if {$end - $start >= $width} {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {min(max($cx - $width / 2, $start), $end - $width)}]
            set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
            if {$x < $start} {
                incr x $site
            }
            if {$x + $width <= $end} {
                set distance [expr {abs($x + $width / 2 - $cx) + abs([$box yMin] + [$box dy] / 2 - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                    set best_x $x
                }
            }
        }
        incr index
    }
    if {$best < 0} {
        error "spares: no free sites for [$inst getName]"
    }
    lassign [lindex $::spans $best] row start end
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set pieces {}
    if {$best_x > $start} {
        lappend pieces [list $row $start $best_x]
    }
    if {$best_x + $width < $end} {
        lappend pieces [list $row [expr {$best_x + $width}] $end]
    }
    set ::spans [lreplace $::spans $best $best {*}$pieces]
}

set count 0
set group 0
foreach centre $centres {
    set name [format "%s%03d" $spare_prefix $group]
    lassign $centre cx cy
    set cells {}
    set untouched {}
    dict for {kind entry} $spare_kinds {
        if {[llength [dict get $entry modules]]} {
            set inside 0
            foreach prefix [dict get $entry modules] {
                lassign [dict get $module_boxes $prefix] x0 y0 x1 y1
                if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
                    set inside 1
                }
            }
            if {!$inside} {
                continue
            }
        }
        for {set i 0} {$i < [dict get $entry count]} {incr i} {
            lappend cells [list ${name}_${kind}_$i $kind [dict get $entry master] [dict get $entry clock]]
        }
    }
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    foreach cell $cells {
        lassign $cell inst_name kind master_name clock
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $inst_name]
        place_in_span $inst $cx $cy
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "tielo"} {
                    $iterm connect $low
                } elseif {$kind eq "tiehi"} {
                    $iterm connect $high
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect [clock_net $clock]
            } elseif {[$iterm isInputSignal]} {
                if {$pin in {SETN RESETN}} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
        }
        if {![string match flop* $kind]} {
            lappend untouched $inst
        }
        incr count
    }
    foreach net [list $low $high] {
        if {[llength [$net getITerms]] < 2} {
            odb::dbNet_destroy $net
        } else {
            $net setDoNotTouch 1
        }
    }
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
    incr group
}
global_connect
puts "spares: $count cells in $group groups"
