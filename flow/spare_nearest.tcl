# REQUEST
foreach name {SPARE_X SPARE_Y} {
    if {![string is double -strict $::env($name)]} {
        error "spares: $name is '$::env($name)', not a number of um"
    }
}
set target_x $::env(SPARE_X)
set target_y $::env(SPARE_Y)
set target_kind $::env(SPARE_KIND)
set target_count [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 3}]
if {![string is integer -strict $target_count] || $target_count < 1} {
    error "spares: SPARE_COUNT is '$target_count', not a positive whole number"
}

unset -nocomplain ::env(SPARE_LIST)
source flow/spare_list.tcl

if {![dict exists $kinds $target_kind]} {
    error "spares: $level has no kind $target_kind; its kinds are [join [dict keys $kinds] {, }]"
}
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    left bottom right top
if {$target_x < $left || $target_x > $right || $target_y < $bottom || $target_y > $top} {
    error "spares: ($target_x, $target_y) is outside the die of $level, ($left, $bottom) to ($right, $top) um"
}

# NEAREST
set found {}
foreach spare $spares {
    lassign $spare name spare_kind master spare_x spare_y - - free
    if {$spare_kind eq $target_kind && $free eq "yes"} {
        set distance [expr {abs($spare_x - $target_x) + abs($spare_y - $target_y)}]
        lappend found [list $name $master $spare_x $spare_y $distance]
    }
}
if {[llength $found] == 0} {
    error "spares: $level has no free spare of kind $target_kind"
}
puts "Nearest free $target_kind spares of $level to ($target_x, $target_y) um, [llength $found] free in all:"
puts [format "%-24s %-26s %9s %9s %9s" name master x_um y_um distance]
foreach spare [lrange [lsort -real -index 4 $found] 0 [expr {$target_count - 1}]] {
    lassign $spare name master spare_x spare_y distance
    puts [format "%-24s %-26s %9.3f %9.3f %9.3f" $name $master $spare_x $spare_y $distance]
}
