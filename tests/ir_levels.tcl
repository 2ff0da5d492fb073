# Run by tests/ir_levels.sh in openroad, both rails in one session.
set platform $::env(PLATFORM_DIR)
set inputs_file $::env(IR_INPUTS)
set top_def $::env(TOP_DEF)
set power_table $::env(POWER_TABLE)
set output $::env(IR_OUTPUT)
set supply 0.7
set failed 0

proc verdict {ok text} {
    global failed
    if {!$ok} {
        set failed 1
    }
    puts [format "%s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
}

# INPUTS
foreach file [list $inputs_file $top_def $power_table $platform/setRC.tcl $::env(LANE_LEF)] {
    if {![file readable $file]} {
        verdict 0 "missing input $file"
        exit 1
    }
}
set limits [dict create]
set macro_mw [dict create]
set lane_drop [dict create]
set sources {VDD {} VSS {}}
set file [open $inputs_file]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        limit { dict set limits [lindex $line 1] [lindex $line 2] }
        macro_mw { dict set macro_mw [lindex $line 1] [lindex $line 2] }
        lane_power_mw { set lane_mw [lindex $line 1] }
        lane_drop_pct { dict set lane_drop [lindex $line 1] [lindex $line 2] }
        source { dict lappend sources [lindex $line 1] [lrange $line 2 4] }
    }
}
close $file
foreach key {lane top total} {
    if {![dict exists $limits $key]} {
        verdict 0 "missing input: no $key limit in $inputs_file"
        exit 1
    }
}
if {![info exists lane_mw] || [dict size $lane_drop] != 2 || [dict size $macro_mw] == 0} {
    verdict 0 "missing input: lane power, lane drops or macro powers absent from $inputs_file"
    exit 1
}

# LAYOUT
# The flow's libraries are read without their timing views. Every instance takes its power from the
# tables, and with the views linked the analysis gave drops of nearly the whole supply in the top strip,
# which the same grid without them does not show.
source flow/top_lefs.tcl

# LOAD MODELS
# The analysis gives a macro's power to a single node for each supply pin. The PHY's and the lanes' power
# is drawn instead by small load cells whose only pin lies on the supply shapes: each of the PHY's supply
# pins takes an equal share of its power, spread over equal segments of that pin's M8 pieces, and each lane
# one cell at every V6 via of the top grid on its M6 supply pins, all of one lane sharing its power evenly.
# Masters made in the database alone crashed the analysis, so the cells come from a LEF of their own.
set segments 4
set phy_master [[ord::get_db] findMaster dpd_txphy]
set lane_master [[ord::get_db] findMaster $lane_cell]
set lef [open $output/ir_loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} {
    set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set pieces {}
    foreach mterm [$phy_master getMTerms] {
        if {[$mterm getSigType] eq $use} {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] eq "M8"} {
                        lappend pieces [list [expr {[$shape xMax] - [$shape xMin]}] [expr {[$shape yMax] - [$shape yMin]}]]
                    }
                }
            }
        }
    }
    if {[llength [lsort -unique $pieces]] != 1} {
        verdict 0 "missing input: the PHY's $use pins have M8 pieces of [llength [lsort -unique $pieces]] sizes, not one"
        exit 1
    }
    lassign [lindex $pieces 0] piece_width piece_height
    set segment($net_name) [expr {$piece_width / $segments}]
    set strap_height($net_name) 0
    foreach mpin [[$lane_master findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M6"} {
                set strap_height($net_name) [expr {[$shape yMax] - [$shape yMin]}]
            }
        }
    }
    foreach {name layer width height} [list \
            ir_phy_load_$net_name M8 $segment($net_name) $piece_height \
            ir_lane_load_$net_name M6 $strap_height($net_name) $strap_height($net_name)] {
        set size [format "%.3f BY %.3f" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
        set rect [format "0 0 %.3f %.3f" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
        puts $lef "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
        puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
        puts $lef "        RECT $rect ;\n    END\n  END $net_name\nEND $name"
    }
}
puts $lef "END LIBRARY"
close $lef
read_lef $output/ir_loads.lef
read_def $top_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCES
# The kit's LEF carries no resistance, so sheet resistances are taken from its extraction settings
# (setRC.tcl, kilohms per micron at the layer's minimum width). Those stop at M7 and V8, so M8 and M9
# take M7's sheet resistance and V9 takes V8's.
set file [open $platform/setRC.tcl]
set ohms [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
        set width [expr {double([[$tech findLayer $name] getWidth]) / $dbu}]
        dict set ohms $name [expr {$value * 1000.0 * $width}]
    } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
        dict set ohms $name [expr {$value * 1000.0}]
    }
}
close $file
foreach {name from} {M8 M7 M9 M7 V9 V8} {
    if {![dict exists $ohms $name] && [dict exists $ohms $from]} {
        dict set ohms $name [dict get $ohms $from]
    }
}
foreach name {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {![dict exists $ohms $name]} {
        verdict 0 "missing input: no resistance for $name in $platform/setRC.tcl"
        exit 1
    }
}
dict for {name value} $ohms {
    [$tech findLayer $name] setResistance $value
}
puts "layer ohms $ohms"

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# CELL POWER
# Every instance gets its power here, zero where the table has none. Fill and tap cells draw nothing, so
# only logic cells without a row, and rows with power for no instance, show a stale table. An SRAM takes
# its row, from its Liberty view, plus the macro power of the limits, which is how sign-off loads it.
set file [open $power_table]
gets $file header
set columns [split $header "\t"]
set name_column [lsearch $columns instance]
set power_column [lsearch $columns total_w]
if {$name_column < 0 || $power_column < 0} {
    verdict 0 "missing input: $power_table has no instance and total_w columns"
    exit 1
}
set table [dict create]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set table [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file

set scene [sta::cmd_scene]
set lanes {}
set cell_watts 0.0
set macro_watts 0.0
set sram_liberty_watts 0.0
set matched 0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set watts 0.0
    if {$master eq $lane_cell} {
        lappend lanes $inst
    } elseif {$master eq "dpd_txphy"} {
        set phy $inst
    } elseif {[dict exists $macro_mw $master]} {
        set liberty_watts 0.0
        if {![dict exists $table $name]} {
            lappend missing $name
        } else {
            set liberty_watts [dict get $table $name]
        }
        set sram_liberty_watts [expr {$sram_liberty_watts + $liberty_watts}]
        set watts [expr {[dict get $macro_mw $master] * 1e-3 + $liberty_watts}]
        set macro_watts [expr {$macro_watts + $watts}]
    } elseif {[dict exists $table $name]} {
        set watts [dict get $table $name]
        set cell_watts [expr {$cell_watts + $watts}]
    } elseif {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
        lappend missing $name
    }
    if {[dict exists $table $name]} {
        dict unset table $name
        incr matched
    }
    psm::set_inst_power $inst $scene $watts
}
set stale 0
set stale_watts 0.0
dict for {name watts} $table {
    if {$watts > 0} {
        incr stale
        set stale_watts [expr {$stale_watts + $watts}]
    }
}
verdict [expr {[llength $missing] == 0 && $stale == 0}] [format \
    "power table: %d instances matched, %d logic cells without a row (%s), %d rows with %.3f mW for no instance" \
    $matched [llength $missing] [lrange $missing 0 2] $stale [expr {$stale_watts * 1e3}]]
if {[llength $lanes] != 4 || ![info exists phy]} {
    verdict 0 "found [llength $lanes] $lane_cell instances and [expr {[info exists phy] ? 1 : 0}] PHY instead of 4 and 1"
    exit 1
}
foreach inst [concat $lanes $phy] {
    if {[$inst getOrient] ne "R0"} {
        verdict 0 "[$inst getName] is placed [$inst getOrient], not R0"
        exit 1
    }
}

# LOAD INSTANCES
proc add_load {name master_name net_name x0 y0} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    [$inst findITerm $net_name] connect [$block findNet $net_name]
    return $inst
}

# Die boxes of one supply pin of an instance on one layer. Lanes and the PHY are placed R0.
proc pin_boxes {inst pin_name layer} {
    lassign [$inst getLocation] x y
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq $layer} {
                lappend boxes [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                    [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
            }
        }
    }
    return $boxes
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set phy_mw [dict get $macro_mw dpd_txphy]
set loads [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # PHY pins
    set bar_loads {}
    set phy_pins {}
    foreach iterm [$phy getITerms] {
        if {[$iterm getNet] eq $net} {
            lappend phy_pins [[$iterm getMTerm] getName]
        }
    }
    if {[llength $phy_pins] == 0} {
        verdict 0 "$net_name: no supply pin of the PHY is on the net"
        exit 1
    }
    foreach pin_name $phy_pins {
        set pin_loads {}
        foreach piece [pin_boxes $phy $pin_name M8] {
            lassign $piece x0 y0 x1 y1
            for {set i 0} {$i < $segments} {incr i} {
                lappend pin_loads [add_load ir_phy_${pin_name}_[llength $pin_loads] ir_phy_load_$net_name \
                    $net_name [expr {$x0 + $i * $segment($net_name)}] $y0]
            }
        }
        foreach inst $pin_loads {
            psm::set_inst_power $inst $scene [expr {$phy_mw * 1e-3 / [llength $phy_pins] / [llength $pin_loads]}]
        }
        set bar_loads [concat $bar_loads $pin_loads]
    }
    dict set loads $net_name phy $bar_loads
    puts "$net_name PHY pins [llength $phy_pins], each [format %.4f [expr {$phy_mw / [llength $phy_pins]}]] mW over [expr {[llength $bar_loads] / [llength $phy_pins]}] loads"

    # lane pins
    set vias {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
                continue
            }
            lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach lane $lanes {
        set straps [pin_boxes $lane $net_name M6]
        set lane_loads {}
        foreach via $vias {
            lassign $via x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            foreach strap $straps {
                if {[inside $x $y $strap]} {
                    set name ir_[$lane getName]_${net_name}_[llength $lane_loads]
                    lappend lane_loads [add_load $name ir_lane_load_$net_name $net_name \
                        [expr {$x - $strap_height($net_name) / 2}] [lindex $strap 1]]
                    break
                }
            }
        }
        if {[llength $lane_loads] == 0} {
            verdict 0 "$net_name [$lane getName] has no V6 via of the top grid on its M6 pins"
            exit 1
        }
        foreach inst $lane_loads {
            psm::set_inst_power $inst $scene [expr {$lane_mw * 1e-3 / [llength $lane_loads]}]
        }
        dict set loads $net_name [$lane getName] $lane_loads
        puts "$net_name [$lane getName] loads [llength $lane_loads] of [llength $straps] pin shapes"
    }
}
set total_mw [expr {1e3 * ($cell_watts + $macro_watts) + $phy_mw + 4 * $lane_mw}]
puts [format "power: cells %.3f mW, SRAMs %.3f mW (%.3f mW from their Liberty views), PHY %.3f mW, lanes 4 x %.3f mW, total %.3f mW" \
    [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] [expr {$sram_liberty_watts * 1e3}] $phy_mw $lane_mw $total_mw]

# BUMPS
# Each source point is a square of the M9 strap width on the strap of its own rail. The nets' own pins
# are removed first, since the analysis would take them as sources, and any pin shape that is not
# already strap metal is kept as a wire.
set strap_width [expr {round(1.6 * $dbu)}]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set kept [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set covered 0
                foreach strap $straps {
                    lassign $strap x0 y0 x1 y1
                    if {[$box getTechLayer] eq $m9 && [$box xMin] >= $x0 && [$box xMax] <= $x1 \
                            && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    odb::dbSBox_create $kept [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
                        [$box yMax] STRIPE
                }
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${net_name}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    set off 0
    foreach point [dict get $sources $net_name] {
        lassign $point layer x y
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        set on_strap 0
        foreach strap $straps {
            if {[inside $cx $cy $strap]} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            incr off
        }
        set half [expr {$strap_width / 2}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
    set count [llength [dict get $sources $net_name]]
    verdict [expr {$count > 0 && $off == 0}] "$net_name source points: $count, $off off the M9 straps of the rail"
}

# ANALYSIS
foreach net_name {VDD VSS} {
    set start [clock seconds]
    set voltage_file $output/$net_name.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file
    puts "$net_name analysis took [expr {[clock seconds] - $start}] s"
    if {![file readable $voltage_file]} {
        verdict 0 "$net_name analysis wrote no voltages"
        continue
    }

    # Worst drop over all instance terminals, and over each lane's loads.
    set lane_of [dict create]
    dict for {group members} [dict get $loads $net_name] {
        foreach inst $members {
            dict set lane_of [$inst getName] $group
        }
    }
    set worst -1.0
    set worst_at ""
    set lane_worst [dict create]
    set seen 0
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        if {$terminal ne $net_name} {
            continue
        }
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$name ($x, $y)"
        }
        if {[dict exists $lane_of $name]} {
            incr seen
            set group [dict get $lane_of $name]
            if {![dict exists $lane_worst $group] || $drop > [dict get $lane_worst $group]} {
                dict set lane_worst $group $drop
            }
        }
    }
    close $file
    if {$seen != [dict size $lane_of] || $worst < 0} {
        verdict 0 "$net_name: $seen of [dict size $lane_of] load instances have a voltage"
        continue
    }

    # VERDICTS
    set percent [expr {100.0 / $supply}]
    set top_pct [expr {$worst * $percent}]
    set pins_pct 0.0
    set pins_at ""
    dict for {group drop} $lane_worst {
        if {$group eq "phy"} {
            puts [format "%s PHY pins %.3f %%" $net_name [expr {$drop * $percent}]]
            continue
        }
        puts [format "%s %s pins %.3f %%" $net_name $group [expr {$drop * $percent}]]
        if {$drop * $percent > $pins_pct} {
            set pins_pct [expr {$drop * $percent}]
            set pins_at $group
        }
    }
    set own_pct [dict get $lane_drop $net_name]
    set sum_pct [expr {$pins_pct + $own_pct}]
    set top_limit [dict get $limits top]
    set lane_limit [dict get $limits lane]
    set total_limit [dict get $limits total]
    verdict [expr {$top_pct <= $top_limit}] [format "%s top worst %.3f %% (at most %s), %.2f mV at %s" \
        $net_name $top_pct $top_limit [expr {$worst * 1e3}] $worst_at]
    verdict [expr {$pins_pct <= $top_limit}] [format "%s top at lane pins %.3f %% (at most %s) at %s" \
        $net_name $pins_pct $top_limit $pins_at]
    verdict [expr {$own_pct <= $lane_limit}] [format "%s lane own %.3f %% (at most %s)" \
        $net_name $own_pct $lane_limit]
    verdict [expr {$sum_pct <= $total_limit && $top_pct <= $total_limit}] \
        [format "%s summed %.3f %% (at most %s): %.3f at the lane pins and %.3f in the lane" \
        $net_name $sum_pct $total_limit $pins_pct $own_pct]
}
exit $failed
