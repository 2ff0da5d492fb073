source flow/top_libraries.tcl

set build $::env(TOP_BUILD)
read_db $build/floorplan.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_txphy"} {
        set phy $inst
    }
}

# SUPPLY NETS
set phy_pattern "^[string map {. \\.} [$phy getName]]\$"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern $phy_pattern -pin_pattern {^VDD_L[0-3]_S[0-3]$} -power
add_global_connection -net VSS -inst_pattern $phy_pattern -pin_pattern {^VSS_L[0-3]_S[0-3]$} -ground
add_global_connection -net AVDD -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the M7 straps through stacked vias, whose V6 cuts need a pitch of 78 nm
# for the 45 nm cut spacing of the rules (pdngen's default leaves 34 nm). Offsets are to strap centres: M8
# straps run at the heights of the PHY's VDD and VSS bars (2.7 um and 8.1 um, pitch 10.8 um), and
# M9 straps at die x = 5.4 + 10.8 k um, clear of the PHY's analog bars between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.968
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TOP STRIP SRAMS
# Their M4 pins are joined by M5 straps, and M5 reaches the M7 straps only through M6, since both
# are vertical. The M6 straps run 1.08 um past the SRAM edges, inside the 2.16 um kept free of rows.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.576 -pitch 4.32 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Their supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name lane -macro -cells $lane_cell -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# PHY
define_pdn_grid -name phy -macro -cells dpd_txphy -voltage_domains CORE
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114

pdngen

# PHY SUPPLY ON M8
# The grid stops its M8 straps short of the PHY. Each strap is carried on across the PHY at the height of
# its own net's bar pieces, which joins every segment driver's supply pin to the grid on M8.
lassign [$phy getLocation] phy_x phy_y
set core [$block getCoreArea]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set heights {}
    foreach iterm [$phy getITerms] {
        if {[$iterm getNet] ne $net} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                dict set heights [list [$shape yMin] [$shape yMax]] [$shape getTechLayer]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {span layer} $heights {
        lassign $span y0 y1
        odb::dbSBox_create $wire $layer [$core xMin] [expr {$y0 + $phy_y}] [$core xMax] [expr {$y1 + $phy_y}] STRIPE
    }
    puts "$name: [llength [dict keys $heights]] M8 straps across the PHY"
}

# ANALOG SUPPLY
# AVDD and AVSS come from bumps over the PHY's own M9 bars and never meet the core grid. They
# leave the block as pins on those bars. The PHY is placed R0, so its bars shift by its origin.
foreach {name kind} {AVDD POWER AVSS GROUND} {
    set net [$block findNet $name]
    $net setSpecial
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType $kind
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            set x0 [expr {[$shape xMin] + $phy_x}]
            set y0 [expr {[$shape yMin] + $phy_y}]
            set x1 [expr {[$shape xMax] + $phy_x}]
            set y1 [expr {[$shape yMax] + $phy_y}]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
            odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
        }
    }
}

write_db $build/pdn.odb
write_def $build/pdn.def
