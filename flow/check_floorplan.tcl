# SETTINGS
# Each outline was set at RTL freeze from 52% utilization (cells, taps and macros over the core).
# dpd_lane: release 1.4's narrower pipeline fills 50.4% of the same core when routed, and the routed lane
# must hold that within half a point.
# dpd_lane_m256: its height comes from release 1.5's cells and taps with the derivative's SRAMs, so the
# routed lane must come to 52% within 0.8 of a point, which the wider set numbers and address decode of the
# derivative may take.
# Placement ends with 1.4 to 2.0% less cell area than routing, so the placed lane's band is the routed one
# less that growth (plan, Sizes and origins).
set bands {
    dpd_lane      {routed {0.499 0.509} placed {0.489 0.502}}
    dpd_lane_m256 {routed {0.512 0.528} placed {0.502 0.521}}
}

# Standard cells keep 2 um from the SRAMs, where the power grid stage cuts the rows.
set sram_halo 2.0

# The stitch cuts the scan flops into bands of equal count, so the chains differ by one flop at most. One
# more is allowed for a flop that an ECO adds.
set chain_count 4
set chain_spread 2

set max_routing_layer M6

# Scan pins stand on the west edge from 10 um up to 2 um below the map SRAM, on the rows that the
# floorplan derives from the SRAM's place.
set west_pin_floor 10.0
set west_pin_clearance 2.0
source flow/lane_scan_pins.tcl

# Lane and PHY origins in the die, as the top's floorplan snaps them to 0.432 um.
set grid_x 0.432
set grid_y 8.64
set phy_origin 9.936
set lane_origins {13.392 118.368 223.344 328.320}

# The free M6 tracks lie at y = 0.144 + 0.192 k in the lane and in the die alike.
set free_track_offset 0.144
set free_track_pitch 0.192

# INPUTS
set platform $::env(PLATFORM_DIR)
set lane_def $::env(LANE_DEF)
set lane_abstract $::env(LANE_ABSTRACT)
set phy_lef $::env(PHY_LEF)
set flow_scripts $::env(LANE_FLOW_SCRIPTS)

# The lane's SRAMs, map then capture; the base lane's unless LANE_SRAMS names others.
set lane_srams {fakeram7_64x256 fakeram_256x128}
if {[info exists ::env(LANE_SRAMS)]} {
    set lane_srams [split $::env(LANE_SRAMS) ,]
}
lassign $lane_srams map_sram capture_sram

set failures 0

proc report_line {result name figure} {
    puts "$result $name: $figure"
    if {$result ne "PASS"} {
        incr ::failures
    }
}

# A check returns its figure and whether it passed. One that stops on an error fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} outcome]} {
        report_line FAIL $name "could not run: [lindex [split $outcome \n] 0]"
        return
    }
    lassign $outcome passed figure
    report_line [expr {$passed ? "PASS" : "FAIL"}] $name $figure
}

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/$map_sram.lef
    read_lef $platform/lef/$capture_sram.lef
    read_lef $phy_lef
    read_lef $lane_abstract
    read_def $lane_def
} message]} {
    report_line FAIL inputs "could not read: [lindex [split $message \n] 0]"
    exit 1
}

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc dbu {microns} {
    expr {round($microns * $::units)}
}

proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set map_rams [macros_of $map_sram]
set capture_rams [macros_of $capture_sram]

# The design is the DEF's: its cell name picks the utilization bands and the abstract.
set cell [$block getName]

# UTILIZATION
# Fill and decap cells, which the kit makes spacers, are left out, and so are the spare cells, which
# were added after RTL freeze into free sites.
check utilization {
    set area 0
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match spare_* [$inst getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr counted
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {$area / $core_area}]
    # A lane with any routed signal net is judged as routed.
    set stage placed
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set stage routed
            break
        }
    }
    if {![dict exists $bands $cell]} {
        error "no utilization band for $cell"
    }
    lassign [dict get $bands $cell $stage] low high
    list [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% (%d instances, %.0f um2 over a core of %.0f um2), %s band %.1f to %.1f%%" \
            [expr {100 * $utilization}] $counted [expr {$area / $units / $units}] \
            [expr {$core_area / $units / $units}] $stage [expr {100 * $low}] [expr {100 * $high}]]
}

# KEEP-OUTS
check keep-outs {
    set halo [dbu $sram_halo]
    set keep_outs {}
    foreach ram [concat $map_rams $capture_rams] {
        set box [$ram getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set core [$block getCoreArea]
    set in_halo {}
    set outside {}
    set unplaced {}
    set cells 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                lappend outside [$inst getName]
            }
            continue
        }
        incr cells
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
        foreach zone $keep_outs {
            if {[overlaps $box {*}$zone]} {
                lappend in_halo [$inst getName]
                break
            }
        }
    }
    set figure [format "%d cells, %d in the %.1f um SRAM halos, %d outside the core, %d unplaced" \
        $cells [llength $in_halo] $sram_halo [llength $outside] [llength $unplaced]]
    foreach {label names} [list "in a halo" $in_halo outside $outside unplaced $unplaced] {
        if {[llength $names]} {
            append figure " (first $label: [lindex $names 0])"
        }
    }
    if {[llength $keep_outs] == 0} {
        error "no SRAM found"
    }
    list [expr {[llength $in_halo] + [llength $outside] + [llength $unplaced] == 0}] $figure
}

# PINS
# Each port on the edge and layer of the plan, centred on a track of its layer. The PHY's ports drop
# straight onto the PHY's M5 pins of every lane group, so each must sit at the same x over all four.
proc plan_side {name} {
    foreach {side layer patterns} {
        north M5 {rst_n sym_* cfg_* cap_* ctx_* cal_*}
        south M5 {phy_drv* phy_trim* phy_pd* clk}
        west M4 {test_mode scan_en scan_in* scan_out*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $side $layer]
            }
        }
    }
    return {}
}

proc track_set {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    set tracks [dict create]
    foreach coordinate [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        dict set tracks $coordinate 1
    }
    return $tracks
}

proc phy_pin_name {port lane} {
    if {[regexp {^phy_(drv|trim|pd)\[(\d+)\]$} $port -> group bit]} {
        return "${group}_l$lane\[$bit\]"
    }
    if {$port eq "phy_pd_valid"} {
        return "pd_valid_l$lane"
    }
    return {}
}

check pins {
    set phy [$db findMaster dpd_txphy]
    if {$phy eq "NULL"} {
        error "no dpd_txphy in $phy_lef"
    }
    set map_box [[lindex $map_rams 0] getBBox]
    set capture_box [[lindex $capture_rams 0] getBBox]
    set west_rows [scan_pin_rows [um [$map_box yMin]]]
    set tracks [dict create]
    set misplaced {}
    set off_track {}
    set off_phy {}
    set drops 0
    set ports 0
    set x_of [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr ports
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        set plan [plan_side $name]
        if {[llength $boxes] != 1 || [llength $plan] == 0} {
            lappend misplaced "$name ([llength $boxes] shapes)"
            continue
        }
        lassign $plan side layer_name
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set x_of $name $x

        # Edge and layer, and the plan's place along the edge
        set edge_ok [dict get [dict create \
            north [expr {[$box yMax] == $height}] \
            south [expr {[$box yMin] == 0}] \
            west [expr {[$box xMin] == 0}]] $side]
        set place_ok 1
        if {$side eq "north"} {
            set place_ok [expr {[$box xMin] >= [$map_box xMax] && [$box xMax] <= [$capture_box xMin]}]
        } elseif {$side eq "west"} {
            set place_ok [expr {[dict exists $west_rows $name] && $y == [dbu [dict get $west_rows $name]]
                && [$box yMin] >= [dbu $west_pin_floor] && [$box yMax] <= [$map_box yMin] - [dbu $west_pin_clearance]}]
        }
        if {!$edge_ok || !$place_ok || [$layer getName] ne $layer_name} {
            lappend misplaced "$name ([$layer getName] at [um $x], [um $y])"
            continue
        }

        # Track of the pin's layer
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set key [list [$layer getName] $vertical]
        if {![dict exists $tracks $key]} {
            dict set tracks $key [track_set $layer [expr {$vertical ? "x" : "y"}]]
        }
        if {![dict exists [dict get $tracks $key] [expr {$vertical ? $x : $y}]]} {
            lappend off_track $name
        }

        # Straight drop onto each lane group's PHY pin
        if {[phy_pin_name $name 0] eq ""} {
            continue
        }
        foreach lane_origin $lane_origins lane {0 1 2 3} {
            set mterm [$phy findMTerm [phy_pin_name $name $lane]]
            set target {}
            if {$mterm ne "NULL"} {
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[[$shape getTechLayer] getName] eq "M5"} {
                            set target [expr {([$shape xMin] + [$shape xMax]) / 2 + [dbu $phy_origin] - [dbu $lane_origin]}]
                        }
                    }
                }
            }
            incr drops
            if {$target eq "" || $target != $x} {
                lappend off_phy "$name over lane $lane (at [um $x], PHY pin [expr {$target eq "" ? "missing" : [um $target]}])"
            }
        }
    }

    # The clock pin stands in the gap at the middle of the drive bits.
    set clock_ok [expr {[dict exists $x_of clk] && [dict exists $x_of {phy_drv[383]}] && [dict exists $x_of {phy_drv[384]}]
        && [dict get $x_of clk] > [dict get $x_of {phy_drv[383]}] && [dict get $x_of clk] < [dict get $x_of {phy_drv[384]}]}]

    set figure [format "%d ports, %d off their edge, layer or place, %d off track, %d of %d PHY drops off, clk %s" \
        $ports [llength $misplaced] [llength $off_track] [llength $off_phy] $drops \
        [expr {$clock_ok ? "between phy_drv\[383\] and phy_drv\[384\]" : "not between phy_drv\[383\] and phy_drv\[384\]"}]]
    foreach {label names} [list misplaced $misplaced "off track" $off_track "off the PHY" $off_phy] {
        if {[llength $names]} {
            append figure "; first $label: [lindex $names 0]"
        }
    }
    if {$drops == 0} {
        error "no PHY ports found"
    }
    list [expr {[llength $misplaced] + [llength $off_track] + [llength $off_phy] == 0 && $clock_ok}] $figure
}

# MACROS
# Map SRAM in the north-west corner mirrored, capture SRAM in the north-east corner as it is, both with
# their pins towards the middle column and their origins on the die's grid.
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    expr {$sum / $count > $middle ? "east" : "west"}
}

proc macro_fault {inst corner orientation pins} {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set faults {}
    if {[$inst getOrient] ne $orientation} {
        lappend faults "[$inst getOrient] not $orientation"
    }
    if {$x % [dbu $::grid_x] || $y % [dbu $::grid_y]} {
        lappend faults "origin off the grid"
    }
    # As high as the grid allows inside the core, whose rows end below the north edge.
    set core_top [[[ord::get_db_block] getCoreArea] yMax]
    if {$core_top - [$box yMax] < 0 || $core_top - [$box yMax] >= [dbu $::grid_y]} {
        lappend faults "not at the north edge"
    }
    set side_gap [expr {$corner eq "west" ? [$box xMin] : $::width - [$box xMax]}]
    if {$side_gap < 0 || $side_gap >= [dbu $::grid_x]} {
        lappend faults "not at the $corner edge"
    }
    set side [pin_side $inst]
    if {$side ne $pins} {
        lappend faults "pins face $side"
    }
    return [list [format "%s at (%s, %s) %s, pins %s" [[$inst getMaster] getName] [um $x] [um $y] \
        [$inst getOrient] $side] $faults]
}

check macros {
    if {[llength $map_rams] != 1 || [llength $capture_rams] != 1} {
        list 0 "[llength $map_rams] map and [llength $capture_rams] capture SRAMs, one of each expected"
    } else {
        lassign [macro_fault [lindex $map_rams 0] west MY east] map_figure map_faults
        lassign [macro_fault [lindex $capture_rams 0] east R0 west] capture_figure capture_faults
        set figure "map $map_figure"
        if {[llength $map_faults]} {
            append figure " ([join $map_faults {, }])"
        }
        append figure "; capture $capture_figure"
        if {[llength $capture_faults]} {
            append figure " ([join $capture_faults {, }])"
        }
        list [expr {[llength $map_faults] + [llength $capture_faults] == 0}] $figure
    }
}

# SCAN CHAINS
# Chains are traced through the nets: from each scan_in port to a scan input (SI), from that flop's QN
# to the next SI, through buffers and inverters only, until a scan_out port.
proc is_repeater {master} {
    regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# The scan inputs and scan_out ports that a net reaches through repeaters.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater [$inst getMaster]]} {
                set output [output_iterm $inst]
                if {$output ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# The port or cell output at the root of a net, back through repeaters and clock gates.
proc net_root {net} {
    if {[dict exists $::roots $net]} {
        return [dict get $::roots $net]
    }
    set root "undriven [$net getName]"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set through {}
        if {[is_repeater $master]} {
            set through A
        } elseif {[string match ICG* [$master getName]]} {
            set through CLK
        }
        if {$through ne "" && [[$inst findITerm $through] getNet] ne "NULL"} {
            set root [net_root [[$inst findITerm $through] getNet]]
        } else {
            set root "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set ::roots $net $root
    return $root
}
set roots [dict create]

proc is_flop {master} {
    regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]
}

proc has_async_pin {master} {
    foreach pin {SETN RESETN SET RESET} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

check scan-chains {
    set on_chain [dict create]
    set lengths {}
    set faults {}
    set clocks {}
    set inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
    set outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
    if {$inputs != $chain_count || $outputs != $chain_count} {
        lappend faults "$inputs scan_in and $outputs scan_out ports"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend faults "no scan_in\[$chain\]"
            lappend lengths 0
            continue
        }
        set length 0
        set chain_clocks {}
        set loads [scan_loads [$port getNet]]
        while 1 {
            if {[llength $loads] != 1} {
                set at [expr {$length ? "after flop $length" : "at scan_in\[$chain\]"}]
                lappend faults "chain $chain reaches [llength $loads] scan inputs or ports $at"
                break
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends at [$load getName]"
                }
                break
            }
            if {[dict exists $on_chain $load]} {
                lappend faults "chain $chain meets [$load getName] twice or from two chains"
                break
            }
            dict set on_chain $load $chain
            incr length
            set clock_net [[$load findITerm CLK] getNet]
            lappend chain_clocks [expr {$clock_net eq "NULL" ? "none" : [net_root $clock_net]}]
            set enable_net [[$load findITerm SE] getNet]
            if {$enable_net eq "NULL" || [net_root $enable_net] ne "scan_en"} {
                lappend faults "[$load getName] SE not from scan_en"
            }
            set output [$load findITerm QN]
            if {$output eq "NULL"} {
                set output [$load findITerm Q]
            }
            set loads [scan_loads [$output getNet]]
        }
        lappend lengths $length
        set chain_clocks [lsort -unique $chain_clocks]
        lappend clocks [join $chain_clocks +]
        if {[llength $chain_clocks] > 1} {
            lappend faults "chain $chain mixes clocks [join $chain_clocks {, }]"
        }
    }

    # Every flop on a chain, but the synchronizers, which alone have an asynchronous set or clear, and
    # the spare flops, which no chain may take
    set flops 0
    set synchronizers 0
    set spares 0
    set off_chain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spares
            if {[dict exists $on_chain $inst]} {
                lappend faults "spare flop [$inst getName] on a chain"
            }
            continue
        }
        incr flops
        if {[has_async_pin $master]} {
            incr synchronizers
            if {[dict exists $on_chain $inst]} {
                lappend faults "synchronizer flop [$inst getName] on a chain"
            }
        } elseif {![dict exists $on_chain $inst]} {
            lappend off_chain [$inst getName]
        }
    }
    if {[llength $off_chain]} {
        lappend faults "[llength $off_chain] flops off the chains (first [lindex $off_chain 0])"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $chain_spread} {
        lappend faults "lengths differ by $spread flops"
    }
    set figure [format "%d chains of %s flops (spread %d), %d of %d flops on them, %d synchronizer flops,\
        %d spare flops off them, clocks %s" [llength $lengths] [join $lengths {, }] $spread [dict size $on_chain] \
        $flops $synchronizers $spares [join [lsort -unique $clocks] {, }]]
    if {[llength $faults]} {
        append figure "; [join [lrange $faults 0 2] {; }]"
        if {[llength $faults] > 3} {
            append figure "; [expr {[llength $faults] - 3}] more"
        }
    }
    list [expr {[llength $faults] == 0}] $figure
}

# ROUTING LAYERS
# The layer settings of every lane stage script, then the signal wires of the DEF if it is routed.
proc routed_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            continue
        }
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lappend shapes [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
        }
    }
    return $shapes
}

check routing-layers {
    set limit [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set settings {}
    set faults {}
    foreach script $flow_scripts {
        set file [open $script]
        set text [read $file]
        close $file
        foreach line [split $text \n] {
            if {![regexp {^\s*(set_routing_layers|global_route|detailed_route)\M} $line]} {
                continue
            }
            foreach {match layer} [regexp -all -inline {(?:-signal|-clock|-top_routing_layer|-max_routing_layer)\s+(?:\S+-)?(\S+)} $line] {
                set level [[$tech findLayer $layer] getRoutingLevel]
                lappend settings "[file tail $script] $layer"
                if {$level > $limit} {
                    lappend faults "[file tail $script] routes to $layer"
                }
            }
        }
    }
    if {[llength $settings] == 0} {
        error "no routing layer setting in [join $flow_scripts {, }]"
    }

    set routed 0
    set high 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set points [routed_shapes $net]
        if {[llength $points]} {
            incr routed
        }
        foreach point $points {
            if {[[$tech findLayer [lindex $point 0]] getRoutingLevel] > $limit} {
                incr high
                lappend faults "[$net getName] on [lindex $point 0]"
                break
            }
        }
    }
    set figure [format "limit %s; settings %s; %d routed signal nets, %d with wires above %s" $max_routing_layer \
        [join [lsort -unique $settings] {, }] $routed $high $max_routing_layer]
    if {[llength $faults]} {
        append figure "; first: [lindex $faults 0]"
    }
    list [expr {[llength $faults] == 0}] $figure
}

# FREE M6 TRACKS
# A free track is open when no shape of the abstract on M6 comes within the layer's spacing of a wire on
# it. Tracks that the lane's M6 supply straps cover are the only exception. The straps in the abstract
# must be those of the lane's grid, and the lane itself may neither make M6 tracks nor route on these.
check free-m6-tracks {
    set m6 [$tech findLayer M6]
    set half_width [expr {[$m6 getWidth] / 2}]
    set spacing [$m6 getSpacing]
    set lane [$db findMaster $cell]
    if {$lane eq "NULL"} {
        error "no $cell in $lane_abstract"
    }
    if {[$lane getHeight] != $height || [$lane getWidth] != $width} {
        error "the abstract is [um [$lane getWidth]] x [um [$lane getHeight]], the DEF [um $width] x [um $height]"
    }
    set obstructions {}
    foreach box [$lane getObstructions] {
        if {[$box getTechLayer] eq $m6} {
            lappend obstructions [list [$box yMin] [$box yMax]]
        }
    }
    set straps {}
    set signal_shapes {}
    foreach mterm [$lane getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m6} {
                    continue
                }
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend straps [list [$box yMin] [$box yMax] [expr {[$box getDX] == $width || [$box getDX] >= $width - 2 * [$m6 getPitch]}]]
                } else {
                    lappend signal_shapes [list [$box yMin] [$box yMax]]
                }
            }
        }
    }

    # Straps of the lane's own grid against those of the abstract
    set grid_straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m6} {
                    lappend grid_straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set grid_straps [lsort -unique $grid_straps]
    set abstract_straps [lsort -unique [lmap strap $straps {if {[lindex $strap 2]} {lrange $strap 0 1} else continue}]]
    set missing 0
    foreach strap $grid_straps {
        if {$strap ni $abstract_straps} {
            incr missing
        }
    }
    set extra 0
    foreach strap $abstract_straps {
        if {$strap ni $grid_straps} {
            incr extra
        }
    }

    # Free tracks
    set offset [dbu $free_track_offset]
    set pitch [dbu $free_track_pitch]
    set total 0
    set under_straps 0
    set blocked {}
    for {set y $offset} {$y + $half_width <= $height} {incr y $pitch} {
        incr total
        set low [expr {$y - $half_width - $spacing}]
        set high [expr {$y + $half_width + $spacing}]
        set near_strap 0
        foreach strap $straps {
            if {[lindex $strap 0] < $high && [lindex $strap 1] > $low} {
                set near_strap 1
                break
            }
        }
        if {$near_strap} {
            incr under_straps
            continue
        }
        foreach shape [concat $obstructions $signal_shapes] {
            if {[lindex $shape 0] < $high && [lindex $shape 1] > $low} {
                lappend blocked [um $y]
                break
            }
        }
    }

    # The lane's own M6 tracks and wires
    set lane_tracks 0
    set grid [$block findTrackGrid $m6]
    if {$grid ne "NULL"} {
        foreach y [$grid getGridY] {
            if {($y - $offset) % $pitch == 0} {
                incr lane_tracks
            }
        }
    }
    set wires_on_free 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach point [routed_shapes $net] {
            lassign $point layer x y
            if {$layer eq "M6" && ($y - $offset) % $pitch == 0} {
                incr wires_on_free
                break
            }
        }
    }

    set open [expr {$total - $under_straps - [llength $blocked]}]
    set figure [format "%d free tracks, %d open, %d under supply straps, %d obstructed; abstract straps %d missing, %d extra of %d; lane M6 tracks on them %d, signal nets on them %d" \
        $total $open $under_straps [llength $blocked] $missing $extra [llength $grid_straps] $lane_tracks $wires_on_free]
    if {[llength $blocked]} {
        append figure "; first obstructed at y = [lindex $blocked 0]"
    }
    if {[llength $grid_straps] == 0} {
        error "no M6 straps in the lane's grid"
    }
    list [expr {[llength $blocked] + $missing + $extra + $lane_tracks + $wires_on_free == 0}] $figure
}

exit [expr {$failures ? 1 : 0}]
