# WEST SCAN PINS
# Rows of the west pins, from south to north: scan_in and scan_out of chains 0 and 1, the test controls,
# then chains 2 and 3. The floorplan places them here and the floorplan check holds them to the same rows.
# The base rows stand 8.64 um apart from y = 10.092 um. Where the last of them would come closer than 2 um
# to the map SRAM's bottom edge (its M4 blockage), every row is drawn towards the first in proportion and
# snapped down to an M4 track, so that a taller SRAM moves the pins instead of covering them.
proc scan_pin_rows {map_bottom} {
    set pins {}
    foreach index {0 1 2 3} {
        lappend pins "scan_in\[$index\]" "scan_out\[$index\]"
    }
    set pins [linsert $pins 4 test_mode scan_en]
    set base_rows {10.092 18.732 27.372 36.012 38.892 40.812 47.532 56.172 64.812 73.452}

    set first [lindex $base_rows 0]
    set last [lindex $base_rows end]
    set pin_half_width 0.012
    set sram_clearance 2.0
    set m4_pitch 0.048
    set room [expr {$map_bottom - $sram_clearance - $pin_half_width - $first}]
    if {$room <= 0} {
        error "scan pins: no room below the map SRAM at y = $map_bottom"
    }
    set scale [expr {min(1.0, $room / ($last - $first))}]

    set rows {}
    foreach pin $pins row $base_rows {
        set offset [expr {floor(($row - $first) * $scale / $m4_pitch + 1e-6) * $m4_pitch}]
        lappend rows $pin [format %.3f [expr {$first + $offset}]]
    }
    return $rows
}
