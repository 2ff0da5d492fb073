set here [file dirname [file normalize [info script]]]

# OUTLINE AND GRID
set width 420.0
set height 60.0
set phy_x 9.936                    ;# die x of the macro origin, 23 x 0.432 um
set lane_pitch 104.976             ;# 243 x 0.432 um between partition origins
set lane0_x 13.392                 ;# die x of u_lane0, 31 x 0.432 um
set m5_half 0.012
set pin_depth 0.4

# PIN OFFSETS INSIDE A LANE (partition coordinates)
# Pins sit on every second M5 track in two rows, split around the partition's clk pin at 49.02 um:
# trim_l and drv_l bits 0 to 383 end ten pitches west of it, and bits 384 to 767, pd_l and pd_valid_l
# start ten pitches east of it.
set clock_x 49.02
set pin_pitch 0.096
set west_end [expr {$clock_x - 10 * $pin_pitch}]
set east_start [expr {$clock_x + 10 * $pin_pitch}]

proc west_x {slot} {
    global west_end pin_pitch
    expr {$west_end - (407 - $slot) * $pin_pitch}
}
proc east_x {slot} {
    global east_start pin_pitch
    expr {$east_start + $slot * $pin_pitch}
}
proc trim_x {bit} { west_x $bit }
proc drive_x {bit} {
    expr {$bit < 384 ? [west_x [expr {24 + $bit}]] : [east_x [expr {$bit - 384}]]}
}
proc sample_x {bit} { east_x [expr {384 + $bit}] }

# SEGMENT DRIVERS
# A lane's 768 drive bits go to four segment drivers of 192 bits each, and each driver has a VDD and a
# VSS pin of its own, named here once for the LEF and the Liberty views.
set drive_bits 768
set drivers 4
set driver_bits [expr {$drive_bits / $drivers}]
proc supply_pin {net lane driver} { return ${net}_L${lane}_S${driver} }

proc fmt {value} { format %.3f $value }

# TIMING (ps, fF)
set clock_delay 100.0              ;# ref_clk to dsp_clk
set capture 180.0
set setup 45.0
set hold 20.0
set sample_launch 150.0
# The 60 mW that the macro draws is added by the sign-off configuration's macro power, so the views
# give no leakage of their own and the drop is not counted twice.
set power_mw 0.0

# LEF
proc rect {layer x0 y0 x1 y1} {
    return "      LAYER $layer ;\n        RECT [fmt $x0] [fmt $y0] [fmt $x1] [fmt $y1] ;\n"
}

proc pin {name direction use shapes} {
    set text "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n"
    append text "    PORT\n$shapes    END\n  END $name\n"
    return $text
}

proc m5_pin {x} {
    global m5_half height pin_depth
    rect M5 [expr {$x - $m5_half}] [expr {$height - $pin_depth}] [expr {$x + $m5_half}] $height
}

# A lane pin has a shape on M5 and one on M6, both on one M5 track. M6 takes its least width
# (32 nm), which leaves 64 nm to the next pin.
proc lane_pin {x} {
    global height pin_depth
    set shapes [m5_pin $x]
    append shapes [rect M6 [expr {$x - 0.016}] [expr {$height - $pin_depth}] [expr {$x + 0.016}] $height]
    return $shapes
}

set lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
append lef "MACRO dpd_txphy\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dpd_txphy 0 0 ;\n"
append lef "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;\n"

append lef [pin ref_clk INPUT CLOCK [rect M6 0 30.016 $pin_depth 30.048]]
append lef [pin dsp_clk OUTPUT CLOCK [m5_pin 210.012]]

for {set lane 0} {$lane < 4} {incr lane} {
    set offset [expr {$lane0_x + $lane * $lane_pitch - $phy_x}]
    for {set bit 0} {$bit < $drive_bits} {incr bit} {
        append lef [pin "drv_l${lane}\[$bit\]" INPUT SIGNAL [lane_pin [expr {$offset + [drive_x $bit]}]]]
    }
    for {set bit 0} {$bit < 24} {incr bit} {
        append lef [pin "trim_l${lane}\[$bit\]" INPUT SIGNAL [lane_pin [expr {$offset + [trim_x $bit]}]]]
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        append lef [pin "pd_l${lane}\[$bit\]" OUTPUT SIGNAL [lane_pin [expr {$offset + [sample_x $bit]}]]]
    }
    append lef [pin "pd_valid_l${lane}" OUTPUT SIGNAL [lane_pin [expr {$offset + [sample_x 12]}]]]
}

# CORE SUPPLY PINS
# One VDD and one VSS pin for each segment driver, made of the M8 bar pieces over its segment's drive
# pins, 0.1 um in from each end of the field, so that the pins of neighbouring drivers never touch. The
# bars lie under the die's M8 straps (10.8 um pairs), so the grid joins every piece on M8.
proc segment_field {segment} {
    global pin_pitch driver_bits
    set first [drive_x [expr {$driver_bits * $segment}]]
    set last [drive_x [expr {$driver_bits * ($segment + 1) - 1}]]
    list [expr {$first - $pin_pitch / 2 + 0.1}] [expr {$last + $pin_pitch / 2 - 0.1}]
}

for {set lane 0} {$lane < 4} {incr lane} {
    set offset [expr {$lane0_x + $lane * $lane_pitch - $phy_x}]
    for {set segment 0} {$segment < $drivers} {incr segment} {
        lassign [segment_field $segment] x0 x1
        foreach {net use first_y} {VDD POWER 2.7 VSS GROUND 8.1} {
            set shapes ""
            for {set y $first_y} {$y < $height} {set y [expr {$y + 10.8}]} {
                append shapes [rect M8 [expr {$offset + $x0}] [expr {$y - 0.8}] [expr {$offset + $x1}] [expr {$y + 0.8}]]
            }
            append lef [pin [supply_pin $net $lane $segment] INOUT $use $shapes]
        }
    }
}

# Analog supply bars on M9 sit midway between the die's M9 straps (die x = 10.8 m).
set analog {AVDD "" AVSS ""}
for {set m 2} {$m <= 38} {incr m 2} {
    set net [expr {$m % 4 == 2 ? "AVDD" : "AVSS"}]
    set x [expr {10.8 * $m - $phy_x}]
    dict append analog $net [rect M9 [expr {$x - 0.8}] 0.5 [expr {$x + 0.8}] [expr {$height - 0.5}]]
}
append lef [pin AVDD INOUT POWER [dict get $analog AVDD]]
append lef [pin AVSS INOUT GROUND [dict get $analog AVSS]]

append lef "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append lef "    LAYER $layer ;\n      RECT 0.000 0.000 [fmt $width] [fmt $height] ;\n"
}
append lef "  END\nEND dpd_txphy\n\nEND LIBRARY\n"

set out [open [file join $here dpd_txphy.lef] w]
puts $out "# Generated by views/dpd_txphy_views.tcl; edit that script, not this file."
puts -nonewline $out $lef
close $out

# LIBERTY
# Values at 0 and 20 fF of load, the same for any input transition
proc table {template value {per_ff 0}} {
    set row "[fmt $value], [fmt [expr {$value + 20 * $per_ff}]]"
    return "          values (\"$row\", \"$row\");\n"
}

proc arc {related type groups} {
    set text "      timing () {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
    foreach {group template value} $groups {
        append text "        $group ($template) {\n[table $template $value]        }\n"
    }
    append text "      }\n"
    return $text
}

proc capture_arcs {} {
    global clock_delay capture setup hold
    set setup_value [fmt [expr {$setup - $clock_delay - $capture}]]
    set hold_value [fmt [expr {$clock_delay + $capture + $hold}]]
    set text [arc ref_clk setup_rising [list rise_constraint check_2x2 $setup_value fall_constraint check_2x2 $setup_value]]
    append text [arc ref_clk hold_rising [list rise_constraint check_2x2 $hold_value fall_constraint check_2x2 $hold_value]]
    return $text
}

proc output_groups {delay drive} {
    set text ""
    foreach group {cell_rise cell_fall} {
        append text "        $group (delay_2x2) {\n[table delay_2x2 $delay $drive]        }\n"
    }
    foreach group {rise_transition fall_transition} {
        append text "        $group (delay_2x2) {\n[table delay_2x2 20 [expr {2 * $drive}]]        }\n"
    }
    return $text
}

proc launch_arc {drive} {
    global clock_delay sample_launch
    set text "      timing () {\n        related_pin : \"ref_clk\";\n        timing_type : rising_edge;\n"
    append text [output_groups [expr {$clock_delay + $sample_launch}] $drive]
    append text "      }\n"
    return $text
}

# Signal pins name the supply pins of the nearest segment driver: ref_clk and a lane's pins its first
# driver, dsp_clk the last driver of lane 1 beside it.
proc supply_pins {lane segment} {
    return "      related_power_pin : [supply_pin VDD $lane $segment];\n      related_ground_pin : [supply_pin VSS $lane $segment];\n"
}

proc liberty {corner voltage temperature drive} {
    global clock_delay power_mw width height drivers
    set name "dpd_txphy_[string tolower $corner]"
    set condition "PVT_[string map {. P} [format %.2f $voltage]]V_[format %g $temperature]C"
    set text "library ($name) {\n"
    append text "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n"
    append text "  current_unit : \"1mA\";\n  capacitive_load_unit (1, ff);\n  pulling_resistance_unit : \"1kohm\";\n"
    append text "  leakage_power_unit : \"1mW\";\n"
    append text "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n"
    append text "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n"
    append text "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n"
    append text "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n"
    append text "  slew_derate_from_library : 1;\n"
    append text "  nom_process : 1;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;\n"
    append text "  operating_conditions ($condition) {\n    process : 1;\n    voltage : $voltage;\n    temperature : $temperature;\n  }\n"
    append text "  default_operating_conditions : $condition;\n"
    append text "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n\n"
    append text "  lu_table_template (delay_2x2) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
    append text "    index_1 (\"5, 100\");\n    index_2 (\"0, 20\");\n  }\n"
    append text "  lu_table_template (check_2x2) {\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n"
    append text "    index_1 (\"5, 100\");\n    index_2 (\"5, 100\");\n  }\n"
    foreach {type bits} {bus768 768 bus24 24 bus12 12} {
        append text "  type ($type) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $bits;\n"
        append text "    bit_from : [expr {$bits - 1}];\n    bit_to : 0;\n    downto : true;\n  }\n"
    }
    append text "\n  cell (dpd_txphy) {\n    area : [expr {$width * $height}];\n    dont_touch : true;\n"
    append text "    interface_timing : true;\n    cell_leakage_power : $power_mw;\n"
    for {set lane 0} {$lane < 4} {incr lane} {
        for {set segment 0} {$segment < $drivers} {incr segment} {
            foreach {net type} {VDD primary_power VSS primary_ground} {
                append text "    pg_pin ([supply_pin $net $lane $segment]) {\n      voltage_name : $net;\n      pg_type : $type;\n    }\n"
            }
        }
    }

    append text "    pin (ref_clk) {\n      direction : input;\n      clock : true;\n      capacitance : 2.0;\n"
    append text [supply_pins 0 0]
    append text "    }\n"

    append text "    pin (dsp_clk) {\n      direction : output;\n      max_capacitance : 20;\n"
    append text [supply_pins 1 3]
    append text "      timing () {\n        related_pin : \"ref_clk\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n"
    append text [output_groups $clock_delay $drive]
    append text "      }\n    }\n"

    for {set lane 0} {$lane < 4} {incr lane} {
        foreach {bus type} [list drv_l$lane bus768 trim_l$lane bus24] {
            append text "    bus ($bus) {\n      bus_type : $type;\n      direction : input;\n      capacitance : 1.0;\n"
            append text "      max_transition : 100;\n"
            append text [supply_pins $lane 0]
            append text [capture_arcs]
            append text "    }\n"
        }
        append text "    bus (pd_l$lane) {\n      bus_type : bus12;\n      direction : output;\n      max_capacitance : 20;\n"
        append text [supply_pins $lane 0]
        append text [launch_arc $drive]
        append text "    }\n"
        append text "    pin (pd_valid_l$lane) {\n      direction : output;\n      max_capacitance : 20;\n"
        append text [supply_pins $lane 0]
        append text [launch_arc $drive]
        append text "    }\n"
    }
    append text "  }\n}\n"
    return $text
}

# Pin timing holds at every corner at no load. Only the output drivers follow the corner, in ps a fF.
foreach {corner voltage temperature drive} {SS 0.63 100 1.0 TT 0.70 25 0.8 FF 0.77 0 0.6} {
    set out [open [file join $here "dpd_txphy_[string tolower $corner].lib"] w]
    puts $out "/* Generated by views/dpd_txphy_views.tcl; edit that script, not this file. */"
    puts -nonewline $out [liberty $corner $voltage $temperature $drive]
    close $out
}
