# Figures of the kit's decap cells, read from flow/decap_cells.csv, which flow/decap_cells.sh writes: a dict
# from each cell's name to the values of the columns asked for, in their order.
proc read_decap_cells {columns} {
    set file [open flow/decap_cells.csv]
    set lines [split [read $file] \n]
    close $file
    set figures [dict create]
    set index {}
    foreach line $lines {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        set fields [split $line ,]
        if {[lindex $fields 0] eq "cell"} {
            set index {}
            foreach column $columns {
                set position [lsearch -exact $fields $column]
                if {$position < 0} {
                    error "flow/decap_cells.csv has no column $column"
                }
                lappend index $position
            }
            continue
        }
        if {![llength $index]} {
            error "flow/decap_cells.csv gives cells before its header"
        }
        set values {}
        foreach position $index {
            lappend values [lindex $fields $position]
        }
        dict set figures [lindex $fields 0] $values
    }
    return $figures
}
