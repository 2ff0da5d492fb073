proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# A path as seen from the hand-off folder, resolved as the check and its bad cases resolve it.
proc relative {path folder} {
    exec realpath -m --relative-to=$folder $path
}

set folder [lindex $argv 0]
set runs [lrange $argv 1 end]

# CHECKOUT
set commit [exec git rev-parse HEAD]
set changes [llength [split [string trim [exec git status --porcelain --untracked-files=no]] "\n"]]
if {$changes} {
    set checkout "dirty $changes"
} else {
    set checkout clean
}

set lines [list "commit $commit $checkout"]

# RUNS
# Each level's routed database and the log of the stage that wrote it. The DEF and netlist written beside
# the database must be the ones that the log records, where it records them. Paths are written relative to
# the hand-off folder, so that the check still holds where the folder and the workspace are copied together.
foreach run $runs {
    lassign [split $run =] level database log
    lappend lines "database $level [sha256 $database] [relative $database $folder]"
    lappend lines "log $level [sha256 $log] [relative $log $folder]"
    set file [open $log]
    set text [read $file]
    close $file
    foreach name {final.def final.v} {
        set path [file join [file dirname $database] $name]
        set hash [sha256 $path]
        set written [regexp -all -inline -line "^wrote \\S*/$name sha256=(\[0-9a-f\]+)" $text]
        if {![llength $written]} {
            set agreement "not in the log"
        } elseif {[lindex $written end] eq $hash} {
            set agreement "as in the log"
        } else {
            error "$path is not the one that $log records"
        }
        lappend lines "output $level $hash [relative $path $folder] $agreement"
    }
}

# VIEWS
# Each level's views come from its database, and the PHY's from the checkout.
foreach path [lsort [glob -directory $folder */*]] {
    set name [string range $path [string length $folder/] end]
    set source [file dirname $name]
    if {$source eq "dpd_txphy"} {
        set source views
    }
    lappend lines "file [sha256 $path] $name from $source"
}

set file [open $folder/MANIFEST.txt w]
puts $file [join $lines "\n"]
close $file
puts "$folder/MANIFEST.txt: [llength [lsearch -all $lines {file *}]] files, commit $commit ($checkout)"
