# Decap of the level by cell, with the capacitance and the TT leakage that flow/decap_cells.csv gives each.
proc report_decap {stage report} {
    set file [open flow/decap_cells.csv]
    set figures [dict create]
    foreach line [split [read $file] \n] {
        set fields [split $line ,]
        if {[string match #* $line] || $line eq ""} {
            continue
        } elseif {[lindex $fields 0] eq "cell"} {
            set cap_column [lsearch -exact $fields cap_ff_1107mhz]
            set leak_column [lsearch -exact $fields leak_nw_tt]
        } else {
            dict set figures [lindex $fields 0] [list [lindex $fields $cap_column] [lindex $fields $leak_column]]
        }
    }
    close $file
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match DECAP* $name]} {
            dict incr counts $name
        }
    }
    set cap 0.0
    set leakage 0.0
    set parts {}
    foreach name [lsort [dict keys $counts]] {
        if {![dict exists $figures $name]} {
            error "no figures for $name in flow/decap_cells.csv"
        }
        lassign [dict get $figures $name] cell_cap cell_leakage
        set count [dict get $counts $name]
        set cap [expr {$cap + $count * $cell_cap}]
        set leakage [expr {$leakage + $count * $cell_leakage}]
        lappend parts "$count [regsub {_ASAP7_75t_.*} $name {}]"
    }
    set line [format "%s decap: %.1f pF, %.2f nW of leakage at TT, in %s" $stage [expr {$cap / 1000}] $leakage \
        [join $parts ", "]]
    puts $line
    set out [open $report a]
    puts $out $line
    close $out
}
