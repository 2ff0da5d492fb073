# NETLIST DIFFERENCE
# The change of release 1.3 as gates on the top's free spares: the capture-without-valid flags, their
# window decode, set and clear, and the read multiplexer of CAL_SAT and ID. Each line is one spare cell:
# name, kind, bundle, input pins and sources, output pin and target. Sources and targets are
#   qn:INSTANCE  the net on a register's QN pin, the complement of the register
#   d:INSTANCE   the net on a register's D pin before the patch, which the new gate then drives
#   n:NAME       a net of the patch, eco_NAME
# Cells of one bundle are taken from one spare group.
set engine u_reg_engine
set sequencer u_sequencer
set patch {
    rem76         nand2  -       {A qn:REM7 B qn:REM6}                          {Y n:rem76}
    rem54         nand2  -       {A qn:REM5 B qn:REM4}                          {Y n:rem54}
    rem32         nand2  -       {A qn:REM3 B qn:REM2}                          {Y n:rem32}
    rem74_zero    nor2   -       {A n:rem76 B n:rem54}                          {Y n:rem74_zero}
    rem74_any     inv    -       {A n:rem74_zero}                               {Y n:rem74_any}
    rem72_zero    nor2   -       {A n:rem74_any B n:rem32}                      {Y n:rem72_zero}
    capture_cycle xor2   -       {A qn:REM8 B n:rem72_zero}                     {Y n:capture_cycle}
    addr32        nor2   -       {A qn:ADDR3 B qn:ADDR2}                        {Y n:addr32}
    addr4         inv    -       {A qn:ADDR4}                                   {Y n:addr4}
    addr_sat_n    nand2  -       {A n:addr32 B n:addr4}                         {Y n:addr_sat_n}
    sat_write     nor2   -       {A qn:ISSUE_WRITE B n:addr_sat_n}              {Y n:sat_write}
    sat_write_n   inv    -       {A n:sat_write}                                {Y n:sat_write_n}
    issue_1       nor2   -       {A qn:STATE1 B qn:GLOBAL}                      {Y n:issue_1}
    issue_2_n     nand2  -       {A qn:STATE2 B qn:STATE0}                      {Y n:issue_2_n}
    issue_3_n     nand2  -       {A n:issue_1 B qn:WRITE}                       {Y n:issue_3_n}
    global_read   nor2   -       {A n:issue_2_n B n:issue_3_n}                  {Y n:global_read}
    sat_read_1_n  nand2  -       {A n:global_read B qn:ACCUM}                   {Y n:sat_read_1_n}
    sat_read      nor2   -       {A n:sat_read_1_n B n:addr_sat_n}              {Y n:sat_read}
    id_read_1_n   nand2  -       {A n:global_read B qn:ADDR4}                   {Y n:id_read_1_n}
    id_read_2_n   nand2  -       {A qn:ADDR3 B qn:ADDR2}                        {Y n:id_read_2_n}
    id_read       nor2   -       {A n:id_read_1_n B n:id_read_2_n}              {Y n:id_read}
    id_bit0       xor2   -       {A d:RSP0 B n:id_read}                         {Y d:RSP0}
    id_bit1       xor2   -       {A d:RSP1 B n:id_read}                         {Y d:RSP1}
}
foreach lane {0 1 2 3} {
    set bit [expr {4 + $lane}]
    append patch "
    valid_n_$lane    buf    valid_$lane {A qn:VALID$lane}                              {Y n:valid_n_$lane}
    set_n_$lane      nand2  lane_$lane  {A n:capture_cycle B n:valid_n_$lane}          {Y n:set_n_$lane}
    flag_$lane       flop   lane_$lane  {D n:next_$lane}                               {QN n:flag_n_$lane}
    flag_p_$lane     inv    lane_$lane  {A n:flag_n_$lane}                             {Y n:flag_$lane}
    keep_n_$lane     oai22  lane_$lane  {A1 n:flag_$lane A2 n:flag_$lane B1 n:sat_write_n B2 qn:WDATA$bit} {Y n:keep_n_$lane}
    next_$lane       aoi22  lane_$lane  {A1 n:set_n_$lane A2 n:keep_n_$lane B1 qn:RESET B2 qn:RESET} {Y n:next_$lane}
    read_$lane       mux2   -          {A1 d:RSP$bit A2 d:RSP$bit B1 n:sat_read B2 n:flag_$lane} {Y d:RSP$bit}
"
}

# Registers that the patch reads, by their RTL names
set registers [dict create RESET top_rst_n \
    ISSUE_WRITE $engine.issue_global_write GLOBAL $engine.op_global WRITE $engine.op_write \
    ACCUM $engine.op_accum]
foreach bit {0 1 2} {
    dict set registers STATE$bit $engine.state\[$bit\]
}
foreach bit {2 3 4} {
    dict set registers ADDR$bit $engine.op_addr\[$bit\]
}
foreach bit {4 5 6 7} {
    dict set registers WDATA$bit $engine.op_wdata\[$bit\]
}
foreach bit {0 1 4 5 6 7} {
    dict set registers RSP$bit $engine.rsp_data\[$bit\]
}
foreach bit {2 3 4 5 6 7 8} {
    dict set registers REM$bit $sequencer.capture_remaining\[$bit\]
}
foreach lane {0 1 2 3} {
    dict set registers VALID$lane u_ingress$lane.sym_valid
}

# BASE AND SPARES
set env(SPARE_DB) $::env(ECO_BASE_DB)
set env(SPARE_LEVEL) dpd_top
unset -nocomplain ::env(SPARE_LIST)
source flow/spare_list.tcl
set build $::env(ECO_BUILD)
set report [open $build/patch.rpt w]

# A register is found by its RTL name and the suffix that synthesis gives its cell. The database keeps
# the brackets of bus bits escaped.
set register_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] - rtl_name]} {
        dict set register_cells $rtl_name $inst
    }
}
proc register {key} {
    global registers register_cells
    set rtl_name [dict get $registers $key]
    if {![dict exists $register_cells $rtl_name]} {
        error "eco: no register cell for $rtl_name"
    }
    return [dict get $register_cells $rtl_name]
}
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SOURCES
# Every existing net is looked up before any pin moves, so that d: always names the net of before.
set old_nets {}
set anchors {}
foreach {name kind bundle inputs output} $patch {
    foreach {pin source} [concat $inputs $output] {
        lassign [split $source :] type key
        if {$type ni {qn d n}} {
            error "eco: $name: source $source is not qn:, d: or n:"
        }
        if {$type eq "n"} {
            continue
        }
        set inst [register $key]
        set iterm [$inst findITerm [expr {$type eq "qn" ? "QN" : "D"}]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: [$inst getName] has no connected [string toupper $type] pin"
        }
        dict set old_nets $source [$iterm getNet]
        dict lappend anchors $name [centre $inst]
    }
}

# PLACES
# A cell's target is the middle of the registers that it joins. A cell that joins only other cells of the
# patch takes the middle of theirs, and a bundle the middle of its cells.
set neighbours {}
foreach {name kind bundle inputs output} $patch {
    foreach {pin source} [concat $inputs $output] {
        if {[string match n:* $source]} {
            dict lappend users $source $name
        }
    }
}
foreach {name kind bundle inputs output} $patch {
    foreach {pin source} [concat $inputs $output] {
        if {[string match n:* $source]} {
            foreach other [dict get $users $source] {
                if {$other ne $name} {
                    dict lappend neighbours $name $other
                }
            }
        }
    }
}
proc middle {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set targets {}
foreach name [dict keys $anchors] {
    dict set targets $name [middle [dict get $anchors $name]]
}
for {set pass 0} {$pass < 10 && [dict size $targets] < [llength $patch] / 5} {incr pass} {
    foreach {name kind bundle inputs output} $patch {
        if {[dict exists $targets $name]} {
            continue
        }
        set points {}
        foreach other [dict get $neighbours $name] {
            if {[dict exists $targets $other]} {
                lappend points [dict get $targets $other]
            }
        }
        if {[llength $points] > 0} {
            dict set targets $name [middle $points]
        }
    }
}
if {[dict size $targets] < [llength $patch] / 5} {
    error "eco: some cells of the patch join no register, even through others"
}

# SPARE CHOICE
# The nearest free spare of each kind, by the distance that flow/spare_nearest.tcl gives. A bundle takes
# the nearest group that holds all of its kinds.
set free_spares {}
foreach spare $spares {
    lassign $spare spare_name spare_kind - spare_x spare_y - - free
    if {$free eq "yes"} {
        dict set free_spares $spare_name [list $spare_kind $spare_x $spare_y]
    }
}
set spare_places $free_spares
proc distance {spare point} {
    global spare_places
    lassign [dict get $spare_places $spare] - x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
proc free_of_kind {kind {group *}} {
    global free_spares
    set found {}
    foreach spare [lsort [dict keys $free_spares]] {
        if {[lindex [dict get $free_spares $spare] 0] eq $kind && [string match spare_${group}_* $spare]} {
            lappend found $spare
        }
    }
    return $found
}

set chosen {}
set bundles {}
foreach {name kind bundle inputs output} $patch {
    if {$bundle ne "-"} {
        dict lappend bundles $bundle $name $kind
    }
}
set groups [lsort -unique [lmap spare [dict keys $free_spares] {lindex [split $spare _] 1}]]
dict for {bundle members} $bundles {
    set points {}
    set needed {}
    foreach {name kind} $members {
        lappend points [dict get $targets $name]
        dict incr needed $kind
    }
    set point [middle $points]
    set best {}
    set best_distance {}
    foreach group $groups {
        set take {}
        set group_distance 0.0
        dict for {kind count} $needed {
            set found [free_of_kind $kind $group]
            if {[llength $found] < $count} {
                set take {}
                break
            }
            dict set take $kind [lrange $found 0 [expr {$count - 1}]]
            set group_distance [expr {max($group_distance, [distance [lindex $found 0] $point])}]
        }
        if {[dict size $take] == [dict size $needed] && ($best_distance eq "" || $group_distance < $best_distance)} {
            set best $take
            set best_distance $group_distance
        }
    }
    if {$best eq ""} {
        error "eco: no free group holds the kinds of bundle $bundle"
    }
    foreach {name kind} $members {
        set list [dict get $best $kind]
        dict set chosen $name [lindex $list 0]
        dict set best $kind [lrange $list 1 end]
        dict unset free_spares [dict get $chosen $name]
    }
}
foreach {name kind bundle inputs output} $patch {
    if {[dict exists $chosen $name]} {
        continue
    }
    set point [dict get $targets $name]
    set best {}
    foreach spare [free_of_kind $kind] {
        if {$best eq "" || [distance $spare $point] < [distance $best $point]} {
            set best $spare
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of kind $kind for $name"
    }
    dict set chosen $name $best
    dict unset free_spares $best
}

# REWIRING
# Each input leaves its tie net for its source, and each output drives a new net or takes over a
# register's D pin. The tie nets, the nets that gain a load and the D pins' old nets are all changed.
# A used spare is no longer kept from the repair's reach.
set changed {}
proc patch_net {source} {
    global block old_nets changed
    lassign [split $source :] type key
    if {$type eq "n"} {
        set net [$block findNet eco_$key]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_$key]
        }
    } else {
        set net [dict get $old_nets $source]
    }
    dict set changed [$net getName] $net
    return $net
}
foreach {name kind bundle inputs output} $patch {
    set spare_name [dict get $chosen $name]
    set inst [$block findInst $spare_name]
    $inst setDoNotTouch 0
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
            error "eco: $spare_name/$pin is not on a tie net of its group"
        }
        $tie setDoNotTouch 0
        dict set changed [$tie getName] $tie
        $iterm disconnect
        $iterm connect [patch_net $source]
    }
    lassign $output pin target
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco: output $spare_name/$pin is already connected"
    }
    if {[string match d:* $target]} {
        set d_inst [register [lindex [split $target :] 1]]
        set d_pin [$d_inst findITerm D]
        dict set changed [[$d_pin getNet] getName] [$d_pin getNet]
        $d_pin disconnect
        set net [odb::dbNet_create $block eco_${name}]
        $d_pin connect $net
        $iterm connect $net
        dict set changed [$net getName] $net
    } else {
        $iterm connect [patch_net $target]
    }
    puts $report [format "cell %-18s %-6s %-24s target %7.2f %7.2f  distance %6.2f um" $name $kind $spare_name \
        {*}[dict get $targets $name] [distance $spare_name [dict get $targets $name]]]
}

# Every net of the patch has one driver and a load
foreach net_name [lsort [dict keys $changed]] {
    set net [dict get $changed $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {[string match eco_* $net_name] && ($drivers != 1 || $loads < 1)} {
        error "eco: $net_name has $drivers drivers and $loads loads"
    }
}

# WIRING OF THE CHANGED NETS
# Their wires are removed for the router, which routes them and holds every other net.
foreach net_name [lsort [dict keys $changed]] {
    set wire [[dict get $changed $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set list [open $build/patch_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

set counts {}
foreach net_name [dict keys $changed] {
    dict incr counts [expr {[string match eco_* $net_name] ? "new" : ([string match spare_* $net_name] ? "tie" : "existing")}]
}
puts $report "cells [llength [dict keys $chosen]] nets [dict size $changed] ([join [lmap {kind count} $counts {list $kind $count}] {, }])"
close $report

# OUTPUTS
write_db $build/patched.odb
write_def $build/patched.def
