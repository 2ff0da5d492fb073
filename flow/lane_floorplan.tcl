set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set cell $::env(LANE_CELL)
lassign [split $::env(LANE_SRAMS) ,] map_sram capture_sram

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/$map_sram.lef
read_lef $platform/lef/$capture_sram.lef
source flow/lane_libraries.tcl

read_verilog $results/synth.v
link_design $cell

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OUTLINE
# The lane is 98 um wide. Its height (LANE_HEIGHT) is the one that 52% utilization gives at RTL freeze: 133.65
# um for dpd_lane and 154.98 um for dpd_lane_m256 (plan, Sizes and origins). Its origin sits on the die's
# 0.432 x 8.64 um grid, so its tracks and sites coincide with the top's. The M5 straps end at the first and last rails, so the rows
# keep clear of the pins on both edges: with one row between, a strap end stood 0.056 um from the pins,
# closer than M5 spacing allows. The rows start three row heights above the south edge, where the wires of
# the phy_drv pins also need room on M4 to step around the straps, and end two below the north edge.
set width 98.0
set height $::env(LANE_HEIGHT)
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 [expr {3 * $row_height}] $width [expr {$height - 2 * $row_height}]] -site asap7sc7p5t

# TRACKS
# Every third M6 track (y = 0.144 + 0.192 k) is left out, so the lane never routes on it and the top can
# cross the lane there. Lane origins lie on multiples of 8.64 um (135 tracks), so these tracks line
# up in every lane.
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.192
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.080 -y_pitch 0.192

# MACROS
# Origins are snapped to 0.432 um in x and 8.64 um in y, as close to the top of the core as that allows.
proc find_macro {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            return $inst
        }
    }
    error "no instance of $master_name"
}

set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Map SRAM in the north-west corner, mirrored so that its pins on the M4 edge face the centre column.
set map_ram [find_macro $map_sram]
set map_master [$map_ram getMaster]
set map_height [ord::dbu_to_microns [$map_master getHeight]]
set map_y [snap_down [expr {$core_top - $map_height}] 8.64]
place_macro -macro_name [$map_ram getName] -location [list 0 $map_y] -orientation MY -exact

# Capture SRAM in the north-east corner, over its full height; its pins face the centre unmirrored.
set capture_ram [find_macro $capture_sram]
set capture_master [$capture_ram getMaster]
set capture_width [ord::dbu_to_microns [$capture_master getWidth]]
set capture_height [ord::dbu_to_microns [$capture_master getHeight]]
set capture_x [snap_down [expr {$width - $capture_width}] 0.432]
set capture_y [snap_down [expr {$core_top - $capture_height}] 8.64]
place_macro -macro_name [$capture_ram getName] -location [list $capture_x $capture_y] -orientation R0 -exact

foreach ram [list $map_ram $capture_ram] {
    $ram setPlacementStatus FIRM
}

set map_box [$map_ram getBBox]
set capture_box [$capture_ram getBBox]

# PINS
# Every pin is placed at a fixed position so that the PHY and the top can be drawn to it.

# Ports by name, a bus by its name alone, with bits in ascending order.
proc ports_matching {args} {
    set names {}
    foreach port $args {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $port || [string match "$port\\\[*" $name]} {
                lappend found $name
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc place_pin_row {ports layer size x y dx dy} {
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -pin_size $size -location [list $x $y]
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# South edge, on M5. Each phy_drv bit sits over its PHY pin at a pitch of two M5 tracks (0.096 um), in bit
# order from west to east, split around clk at the middle. phy_trim leads on the west and the photodiode
# inputs close the row on the east.
set m5_pin {0.024 0.192}
set south_y 0.096
set clk_x 49.020
place_pin -pin_name clk -layer M5 -pin_size $m5_pin -location [list $clk_x $south_y]

set west_half [ports_matching phy_trim]
set east_half {}
foreach port [ports_matching phy_drv] {
    regexp {\[(\d+)\]} $port -> bit
    if {$bit < 384} {
        lappend west_half $port
    } else {
        lappend east_half $port
    }
}
lappend east_half {*}[ports_matching phy_pd phy_pd_valid]
set drv_pitch 0.096
set west_start [expr {$clk_x - 10 * $drv_pitch - ([llength $west_half] - 1) * $drv_pitch}]
place_pin_row $west_half M5 $m5_pin $west_start $south_y $drv_pitch 0
place_pin_row $east_half M5 $m5_pin [expr {$clk_x + 10 * $drv_pitch}] $south_y $drv_pitch 0

# North edge, on M5, in the column between the SRAMs: reset and ingress first, then the register bus, capture,
# context and calibration ports.
set north [ports_matching rst_n sym_data sym_valid sym_sof cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata \
    cap_start cap_window ctx_req ctx_addr ctx_pos ctx_valid ctx_data cal_sample cal_valid]
set north_pitch 0.192
set column_middle [expr {([ord::dbu_to_microns [$map_box xMax]] + [ord::dbu_to_microns [$capture_box xMin]]) / 2}]
set north_start [expr {0.012 + 0.048 * round(($column_middle - ([llength $north] - 1) * $north_pitch / 2 - 0.012) / 0.048)}]
place_pin_row $north M5 $m5_pin $north_start [expr {$height - 0.096}] $north_pitch 0

# West edge, on M4, below the map SRAM: one scan_in and scan_out pair for each chain, from south to north,
# with the test controls in the middle.
source flow/lane_scan_pins.tcl
set m4_pin {0.192 0.024}
foreach {port y} [scan_pin_rows [ord::dbu_to_microns [$map_box yMin]]] {
    place_pin -pin_name $port -layer M4 -pin_size $m4_pin -location [list 0.096 $y]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# SCAN CELLS
source flow/scan_swap.tcl

write_db $results/1_floorplan.odb
