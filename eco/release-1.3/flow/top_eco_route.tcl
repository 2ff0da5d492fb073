source flow/top_lefs.tcl

set output $::env(ECO_OUT)
file mkdir $output
set report $output/route.rpt
file delete $report

# The DEF, not the database, is read: making nets special in a session opened from the database crashes.
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# The via of a wire shape, a technology via or one of the DEF's own.
proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

# Pins of a net that its wiring does not reach by metal: wire segments, vias and pins are joined where
# their shapes on one layer touch.
proc open_pins {net} {
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set parts {}
    odb::dbWireShapeItr_begin $shapes [$net getWire]
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[$shape isVia]} {
            set via [shape_via $shape]
            lassign [$shape getViaXY] x y
            set rects {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
            lappend parts [list "via [$via getName] at ($x, $y)" $rects]
        } else {
            set layer [[$shape getTechLayer] getName]
            lappend parts [list "wire on $layer at ([$shape xMin], [$shape yMin])" \
                [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        }
    }
    foreach iterm [$net getITerms] {
        set rects {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend parts [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $rects]
    }
    foreach bterm [$net getBTerms] {
        set rects {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend parts [list "PIN [$bterm getName]" $rects]
    }

    # joined parts, found from the first wire shape outwards
    set count [llength $parts]
    set reached [lreplace [lrepeat $count 0] 0 0 1]
    set queue {0}
    while {[llength $queue] > 0} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach rect [lindex $parts $i 1] {
            lassign $rect layer x1 y1 x2 y2
            for {set j 0} {$j < $count} {incr j} {
                if {[lindex $reached $j]} {
                    continue
                }
                foreach other [lindex $parts $j 1] {
                    lassign $other other_layer u1 v1 u2 v2
                    if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                        lset reached $j 1
                        lappend queue $j
                        break
                    }
                }
            }
        }
    }
    set open {}
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $reached $i]} {
            lappend open [lindex $parts $i 0]
        }
    }
    return $open
}

# NETS TO ROUTE
set file [open $::env(ECO_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $file]]]
close $file
if {[llength $names] == 0} {
    error "$::env(ECO_NETS) names no net"
}
set eco_nets [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in $::env(ECO_DEF)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "net $name is a special or supply net"
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
        error "net $name still has wiring in $::env(ECO_DEF)"
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        error "net $name has fewer than two pins"
    }
    dict set eco_nets $name $net
}

# HELD NETS
# Every other wired net becomes special, with its segments, patches and vias copied one for one into a
# special wire, because the router moves ordinary wires to make way but takes special wiring as fixed. An
# unlisted net of two or more pins without wiring stops the stage, since it would be routed too. So does an
# unlisted net whose wiring leaves a pin apart, since its pins have changed.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
    if {[dict exists $eco_nets [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            error "net [$net getName] has no wiring and is not listed"
        }
        continue
    }
    set open [open_pins $net]
    if {[llength $open] > 0} {
        error "net [$net getName] is not listed, and its wiring leaves [llength $open] parts apart: [lrange $open 0 4]"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[$shape isVia]} {
            set via [shape_via $shape]
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held, nets to route: [dict size $eco_nets]"

# GLOBAL ROUTE
# M2 to M5 only, so that the patch leaves V5 and every layer above it as they were. No library or
# constraint is read, so both routers work without timing.
set_thread_count 4
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -congestion_report_file $output/route_congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $output/route_drc.rpt -droute_time_limit 2400 -verbose 1

# MARKERS
# Markers that name held nets alone lie between fixed shapes, which the router leaves as they are.
set file [open $output/route_drc.rpt]
set drc [read $file]
close $file
set markers 0
set eco_markers 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc] {
    incr markers
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source] && [dict exists $eco_nets [string range $source 4 end]]} {
            incr eco_markers
            break
        }
    }
}
if {$markers != [regexp -all -line {^violation type} $drc]} {
    error "markers in $output/route_drc.rpt without their sources"
}

# ROUTED NETS
# Layers touched count the metal and cut shapes of vias too, since each of them changes a mask.
set lengths [dict create]
set wire_layers {}
set layers_touched {}
set via_counts [dict create]
set faults {}
dict for {name net} $eco_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend faults "net $name is not routed"
        continue
    }
    set open [open_pins $net]
    if {[llength $open] > 0} {
        lappend faults "net $name leaves [llength $open] parts open: [lrange $open 0 9]"
    }
    set net_lengths [dict create]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[$shape isVia]} {
            set via [shape_via $shape]
            dict incr via_counts [$via getName]
            foreach box [$via getBoxes] {
                lappend layers_touched [[$box getTechLayer] getName]
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        lappend layers_touched $layer
        if {![odb::dbWireShapeItr_isPatch $shapes]} {
            set width [expr {min([$shape getDX], [$shape getDY])}]
            dict incr net_lengths $layer [expr {max([$shape getDX], [$shape getDY]) - $width}]
            lappend wire_layers $layer
        }
    }
    dict set lengths $name $net_lengths
}
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
    lappend layer_order [$layer getName]
}
set wire_layers [lmap layer $layer_order {if {$layer ni $wire_layers} continue; set layer}]
set layers_touched [lmap layer $layer_order {if {$layer ni $layers_touched} continue; set layer}]
set antennas 0
dict for {name net} $eco_nets {
    incr antennas [check_antennas -net $name]
}

# REPORT
set units [$block getDefUnits]
set file [open $report w]
puts $file "eco route: [dict size $eco_nets] nets routed, $held nets held"
puts $file "eco route wire layers: $wire_layers"
puts $file "eco route layers touched: $layers_touched"
puts $file "eco route vias: $via_counts"
puts $file "eco route markers: $markers, on routed nets $eco_markers"
puts $file "eco route antenna violations: $antennas"
dict for {name net_lengths} $lengths {
    set line "eco route net $name:"
    foreach layer [lsort [dict keys $net_lengths]] {
        append line [format " %s %.3f" $layer [expr {double([dict get $net_lengths $layer]) / $units}]]
    }
    puts $file "$line um"
}
foreach fault $faults {
    puts $file "eco route fault: $fault"
}
close $file

# OUTPUTS
# Only the listed nets are taken from this DEF.
write_def $output/routed.def
if {[llength $faults] > 0} {
    error "[llength $faults] routed nets are faulty: [lindex $faults 0]"
}
if {$eco_markers > 0} {
    error "$eco_markers markers of the router lie on routed nets"
}
if {$antennas > 0} {
    error "$antennas antenna violations on routed nets"
}
