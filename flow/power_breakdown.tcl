# SIGN-OFF INPUTS
set signoff $::env(SIGNOFF_DIR)
set lane_corners {typical}
source flow/lane_libraries.tcl
read_db $::env(POWER_DB)
read_spef $signoff/parasitics/TT.spef
source $signoff/power/ports.sdc

# ACTIVITY
# The activity file ends in a loop that calls OpenSTA's per-pin setters, which the router lacks under those
# names, so they are defined here on set_power_activity. The file's rates are per second and the command's
# per ns.
set_cmd_units -time ns -capacitance pF -resistance kOhm
proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
namespace eval ::so {}
source $signoff/activity/activity.tcl

# FLOP POWER AS SIGNED OFF
set flops {}
foreach cell [all_registers -edge_triggered] {
    if {![get_property $cell is_memory]} {
        lappend flops $cell
    }
}
set signed_off {}
foreach cell $flops {
    lappend signed_off [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
}

# DATA PINS AT REST
# Every flop pin but the clock keeps its duty and loses its transitions, so that a flop's internal power is
# then what its clock pin alone costs. The duties come from the activity file's own array, because reading a
# pin's activity after each change would propagate the whole design again.
set clock_pins {}
foreach cell $flops {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            error "power breakdown: sign-off gives no activity for $name"
        }
        set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($name) 1]
    }
}
foreach pin $clock_pins {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        error "power breakdown: [get_full_name $pin] has no activity from sign-off"
    }
}

# CLOCK PIN POWER
set table [open $::env(OUT)/clock_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w"
foreach cell $flops internal $signed_off {
    set name [string map {\\ {}} [get_full_name $cell]]
    set clock_pin [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
    puts $table [join [list $name [get_property $cell ref_name] $internal $clock_pin] \t]
}
close $table
puts "power breakdown: [llength $flops] flops written to $::env(OUT)/clock_pins.tsv"
