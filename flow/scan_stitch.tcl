set block [ord::get_db_block]

# SETTINGS
# A partition sources this file as it stands: every scan flop goes into chains 0 to 3, cut into bands of
# equal count from south to north so that each chain stays near its own pins on the west edge, and each band
# runs in a serpentine over strips eight rows high, counted from its southmost flop. The top sets these
# variables before each source, once a clock tree.
if {![info exists scan_flops]} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend scan_flops $inst
        }
    }
    set scan_first_chain 0
    set scan_chain_count 4
    set scan_axis y                    ;# the cut and the strips run along y, the serpentine along x
    set scan_strip [expr {8 * 270}]
    set scan_strips_from chain         ;# chain: from its first flop; die: from the die's origin
}
if {[llength $scan_flops] < $scan_chain_count} {
    error "scan stitch: only [llength $scan_flops] scan flops for $scan_chain_count chains"
}

# HELPERS
# The net on a pin or port, made if there is none.
proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the cells that only drive it, and so on backwards (the tie cells
# and buffers that held scan_out and the clock gates' SE low).
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return
        }
        set driver [$iterm getInst]
        foreach other [$driver getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                return
            }
        }
        lappend drivers $driver
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

# A flop whose output reaches a synchronizer (a flop with an asynchronous set or clear) is kept off the
# end of a chain, so that scan_out never taps a crossing.
proc feeds_synchronizer {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[string match DFFASR* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# CHAINS
# The flops are cut into chains of equal count along the axis. Inside a chain the order takes the strips in
# turn along the axis and runs across each one, forward and back alternately. SDFH has QN only, so every
# stage of a chain inverts.
if {$scan_axis eq "y"} {
    set cut_index 2
    set along_index 1
} else {
    set cut_index 1
    set along_index 2
}
set located {}
foreach inst $scan_flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
}
set located [lsort -integer -index $cut_index $located]
set total [llength $located]

for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain [expr {$scan_first_chain + $index}]
    set group [lrange $located [expr {$index * $total / $scan_chain_count}] \
        [expr {($index + 1) * $total / $scan_chain_count - 1}]]
    set origin [expr {$scan_strips_from eq "chain" ? [lindex $group 0 $cut_index] : 0}]
    set keyed {}
    foreach flop $group {
        set strip [expr {([lindex $flop $cut_index] - $origin) / $scan_strip}]
        set along [lindex $flop $along_index]
        lappend keyed [list [lindex $flop 0] $strip [expr {$strip % 2 ? -$along : $along}]]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    set last [expr {[llength $ordered] - 1}]
    for {set swap $last} {$swap >= 0 && [feeds_synchronizer [lindex $ordered $swap]]} {incr swap -1} {}
    if {$swap < 0} {
        error "scan stitch: every flop of chain $chain feeds a synchronizer"
    }
    set ordered [lreplace [linsert $ordered end [lindex $ordered $swap]] $swap $swap]

    set scan_input_port "scan_in\[$chain\]"
    set previous [net_of [$block findBTerm $scan_input_port] $scan_input_port]
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain${chain}_[$inst getId]"]
    }

    # The RTL ties scan_out low; the port now leaves the last flop of its chain.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    remove_unread $tie_net
    puts "scan chain $chain: [llength $ordered] flops, ends on [[lindex $ordered end] getName]"
}
