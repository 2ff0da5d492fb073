set top_corners {slow}
source flow/top_libraries.tcl

# Each hold buffer of a repaired top database (HOLD_DB), with the ends that it delays: the pins reached
# through it and any hold buffers after it. Written to HOLD_OUT as buffer, master and end pins.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

proc ends_of {inst} {
    set ends {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach output [$current getITerms] {
            if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set sink [$iterm getInst]
                if {[is_hold_buffer $sink]} {
                    lappend pending $sink
                } else {
                    lappend ends "[string map {\\ {}} [$sink getName]]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
        }
    }
    return $ends
}

set file [open $::env(HOLD_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        puts $file "[$inst getName]\t[[$inst getMaster] getName]\t[join [ends_of $inst] { }]"
        incr count
    }
}
close $file
puts "hold buffers: $count"
