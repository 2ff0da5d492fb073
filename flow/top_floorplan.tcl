source flow/top_libraries.tcl

set build $::env(TOP_BUILD)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_CELL)
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]

# Partition and macro origins keep the die's site and track grid: x on 0.432 um, y on 8.64 um.
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# DIE AND ROWS
# The die's height follows the partition's: the lanes start at 77.76 um, an 8.24 um channel and the
# 42 um SRAM row follow them, and a 6 um band to the north edge takes the pins (plan, Sizes and origins).
proc master_height {master_name} {
    ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getHeight]
}
set lane_y 77.76
set lane_top [expr {$lane_y + [master_height $lane_cell]}]
set sram_y [snap [expr {$lane_top + 8.24}] 0.048]
set die_height [expr {$sram_y + [master_height fakeram_256x64] + 6.0}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 440 $die_height] \
    -core_area [list 0.432 0 439.56 $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# PHY
# It sits on the south edge, and its 8 um halo takes no rows, so no cell lands there. Its own
# obstructions keep signal routing off it.
set phy [instances_of dpd_txphy]
set phy_x [snap 10.0 0.432]
place_fixed $phy $phy_x 0 R0
cut_rows -halo_width_x 8 -halo_width_y 8 -row_min_width 14

set phy_box [[$block findInst $phy] getBBox]
set units [$block getDbUnitsPerMicron]
set halo [expr {8 * $units}]
odb::dbBlockage_create $block \
    [expr {[$phy_box xMin] - $halo}] [$phy_box yMin] \
    [expr {[$phy_box xMax] + $halo}] [expr {[$phy_box yMax] + $halo}]

# The top half micron of the PHY is left to its pins, which its own obstructions already guard.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [expr {[$phy_box yMax] - $units / 2}]
}

# PARTITIONS
# Each lane sits over its PHY lane group, its bottom edge the first 8.64 um step at least 4 um
# above the halo.
set lane_x {}
foreach lane {0 1 2 3} {
    lappend lane_x [snap [expr {13.5 + 105 * $lane}] 0.432]
}

# TOP STRIP SRAMS
# One accumulator over each lane and the sample buffer at the middle, pins facing the middle
# (an SRAM's pins are on its west edge in R0). The row's height is on the M4 track pitch, which its
# pins use.
foreach name [instances_of fakeram_256x64] lane {0 1 2 3} offset {79.056 60.048 19.872 2.160} orientation {MY MY R0 R0} {
    place_fixed $name [expr {[lindex $lane_x $lane] + $offset}] $sram_y $orientation
}
set buffer [instances_of fakeram7_256x32]
set buffer_width [ord::dbu_to_microns [[[$block findInst $buffer] getMaster] getWidth]]
place_fixed $buffer [snap [expr {220.0 - $buffer_width / 2}] 0.432] $sram_y R0

# The SRAMs keep 2.16 um free of rows, where the M6 straps of their grid run past their edges.
cut_rows -halo_width_x 2.16 -halo_width_y 2.16

# Partitions go in after that cut, so that the channels between them keep their rows.
foreach name [instances_of $lane_cell] x $lane_x {
    place_fixed $name $x $lane_y R0
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 2

# PINS
# Pins are 192 nm deep from the die edge, four M5 (or M4) tracks apart.
set pitch 0.192
set north_size {0.024 0.192}
set north_y [expr {$die_height - 0.096}]
set west_size {0.192 0.024}
set west_x 0.096

# Ingress, in lane order over the middle of each lane
foreach lane {0 1 2 3} {
    set names {}
    for {set bit 0} {$bit < 96} {incr bit} {
        lappend names "in_l${lane}_data\[$bit\]"
    }
    lappend names in_l${lane}_valid
    set x [expr {[lindex $lane_x $lane] + 49.02 - $pitch * ([llength $names] - 1) / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -pin_size $north_size -location [list $x $north_y]
        set x [expr {$x + $pitch}]
    }
}

# AHB-Lite around the middle, with the encoder clock right above the PHY's dsp_clk pin
set clock_pin [[[$block findInst $phy] findITerm dsp_clk] getBBox]
set middle [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $units}]
place_pin -pin_name enc_clk -layer M5 -pin_size $north_size -location [list $middle $north_y]

# Bus widths are read from the netlist, since haddr is one bit wider in the derivative.
set ahb_inputs {hclk hresetn hsel hwrite hmastlock hready}
foreach bus {haddr htrans hsize hburst hprot hwdata} {
    for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
        lappend ahb_inputs "$bus\[$bit\]"
    }
}
set x [expr {$middle - 2 * $pitch}]
foreach name $ahb_inputs {
    place_pin -pin_name $name -layer M5 -pin_size $north_size -location [list $x $north_y]
    set x [expr {$x - $pitch}]
}
foreach name {in_sof dsp_rst_n} {
    set x [expr {$x - 2 * $pitch}]
    place_pin -pin_name $name -layer M5 -pin_size $north_size -location [list $x $north_y]
}

set ahb_outputs {hreadyout hresp}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend ahb_outputs "hrdata\[$bit\]"
}
set x [expr {$middle + 2 * $pitch}]
foreach name $ahb_outputs {
    place_pin -pin_name $name -layer M5 -pin_size $north_size -location [list $x $north_y]
    set x [expr {$x + $pitch}]
}

# PHY reference clock on the west edge, in line with the PHY's ref_clk pin on M6
set ref_pin [[[$block findInst $phy] findITerm ref_clk] getBBox]
set ref_y [expr {([$ref_pin yMin] + [$ref_pin yMax]) / 2.0 / $units}]
place_pin -pin_name phy_refclk -layer M6 -pin_size {0.192 0.032} -location [list $west_x $ref_y]

# Scan on the west edge beside lane 0, within the height of the lanes' own scan pins
set scan_names {scan_clk test_mode scan_en}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set y [expr {$lane_y + 60.012}]
foreach name $scan_names {
    place_pin -pin_name $name -layer M4 -pin_size $west_size -location [list $west_x $y]
    set y [expr {$y + $pitch}]
}

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
