set platform $::env(PLATFORM_DIR)
set bad_case $::env(BAD_CASE)
set out $::env(BAD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The lane's SRAMs, map then capture; the base lane's unless LANE_SRAMS names others.
set lane_srams {fakeram7_64x256 fakeram_256x128}
if {[info exists ::env(LANE_SRAMS)]} {
    set lane_srams [split $::env(LANE_SRAMS) ,]
}
lassign $lane_srams map_sram capture_sram
read_lef $platform/lef/$map_sram.lef
read_lef $platform/lef/$capture_sram.lef
read_def $::env(LANE_DEF)

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instance_of {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            return $inst
        }
    }
    error "no instance of $master_name"
}

# Cells to alter
proc scan_flop {index} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] > $index} {
            return $inst
        }
    }
    error "fewer than $index scan flops"
}

proc plain_cell {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no buffer to move"
}

proc move_pin {name layer x y} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set layer [[ord::get_db_tech] findLayer $layer]
    set half [expr {[$layer getWidth] / 2}]
    set depth 192
    if {[$layer getDirection] eq "VERTICAL"} {
        odb::dbBox_create $bpin $layer [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $depth}]
    } else {
        odb::dbBox_create $bpin $layer $x [expr {$y - $half}] [expr {$x + $depth}] [expr {$y + $half}]
    }
    $bpin setPlacementStatus PLACED
}

proc add_wire {net layer_name x0 y0 x1 y1} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

proc signal_net {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            return $net
        }
    }
    error "no unrouted signal net"
}

# A free M6 track clear of the supply straps (y = 0.144 + 0.192 k), near y = 3 um
set free_track [expr {144 + 192 * 15}]

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set abstract_text [read_text $::env(LANE_ABSTRACT)]
set scripts [lsort [glob flow/lane_*.tcl]]

# BAD COPY
switch -- $bad_case {
    none {
    }
    capture-moved {
        set ram [instance_of $capture_sram]
        lassign [$ram getLocation] x y
        $ram setPlacementStatus PLACED
        $ram setLocation $x [expr {$y - [dbu 8.64]}]
    }
    map-r0 {
        set ram [instance_of $map_sram]
        lassign [$ram getLocation] x y
        $ram setPlacementStatus PLACED
        $ram setOrient R0
        $ram setLocation $x $y
    }
    pin-west {
        move_pin {phy_drv[5]} M4 0 [expr {12 + 48 * 417}]
    }
    scan-pin-under-sram -
    scan-pin-near-sram {
        # scan_out[3] moves up the west edge to 1 um above or below the map SRAM's bottom edge.
        set ram [instance_of $map_sram]
        set step [expr {$bad_case eq "scan-pin-under-sram" ? 1000 : -1000}]
        set y [expr {[[$ram getBBox] yMin] + $step}]
        move_pin {scan_out[3]} M4 0 [expr {12 + 48 * (($y - 12) / 48)}]
    }
    pin-shifted {
        set bterm [$block findBTerm {phy_drv[100]}]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        move_pin {phy_drv[100]} M5 [expr {([$box xMin] + [$box xMax]) / 2 + 48}] [$box yMin]
    }
    chain-cut {
        set flop [scan_flop 2000]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect [odb::dbNet_create $block scan_cut]
    }
    flop-off-chain {
        # The flop's SI net goes on to the next flop, and its own SI is left open.
        set flop [scan_flop 2000]
        set next {}
        foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            error "[$flop getName] drives no SI directly"
        }
        set previous [[$flop findITerm SI] getNet]
        $next disconnect
        $next connect $previous
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect [odb::dbNet_create $block scan_open]
    }
    mixed-clock {
        set net [odb::dbNet_create $block clk_other]
        set port [odb::dbBTerm_create $net clk_other]
        $port setIoType INPUT
        set clock_pin [[scan_flop 2000] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    cell-in-halo {
        set ram [instance_of $map_sram]
        [plain_cell] setLocation [dbu 10.0] [expr {[[$ram getBBox] yMin] - [dbu 1.08]}]
    }
    cell-outside {
        [plain_cell] setLocation [dbu 40.0] [expr {[[$block getDieArea] yMax] - [dbu 0.27]}]
    }
    overfull {
        # Buffers are piled in the middle of the core until the cells take 53% of it, half a point over the
        # placed band.
        set buffer [$db findMaster BUFx24_ASAP7_75t_R]
        set core [$block getCoreArea]
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} {
                continue
            }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set target [expr {0.53 * [$core dx] * double([$core dy])}]
        set count 0
        while {$area < $target} {
            set inst [odb::dbInst_create $block $buffer "overfull_[incr count]"]
            $inst setLocation [dbu 45.0] [dbu 20.25]
            $inst setPlacementStatus PLACED
            set area [expr {$area + double([$buffer getWidth]) * [$buffer getHeight]}]
        }
    }
    outline-130 -
    outline-140 {
        # The lane is given another height, with its rows ending two row heights below the new north
        # edge: 130 um was the outline before RTL freeze, and 140 um is one that leaves the lane too empty.
        set height [dbu [string range $bad_case 8 end]]
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $height]
        set row_top [expr {$height - [dbu 0.54]}]
        set rows [$block getRows]
        set last [lindex $rows 0]
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMax] > $row_top} {
                odb::dbRow_destroy $row
            } elseif {[$box yMin] > [[$last getBBox] yMin]} {
                set last $row
            }
        }
        set box [$last getBBox]
        set site [$last getSite]
        set y [[$last getBBox] yMin]
        set count [expr {[$box dx] / [$site getWidth]}]
        while {$y + 2 * [$site getHeight] <= $row_top} {
            incr y [$site getHeight]
            set orient [expr {[$last getOrient] eq "R0" ? "MX" : "R0"}]
            set last [odb::dbRow_create $block extra_row_$y $site [$box xMin] $y $orient HORIZONTAL \
                $count [$site getWidth]]
        }
    }
    free-track-obstructed {
        set low [format %.3f [expr {($free_track - 40) / 1000.0}]]
        set high [format %.3f [expr {($free_track + 40) / 1000.0}]]
        set abstract_text [regsub -line {^  OBS$} $abstract_text "  OBS\n    LAYER M6 ;\n      RECT 0 $low 98 $high ;"]
    }
    free-track-grid {
        set m6 [$tech findLayer M6]
        odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
        set grid [odb::dbTrackGrid_create $block $m6]
        $grid addGridPatternX 60 2041 48
        $grid addGridPatternY 16 2031 64
    }
    wire-on-m7 {
        add_wire [signal_net] M7 40016 60000 40016 61000
    }
    wire-on-free-track {
        add_wire [signal_net] M6 40000 $free_track 41000 $free_track
    }
    route-setting-m7 {
        set text [read_text flow/lane_route.tcl]
        set file [open $out/lane_route.tcl w]
        puts -nonewline $file [regsub -all -line {^(set_routing_layers.*)M6} $text {\1M7}]
        close $file
        set scripts [lmap script $scripts {expr {[file tail $script] eq "lane_route.tcl" ? "$out/lane_route.tcl" : $script}}]
    }
    default {
        error "no bad case $bad_case"
    }
}

# OUTPUTS
write_def $out/lane.def
set file [open $out/dpd_lane.lef w]
puts -nonewline $file $abstract_text
close $file
set file [open $out/scripts w]
puts $file [join $scripts \n]
close $file
