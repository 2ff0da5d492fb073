# Decap of the level by cell, with the capacitance and the TT leakage that flow/decap_cells.csv gives each.
source flow/decap_cells.tcl
proc report_decap {stage report} {
    set figures [read_decap_cells {cap_ff_1107mhz leak_nw_tt}]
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
