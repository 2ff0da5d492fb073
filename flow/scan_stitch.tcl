set block [ord::get_db_block]

# SCAN FLOPS BY HEIGHT
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# CHAINS
# The scan flops are cut into four bands of equal count from south to north, chain j taking band j, so each
# chain stays near its own pins on the west edge. Inside a band the chain runs in a serpentine over strips
# eight rows high. SDFH has QN only, so every stage of a chain inverts.
set chain_count 4
set strip_height [expr {8 * 270}]
if {$total < $chain_count} {
    error "scan stitch: only $total scan flops"
}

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

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]

    # Serpentine order: strips from south to north, east-bound and west-bound in turn.
    set base [lindex $band 0 2]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set strip [expr {($y - $base) / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $inst $strip $along]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    set scan_input_port "scan_in\[$chain\]"
    set previous [net_of [$block findBTerm $scan_input_port] $scan_input_port]
    foreach entry $ordered {
        set inst [lindex $entry 0]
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
    puts "scan chain $chain: [llength $ordered] flops"
}
